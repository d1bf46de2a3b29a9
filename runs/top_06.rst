Top run 06
==========

The whole sign-off run of ``soracte_bfa`` repeated on the build of top run 05 (layout of
commit ``137e717``), this time started after lane run 03 had written its report. The verdict
is SIGNOFF PASS.

Every figure of run 05 is unchanged, since the layout and the inputs are the same. Power
now counts each lane copy with its own run's power (2 x 11.09 mW), and ``levels`` finds the
lane's run on this GDS and RTL.

============================== =========== ===================================
figure                         top_06      note
============================== =========== ===================================
setup, func SS                 +31.5 ps    +145.6 at FF
hold, func FF                  +9.5 ps     +25.8 at SS
clock skew, top registers      33.7 ps
port skew                      14.8 ps
clock slew                     25.2 ps     limit 60
IR drop, top                   1.71%       0.50% in the lane, 2.21% in sum
power, workload                164.3 mW    lanes included
cells, both levels             74,568      synthesized
DRC, judged rules              0           114 of 570 windows drawn
============================== =========== ===================================

Excerpt::

    PASS  equiv        6 of 6 items passed, 231 s
    PASS  slack        36 of 36 items passed, 262 s
    PASS  lvs          7 of 7 items passed, 403 s
    PASS  gatesim      20 of 20 items passed, 807 s
    PASS  ir           2 of 2 items passed, 1016 s
    PASS  clocks       16 of 16 items passed, 1125 s
    PASS  mutants      2 of 2 items passed, 1363 s
    PASS  drc          3 of 3 items passed, 1583 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS soracte_bfa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took 26 minutes at ``-j 8``. The not-applicable checks have nothing to judge here:
no frozen configuration, no antenna rules in the kit, no rebuilt view and no listed fault.
The DRC deck ran on a draw of windows, so the rest of the die was not run by it.
