Release run 06
==============

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_CORES=6``, then ``make handoff`` and ``make handoff
GRADE=1500``, on a fresh clone of commit ``db240f4``, release 1.4, with an empty build folder
and an empty home folder. It built the lane, release 1.2's top, revision 1 and both levels of
the grade 1500 from the committed files to GDS, ran the sign-off command with the release
bars on all five configurations, then the scan shift and reset simulations of every top and
lane, the equivalence proofs of revision 1 and of both grade levels, the project checks of
release 1.2's top, of revision 1 and of the grade, the spare tables, the notch reports and the
grade's slack correlation. ``make signoff`` took 148 minutes, revision 1's hand-off 2 more and
the grade's 2 more, 152 minutes in all, beside DRC draws of the grade and a CI trial.

The rebuilt final DEFs and GDS files of all five configurations are equal byte for byte to
those of the main build: the lane's, release 1.2's and revision 1's to the release 1.3 build
at the start of this work, the grade's to the build of its sign-off runs gl_05 and gt_06. The
release bars compared every recorded figure with ``runs/signoff.csv`` (``record``, 16 of 16
items at each configuration), and each one equalled it.

Verdicts
--------

All five are signed off with nothing open and ``signoff/pending`` empty, and every other
step passed::

    SIGNOFF PASS bfa_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS soracte_bfa: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS soracte_bfa_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS bfa_lane_1500: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS soracte_bfa_1500: 31 passed; not applicable: antenna, rebuilt, faults
    scan shift: bfa_lane passed                     (lane, grade lane)
    scan shift: soracte_bfa passed                  (release 1.2, revision 1, grade)
    reset x: 153 checks of 8 control outputs, 0 unknown   (release 1.2, revision 1, grade)
    Verdict: EQUIVALENT (exit 0)                    (revision 1, grade lane, grade top)
    ir_sum, slvt_share, l_utilization, sram_shapes, flat_timing, clock_skew: PASS at all three tops
    spares: PASS                                    (lane, release 1.2, revision 1, grade lane, grade top)
    handoff-check: every step passed                (revision 1, grade)

Figures
-------

======================================= ================ ================ ================
figure                                  release 1.3      grade 1500       grade 1500
                                        (this run)       (this run)       ``signoff.csv``
======================================= ================ ================ ================
top setup, func SS                      +27.2 ps         +10.4 ps         +10.4 ps
top hold, func SS / FF                  +28.3 / +11.2 ps +32.2 / +11.2 ps +11.2 ps (FF)
lane setup / hold FF                    +29.7 / +17.9 ps +25.1 / +6.0 ps  +25.1 / +6.0 ps
flat setup / hold                       +24.7 / +11.2 ps +6.8 / +11.2 ps  n/a
core_clk against axi_clk, SS / FF       -1.8 / +4.5 ps   +1.8 / +6.3 ps   n/a
port skew, top                          12.2 ps          20.4 ps          n/a
top registers' clock spread             47.0 ps          49.8 ps          n/a
IR drop, top + lane, VSS                2.18%            2.39%            n/a
SLVT share, both levels                 9.1%             11.4%            n/a
L utilization, start / routed           60.9 / 71.7%     61.4 / 71.9%     n/a
power, top / lane (estimate)            165.7 / 11.13 mW 175.1 / 12.35 mW 175.1 / 12.35 mW
spares, farthest row point, top / lane  11.08 / 8.39 um  14.15 / 8.24 um  n/a
Liberty read-back, largest difference   0.8 ps           1.2 ps           n/a
======================================= ================ ================ ================

Revision 1's ``frozen`` check and goals passed as in release run 05. The grade's hand-off read
back every step: the LEF with all 887 pins in order and equal to release 1.2's pin by pin,
the Liberty views at 666 ps within 1.2 ps of the block in every group and corner, both
netlists and SPEFs, the GDS, the SRAM map and both spare tables.

The grade's slack correlation gave the extraction equal to sign-off's at both levels (0.0 ps),
the lane's final slack within 0.1 ps for setup and 1.1 ps for hold, and the top's final slack
up to 3.9 ps above sign-off's on port paths (README, Closed and open). It is reported against
the 1 ps aim and does not fail the run.

Not run here: the DRC deck on other draws of windows (runs/drc_draws.rst, ten draws of the
grade on the identical GDS), the hand-off's own fault runs (``make handoff-faults``, run in CI
on revision 1's collection), ``make eco1-endpoints`` and release 1.2's slack correlation.
