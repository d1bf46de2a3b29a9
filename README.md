# Soracte-BFA

Soracte-BFA is the flow-guided BEV feature aligner of an automotive vision SoC. For every
current-frame BEV cell it correlates an 8-channel INT8 embedding against the prior frame
over a 5x5 window, refines the best offset to 1/8 cell with a parabolic fit, and gathers
the prior frame's 32-channel INT8 features bilinearly at the ego offset plus that
residual. It is one block on ASAP7 with twenty 256x64 SRAM macros and two hardened
correlation lanes (`bfa_lane`), on an L-shaped outline that leaves a notch for the fusion
block. It comes in two speed grades at SS: 709 ps (1.41 GHz), as released, and 666 ps
(1.5 GHz), the grade 1500. The grade is revision 1 (`ID` 0x5BFA0112) synthesized and laid
out anew on release 1.2's outline, with the pins in the same order.

![floorplan as built](doc/floorplan_small.png)

The top at 709 ps as built, with feature banks 0 and 1 along the north edge, banks 2 and 3
below the notch, the embedding macros in the south band, and both lanes with the cell
density between them. The floorplan note has the placement and congestion pictures.

![layout of the grade 1500](doc/layout_1500.png)

The top of the grade 1500 (`soracte_bfa_1500`), on release 1.2's outline and pins
(`make LEVEL=soracte_bfa GRADE=1500 doc_picture`).

## Targets and results

Each column is one sign-off configuration, whose modules keep the names `bfa_lane` and
`soracte_bfa`. The first row names the runs that gave each column's figures.

| figure | goal | `bfa_lane` | `soracte_bfa` (release 1.2) | `soracte_bfa_eco1` (revision 1, release 1.3) | `bfa_lane_1500` | `soracte_bfa_1500` | check |
|---|---|---|---|---|---|---|---|
| runs | | lane run 07, release runs 05 and 06 | top run 11, release runs 04 to 06 | revision 1 run 02, release runs 05 and 06 | gl_05, release run 06 | gt_06, release run 06 | |
| core_clk / axi_clk period | per grade | 709 ps | 709 / 1,418 ps | 709 / 1,418 ps | 666 ps | 666 / 1,332 ps | constraints |
| sign-off verdict | SIGNOFF PASS with the release bars | PASS, 28 checks | PASS, 31 checks | PASS, 31 checks | PASS, 28 checks | PASS, 31 checks | sign-off |
| setup, func SS | 0 ps or better | +29.7 ps | +27.2 ps | +27.2 ps | +25.1 ps | +10.4 ps | sign-off slack |
| hold, func SS (shift alike) | 0 ps or better | +41.3 ps | +28.3 ps | +28.3 ps | +30.1 ps | +32.2 ps | sign-off slack |
| hold, func FF | 0 ps or better | +17.9 ps | +11.2 ps | +11.2 ps | +6.0 ps | +11.2 ps | sign-off slack |
| flat setup / hold across both levels | 0 ps or better | with the top | +24.7 / +11.2 ps | +24.7 / +11.2 ps | with the top | +6.8 / +11.2 ps | `make flat-timing` |
| port skew, top | sign-off's limit, 5% of the period (35.5 ps, 33.3 ps) | n/a | 12.2 ps | 12.2 ps | n/a | 20.4 ps | sign-off clocks |
| core_clk against axi_clk, mean arrival | within 30 ps | n/a | -1.7 ps SS, +4.5 ps FF | -1.8 ps SS, +4.5 ps FF | n/a | +1.8 ps SS, +6.3 ps FF | `make clock-skew` |
| IR drop, top + lane, worst rail | at most 3% | with the top | 2.18% (VSS: 1.71% + 0.48%) | 2.18% (VSS: 1.71% + 0.48%) | with the top | 2.39% (VSS: 1.79% + 0.60%) | sign-off ir, `make ir-sum` |
| SLVT share, both levels | at most 28% | with the top | 9.1% | 9.1% | with the top | 11.4% | `make slvt-share` |
| die area | at most 55,533 um2 at the top | 3,183.7 um2 | 55,532 um2 | 55,532 um2 | 3,245.5 um2 | 55,532 um2 | sign-off goals |
| L utilization | L of 298.08 x 186.30 um, 62% | n/a | 60.9% | 60.9% | n/a | 61.4% | `make l-utilization` |
| power, workload | none | 11.13 mW | 165.7 mW | 165.7 mW | 12.35 mW | 175.1 mW | sign-off power |
| frame cycles, 256x256 | at most 167,000 | 165,661 | 165,661 | 165,661 | 165,661 | 165,661 | bench `workload` |
| latency, accept to output | at most 25 | 22 | 22 (lane 0: 21) | 22 | 22 | 22 | bench `workload` |

