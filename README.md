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

The block is signed off: `make signoff` on a clean checkout of commit
`fdf3bc9` rebuilt both levels and gave SIGNOFF PASS at each, and the scan,
reset and project checks passed (runs/release_01.rst). Layout figures below
come from that build, whose layout is the one of commit `137e717`; bench
figures come from the same RTL. The run of each figure is named.

| target | goal | measured | run |
|---|---|---|---|
| frame cycles, 256x256 | at most 167,000 | 165,661 | bench `workload` |
| latency, accept to output | at most 25 | 22 (lane 0: 21) | bench `workload` |
| top setup, func SS | 0 ps or better | +31.5 ps | sign-off, runs/top_06.rst |
| top hold, func FF | 0 ps or better | +9.5 ps | sign-off, runs/top_06.rst |
| flat setup / hold across both levels | 0 ps or better | +23.1 ps SS / +9.8 ps FF | `make flat-timing` |
| lane setup / hold | 0 ps or better | +28.1 / +17.5 ps, SIGNOFF PASS | runs/lane_02.rst |
| core_clk against axi_clk, mean arrival | within 30 ps | -9.6 ps SS, -0.1 ps FF | `make clock-skew` |
| cells, top synthesized / lane | 88,000 / 36,000 | 52,126 / 11,271 | sign-off size |
| outline | L, 1.6:1, notch 40% x 45%, 62% | 298.08 x 186.30 um, 61.0% of the L | `make l-utilization` |
| SLVT share, both levels | at most 28% | 9.8% | `make slvt-share` |
| IR drop, top + lane, worst rail | at most 3% | 2.22% (VSS: 1.71% + 0.50%) | sign-off ir, `make ir-sum` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| coverage | 90% lines and branches | 100% | sign-off coverage |
| LANES = 3 | bench passes | all ten runs, 143,116 cycles, latency 22 | `make lanes-bench` |

## RTL freeze

The RTL is frozen at commit `c2145c0`. The outline, derived from the
synthesized cell and macro area at 62% of the L area, is 298.08 x 186.30 um
(bounding box 55,532 um2, 1.6:1), with a notch of 119.232 x 83.70 um at the top
right (doc/specification.rst, Outline). It does not grow. A later RTL change
needs a reason from a report, a review finding or a failing test.

## Closed and open

Closed: specification, interface, floorplan, integration and verification
notes and the review table, each finding R1 to R11 and C1 to C4 covered or
listed; a bit-exact reference model and a self-checking bench of ten runs that
passes on the RTL at two and three lanes and on both levels' netlists; both
levels placed, routed and streamed to GDS, the lane's GDS merged into the top's;
scan with 16 chains at the top and 4 in each lane, and a shift simulation
through every chain; the two clocks balanced as a synchronous pair; equivalence
of both routed netlists with the RTL; whole sign-off runs of both levels
(SIGNOFF PASS, runs/lane_02.rst, runs/top_06.rst and runs/release_01.rst);
project checks for the L utilization, SLVT share, IR sum, flat timing, clock
skew and SRAM shapes.

Open:
- The DRC deck runs on a draw of windows (114 of 570 at the top), so the rest
  of the die has not been run by it, and the release bars
  (`signoff run --release`) have not been applied.
- `LANES` = 1 misses the latency bound and the throughput goal by design
  (doc/specification.rst, Open items), and `LANES` = 3 has passed the bench
  in simulation only: it is not synthesized or laid out.
- The proof of the one surviving mutant (tb/formal) is a manual step.

## Building

The test command is `make ci` (called by `.ci/run`). `make` builds both
levels; `make signoff` rebuilds them and runs the sign-off command at each
level, the scan and reset simulations and the project checks; `make handoff`
collects GDS, LEF, Liberty, netlists, SPEF, SDC and the SRAM map and reads
them back (`make handoff-check`, integration notes, Hand-off views). The
project needs the installed `signoff` command for sign-off and the synthesis,
layout, simulation and equivalence tools named in tools/README.rst; tools/ holds
everything specific to them. `build/` may be a link to a cache folder.
