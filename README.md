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

## Release 1.1

Release 1.1 is commit `58ee1c6`. It adds spare cells at both levels for
metal-only changes, and takes every drawn shape of the block out of the
fusion block's notch. `make signoff SIGNOFF_RELEASE=1` and `make handoff` on a
clean checkout of it are recorded in runs/release_03.rst: the rebuilt layout
equals that of the sign-off runs below byte for byte, and every figure equals
runs/signoff.csv. Neither level is signed off: every check passes but the `frozen` check's
`clock_tree` item, which counts each spare flop as added to the clock tree
although its clock pin is tied and no clock net reaches it. That item stands
in signoff/pending as a fault of the tool, so each level ends SIGNOFF OPEN in
a normal run and fails the release bars, which allow nothing open.
`make clock-tree-frozen`, our own check, holds the clock nets, the cells on
them with their places and their pins to the database before the spares in
its place, and passes. The commits after `58ee1c6` change only CI's layout
check, which now counts the spare flops apart from the scan chains, and the
records and documents; CI passed on `abb9333` (41 steps, 18 minutes) and on
`38c98fb` (14 minutes).

What changed from release 1.0 (commit `2fa4e5b`), and why:

- Spare cells. A stage after the routed timing ECO and before fill puts
  clusters of LVT spares into free sites of each level's routed database: a
  scan flop, twelve gates (inverters, a buffer, NAND2, NOR2, AOI22, OAI21,
  XOR2, XNOR2) and three tie cells a cluster, every input on the cluster's
  own ties, outputs open, the flop off the clock tree and the scan chains.
  The lane has 16 clusters at 13.5 um (1.35% of its cell area), the top 82 at
  18 um (1.19%), and every row point lies within 14.21 um of a cluster
  (`make spare-tables`). No cell of the routed layout moved. Sign-off's
  structure check asks for no `[[allow]]` entry for them, so they stand in
  none. The tables join
  the hand-off views with a read-back step (doc/integration.rst, Spare cells).
- Notch. Every layer's routing blockage now reaches the notch edges, and on
  the pin layers M3 and M4 steps back only in front of and beside each pin.
  Release 1.0 stopped the blockages 80 nm inside, and four nets had wires
  there. `make notch-report` finds no drawn shape in the notch, so the fusion
  block keeps only each layer's spacing from the edges.
- The global placer reads the routing blockages, so the top was placed anew.
  Its setup came out lower, and the routed ECO now also repairs setup below
  20 ps. The lane's layout is release 1.0's up to its ECO, byte for byte, and
  the top is synthesized against the lane's views without spares, so its
  netlist is release 1.0's too.
- New checks with fault runs in CI: the core reset run's held-beat check
  (`make reset-moved-fault`), the read-back's pin order table
  (`make readback-lef-table-fault`), the frozen clock tree, the spare tables
  and the notch report.

Layout figures come from the sign-off runs of that layout (runs/lane_05.rst
and runs/top_08.rst) and bench figures from the frozen RTL. The run of each
figure is named, with release 1.0's for comparison.

| target | goal | release 1.1 | release 1.0 | run |
|---|---|---|---|---|
| frame cycles, 256x256 | at most 167,000 | 165,661 | 165,661 | bench `workload` |
| latency, accept to output | at most 25 | 22 (lane 0: 21) | 22 | bench `workload` |
| top setup, func SS | 0 ps or better | +11.0 ps | +22.6 ps | sign-off, runs/top_08.rst |
| top hold, func FF | 0 ps or better | +8.6 ps | +7.9 ps | sign-off, runs/top_08.rst |
| flat setup / hold across both levels | 0 ps or better | +15.5 ps SS / +8.8 ps FF | +24.6 / +8.4 | `make flat-timing` |
| lane setup / hold | 0 ps or better | +29.7 / +17.9 ps | +29.8 / +17.9 | sign-off, runs/lane_05.rst |
| core_clk against axi_clk, mean arrival | within 30 ps | -11.4 ps SS, -2.0 ps FF | -19.1, -6.2 | `make clock-skew` |
| cells, top synthesized / lane | 88,000 / 36,000 | 52,349 / 11,271 | same | sign-off size |
| outline | L, 1.6:1, notch 40% x 45%, 62% | 298.08 x 186.30 um, 61.0% of the L | same | `make l-utilization` |
| die area, frozen outline | at most 55,533 um2 | 55,532 um2 | same | sign-off goals |
| SLVT share, both levels | at most 28% | 8.8% | 9.1% | `make slvt-share` |
| IR drop, top + lane, worst rail | at most 3% | 2.19% (VSS: 1.71% + 0.48%), an estimate | 2.19% | sign-off ir, `make ir-sum` |
| power, workload | none | 164.2 mW, an estimate | 164.4 mW | sign-off power, runs/top_08.rst |
| spares, share of cell area | at least 1% | 1.19% top, 1.35% lane | none | `make spare-tables` |
| spares, farthest row point | within 15 um | 14.21 um top, 8.39 um lane | none | `make spare-tables` |
| shapes in the notch | none but the pins | none | 32 pieces on M2, M3, V2 | `make notch-report` |
| mutants, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | same | sign-off mutants |
| mutants, lane | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | same | sign-off mutants |
| coverage | 90% lines and branches | 100% | 100% | sign-off coverage |
| DRC over the die | no marker | 0 judged markers, 277 of 570 windows drawn in ten draws | 0 judged markers, 274 of 570 windows | sign-off drc, runs/drc_draws.rst |
| LANES = 3 | bench passes | all ten runs, 143,116 cycles, latency 22 | same | `make lanes-bench` |

