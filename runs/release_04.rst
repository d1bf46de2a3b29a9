Release run 04
==============

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_CORES=8`` and then ``make handoff`` on a fresh clone
of commit ``4f3be6c``, release 1.2, with an empty build folder and an empty home folder. It
rebuilt both levels from the committed files to GDS, ran the sign-off command with the release
bars (``signoff run --release``) on the lane and then on the top, ran the scan shift and reset
simulations, the project checks, the spare tables and the notch report, and then collected the
hand-off views and read each one back. ``make signoff`` took 61 minutes and ``make handoff``
2 more, beside three or four DRC draws of the top and a CI trial.

The rebuilt final DEFs, GDS files, netlists and parasitics of both levels are equal byte for
byte to those of the build of lane run 07 and top run 11. The release bars compared every
recorded figure with ``runs/signoff.csv`` (``record``, 16 of 16 items at each level), and each
one equalled it.

Verdicts
--------

Both levels are signed off, with nothing open and ``signoff/pending`` empty, and every other
step passed::

    SIGNOFF PASS bfa_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS soracte_bfa: 31 passed; not applicable: antenna, rebuilt, faults
    scan shift: bfa_lane passed
    scan shift: soracte_bfa passed
    reset x: 153 checks of 8 control outputs, 0 unknown
    ir_sum: PASS
    slvt_share: PASS
    l_utilization: PASS
    sram_shapes: PASS
    flat_timing: PASS
    clock_skew: PASS
    spares: PASS
    spares: PASS
    handoff-check: every step passed, see build/handoff/readback.txt

The ``frozen`` check passed at both levels (6 of 6 items) with the spare flops under its
``except`` list, and the top's ``levels`` check found the lane's GDS judged by the lane's run.

Figures
-------

=============================== =============== =============== =============== ===============
figure                          release 1.0     release 1.1     ``signoff.csv`` this run
=============================== =============== =============== =============== ===============
top setup, func SS              +22.6 ps        +11.0 ps        +27.2 ps        +27.2 ps
top hold, func FF               +7.9 ps         +8.6 ps         +11.2 ps        +11.2 ps
lane setup / hold               +29.8 / +17.9   +29.7 / +17.9   +29.7 / +17.9   +29.7 / +17.9
flat setup / hold               +24.6 / +8.4    +15.5 / +8.8    n/a             +24.7 / +11.2
port skew, top                  10.5 ps         21.6 ps         n/a             12.2 ps
clock skew, top registers       33.6 ps         51.7 ps         n/a             47.0 ps
cells, top synthesized / lane   52,349 / 11,271 52,349 / 11,271 51,462 / 11,271 51,462 / 11,271
cell area, top / lane, um2      11,739 / 2,035  11,994 / 2,063  12,229 / 2,063  12,229 / 2,063
wire length, top, um            668,812         680,019         721,516         721,516
power, workload, top            164.4 mW        164.2 mW        165.7 mW        165.7 mW
spares, top / lane              none            1.19% / 1.35%   n/a             1.18% / 1.35%
IR drop, top + lane, worst rail 2.19%           2.19%           n/a             2.18% (VSS)
Liberty read-back, worst group  not run         5.3 ps          n/a             0.8 ps
=============================== =============== =============== =============== ===============

Every step of the hand-off read-back passed. The Liberty step found every port group within
0.8 ps of the block at every corner (prior setup, the views pessimistic), against its 5 ps
allowance; its table equals the one in the integration notes.

Not run here: the DRC deck on other draws of windows (``drc_draws.rst``), the hand-off's own
fault runs (``make handoff-faults``) and ``make slack-correlation``, which were run on the
build of top run 11.

Sign-off command 1.6d
---------------------

``signoff run signoff/LEVEL.toml --release`` (sign-off command 1.6d) was run again at both
levels on a build of ``8ef6d57``, whose flow, constraints, RTL and configurations equal those
of ``4f3be6c`` (the commits between change only records, documents and pictures), rows
``rel_04b``. The lane ran with ``-j 4`` in 18 minutes and the top with ``-j 6`` in 47 minutes,
beside a CI trial::

    SIGNOFF PASS bfa_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS soracte_bfa: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  frozen       6 of 6 items passed, 208 s
            note: clock_tree: frozen.except allows 83 changes

The ``record`` check passed 16 of 16 items at each level, so every figure equals
``signoff.csv``. ``make signoff`` and ``make handoff`` were not run again on this version.
The command's notes on closing now ask for each corner's timing view in a session of its own;
the flow's views step already runs one corner a session (the lane's fast view gives 127 ps
clock to output where the slow one gives 222 ps).