"With the top" marks a figure that the top's column gives for both levels. Shift-mode
setup at SS has over 5.6 ns of slack at every level, and shift-mode hold equals the func
figures. The grade's hand-off views read back within every allowance (Liberty within
1.2 ps), and its ten DRC draws covered 278 of the top's 570 windows with no judged marker
(runs/drc_draws.rst). Revision 1's
project checks run as `make eco1-checks`, and its slacks also had to stay within 3 ps of
release 1.2's. Power and IR drop are estimates.

## Building and sign-off

- `make` builds every level from the committed files: the lane, release 1.2's top,
  revision 1 of the top (`soracte_bfa_eco1`, a metal-only change of release 1.2's final
  database) and both levels of the grade 1500. `make bfa_lane_1500 soracte_bfa_1500`
  builds the grade alone. Revision 1's RTL changes are the patch eco/revision1.patch,
  which make applies to a copy, so `rtl/` and `tb/` stay at the freeze.
- `make signoff SIGNOFF_RELEASE=1` rebuilds them and runs the sign-off command with the
  release bars on all five configurations (`bfa_lane`, `soracte_bfa`,
  `soracte_bfa_eco1`, `bfa_lane_1500` and `soracte_bfa_1500`), then the scan and reset
  simulations of the tops, revision 1's equivalence proof and the project checks of
  each. Without `SIGNOFF_RELEASE=1` the release bars are left out.
