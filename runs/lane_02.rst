Lane run 02
===========

A whole sign-off run of ``bfa_lane`` at commit ``19fe52f``, on the layout of lane run 01
with the result pins moved to the bottom edge (commit ``96f13fd``). The lane RTL is that of
commit ``585a69c``. The verdict is SIGNOFF PASS.

Cause and fix
-------------

Run 01 failed only gate simulation: the bench judged an output beat before the reset had
acted on a netlist started from random or all-ones state. The bench now judges no output
until the reset has been applied, so the gate runs compare the same beats as the RTL run. No
layout change was needed.

Results
-------

Figures are sign-off's (``signoff run signoff/bfa_lane.toml -j 4 --record``), in ps unless
stated.

===================== ========== ========== ==========================================
figure                run 01     run 02     note
===================== ========== ========== ==========================================
setup, func SS        +27.7      +28.1
hold, func FF         +14.1      +17.5
clock skew            4.5        5.1
clock slew            23         27.7       limit 60
clock latency, SS     121        116
synthesized cells     11,271     11,271
placed cells          13,831     13,775
cell area, um2        2,059      2,028
power, workload       11.34 mW   11.09 mW
IR drop               n/a        0.50%      the lane's share is 1.0%
router violations     0          0
gate simulation       fail       pass
===================== ========== ========== ==========================================

Excerpt of the run's summary::

    PASS  slack        30 of 30 items passed, 248 s
    PASS  gatesim      2 of 2 items passed, 418 s
    PASS  clocks       10 of 10 items passed, 454 s
    PASS  ir           2 of 2 items passed, 607 s
    PASS  drc          3 of 3 items passed, 704 s
    PASS  mutants      2 of 2 items passed, 715 s
    SIGNOFF PASS bfa_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The not-applicable checks have nothing to judge at this level (no macro, no frozen
configuration, no antenna rules in the kit, no listed fault).
