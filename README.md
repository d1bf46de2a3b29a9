# Soracte-BFA

Soracte-BFA is the flow-guided BEV feature aligner of an automotive vision SoC.
For every current-frame BEV cell it correlates an 8-channel INT8 embedding
against the prior frame over a 5x5 window, refines the best offset to 1/8
cell with a parabolic fit, and gathers the prior frame's 32-channel INT8
features bilinearly at the ego offset plus that residual. It is one block on
ASAP7 at 709 ps (1.41 GHz, SS) with twenty 256x64 SRAM macros and two
hardened correlation lanes (`bfa_lane`), on an L-shaped outline that leaves a
notch for the fusion block.

![floorplan as built](doc/floorplan_small.png)

The picture shows the top as built: the feature banks 0 and 1 along the north
edge, banks 2 and 3 in the south-east corner below the notch, the embedding
macros in the south band, both lanes and the cell density between them. The
floorplan note has the placement and congestion pictures.

## Release 1.0

Release 1.0 is commit `2fa4e5b`. `make signoff SIGNOFF_RELEASE=1` on a clean
checkout of it rebuilt both levels and gave SIGNOFF PASS at each with the
release bars (`signoff run --release`, nothing open), the scan, reset and
project checks passed, and `make handoff` built every hand-off view and read
each one back (runs/release_02.rst). The layout is that of commit `d96d5ec`
with the RTL frozen at `c2145c0`. Layout figures below come from the sign-off
runs of that layout (runs/lane_04.rst and runs/top_07.rst), which the release
run repeated, and bench figures from the frozen RTL. The run of each figure is
named.

| target | goal | measured | run |
|---|---|---|---|
| frame cycles, 256x256 | at most 167,000 | 165,661 | bench `workload` |
| latency, accept to output | at most 25 | 22 (lane 0: 21) | bench `workload` |
| top setup, func SS | 0 ps or better | +22.6 ps | sign-off, runs/top_07.rst |
| top hold, func FF | 0 ps or better | +7.9 ps | sign-off, runs/top_07.rst |
| flat setup / hold across both levels | 0 ps or better | +24.6 ps SS / +8.4 ps FF | `make flat-timing` |
| lane setup / hold | 0 ps or better | +29.8 / +17.9 ps | sign-off, runs/lane_04.rst |
| core_clk against axi_clk, mean arrival | within 30 ps | -19.1 ps SS, -6.2 ps FF | `make clock-skew` |
| cells, top synthesized / lane | 88,000 / 36,000 | 52,349 / 11,271 | sign-off size |
| outline | L, 1.6:1, notch 40% x 45%, 62% | 298.08 x 186.30 um, 61.0% of the L | `make l-utilization` |
| die area, frozen outline | at most 55,533 um2 | 55,532 um2 | sign-off goals |
| SLVT share, both levels | at most 28% | 9.1% | `make slvt-share` |
| IR drop, top + lane, worst rail | at most 3% | 2.19% (VSS: 1.71% + 0.48%), an estimate | sign-off ir, `make ir-sum` |
| power, workload | none | 164.4 mW, an estimate | sign-off power, runs/top_07.rst |
| mutants, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| mutants, lane | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off mutants, runs/release_02.rst |
| coverage | 90% lines and branches | 100% | sign-off coverage |
| DRC over the die | no marker | 0 judged markers, 274 of 570 windows drawn in ten draws | sign-off drc, runs/drc_draws.rst |
| LANES = 3 | bench passes | all ten runs, 143,116 cycles, latency 22 | `make lanes-bench` |

Power, IR drop and every figure at an SRAM's pins rest on the typical-only
SRAM model, and the top times the lanes through their abstracts and timing
views, so those figures are estimates.

## RTL freeze

The RTL is frozen at commit `c2145c0`. The outline, derived from the
synthesized cell and macro area at 62% of the L area, is 298.08 x 186.30 um
(bounding box 55,532 um2, 1.6:1), with a notch of 119.232 x 83.70 um at the top
right (doc/specification.rst, Outline). It does not grow, and the limits hold it
as a goal. A later RTL change needs a reason from a report, a review finding or
a failing test.

## Closed and open

Closed: specification, interface, floorplan, integration and verification
notes and the review table, each finding R1 to R11 and C1 to C4 covered or
listed; a bit-exact reference model and a self-checking bench of ten runs that
passes on the RTL at two and three lanes and on both levels' netlists; both
levels placed, routed and streamed to GDS, the lane's GDS merged into the top's;
every pin of both levels placed in the fixed order of the integration notes and
held to it by the layout check; scan with 16 chains at the top and 4 in each
lane, and a shift simulation through every chain; the two clocks balanced as a
synchronous pair; equivalence of both routed netlists with the RTL; whole
sign-off runs of both levels and the release bars at both (runs/lane_04.rst,
runs/top_07.rst, runs/release_02.rst); the hand-off views with their read-back
and the SRAM map; the proof of the top's one surviving mutant, run by
`make survivor-proof` and in CI; project checks for the L utilization, SLVT
share, IR sum, flat timing, clock skew and SRAM shapes.

Open:
- The DRC deck runs on a draw of windows. Ten draws covered 274 of the
  top's 570 windows with no judged marker. 204 windows that hold shapes
  were never drawn: 147 over the SRAMs, which the GDS draws empty, 48 over
  the lanes, whose own runs draw their windows, 7 with top-level cells beside
  a macro or a lane, and 2 with the notch pins' wires (runs/drc_draws.rst).
- Global route ends with 16 tracks of overflow at the lane corners and the
  strip mouths, on edges with free tracks beside them, and detailed routing
  leaves no violation. The causes lie in the frozen floorplan
  (doc/floorplan.rst, Lanes).
- `LANES` = 1 misses the latency bound and the throughput goal by design
  (doc/specification.rst, Open items), and `LANES` = 3 has passed the bench
  in simulation only: it is not synthesized or laid out.
- The core reset run's check that a held beat moved at the reset edge and
  the edge after it, and the read-back's comparison of the pin order table
  with the LEF, have no fault target. The comparison was seen to fail once,
  on a damaged copy of the notes, outside any make target.
- Power, IR drop, the SRAMs' clock arrival at SS and FF, and every Liberty
  arc through an SRAM or a lane rest on the typical-only SRAM model or on an
  abstract, and are estimates.

## Building

The test command is `make ci` (called by `.ci/run`). `make` builds both
levels, and `make signoff` rebuilds them and runs the sign-off command at each
level (`SIGNOFF_RELEASE=1` for the release bars), the scan and reset
simulations and the project checks. `make handoff` collects GDS, LEF, Liberty,
netlists, SPEF, SDC and the SRAM map into `build/handoff/` and reads each view
back (`make handoff-check` alone on a collection, `make handoff-faults` for
the read-back's own faults). Other targets on a build: `make worst-paths`,
`make drc-windows`, `make pictures`, `make integration-tables` and
`make survivor-proof`.

The project needs the installed `signoff` command for sign-off and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst;
tools/ holds everything specific to them. `build/` may be a link to a cache
folder.
