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

## Release 1.3

Release 1.3 is commit `13b0275`. It is revision 1 of the top: the sticky
`stalled` bit 3 of `STATUS`, set by any `core_clk` cycle with `out_valid`
high and `out_ready` low and cleared by writing 1, and the revision field in
`ID` bits 7:4, so `ID` reads 0x5BFA0112 (doc/interface.rst, Registers and
Revisions). Software reads `STATUS` once a frame, and so far had to read
`STALL_CYCLES` twice and subtract across its wrap to learn whether the fusion
block had held off the output stream. The change is made as a late change to
a finished block: metal only, on the spare cells of release 1.2's top, with
every cell, fill included, where release 1.2 has it. The lane is untouched.
`make signoff SIGNOFF_RELEASE=1` and `make handoff` on a clean checkout of
`13b0275` (runs/release_05.rst, 104 minutes) rebuilt the lane, release 1.2's
top and revision 1 byte for byte and gave SIGNOFF PASS `bfa_lane` (28 passed),
`soracte_bfa` (31) and `soracte_bfa_eco1` (31, the frozen check with base
layers kept and only the two used spare flops excepted), with the release
bars, every figure equal to runs/signoff.csv and nothing pending. Every
project check, simulation, proof and read-back step passed. CI passed on
fresh clones with an empty home folder of `13b0275` (48 steps, 24 minutes,
beside the release run) and of `f724941` (48 steps, 21 minutes). The commits after `13b0275` change only records,
documents and the README.