- `make handoff` makes revision 1's hand-off, and `make handoff GRADE=1500` the grade's.
  Each collects the GDS, LEF, Liberty, netlists, SPEF, SDC, the SRAM map and the spare
  tables (revision 1's into `build/handoff/`) and reads each view back, its LEF pins
  against release 1.2's. `make handoff-check` reads back a collection alone, and
  `make handoff-faults` runs the read-back's own faults.
- The test command is `make ci` (called by `.ci/run`). CI builds revision 1 and runs its
  bench on the patched RTL, the bench's fault run on the frozen RTL, its equivalence
  proof, layout check, scan and reset simulations and spare tables. It builds the grade's
  two levels beside the released ones and runs their lock, design and bench checks, early
  runs, flows through detailed routing, layout checks, equivalence proofs and scan and
  reset simulations. Sign-off runs in `make signoff`.

Other targets on a build are `make eco1-endpoints` (slack at the pins that revision 1
wired), `make eco1-drc-windows`, `make eco1-bench-fault`, `make eco1-picture`,
`make worst-paths`, `make drc-windows`, `make pictures`, `make integration-tables`,
`make spare-tables`, `make survivor-proof`, `make slack-correlation` (the flow's final
slack against sign-off's) and `make port-paths` (the worst path of each group of input
ports at SS and FF). With `GRADE=1500` they run on the grade's levels, and
`make GRADE=1500 grade-checks` runs the grade's project checks and tables.

The project needs the installed `signoff` command (last run at version 1.6d) for sign-off
and the synthesis, layout, simulation and equivalence tools named in tools/README.rst.
tools/ holds everything specific to them. `build/` may be a link to a cache folder.

## Closed and open

The figures of the table are those of commit `db240f4` (release 1.4, release run 06), and each comes from the
runs that its column names.

Closed:

- The specification, interface, floorplan, integration and verification notes, and the
  review table with findings R1 to R11, C1 to C4 and E1 to E10 covered or listed.
- A bit-exact reference model and a self-checking bench that passes on the RTL at two
  and three lanes and on both levels' netlists, with coverage and mutants above their
  goals and the top's one surviving mutant proved.
- Both levels laid out and merged to GDS, with every pin in the integration notes' fixed
  order, no shape in the notch, spare cells, 16 scan chains at the top and 4 in each
  lane, and each routed netlist proved equivalent to its RTL.
- The two clocks balanced as a synchronous pair, the flow's parasitics equal to
  sign-off's, and its final slack within 3 ps of sign-off's.
- Release 1.2 and revision 1 signed off with the release bars and nothing pending
  (release run 05), with revision 1's hand-off views read back within every allowance.
- Release 1.4 (`db240f4`): all five configurations signed off with the release bars and
  nothing pending, rebuilt byte for byte from a clean clone, with every project check,
  simulation, proof and read-back step passing (runs/release_06.rst, 152 minutes).
  CI passed on fresh clones with an empty home folder of `9e161c5` (62 of 62 steps, 25
  minutes, beside the release run) and of `0afb352` (62 of 62, 20 minutes).
- The speed grade 1500 closed by synthesis and layout alone at both levels and signed off
  (record "Speed grade 1500: closure", runs gl_05 and gt_06), its hand-off views read
  back within every allowance (Liberty at 666 ps within 1.2 ps of the block), its LEF
  pins equal to release 1.2's, and the flow's final slack in its lane within 0.1 ps of
  sign-off's for setup.
- Project checks for the L utilization, SLVT share, IR sum, flat timing, clock skew,
  SRAM shapes, spare tables and notch, each with a fault run, and a fault run for every
  check of the reset run and the hand-off read-back.

Open:

- The flow's final slack at the grade's top reads the port paths up to 3.9 ps above
  sign-off, against an aim of 1 ps, and in its lane the input hold 1.1 ps below. The
  extraction is sign-off's to 0.0 ps; the layout tool takes the port budgets from
  another register near the mean clock arrival (255.5 ps late against sign-off's
  259.2 ps at SS), so the difference sits on port paths alone (`make GRADE=1500
  slack-correlation`).
- The grade's top registers spread 49.8 ps in clock arrival and its port skew is 20.4 ps
  (sign-off). Global route of its top ends with 30 tracks of overflow, and detailed
  routing leaves no violation. Its scan chains are its own, so no pattern of release
  1.2 or revision 1 fits it.
- The top registers' clock skew is 47.0 ps against 33.6 ps in release 1.0. The latest
  registers sit behind the window store's clock gates, and a bound on the tree's skew
  did not narrow the spread (runs/top_10.rst). The port skew, which the budgets depend
  on, is 12.2 ps.
- The flow's final report reads release 1.2's lane's worst setup endpoints up to 3.0 ps
  below sign-off, at the edge of the 3 ps aim, because the layout tool adds a delay on
  gates with two inputs on one net that sign-off does not count (runs/extraction.rst).
  That lane is frozen; the grade's lane is timed without the delay.
- The DRC deck runs on draws of windows. Ten draws of release 1.2 covered 278 of the
  top's 570 windows with no judged marker. 200 windows that hold shapes were never
  drawn: 144 over the SRAMs alone, which the GDS draws empty, 47 over the lanes alone,
  whose own runs draw their windows, 7 with top-level cells beside a macro or a lane,
  and 2 in the notch that touch only the ends of its west-edge pins
  (runs/drc_draws.rst). Six draws of revision 1 drew 256 of the 570 windows, and all
  seven that the change's wires cross, with no judged marker. The rest of its die rests
  on release 1.2's draws of the same layers.
- Global route ends with 7 tracks of overflow at the lane corners, on edges with free
  tracks beside them, and detailed routing leaves no violation. The causes lie in the
  frozen floorplan (floorplan note, Lanes).
- `LANES` = 1 misses the latency bound and the throughput goal by design (specification,
  Open items), and `LANES` = 3 has passed the bench in simulation only. It is not
  synthesized or laid out.
- Power, IR drop, the SRAMs' clock arrival at SS and FF, and every Liberty arc through
  an SRAM or a lane rest on the typical-only SRAM model or on an abstract, and are
  estimates.
- Revision 1 spent clusters 000 and 001. Neither has a flop left, and they keep 5 and 9
  gates, so the next change at the register file takes clusters about 20 um away.
- Revision 1's cones were mapped onto the spares by hand. The equivalence proofs, the
  bench on both netlists and the scan and reset runs judge the mapping, but no tool
  derived it.
- Sign-off's draw of mutants put none in revision 1's new logic. Nine mutants of the
  change, planted by hand, were caught by the bench. That is our own run, not a sign-off
  figure (verification note, Revision 1).
- Our own endpoint report (`make eco1-endpoints`) finds no shift path into
  `stall_held_q`'s scan input, whose chain neighbour sits behind a clock gate that
  OpenSTA stops in shift. Sign-off times that path, and it passed.
- Scan patterns of release 1.2 do not fit revision 1. Chain 8 grew to 1,453 flops and
  inverts, and chain 15 to 86 and no longer inverts (integration notes, Test).

## History

The release notes (doc/release_notes.rst) hold every release since the RTL freeze, newest
first, with its figures and the run of each. runs/runs.rst lists every layout run with its
commit, slacks and verdict, and names its record.
