# Soracte-BFA

Soracte-BFA is the flow-guided BEV feature aligner of an automotive vision SoC. For every
current-frame BEV cell it correlates an 8-channel INT8 embedding against the prior frame
over a 5x5 window, refines the best offset to 1/8 cell with a parabolic fit, and gathers
the prior frame's 32-channel INT8 features bilinearly at the ego offset plus that
residual. It is one block on ASAP7 with twenty 256x64 SRAM macros and two hardened
correlation lanes (`bfa_lane`), on an L-shaped outline that leaves a notch of 40% of the
width and 45% of the height for the fusion block. Four tops are delivered, all with the same
outline, floorplan and pins in the same order, and with the module names `soracte_bfa` and
`bfa_lane`:

- `soracte_bfa`, revision 1 (`ID` 0x5BFA0112) with the AXI reset repair at 709 ps
  (1.41 GHz at SS), around release 1.2's lane `bfa_lane`;
- `soracte_bfa_1500`, the same at 666 ps (1.5 GHz), around the grade's lane `bfa_lane_1500`;
- `soracte_bfa_lp` and `soracte_bfa_1500_lp`, the same two with each SRAM clocked through a
  clock gate of its own.

![layout of the 709 ps top](doc/layout.png)

The 709 ps top as routed (`make LEVEL=soracte_bfa doc_picture`), with feature banks 0 and 1
along the north edge, banks 2 and 3 below the notch, the embedding macros in the south band
and both lanes between them. The other tops' pictures are in doc/, and the floorplan note
explains the placement.

## Targets and results

Slacks are sign-off's, setup at SS and hold at SS / FF in `func` (shift alike). Flat timing
spans both levels (`make flat-timing`). Power and IR drop are estimates on the kit's
typical-only SRAM model.

| top | period | verdict | setup | hold SS / FF | flat setup / hold | port skew | IR top / sum | power | run |
|---|---|---|---|---|---|---|---|---|---|
| goal | | PASS, release bars | 0 or more | 0 or more | 0 or more | 5% of period | 2% / 3% | lp tops | |
| `soracte_bfa` | 709 ps | PASS | +16.1 ps | +26.0 / +10.3 ps | +13.1 / +10.3 ps | 13.1 ps | 1.71 / 2.19% | 164.9 mW | rel_10 |
| `soracte_bfa_1500` | 666 ps | PASS | +24.3 ps | +29.9 / +5.5 ps | +21.5 / +7.6 ps | 11.2 ps | 1.79 / 2.39% | 174.6 mW | rel_10 |
| `soracte_bfa_lp` | 709 ps | PASS | +17.3 ps | +29.2 / +4.0 ps | +17.0 / +6.2 ps | 15.0 ps | 1.73 / 2.25% | 134.3 mW (goal 140.8) | rel_10 |
| `soracte_bfa_1500_lp` | 666 ps | PASS | +10.0 ps | +28.2 / +6.2 ps | +2.1 / +9.7 ps | 13.3 ps | 1.58 / 2.17% | 142.1 mW (goal 148.8) | rel_10 |

| lane | period | verdict | setup | hold SS / FF | power | run |
|---|---|---|---|---|---|---|
| `bfa_lane` | 709 ps | PASS | +29.7 ps | +41.3 / +17.9 ps | 11.13 mW | lane_07 |
| `bfa_lane_1500` | 666 ps | PASS | +25.1 ps | +30.1 / +6.0 ps | 12.35 mW | gl_05 |

Every top is 55,532 um2 (goal 55,533) and keeps `core_clk` within 30 ps of `axi_clk`, SLVT
within 28% of both levels' instances, spares at 1% share and 15 um reach, and runs a frame in
165,661 cycles with a latency of 22 (goals 167,000 and 25). The notch is 119.232 x 83.97 um,
311 rows or 45.07% of the height. Every hand-off reads back within its allowances, with LEF
pins equal to the 709 ps top's. The low-power tops clock each SRAM only in the cycles in which
its `ce` is high. A compiled SRAM gates its own clock, so the saving on silicon would be
smaller than the kit's model shows.

## Building and sign-off

- `make` builds every configuration from the committed files; `make soracte_bfa_1500_lp`
  builds one. The tops' RTL and bench are the frozen `rtl/` and `tb/` with patches applied to
  a copy: revision 1 (eco/revision1.patch), the SRAM clock gates in the low-power tops
  (eco/macro_clock_gates.patch) and the AXI reset repair (eco/axi_reset.patch).
- `make signoff SIGNOFF_RELEASE=1` rebuilds all six configurations and runs the sign-off
  command with the release bars: both lanes first, then the four tops two at a time with half
  of `SIGNOFF_CORES` (14) each, each followed by its own simulations, proofs, project checks
  and clock crossing slacks. It exits 0 only if every configuration gives SIGNOFF PASS and
  every check passes.
