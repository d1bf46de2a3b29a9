Release run 02
==============

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_CORES=8`` and then ``make handoff`` on a fresh clone
of commit ``2fa4e5b``, release 1.0, with an empty build folder and an empty home folder. It
rebuilt both levels from the committed files to GDS, ran the sign-off command with the release
bars (``signoff run --release``) on the lane and then on the top, ran the scan shift and reset
simulations and the project checks, and then collected the hand-off views and read each one
back. Both commands exited with 0. The whole run took 57 minutes beside two DRC draws of the
top, of which the top's sign-off run took 36.

The rebuilt layout is that of commit ``d96d5ec``: the top's final DEF and the lane's are equal
byte for byte to those of the build of lane run 04 and top run 07, and so are both GDS files
once their time stamps are left out. The release bars compared every recorded figure with
``runs/signoff.csv`` (``record``, 16 of 16 items at each level), and each one equalled the
figure of lane run 04 or top run 07.

Excerpt::

    SIGNOFF PASS bfa_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS soracte_bfa: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan shift: bfa_lane passed
    scan shift: soracte_bfa passed
    reset x: 153 checks of 8 control outputs, 0 unknown
    ir_sum: PASS
    slvt_share: PASS
    l_utilization: PASS
    sram_shapes: PASS
    flat_timing: PASS
    clock_skew: PASS
    handoff-check: every step passed, see build/handoff/readback.txt

The figures against the README:

=================================== ==================== ====================
figure                              README               this run
=================================== ==================== ====================
top setup, func SS                  +22.6 ps             +22.6 ps
top hold, func FF                   +7.9 ps              +7.9 ps
lane setup / hold                   +29.8 / +17.9 ps     +29.8 / +17.9 ps
flat setup / hold                   +24.6 / +8.4 ps      +24.6 / +8.4 ps
cells, top synthesized / lane       52,349 / 11,271      52,349 / 11,271
die area                            55,532 um2           55,532 um2
IR drop, top + lane, worst rail     2.19%                2.19%
power, workload                     164.4 mW             164.4 mW
mutants, top                        30 of 30, 19 of 20   30 of 30, 19 of 20
mutants, lane                       30 of 30, 20 of 20   30 of 30, 20 of 20
DRC, judged markers                 0                    0
frame cycles / latency              165,661 / 22         165,661 / 22
=================================== ==================== ====================

The lane's bench now runs the core reset run beside the workload, so the lane's control
mutants meet core resets with cells in flight, and all 20 are caught. The top's one survivor,
mutant 90, is the one that ``make survivor-proof`` argues.

The read-back of the hand-off views passed every step. The LEF gave 887 of 887 pins as in the
DEF and the 885 signal pins in the order of the six spans. Each Liberty view gave the worst
slack of each port group within 1.8 ps of the block's own at every corner. The netlists linked
97,755 cells and both lanes, the three SPEF reads annotated 105,814 nets without a message, and
the GDS held both lanes as merged and ``fakeram_256x64`` as an empty reference placed 20 times.
The SRAM map held 20 macros and equalled the integration notes' table.

A first run of the same commands on a fresh clone of ``5b254c8``, whose flow and RTL are those
of ``2fa4e5b`` but whose lane bench ran the workload alone, passed in 41 minutes with the same
figures, except that the lane's control mutants stood at 18 of 20. The DRC deck ran on its default draw of windows in both runs; the other draws are in
``drc_draws.rst``.
