Release run 05
==============

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_CORES=6`` and then ``make handoff`` on a fresh clone
of commit ``13b0275``, release 1.3, with an empty build folder and an empty home folder. It
built the lane, release 1.2's top and revision 1 from the committed files to GDS (9 minutes),
ran the sign-off command with the release bars on ``bfa_lane`` (11 minutes), ``soracte_bfa``
(37 minutes) and ``soracte_bfa_eco1`` (35 minutes), then the scan shift and reset
simulations of both tops, revision 1's equivalence proof, the project checks of both tops,
the spare tables and the notch report, and collected revision 1's hand-off views and read
each one back. ``make signoff`` took 102 minutes and ``make handoff`` 2 more, beside a CI
trial and two DRC draws of revision 1.

The rebuilt final DEFs and GDS files of the lane, of release 1.2's top and of revision 1 are
equal byte for byte to those of the build of revision 1 run 02, so ``make`` on main still
rebuilds release 1.2. The release bars compared every recorded figure with
``runs/signoff.csv`` (``record``, 16 of 16 items at each level), and each one equalled it.

Verdicts
--------

All three are signed off with nothing open and ``signoff/pending`` empty, and every other
step passed::

    SIGNOFF PASS bfa_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS soracte_bfa: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS soracte_bfa_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    scan shift: bfa_lane passed
    scan shift: soracte_bfa passed                  (release 1.2, then revision 1)
    scan shift: soracte_bfa passed
    reset x: passed on the netlist build/soracte_bfa/final.v
    reset x: passed on the netlist build/soracte_bfa_eco1/final.v
    Verdict: EQUIVALENT (exit 0)                    (revision 1's routed netlist and patched RTL)
    ir_sum, slvt_share, l_utilization, sram_shapes, flat_timing, clock_skew: PASS at both tops
    spares: PASS                                    (lane, release 1.2, revision 1)
    handoff-check: every step passed, see build/handoff/readback.txt

Revision 1's ``frozen`` check passed 12 of 12 items with only its two used spare flops
excepted, its goals (no cell added, removed, moved or resized) 7 of 7, and its ``levels``
check found the lane's GDS judged by the lane's run of the same build.

Figures
-------

=============================== =============== =============== =============== ===============
figure                          release 1.2     ``signoff.csv`` revision 1      revision 1
                                (this run)      revision 1      run 02          (this run)
=============================== =============== =============== =============== ===============
top setup, func SS              +27.2 ps        +27.2 ps        +27.2 ps        +27.2 ps
top hold, func FF               +11.2 ps        +11.2 ps        +11.2 ps        +11.2 ps
flat setup / hold               +24.7 / +11.2   n/a             +24.7 / +11.2   +24.7 / +11.2
core_clk against axi_clk, SS/FF -1.7 / +4.5 ps  n/a             -1.8 / +4.5 ps  -1.8 / +4.5 ps
timed endpoints                 77,438          77,446          77,446          77,446
power, workload (estimate)      165.7 mW        165.7 mW        165.7 mW        165.7 mW
IR drop, top + lane, VSS        2.18%           n/a             2.18%           2.18%
SLVT share, both levels         9.1%            n/a             9.1%            9.1%
L utilization, start / routed   60.9 / 71.7%    n/a             60.9 / 71.7%    60.9 / 71.7%
free spares, top                1.18%           n/a             1.16%           1.16%
=============================== =============== =============== =============== ===============

Every step of the hand-off read-back passed on revision 1's views: the LEF with all 887 pins
in order and equal to release 1.2's LEF pin by pin, the Liberty views within 0.8 ps of the
block in every group and corner, both netlists and SPEFs, the GDS, the SRAM map and both
spare tables, the top's with its 12 used spares marked.

Not run here: the DRC deck on other draws of windows (``drc_draws.rst``), the hand-off's own
fault runs (``make handoff-faults``), ``make eco1-endpoints`` and ``make slack-correlation``,
which were run on the build of revision 1 run 02 (the first three) and of top run 11.