- `make handoff` collects and reads back the 709 ps top's views; `GRADE=1500`, `VARIANT=lp`
  or both pick another top.
- The test command is `make ci` (called by `.ci/run`). CI builds every configuration
  through detailed routing and runs the lock, design and bench checks, the AXI reset bench
  faults (`make axi-reset-bench-fault axi-reset-status-fault`), early runs, layout checks,
  proofs, scan and reset runs, spare tables, the macro clock check with its faults and the DC
  clock gate check with its fault.
- Other targets: `worst-paths`, `port-paths`, `macro-paths`, `crossing-paths`, `power-parts`,
  `hold-buffers`, `dc-gates`, `drc-windows`, `slack-correlation`, `integration-tables`, with
  `GRADE=1500` or `VARIANT=lp` for another top.
- Revision 1's metal-only change on release 1.2's top (flow/eco1.tcl, flow/eco1_netlist.tcl,
  signoff/soracte_bfa_eco1.toml, eco/plan.rst) is no longer built; its scripts run at commit
  `8ecadfe`.

The project needs the installed `signoff` command (version 1.6d) and the synthesis,
layout, simulation and equivalence tools named in tools/README.rst, which holds all that
is specific to them. `build/` may be a link to a cache folder.

## Closed and open

Release 1.8 is `f133909`; later commits change only documents and records. Release run 10
(record "AXI reset repair and restored notch: layout runs"), `make signoff SIGNOFF_RELEASE=1`
on a clean clone of it with the locked limits beside it, rebuilt all six layouts byte for byte
equal to the main build and gave SIGNOFF PASS with the release bars at all six
configurations. Every scan, reset, equivalence, macro clock, crossing and project check passed,
and the make target exited 0. The four hand-offs read back on every step.
CI passed on fresh clones with an empty home folder of `4c87a8a` (80 of 80 steps, 33
minutes) and of `2e23c07` (80 of 80, 28 minutes); the commits after it change documents
only.

Closed:

- The AXI reset repair: BVALID and RVALID fall in the cycle after the first `axi_clk` edge
  that samples ARESETn low, and no request is taken or register written while it is low. The
  bench's run `axi_reset_cases` checks both cases and a `STATUS` event four cycles after the
  release. Each case fails on the unrepaired register file (`make axi-reset-bench-fault`) and
  the `STATUS` case on a register file whose `STATUS` leaves reset late
  (`make axi-reset-status-fault`), both in CI.
- The notch restored to 45.07% of the height on every top, each laid out anew (record "AXI
  reset repair and restored notch: layout runs").
- Every SRAM clock pin of the low-power tops rises within the project's 60 ps at SS (36.7 to
  58.0 ps in `soracte_bfa_lp`): the routed ECO routes a gate's net over 58 ps again on M6-M7.
- Specification, interface, floorplan, integration and verification notes, with the reset
  timing at the ports, the inputs not registered first and the allowed skew between the clock
  pins; the review table (R1 to R11, C1 to C4, E1 to E10, P1 to P4, L1 and L2 covered). The
  figures of the tops in the integration notes, and those of the 1.5 GHz tops in the
  specification and verification notes, are of the delivered layouts (release run 10), with
  each top's clock arrivals for timing with its Liberty views.
- Bit-exact model and self-checking bench on RTL and netlists, coverage and mutants above
  their goals, the surviving mutant proved.

Open:

- Global route ends with 39 to 89 tracks of overflow: 35 gcell edges in the row under the
  notch's south edge, which no longer lies on the router's 0.57 um gcell grid, and the rest
  where earlier layouts had it. Detailed routing ends with no violation.
- DRC runs on draws of windows: the 709 ps top has three draws, 209 of 570 windows, and the
  other tops only their sign-off run's draw, 114 windows, none with a judged marker
  (runs/drc_draws.rst).
- `ID` still reads 0x5BFA0112, so software cannot tell a repaired part from one of releases
  1.3 to 1.6.
- Flat setup of the low-power grade top is +2.1 ps.
- The ungated tops' SRAM clock pins rise in up to 82.8 ps at SS, within the macro's 227 ps;
  only the low-power tops are held to 60 ps.
- `LANES` = 1 misses its goals by design; `LANES` = 3 is simulated only.
- The lane's flow report reads up to 3.0 ps below sign-off.
- Not measured on the delivered layouts: the grade top's power split and the macro paths of
  the two ungated tops (integration notes).

The release notes (doc/release_notes.rst) give each release's figures and the detail of
every open item; runs/runs.rst lists every layout run and names its record.
