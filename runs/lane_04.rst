Lane run 04
===========

A whole sign-off run of ``bfa_lane`` on the layout of commit ``d96d5ec``, which places
every pin of the lane by its span in a fixed order. The RTL is that of the freeze at
``c2145c0``. The verdict is SIGNOFF PASS.

Change
------

The lane's inputs now take 40 um in the middle of its west edge at 0.096 um, 7.8 um from
each corner, in the order ``cell_valid``, ``cell_tag``, ``cell_emb``, ``win_row``, each bus
from bit 0 at the south. The results keep the south edge and the clock, reset and scan pins
the north edge, each in a fixed order. The pin placer had packed the inputs from 4.0 to
54.9 um in an order of its own. Timing was judged at global route before detailed routing
(setup +18.9 ps at SS, hold +19.3 ps at FF, overflow 0) and the flow ran to GDS unchanged.

Results
-------

Figures are sign-off's (``signoff run signoff/bfa_lane.toml -j 4 --record``, 10.4 minutes
beside two DRC draws of the top), in ps unless stated.

===================== ============= ============ ======================================
figure                run 02, 03    run 04       note
===================== ============= ============ ======================================
setup, func SS        +28.1         +29.8
hold, func FF         +17.5         +17.9
clock skew            5.1           7.0
clock slew            27.7          24.2         limit 60
clock latency, SS     116           124
synthesized cells     11,271        11,271
placed cells          13,775        13,887
cell area, um2        2,028         2,035
wire length, um       65,475        66,957
power, workload       11.09 mW      11.13 mW
IR drop               0.50%         0.52%        the lane's share is 1.0%
router violations     0             0
DRC, judged           0             0            default draw of windows
===================== ============= ============ ======================================

Excerpt of the run's summary::

    PASS  slack        30 of 30 items passed, 222 s
    PASS  gatesim      2 of 2 items passed, 270 s
    PASS  clocks       10 of 10 items passed, 387 s
    PASS  ir           2 of 2 items passed, 425 s
    PASS  mutants      2 of 2 items passed, 619 s
    PASS  drc          3 of 3 items passed, 621 s
    SIGNOFF PASS bfa_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run wrote its figures to ``signoff.csv``.
