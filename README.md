# Soracte-BFA

Soracte-BFA is the flow-guided BEV feature aligner of an automotive vision SoC.
For every current-frame BEV cell it correlates an 8-channel INT8 embedding
against the prior frame over a 5x5 window, refines the best offset to 1/8
cell with a parabolic fit, and gathers the prior frame's 32-channel INT8
features bilinearly at the ego offset plus that residual. It is one block on
ASAP7 at 709 ps (1.41 GHz, SS) with twenty 256x64 SRAM macros and two
hardened correlation lanes (`bfa_lane`), on an L-shaped outline that leaves a
notch for the fusion block.

![routed top](doc/layout.png)

The block is **not signed off**. Figures below come from commit `8df7f3c`
(layout) and `ed04507` (bench); the run of each is named.

| target | goal | measured | run |
|---|---|---|---|
| frame cycles, 256x256 | at most 167,000 | 165,661 | bench `workload` |
| latency, accept to output | at most 25 | 22 (lane 0: 21) | bench `workload` |
| core_clk setup, top, SS | 0 ps or better | +17 ps (flow's extracted timing) | runs/top_03.rst |
| hold, top, FF | 0 ps or better | +7.6 ps (flow's extracted timing) | runs/top_03.rst |
| lane setup / hold (sign-off) | 0 ps or better | +27.7 / +14.1 ps | runs/lane_01.rst |
| cells, top own / lane | 88,000 / 36,000 | 71,689 / 13,831 after layout | runs/ |
| outline | L, 1.6:1, notch 40% x 45% | 298.08 x 186.30 um, 61.0% of the L | doc/floorplan.rst |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| coverage | 90% lines and branches | 100% | sign-off coverage |

## Closed and open

Closed: specification, interface, review table, reference model and a
self-checking bench of ten runs that passes on the RTL; both levels placed,
routed and streamed to GDS; the lane passed a whole sign-off run but for gate
simulation (runs/lane_01.rst); scan of 16 chains with a shift simulation
through every chain; project checks for the L utilization, SLVT share, IR sum,
flat timing and SRAM shapes (Makefile target `project-checks`).

Open:
- A whole sign-off run of `soracte_bfa` has not been completed, so no top
  figure above is sign-off's; `make signoff` is the next work.
- Gate simulation of the lane failed on an output beat seen before the reset
  had acted; the bench has since been changed to judge no output before reset,
  and the run has not been repeated.
- `LANES` = 3 is not built, and `LANES` = 1 misses the latency bound and the
  throughput goal (doc/specification.rst, Open items).
- The routed top's equivalence proof against the RTL ends inconclusive at its
  time budget, and core_clk reaches its registers 168 ps after axi_clk at SS.
  Both stand in signoff/pending with their figures (CI of commit `3009186` on a
  fresh clone: 24 steps passed, these 2 failed before they were listed).
- RTL freeze is not declared.
- The proof of the one surviving mutant (tb/formal) is a manual step.

## Building

The test command is `make ci` (called by `.ci/run`). `make` builds both
levels; `make handoff` collects GDS, LEF, Liberty, netlists, SPEF and SDC. The
project needs the installed `signoff` command for sign-off and the synthesis,
layout, simulation and equivalence tools named in tools/README.rst; tools/
holds everything specific to them. `build/` may be a link to a cache folder.
