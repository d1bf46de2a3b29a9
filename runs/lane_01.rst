Lane run 01
===========

The first complete layout of ``bfa_lane``, from the lane RTL of commit ``585a69c`` and the flow
of commit ``538e73c``. Two builds from the same inputs gave the same DEF, byte for byte.

Set-up
------

The core was sized for 62% utilization with the scan flops counted, and came to 55.08 by
53.46 um inside a 1.08 um margin. Signals route on M2 to M6. The grid has M1 and M2 rails,
M5 straps and M6 straps, which are the block's supply pins. Window and cell inputs sit on the
left edge, results on the right, and clock, reset and scan on the top. All 1,910 flops were
swapped for scan flops and stitched into four chains of 477 and 478 flops.

Stages
------

Timing at each stage is the flow's own: estimated wires up to global route, extracted wires at
the end. Slacks are in ps, at the slow (SS) and fast (FF) corners.

========= ====== ========= ====== ========= ========= ========= =========
stage     cells  area um2  util   setup SS  hold SS   setup FF  hold FF
========= ====== ========= ====== ========= ========= ========= =========
synthesis 11,271 1,669     n/a    +6 (est)  n/a       n/a       n/a
floorplan 11,271 1,826     0.620  n/a       n/a       n/a       n/a
place     12,358 1,917     0.651  -12.2     +5.2      +138.7    -2.1
cts       12,443 1,942     0.659  -80.6     -139.2    +52.6     -93.0
repair    13,809 2,062     0.700  +21.4     +37.5     +137.1    +20.0
groute    13,831 2,059     0.699  +18.7     +41.4     +139.6    +20.0
final     13,831 2,059     0.699  +21.4     +38.9     +143.2    +15.3
========= ====== ========= ====== ========= ========= ========= =========

The tree stage is timed with the port budgets still against the ideal clock; the repair stage
reads them against the tree's mean arrival. Total negative slack is zero from the repair stage
on. Global routing ended with no overflow (29% of the M2 to M6 tracks used), and the router
left no violation. No net is unrouted, and both supply nets are connected.

Sign-off
--------

================== ======= =================================================================
check              result  figures
================== ======= =================================================================
lock, design       pass
bench              pass    through the top's bench, both lane copies
early (placed)     pass    sdc, constrained, exceptions and taps
timing             pass    setup +27.7 ps (func, SS), hold +14.1 ps (func, FF), skew 4.5 ps,
                           clock slew 23 ps, latency 121 ps (SS)
size, structure    pass    11,271 synthesized cells
equiv, rtl         pass    with scan_en at 0; 576 of 5,795 points rest on random cycles
crossings          pass
placement, grid    pass
routing            pass    64,925 um of signal wire
lvs, drc           pass    drc on the flow's deck, markers of stock rules aside
coverage, mutants  pass
power, ir          pass    11.34 mW on the workload
gatesim            fail    from a random and an all-ones start, on both netlists
================== ======= =================================================================

A whole run (the one that wrote ``signoff.csv``) ended FAIL on gatesim alone. From the third
random start and from all ones, the bench sees one output beat at edge 3, before the core
reset has reached the output register through its tree, and the register read of
``CELLS_OUT`` then counts that beat. The synthesized and the routed netlist fail alike, so the
layout is not the cause.

The equivalence checker also proved the routed netlist equal to the RTL, with registers matched
after settling.
