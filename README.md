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

## Release 1.2

Release 1.2 is commit `4f3be6c`. It signs off both levels of the layout with
spare cells, takes back the top's setup margin, and brings the Liberty
read-back within its allowance. `make signoff SIGNOFF_RELEASE=1` and
`make handoff` on a clean checkout of it are recorded in runs/release_04.rst.
Both levels end SIGNOFF PASS in their whole sign-off runs (runs/lane_06.rst
and runs/top_09.rst for the layout of release 1.1, runs/top_11.rst for this
one), the frozen check included, and signoff/pending is empty. The commits
after `4f3be6c` change only records, documents and pictures. CI passed on
fresh clones with an empty home folder of `7f28c5d` (39 steps, 30 minutes
beside the release run), of `50be73a` (39 steps, 24 minutes) and of `8ef6d57`
(39 steps, 23 minutes). On version 1.6d of the sign-off command, `signoff run
--release` on a build of `8ef6d57` passed again at both levels with every figure
as recorded (rows `rel_04b`, runs/release_04.rst).

What changed from release 1.1 (commit `58ee1c6`), and why:

- The `frozen` check's `clock_tree` item counts every added flop, and the
  command's notes on ECOs ask for such cells under the check's `except`
  list. Both configurations list the spare flops there
  (`spare_c*_flop0`, nothing else) with the reason. The layout of release
  1.1 then passed at both levels (lane run 06, top run 09), so our own
  clock-tree check, which repeated that item, left `make signoff` and CI.
- Port registers at their pins. Release 1.1's placement had put a third of
  the prior stream's port registers up to 160 um from their pins, and its
  input paths then left 11.0 ps of setup. Each register that takes a stream
  input straight into D is now held next to its pin through global
  placement (runs/top_10.rst).
- Extraction. The layout tool's extractor read the top's long west-edge
  wires up to 10.8 ps faster than sign-off and the lane's datapath up to
  8.5 ps slower. The flow now extracts with OpenROAD, which gives
  sign-off's parasitics exactly, and the routed ECO and the final report
  read them before and after the constraints. The ECO repairs setup up to
  30 ps and hold up to 10 ps on them. The lane's layout is unchanged, but
  its views changed, so the top was synthesized again (51,462 cells) and laid
  out anew. `make slack-correlation` compares the flow's final slack with
  sign-off's (runs/extraction.rst).
- The top's Liberty views are written without the layout tool's delay for
  gate inputs on one net, which sign-off does not count. It had put 5.3 ps
  on the slow view's `cur_valid` setup (record "Liberty views of the top").
- GDS files are written without time stamps, so a rebuild gives the same
  file. The read-back's LEF fault run now plants an obstruction in front of
  the notch pins, since its old damaged input had become the good LEF.

Layout figures come from the sign-off runs of each layout and bench figures
from the frozen RTL. The run of each figure is named.

| target | goal | release 1.2 | release 1.1 | release 1.0 | run (1.2) |
|---|---|---|---|---|---|
| frame cycles, 256x256 | at most 167,000 | 165,661 | 165,661 | 165,661 | bench `workload` |
| latency, accept to output | at most 25 | 22 (lane 0: 21) | 22 | 22 | bench `workload` |
| top setup, func SS | 0 ps or better | +27.2 ps | +11.0 ps | +22.6 ps | sign-off, runs/top_11.rst |
| top hold, func FF | 0 ps or better | +11.2 ps | +8.6 ps | +7.9 ps | sign-off, runs/top_11.rst |
| flat setup / hold across both levels | 0 ps or better | +24.7 / +11.2 ps | +15.5 / +8.8 | +24.6 / +8.4 | `make flat-timing` |
| lane setup / hold | 0 ps or better | +29.7 / +17.9 ps | +29.7 / +17.9 | +29.8 / +17.9 | sign-off, runs/top_11.rst (lane run 07) |
| port skew, top | within 35.5 ps | 12.2 ps | 21.6 ps | 10.5 ps | sign-off clocks, runs/top_11.rst |
| core_clk against axi_clk, mean arrival | within 30 ps | -1.7 ps SS, +4.5 ps FF | -11.4, -2.0 | -19.1, -6.2 | `make clock-skew` |
| flow's final slack against sign-off | within 3 ps (aim) | 3.0 ps lane, 0.3 ps top | 8.5, 10.8 ps (parasitics) | not measured | `make slack-correlation` |
| cells, top synthesized / lane | 88,000 / 36,000 | 51,462 / 11,271 | 52,349 / 11,271 | same as 1.1 | sign-off size |
| outline | L, 1.6:1, notch 40% x 45%, 62% | 298.08 x 186.30 um, 60.9% of the L | 61.0% | 61.0% | `make l-utilization` |
| die area, frozen outline | at most 55,533 um2 | 55,532 um2 | same | same | sign-off goals |
| SLVT share, both levels | at most 28% | 9.1% | 8.8% | 9.1% | `make slvt-share` |
| IR drop, top + lane, worst rail | at most 3% | 2.18% (VSS: 1.71% + 0.48%), an estimate | 2.19% | 2.19% | sign-off ir, `make ir-sum` |
| power, workload | none | 165.7 mW, an estimate | 164.2 mW | 164.4 mW | sign-off power, runs/top_11.rst |
| spares, share of cell area | at least 1% | 1.18% top, 1.35% lane | 1.19%, 1.35% | none | `make spare-tables` |
| spares, farthest row point | within 15 um | 11.08 um top, 8.39 um lane | 14.21, 8.39 um | none | `make spare-tables` |
| shapes in the notch | none but the pins | none | none | 32 pieces on M2, M3, V2 | `make notch-report` |
| Liberty read-back | within 5 ps | 0.8 ps | 5.3 ps on `cur_valid` | not run | `make handoff` |
| mutants, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | same | same | sign-off mutants |
| mutants, lane | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | same | same | sign-off mutants |
| coverage | 90% lines and branches | 100% | 100% | 100% | sign-off coverage |
| DRC over the die | no marker | 0 judged markers, 278 of 570 windows drawn in ten draws | 0 judged markers, 277 of 570 windows | 0 judged markers, 274 of 570 windows | sign-off drc, runs/drc_draws.rst |
| LANES = 3 | bench passes | all ten runs, 143,116 cycles, latency 22 | same | same | `make lanes-bench` |

