# Soracte-BFA

Soracte-BFA is the flow-guided BEV feature aligner of an automotive vision SoC. For every
current-frame BEV cell it correlates an 8-channel INT8 embedding against the prior frame
over a 5x5 window, refines the best offset to 1/8 cell with a parabolic fit, and gathers
the prior frame's 32-channel INT8 features bilinearly at the ego offset plus that
residual. It is one block on ASAP7 with twenty 256x64 SRAM macros and two hardened
correlation lanes (`bfa_lane`), on an L-shaped outline that leaves a notch for the fusion
block. Every configuration fits the same slot, with the same outline and pins in the same
order, and keeps the module names `soracte_bfa` and `bfa_lane`:

- `soracte_bfa`, release 1.2 at 709 ps (1.41 GHz at SS), with the lane `bfa_lane`;
- `soracte_bfa_eco1`, revision 1 (`ID` 0x5BFA0112), a metal-only change of release 1.2;
- `bfa_lane_1500` and `soracte_bfa_1500`, revision 1 at 666 ps (1.5 GHz);
- `soracte_bfa_lp`, revision 1 at 709 ps with each SRAM clocked through a clock gate of
  its own, around release 1.2's lane;
- `soracte_bfa_1500_lp`, the same clock gates at 666 ps around the grade's lane.

![layout of the low-power grade top](doc/layout_1500_lp.png)

The low-power grade top as routed (`make LEVEL=soracte_bfa GRADE=1500 VARIANT=lp
doc_picture`), with feature banks 0 and 1 along the north edge, banks 2 and 3 below the
notch, the embedding macros in the south band and both lanes between them. The other tops'
pictures are in doc/, and the floorplan note explains the placement.

## Targets and results

Slacks are sign-off's, setup at SS and hold at SS / FF in `func` (shift alike). Flat timing
spans both levels (`make flat-timing`). Power and IR drop are estimates on the kit's
typical-only SRAM model.

| top | period | verdict | setup | hold SS / FF | flat setup / hold | port skew | IR top / sum | power | run |
|---|---|---|---|---|---|---|---|---|---|
| goal | | PASS, release bars | 0 or more | 0 or more | 0 or more | 5% of period | 2% / 3% | lp tops | |
| `soracte_bfa` | 709 ps | PASS | +27.2 ps | +28.3 / +11.2 ps | +24.7 / +11.2 ps | 12.2 ps | 1.71 / 2.18% | 165.7 mW | top_11 |
| `soracte_bfa_eco1` | 709 ps | PASS | +27.2 ps | +28.3 / +11.2 ps | +24.7 / +11.2 ps | 12.2 ps | 1.71 / 2.18% | 165.7 mW | eco1_02 |
| `soracte_bfa_1500` | 666 ps | PASS | +10.4 ps | +32.2 / +11.2 ps | +6.8 / +11.2 ps | 20.4 ps | 1.79 / 2.39% | 175.1 mW | gt_06 |
| `soracte_bfa_lp` | 709 ps | PASS | +25.4 ps | +23.7 / +10.0 ps | +25.4 / +10.0 ps | 13.8 ps | 1.43 / 1.94% | 134.5 mW (goal 140.8) | lp_06 |
| `soracte_bfa_1500_lp` | 666 ps | PASS | +8.3 ps | +29.3 / +4.4 ps | +3.9 / +8.2 ps | 15.3 ps | 1.76 / 2.34% | 142.5 mW (goal 148.8) | lpg_04 |

| lane | period | verdict | setup | hold SS / FF | power | run |
|---|---|---|---|---|---|---|
| `bfa_lane` | 709 ps | PASS | +29.7 ps | +41.3 / +17.9 ps | 11.13 mW | lane_07 |
| `bfa_lane_1500` | 666 ps | PASS | +25.1 ps | +30.1 / +6.0 ps | 12.35 mW | gl_05 |

Every top is 55,532 um2 (goal 55,533) at an L utilization of 60.9 to 61.4% at the start
(goal 62%), keeps `core_clk` within 30 ps of `axi_clk`, SLVT within 28% of both levels'
instances, spares at 1% share and 15 um reach, and runs a frame in 165,661 cycles with a
latency of 22 (goals 167,000 and 25). Every hand-off reads back within its allowances,
LEF pins equal to release 1.2's. The low-power tops clock each SRAM only in the cycles in
which its `ce` is high. A compiled SRAM gates its own clock, so the saving on silicon
would be smaller than the kit's model shows.

