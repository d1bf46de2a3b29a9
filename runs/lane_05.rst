Lane run 05
===========

A whole sign-off run of ``bfa_lane`` on the layout of commit ``58ee1c6`` (release 1.1), whose
lane flow adds the spare-cell stage after the routed ECO. The RTL is that of the freeze at
``c2145c0``. The verdict is SIGNOFF OPEN, on the ``frozen`` check's ``clock_tree`` item alone,
which ``signoff/pending`` lists as a fault of the tool. The run was made on the build of
commit ``a5f12d2``, whose lane flow equals that of ``58ee1c6``.

Change
------

The spare stage reads the routed database after the timing ECO, puts 16 clusters into free
sites on a grid of 13.5 um over the rows and routes only their 48 tie nets. The lane had
892 um2 of free sites before the stage, so every cluster found room within 3 um of its
grid point and nothing had to move to placement. The stages before it are byte for byte
those of release 1.0: the ECO stage's DEF equals the one of the release 1.0 run.

Results
-------

Figures are sign-off's (``signoff run signoff/bfa_lane.toml -j 8 --record``, 5.7 minutes), in
ps unless stated.

===================== ============= ============ ======================================
figure                run 04 (1.0)  run 05       note
===================== ============= ============ ======================================
setup, func SS        +29.8         +29.7
hold, func FF         +17.9         +17.9
clock skew            7.0           7.0
clock slew            24.2          24.2         limit 60
placed cells          13,887        14,143       256 spares
cell area, um2        2,035         2,063        27.8 um2 of spares, 1.35%
wire length, um       66,957        67,210
power, workload       11.13 mW      11.13 mW     an estimate
IR drop, worst rail   0.52%         0.52%
router violations     0             0
DRC, judged           0             0            default draw of windows
frozen                n/a           256 cells added, 0 removed, resized or moved, 76 nets rerouted
===================== ============= ============ ======================================

Excerpt of the run's summary::

    OPEN  frozen       4 of 5 items passed, 35 s
            fail clock_tree: 16 changes: spare_c000_flop0 (added), spare_c001_flop0 (added), ...
    PASS  slack        30 of 30 items passed, 43 s
    PASS  routing      6 of 6 items passed, 70 s
    PASS  ir           2 of 2 items passed, 309 s
    PASS  drc          3 of 3 items passed, 340 s
    SIGNOFF OPEN bfa_lane (not signed off): 26 passed; open: frozen; not applicable: macros, antenna, rebuilt, levels, goals, faults, record

The frozen check passes on placement, pins, pin order and outline. Its ``clock_tree`` item
counts each spare flop as added to the clock tree, although the flop's clock pin is on its
cluster's tie net and no clock net reaches it. ``make clock-tree-frozen`` stands in: it
holds the lane's 113 clock nets, the 2,022 cells on them with their places and the 1,918
clock pins of registers and gates to the ECO stage's DEF, and passed. The first logic run
of this stage failed ``structure`` on 16 undriven clock pins: the stage had tied only the
pins of signal use, and the flop's clock pin is of clock use. The stage was mended to tie
it, and the spares were not listed under ``[[allow]]``.