![revision 1's corner](doc/eco1_corner.png)

The picture shows the south-west corner of the top, 32 x 12 um, with the
register file: the used spares of clusters 000 (left) and 001 (right) in red,
free spares in orange, and the wires and vias that the change added in blue
(`make eco1-picture`).

How it is built:

- `rtl/` and `tb/` stay at the freeze, so `make` still rebuilds release 1.2
  byte for byte. The RTL, model and bench changes are the patch
  eco/revision1.patch, which make applies to a copy
  (`build/soracte_bfa_eco1/src/`). The plan that a review worked through
  before the patch was written is eco/plan.rst; its findings E1 to E10 are in
  doc/design_review.rst.
- `make soracte_bfa_eco1` synthesizes the patched RTL (the proof's reference)
  and runs the stage flow/eco1.tcl on release 1.2's final database. It wires
  12 spares of clusters 000 and 001 (flow/eco1_netlist.tcl), hangs the two
  used flops on the nearest clock leaves with room, puts them into chains 8
  and 15, and routes only the nets whose pins changed: 9 nets again and 26
  with a new branch, on M1 to M6. It takes under a minute.
- The top's own sign-off configuration is signoff/soracte_bfa_eco1.toml. It
  includes the locked limits, reads the patched RTL and bench, and its
  `frozen` table starts from release 1.2's final DEF and keeps base layers,
  clock tree, pins, pin order, outline and the layers M7 to M9 and V6 to V8,
  with the two used spare flops, and nothing else, under `except`. Its goals
  ask for no cell added, removed, moved or resized.
- The used flops keep their spare names. Renamed after their registers, they
  passed `frozen` and `equiv` in a trial but counted as two cells removed and
  two added (runs/eco1.rst).
- The `frozen` check compares the layers that its `layers` list names, so the
  list names those that the change leaves as they were, not those it routes
  on as first planned.

Figures of revision 1 come from its sign-off run on the build of `80d6e63`
(revision 1 run 02, runs/eco1.rst) and the project's checks on that build,
which release run 05 repeated figure for figure; release 1.2's from top run 11
and release runs 04 and 05.

| target | goal | release 1.3 | release 1.2 | run (1.3) |
|---|---|---|---|---|
| sign-off of the top | SIGNOFF PASS with the release bars | PASS, 31 checks | PASS | release run 05 |
| cells added, removed, moved, resized | none | 0, 0, 0, 0 | n/a | sign-off frozen and goals |
| nets rerouted | recorded | 36 | n/a | sign-off frozen |
| layers kept from release 1.2 | base layers | base layers, M7 to M9, V6 to V8 | n/a | sign-off frozen |
| top setup, func SS | within 3 ps of release 1.2, never below 0 | +27.2 ps | +27.2 ps | sign-off slack |
| top hold, func FF | within 3 ps of release 1.2, never below 0 | +11.2 ps | +11.2 ps | sign-off slack |
| flat setup / hold | within 3 ps of release 1.2, never below 0 | +24.7 / +11.2 ps | +24.7 / +11.2 ps | `make eco1-checks` |
| new crossing `stall_held_q` to `status_q[3]`, hold FF | 0 ps or better | +17.4 ps | n/a | `make eco1-endpoints` |
| port skew, top | within 35.5 ps | 12.2 ps | 12.2 ps | sign-off clocks |
| core_clk against axi_clk, mean arrival | within 30 ps | -1.8 ps SS, +4.5 ps FF | -1.7, +4.5 | `make eco1-checks` |
| IR drop, top + lane, worst rail | at most 3% | 2.18% (VSS: 1.71% + 0.48%), an estimate | 2.18% (VSS) | sign-off ir, `make eco1-checks` |
| SLVT share, both levels | at most 28% | 9.1% | 9.1% | `make eco1-checks` |
| shapes in the notch | none but the pins | none | none | `make eco1-checks` |
| pin order and LEF pins | release 1.2's | equal | n/a | layout check, hand-off read-back |
| free spares, share / farthest row point | at least 1% / within 15 um | 1.16% / 11.08 um | 1.18% / 11.08 um | `make spare-tables` |
| bench on revision 1's RTL / on release 1.2's | passes / fails | 11 of 11 runs / 0 of 11 | n/a | sign-off bench, `make eco1-bench-fault` |
| bench on revision 1's netlists | passes | 22 of 22 (synthesized and routed, four starts each) | n/a | sign-off gatesim |
| mutants / coverage, patched RTL | 26 of 30, 14 of 20 / 90% | 30 of 30, 19 of 20 / 100% | same | sign-off |
| equivalence, routed netlist and patched RTL | proved | proved, 66 s | n/a | `make LEVEL=soracte_bfa VARIANT=eco1 equiv` |
| Liberty read-back | within 5 ps | 0.8 ps | 0.8 ps | `make handoff` |
| power, workload | none | 165.7 mW, an estimate | 165.7 mW | sign-off power |
| DRC windows crossed by the change | drawn | 7 of 7 drawn in six draws (seeds 0 to 5), no judged marker | n/a | `make eco1-drc-windows`, runs/drc_draws.rst |


Closed in release 1.3: the revision 1 specification and interface; the
review of its plan (E1 to E10, all covered); the patched bench, which fails
on release 1.2's RTL and passes on revision 1's RTL, its synthesized netlist
and its routed netlist; coverage and mutants on the patched RTL, with nine
mutants of the change planted by hand and caught; the metal-only stage with
no cell changed and the router clean; equivalence of the routed netlist with
the patched RTL; scan shift through all 16 chains and the reset run on
revision 1's netlist; spare tables that mark the used spares and still pass
on the free ones; the hand-off views of revision 1 and their read-back; the
integration notes' spare, clock-leaf and chain tables for revision 1.

Open in release 1.3, besides the items of release 1.2 below:
- The DRC deck still runs on draws of windows. Six draws of revision 1 drew
  256 of the 570 windows, and all seven that the change's wires cross, with
  no judged marker; the rest of the die rests on release 1.2's draws of the
  same layers (runs/drc_draws.rst).
- Clusters 000 and 001 are spent: neither has a flop left, and they keep 5
  and 9 gates. The next change at the register file takes clusters about
  20 um away.
- The cones were mapped onto the spares by hand. The equivalence proofs, the
  bench on both netlists and the scan and reset runs judge the mapping; no tool
  derived it.
- Sign-off's draw of mutants put none in the new logic. Nine mutants of the
  change, planted by hand, were caught by the bench; that is our own run, not
  a sign-off figure (doc/verification.rst, Revision 1).
- Our own endpoint report (`make eco1-endpoints`) finds no shift path into
  `stall_held_q`'s scan input, whose chain neighbour sits behind a clock gate
  that OpenSTA stops in shift. Sign-off times that path, and it passed.
- Scan patterns of release 1.2 do not fit revision 1: chain 8 grew to 1,453
  flops and inverts, and chain 15 to 86 and no longer inverts (integration
  notes, Test).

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
as recorded (rows `rel_04b`, runs/release_04.rst). Main still builds release 1.2's layout byte
for byte, and release run 05 judged it again with the release bars (SIGNOFF
PASS, every figure as recorded).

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
a failing test. Revision 1 changes the RTL only through eco/revision1.patch,
which make applies to a copy, so `rtl/` and `tb/` stay release 1.2's.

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
(runs/synth_count.rst); revision 1 of the top, signed off on its own
configuration as a metal-only change of release 1.2's layout, with its bench,
proofs, checks and hand-off (Release 1.3 above, runs/eco1.rst).

Open (those of revision 1 alone are listed under Release 1.3):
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
levels and revision 1 of the top (`make soracte_bfa_eco1`, from release 1.2's
final database), and `make signoff` rebuilds them and runs the sign-off
command on `bfa_lane`, `soracte_bfa` and `soracte_bfa_eco1`
(`SIGNOFF_RELEASE=1` for the release bars), the scan and reset simulations of
both tops, revision 1's equivalence proof and the project checks of both tops
(`make eco1-checks` for revision 1's). `make handoff` collects revision 1's
GDS, LEF, Liberty, netlists, SPEF, SDC, the SRAM map and the spare tables into
`build/handoff/` and reads each view back, its LEF pins against release 1.2's
(`make handoff-check` alone on a collection, `make handoff-faults` for the
read-back's own faults). CI builds revision 1 and runs its bench on the
patched RTL, the bench's fault run on the frozen RTL, its equivalence proof,
layout check, scan and reset simulations and spare tables; its sign-off runs
in `make signoff`. Revision 1's own targets: `make eco1-endpoints` (slack at
the pins it wired), `make eco1-drc-windows` (the draws over the windows its
wires cross), `make eco1-bench-fault` and `make eco1-picture`. Other targets on a build: `make worst-paths`,
`make drc-windows`, `make pictures`, `make integration-tables`,
`make spare-tables`, `make survivor-proof` and
`make slack-correlation`, which holds the flow's extraction and its final slack
against the last sign-off run's on sign-off's worst endpoints.

The project needs the installed `signoff` command (last run at version 1.6d) for sign-off and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst;
tools/ holds everything specific to them. `build/` may be a link to a cache
folder.
