Release run 03
==============

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_CORES=8`` and then ``make handoff`` on a fresh clone
of commit ``58ee1c6``, release 1.1, with an empty build folder and an empty home folder. It
rebuilt both levels from the committed files to GDS, ran the sign-off command with the release
bars (``signoff run --release``) on the lane and then on the top, ran the scan shift and reset
simulations, the project checks, the frozen clock tree, the spare tables and the notch report,
and then collected the hand-off views and read each one back. The whole run took 47 minutes
beside three DRC draws of the top.

The rebuilt final DEFs of both levels are equal byte for byte to those of the build of lane
run 05 and top run 08. The release bars compared every recorded figure with
``runs/signoff.csv`` (``record``, 16 of 16 items at each level), and each one equalled it.

Verdicts
--------

Neither level is signed off. The release bars allow nothing open, so the ``frozen`` check's
``clock_tree`` item, which ``signoff/pending`` lists as a fault of the tool, fails each level,
and the top's ``levels`` check fails with the lane's verdict. Every other check passed at both
levels. ``make signoff`` therefore exited with 2, after every other step had passed::

    SIGNOFF FAIL bfa_lane (not signed off): 27 passed; failed: frozen; not applicable: macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL soracte_bfa (not signed off): 29 passed; failed: frozen, levels; not applicable: antenna, rebuilt, faults
    scan shift: bfa_lane passed
    scan shift: soracte_bfa passed
    reset x: 153 checks of 8 control outputs, 0 unknown
    ir_sum: PASS
    slvt_share: PASS
    l_utilization: PASS
    sram_shapes: PASS
    flat_timing: PASS
    clock_skew: PASS
    clock tree: bfa_lane unchanged since build/bfa_lane/eco.def
    clock tree: soracte_bfa unchanged since build/soracte_bfa/eco.def
    spares: PASS
    spares: PASS
    signoff: failed: bfa_lane soracte_bfa

The ``clock_tree`` item prints ``16 changes: spare_c000_flop0 (added), ...`` in the lane and
82 at the top: it counts every spare flop as added to the clock tree, though the flop's clock
pin is on its cluster's tie net. ``make clock-tree-frozen`` holds every clock net with its
cells, their places and its pins to the ECO stage's DEF, and found no difference at either
level.

Figures
-------

=================================== ==================== ==================== ====================
figure                              release 1.0          ``signoff.csv``      this run
=================================== ==================== ==================== ====================
top setup, func SS                  +22.6 ps             +11.0 ps             +11.0 ps
top hold, func FF                   +7.9 ps              +8.6 ps              +8.6 ps
lane setup / hold                   +29.8 / +17.9 ps     +29.7 / +17.9 ps     +29.7 / +17.9 ps
flat setup / hold                   +24.6 / +8.4 ps      n/a                  +15.5 / +8.8 ps
cells, top synthesized / lane       52,349 / 11,271      52,349 / 11,271      52,349 / 11,271
cell area, top / lane, um2          11,739 / 2,035       11,994 / 2,063       11,994 / 2,063
spares, top / lane                  none                 n/a                  1.19% / 1.35%
IR drop, top + lane, worst rail     2.19%                n/a                  2.19% (VSS)
power, workload                     164.4 mW             164.2 mW             164.2 mW
mutants, top                        30 of 30, 19 of 20   n/a                  30 of 30, 19 of 20
DRC, judged markers                 0                    n/a                  0
frame cycles / latency              165,661 / 22         165,661 / 22         165,661 / 22
=================================== ==================== ==================== ====================

Hand-off
--------

``make handoff`` collected the views and the spare tables, and its read-back passed every step
but one. The LEF gave 887 of 887 pins as in the DEF and the 885 signal pins in the order of
the six spans, with obstructions that end at the notch edges. The netlists linked 101,313
instances and both lanes, the three SPEF reads annotated 107,881 nets without a message, the
GDS held both lanes as merged and ``fakeram_256x64`` as an empty reference placed 20 times, the
SRAM map equalled the integration notes' table, and each spare table held every spare of its
DEF at its place.

The Liberty step failed at one group and corner::

    liberty: slow cur setup: the model gives 21.5 ps, the block 26.8 ps (cur_valid to u_dispatch.lanes_free$_DFFE_PP_/D), beyond 5 ps

Every other group and corner agreed within 1.3 ps. The slow view is 5.3 ps pessimistic on
``cur_valid``, whose worst path in the block ends at a register clocked 45 ps ahead of the
register that the budgets count from. The cause in the view writer was not traced, and the
step stays failed.
