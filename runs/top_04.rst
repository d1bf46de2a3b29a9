Top run 04
==========

The first whole sign-off run of ``soracte_bfa``, at commit ``fb7a37c``, with the lanes of
lane run 02. The layout carries two changes against top run 03.

- The two clocks are balanced as a synchronous pair. After the tree is built, a chain of
  clock buffers on the ``axi_clk`` port net delays its short tree until its mean arrival at
  the slow corner is within one buffer of ``core_clk``'s. Thirteen ``BUFx4f`` of about
  14.6 ps took the offset from +186.5 ps to +8.7 ps in the flow's estimate.
- The stages that repair hold read each input port's minimum delay 12 ps earlier than the
  SDC. Flat timing across the lanes takes its port reference from a register about 10 ps
  earlier at the fast corner than the top alone, and the loader's port registers, which sit
  24 ps after that reference, missed hold by 4.2 ps there.

Results
-------

Slacks in ps, setup at SS and hold at FF in ``func``. Flat figures come from the project's
``flat-timing`` and ``clock-skew`` targets on the same layout.

============================== =========== =========== ===================================
figure                         top_03      top_04      note
============================== =========== =========== ===================================
setup, sign-off                n/a         +23.1
hold, sign-off                 n/a         +4.5        +19.5 at SS
setup, flat                    +23.1       +21.5
hold, flat                     +0.6        +6.1
core_clk after axi_clk, SS     +167.8      -3.9        mean arrivals, flat
core_clk after axi_clk, FF     +114        +3.0
clock skew, top registers      n/a         32.0        sign-off's figure
IR drop, top                   n/a         1.71%       the top's share is 2.0%
placed cells                   71,689      70,401
router violations              0           0
============================== =========== =========== ===================================

Sign-off
--------

The verdict was SIGNOFF FAIL, with 25 checks passed. The four failures had three causes,
each fixed before top run 05.

- ``structure``: the AXI responses are always OKAY, and the byte-offset address bits and the
  data bits that no register holds are never read. Both are listed under ``[[allow]]`` in
  the configuration with their reasons.
- ``lvs`` and ``drc``: lane 0, placed ``FN``, was flipped about its own origin by the DEF
  reader during the GDS merge and landed one lane width to the west, half outside the die.
  Its M5 wires then crossed the top's and formed the ten bends that ``M5.AUX.3`` reports.
  The GDS step now places every hardened block from its DEF point (commit ``1d8ab86``).
- ``levels``: the lane's GDS had been written again after lane run 02, so no lane run had
  judged it. Run 05 follows a lane run on the final lane GDS.

Excerpt::

    FAIL  structure    4 of 6 items passed, 55 s
    FAIL  lvs          1 of 3 items passed, 217 s
            fail gds/cells: 2 cells differ between the GDS and the database: g_lane[0].u_lane
            (bfa_lane) is not at its place in the GDS, only the GDS has a bfa_lane at 3.120 64.032 um
    PASS  equiv        6 of 6 items passed, 458 s
    PASS  slack        36 of 36 items passed, 1122 s
    PASS  ir           2 of 2 items passed, 1428 s
    PASS  gatesim      20 of 20 items passed, 1945 s
    PASS  mutants      2 of 2 items passed, 2684 s
    FAIL  drc          2 of 4 items passed, 3231 s
            fail rule/M5.AUX.3: 10 of 'M5 may not bend' at (1.20, 118.21) in soracte_bfa ...
    FAIL  levels       0 of 1 items passed, 0 s

The whole run took 54 minutes at ``-j 4``, most of it in the DRC deck on 137 windows.
