Top run 05
==========

The whole sign-off run of ``soracte_bfa`` at commit ``137e717``, the RTL freeze with the
output-queue change and three-lane support, and the fixes of top run 04 (``[[allow]]``
entries, blocks placed in the GDS from their DEF points). Lane run 03, on the lane GDS of
this build, gave SIGNOFF PASS with the figures of lane run 02.

Changes
-------

- The output queue reads a defined zero beat for the five pointer values beyond its eleven
  entries. The routed top's equivalence proof now passes in 17 s with unknowns of the RTL
  kept free, where it had run out of its budget.
- ``LANES`` = 3 is accepted. At ``LANES`` = 2 the changed units (dispatcher, window,
  gather) were proved equal to their previous RTL before the change went in, and synthesis
  gave 52,148 cells against 52,492.

Results
-------

Slacks in ps, from sign-off.

============================== =========== =========== ===================================
figure                         top_04      top_05      note
============================== =========== =========== ===================================
setup, func SS                 +23.1       +31.5       +145.6 at FF
hold, func FF                  +4.5        +9.5        +25.8 at SS
setup, shift SS                +5,633      +5,645
clock skew, top registers      32.0        33.7
port skew                      12.8        14.8
clock slew                     24.4        25.2        limit 60
IR drop, top                   1.71%       1.71%       the top's share is 2.0%
synthesized cells              52,470      52,126      the lanes not counted
placed cells                   70,401      72,052
cell area, um2                 11,794      11,944
power, workload                142.0 mW    142.1 mW    macros 103.7 mW
DRC, judged rules              10          0           137 and 114 windows
checks passed                  25          28
============================== =========== =========== ===================================

The verdict was SIGNOFF FAIL on ``levels`` alone: the top run started a minute after the lane
run, whose report was not yet written, so it found no lane run on this GDS. The same check
run by itself after the lane run ended passed (``--only levels``). Top run 06 repeats the
whole run after the lane run.

Excerpt::

    PASS  equiv        6 of 6 items passed, 203 s
    PASS  slack        36 of 36 items passed, 341 s
    PASS  lvs          7 of 7 items passed, 457 s
    PASS  mutants      2 of 2 items passed, 1442 s
    PASS  drc          3 of 3 items passed, 1752 s
            note: the deck ran on 114 of the die's 570 windows; --seed draws others
            note: 81694 markers lie in 14 rules that stock blocks break too, and are not judged
    FAIL  levels       0 of 1 items passed, 0 s
            fail bfa_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL soracte_bfa (not signed off): 28 passed; failed: levels

Not checked here: the DRC deck samples windows of the die (114 of 570 in this draw), so
the other windows were not run.