## Building and sign-off

- `make` builds every configuration from the committed files; `make soracte_bfa_1500_lp`
  builds one. Revision 1 is eco/revision1.patch and the clock gates eco/macro_clock_gates.patch,
  applied to a copy, so `rtl/` and `tb/` stay at the freeze.
- `make signoff SIGNOFF_RELEASE=1` rebuilds all seven and runs the sign-off command with
  the release bars: both lanes first, then the five tops two at a time with half of
  `SIGNOFF_CORES` (14) each, each followed by its own simulations, proofs and project
  checks. It exits 0 only if every configuration gives SIGNOFF PASS and every check passes.
- `make handoff` collects and reads back revision 1's views; `GRADE=1500`, `VARIANT=lp` or
  both pick another top.
- The test command is `make ci` (called by `.ci/run`). CI builds every configuration
  through detailed routing and runs the lock, design and bench checks, early runs, layout
  checks, proofs, scan and reset runs, spare tables, the macro clock check with its faults
  and the DC clock gate check with its fault.
- Other targets: `worst-paths`, `port-paths`, `macro-paths`, `power-parts`, `hold-buffers`,
  `dc-gates`, `drc-windows`, `slack-correlation`, `integration-tables`, with `GRADE=1500`
  or `VARIANT=lp` for another top; `make GRADE=1500 lp-checks` runs the low-power grade
  top's project checks.

The project needs the installed `signoff` command (version 1.6d) and the synthesis,
layout, simulation and equivalence tools named in tools/README.rst, which holds all that
is specific to them. `build/` may be a link to a cache folder.

## Closed and open

The tables' figures come from the sign-off runs that their rows name, the low-power grade
top's from lpg_04 on `1a8d70f`. Release 1.6 is `79b9f6d`. CI passed on a fresh clone of it
with an empty home folder (86 of 86 steps, 29 minutes, beside DRC draws at low priority).

Closed:

- Specification, interface, floorplan, integration and verification notes, and the review
  table (R1 to R11, C1 to C4, E1 to E10, P1 to P4, L1 and L2 covered).
- Bit-exact model and self-checking bench on RTL and netlists, coverage and mutants above
  their goals, the top's surviving mutant proved.
- Releases 1.2 to 1.5 signed off with the release bars and rebuilt byte for byte
  (release notes).
- Release 1.6: `make signoff SIGNOFF_RELEASE=1` alone on a clean clone of `79b9f6d`, with
  the lock beside it, gave SIGNOFF PASS at all seven configurations, passed every check and
  exited 0 in 150 minutes, rebuilding every layout byte for byte (record "Release run 08",
  finding L2 covered; two earlier starts failed on disk room and memory).
- The low-power grade top (record "Low-power grade: layout trials"): 142.5 mW against
  175.1 mW, SRAM clock pins 48.2 mW against 80.8 mW, 4,005 routed-ECO hold buffers against
  the grade's 4,070, every SRAM clock within 53.3 ps at SS, only SRAM gates of the DC
  kind (`make dc-gates`), proofs, scan, reset, macro clock checks and hand-off passing.

Open:

- The low-power grade top's flat setup is +3.9 ps against the grade's +6.8 ps: lane 0's scan
  inputs bind, and a third lane clock buffer crowded the west rows (record, lpg_03).
- DRC draws: the low-power top's ten cover 281 of 570 windows with no judged marker, but the
  low-power grade top has only its sign-off draw, 114 windows, against 278 asked (record
  "DRC draws").
- The low-power tops' north SRAM gates stand 44 um below their pins (52 to 54 ps at SS).
  Release 1.2's SRAM clocks reach 84.5 ps and the grade top's 81.6 ps, judged by no limit.
- Grade: the flow reads port paths up to 3.9 ps above sign-off, global route ends with 30
  tracks of overflow (53 in the low-power grade top), and clock spread is 49.8 ps.
- Release 1.2: clock skew 47.0 ps, lane report 3.0 ps below sign-off, overflow 7 tracks.
- `LANES` = 1 misses its goals by design; `LANES` = 3 is simulated only.
- Revision 1: spare clusters 000 and 001 spent, cones mapped by hand, no sign-off mutant in
  its logic, scan patterns of release 1.2 do not fit.

The release notes (doc/release_notes.rst) give each release's figures and the detail of
every open item; runs/runs.rst lists every layout run and names its record.
