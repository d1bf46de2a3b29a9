Release run 01
==============

``make signoff SIGNOFF_CORES=8`` on a fresh clone of commit ``fdf3bc9``, with an empty build
folder and an empty home folder. It rebuilt both levels from the committed files to GDS,
ran the sign-off command on the lane and then on the top, and ran the scan shift and reset
simulations and the project checks. It took 40 minutes and exited with 0.

The rebuilt layouts are those of commit ``137e717``, and every figure that the two sign-off
runs wrote to ``signoff.csv`` is equal to that of lane run 03 and top run 06.

Excerpt::

    SIGNOFF PASS bfa_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS soracte_bfa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    scan shift: bfa_lane passed
    scan shift: soracte_bfa passed
    reset x: passed on the netlist build/soracte_bfa/final.v
    ir_sum: PASS
    slvt_share: PASS
    l_utilization: PASS
    sram_shapes: PASS
    flat_timing: PASS
    clock_skew: PASS

The DRC deck ran on its default draw of windows at each level, so the rest of each die was
not run by it. The release bars (``signoff run --release``) were not applied.