The top's setup is 4.6 ps above release 1.0's and flat setup 0.1 ps above
it. The clock skew of the top's registers, 47.0 ps, stays above release
1.0's 33.6 ps: the latest registers are the window store's words behind
their clock gates, and bounding the tree's skew did not narrow the spread
(runs/top_10.rst, attempt 3). Power, IR drop and every figure at an SRAM's
pins rest on the typical-only SRAM model, and the top times the lanes
through their abstracts and timing views, so those figures are estimates.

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
synchronous pair; equivalence of both routed netlists with the RTL; spare-cell
clusters at both levels with their tables, checks and read-back; no drawn
shape in the notch; both levels signed off with the spare flops under the
`frozen` check's `except` list (runs/lane_06.rst, runs/top_09.rst,
runs/top_11.rst, runs/release_04.rst) and no pending row; the top's setup
margin back above release 1.0's, at the top and flat; the flow's parasitics
equal to sign-off's and its final slack within 3 ps of sign-off's on each
level's worst endpoints (`make slack-correlation`); the hand-off views with
their read-back, every step within its allowance, and the SRAM map; the proof
of the top's one surviving mutant, run by `make survivor-proof` and in CI;
project checks for the L utilization, SLVT share, IR sum, flat timing, clock
skew, SRAM shapes, the spare tables and the notch, each with a fault run; a
fault run for every check of the core reset run and of the hand-off read-back;
the cause of the top's synthesized cell count moving between top runs 06 and 07
(runs/synth_count.rst).

Open:
- The top registers' clock skew is 47.0 ps against 33.6 ps in release 1.0.
  The latest registers sit behind the window store's clock gates, and a bound
  on the tree's skew did not narrow the spread (runs/top_10.rst). The port
  skew, which the budgets depend on, is 12.2 ps.
- The flow's final report reads the lane's worst setup endpoints up to 3.0 ps
  below sign-off, at the edge of the 3 ps aim, because the layout tool adds a
  delay on gates with two inputs on one net that sign-off does not count
  (runs/extraction.rst). The flow therefore repairs a little more than it
  must there.
- The DRC deck runs on a draw of windows. Ten draws of the release 1.2
  layout covered 278 of the top's 570 windows with no judged marker. 200
  windows that hold shapes were never drawn: 144 over the SRAMs alone, which
  the GDS draws empty, 47 over the lanes alone, whose own runs draw their
  windows, 7 with top-level cells beside a macro or a lane, and 2 in the notch
  that touch only the ends of its west-edge pins (runs/drc_draws.rst).
- Global route ends with 7 tracks of overflow at the lane corners, on edges
  with free tracks beside them, and detailed routing leaves no violation. The
  causes lie in the frozen floorplan (doc/floorplan.rst, Lanes).
- `LANES` = 1 misses the latency bound and the throughput goal by design
  (doc/specification.rst, Open items), and `LANES` = 3 has passed the bench
  in simulation only: it is not synthesized or laid out.
- Power, IR drop, the SRAMs' clock arrival at SS and FF, and every Liberty
  arc through an SRAM or a lane rest on the typical-only SRAM model or on an
  abstract, and are estimates.

## Building

The test command is `make ci` (called by `.ci/run`). `make` builds both
levels, and `make signoff` rebuilds them and runs the sign-off command at each
level (`SIGNOFF_RELEASE=1` for the release bars), the scan and reset
simulations and the project checks. `make handoff` collects GDS, LEF, Liberty,
netlists, SPEF, SDC, the SRAM map and the spare tables into `build/handoff/` and reads each view
back (`make handoff-check` alone on a collection, `make handoff-faults` for
the read-back's own faults). Other targets on a build: `make worst-paths`,
`make drc-windows`, `make pictures`, `make integration-tables`,
`make spare-tables`, `make survivor-proof` and
`make slack-correlation`, which holds the flow's extraction and its final slack
against the last sign-off run's on sign-off's worst endpoints.

The project needs the installed `signoff` command (last run at version 1.6d) for sign-off and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst;
tools/ holds everything specific to them. `build/` may be a link to a cache
folder.