Setup at the top lost 11.6 ps against release 1.0, and flat setup 9.1 ps,
more than the 2 ps that the release aimed at. The spare stage moved no cell;
the loss comes with the new placement, in which the port registers of the
prior stream and the lanes' scan inputs are clocked further from the mean
arrival (port skew 21.6 ps against 10.5). Power, IR drop and every figure at
an SRAM's pins rest on the typical-only SRAM model, and the top times the
lanes through their abstracts and timing views, so those figures are
estimates.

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
shape in the notch; whole sign-off runs of both levels (runs/lane_05.rst,
runs/top_08.rst, runs/release_03.rst); the hand-off views with their read-back
and the SRAM map; the proof of the top's one surviving mutant, run by
`make survivor-proof` and in CI; project checks for the L utilization, SLVT
share, IR sum, flat timing, clock skew, SRAM shapes, the frozen clock tree, the
spare tables and the notch, each with a fault run; a fault run for every check
of the core reset run and of the hand-off read-back but the LEF step's (below);
the cause of the top's synthesized cell count moving between top runs 06 and 07
(runs/synth_count.rst); the top's Liberty views timed as sign-off times the
block, each input of a gate on its own, so that every port group of the
read-back agrees with the block within 1.3 ps at every corner (record "Liberty
views of the top").

Open:
- Sign-off's `frozen` check fails its `clock_tree` item at both levels on the
  spare flops, which it counts as added to the clock tree although their clock
  pins are tied (signoff/pending, a fault of the tool). Both levels therefore
  end SIGNOFF OPEN, and the release bars are not met. `make clock-tree-frozen`
  stands in and passes.
- The top's setup at SS is +11.0 ps against +22.6 ps in release 1.0, and flat
  setup +15.5 ps against +24.6 ps, beyond the 2 ps that release 1.1 aimed at.
  The cause is the new placement that the notch blockages brought, not the
  spares (runs/top_08.rst).
- `make readback-lef-fault` does not fail. Its damaged input is the views
  step's LEF, from which the views step itself now cuts the notch, so the LEF
  step passes it.
- The DRC deck runs on a draw of windows. Ten draws of the release 1.1
  layout covered 277 of the top's 570 windows with no judged marker. 201
  windows that hold shapes were never drawn: 145 over the SRAMs alone, which
  the GDS draws empty, 47 over the lanes alone, whose own runs draw their
  windows, 7 with top-level cells beside a macro or a lane, and 2 in the notch
  that touch only the ends of its west-edge pins (runs/drc_draws.rst).
- Global route ends with 19 tracks of overflow at the lane corners and one
  embedding channel's mouth, on edges with free tracks beside them, and
  detailed routing leaves no violation. The causes lie in the frozen
  floorplan (doc/floorplan.rst, Lanes).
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
`make spare-tables`, `make clock-tree-frozen`, `make survivor-proof` and
`make slack-correlation`, which holds the flow's extraction and its final slack
against the last sign-off run's on sign-off's worst endpoints.

The project needs the installed `signoff` command for sign-off and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst;
tools/ holds everything specific to them. `build/` may be a link to a cache
folder.
