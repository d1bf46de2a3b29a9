Soracte-BFA release notes
=========================

Release 1.8
-----------

Release 1.8 completes release 1.7. The low-power top's one SRAM clock net that missed the
project's 60 ps slew limit is routed again in the routed ECO, and the bench judges a
``STATUS`` event in the first cycles after an AXI reset. The four tops and both lanes are
those of release 1.7 but for that net of ``soracte_bfa_lp``, and ``ID`` still reads
0x5BFA0112. Release 1.8 is commit ``f133909``. Release run 10, ``make signoff
SIGNOFF_RELEASE=1`` on a clean clone of it with the locked limits beside it, rebuilt all six
layouts byte for byte equal to the main build and gave SIGNOFF PASS with the release bars at
all six configurations, every scan, reset, equivalence, macro clock, crossing and project check
passing (make target exit 0, 144 minutes). The four hand-offs read back on every step. CI
passed on fresh clones of ``4c87a8a`` (80 of 80 steps, 33 minutes) and ``2e23c07`` (80 of 80,
28 minutes); the commits after the release change documents and records only.

- The routed ECO routes an SRAM clock net again, with the clock layers raised to M6-M7, where
  its pin's slew at SS exceeds ``macro_clock_reroute_slew`` on the routed stage's extracted
  wires. The low-power tops set 58 ps. In ``soracte_bfa_lp`` the net of ``u_feat_b0_s3``,
  which ran 34 of its 45 um on M5, now keeps 23 um there and its pin rises in 58.0 ps at SS
  (was 60.6 ps). Its SRAM clock pins rise in 36.7 to 58.0 ps, those of the low-power grade
  top, which needed no change, in 37.1 to 55.6 ps (record "AXI reset repair and restored
  notch: layout runs", run an_04). Sign-off's figures of the low-power top are unchanged.
- The bench run ``axi_reset_cases`` has a third case: a 1 x 1 frame whose ``GRID`` write is
  accepted at the edge that takes its header, and whose last cell leaves four ``core_clk``
  cycles after the AXI reset's release. ``done`` must read 1 in ``STATUS``. ``make
  axi-reset-status-fault`` (in CI) sees the run fail on a register file whose ``STATUS``
  leaves reset two ``axi_clk`` edges late. The model now takes a ``GRID`` write accepted at
  a first-tile header's own edge into that header's copy, as the RTL does. The RTL is
  unchanged.
- ``soracte_bfa_1500`` and ``soracte_bfa_1500_lp`` are recorded on their own layouts, and
  release run 10 judged them against those rows.
- The 709 ps top has two more DRC draws: 209 of 570 windows drawn, no judged marker.
- The notes describe the delivered layouts only. The integration notes give the hand-off
  read-back, clock tables, spare tables, IR drop and scan chains of ``soracte_bfa_1500`` and
  ``soracte_bfa_1500_lp``, the macro paths and power by part of the low-power grade top and
  each top's clock arrivals for timing with its Liberty views; the specification gives the
  low-power grade top's sign-off table and power against the plan; the verification notes
  give the sign-off items and project runs of both 1.5 GHz tops. All are release run 10's,
  in place of figures of release 1.6's layouts. The grade top's Liberty views read the prior
  stream's hold 2.6 ps better than the block at the fast corner, where the block has 5.5 ps
  (the read-back allows 5 ps). Neither the grade top's power split nor the macro paths of
  the two ungated tops were measured on their delivered layouts.

=================== ======== =========== ============= ============= ========= ============= ========
top                 verdict  setup (ps)  hold SS / FF  flat setup /  port skew IR top / sum   power
                                                       hold (ps)     (ps)                    (mW)
=================== ======== =========== ============= ============= ========= ============= ========
soracte_bfa         PASS     +16.1       +26.0 / +10.3 +13.1 / +10.3 13.1      1.71 / 2.19%  164.9
soracte_bfa_1500    PASS     +24.3       +29.9 / +5.5  +21.5 / +7.6  11.2      1.79 / 2.39%  174.6
soracte_bfa_lp      PASS     +17.3       +29.2 / +4.0  +17.0 / +6.2  15.0      1.73 / 2.25%  134.3
soracte_bfa_1500_lp PASS     +10.0       +28.2 / +6.2  +2.1 / +9.7   13.3      1.58 / 2.17%  142.1
=================== ======== =========== ============= ============= ========= ============= ========

Figures of release run 10. Open in release 1.8:

- Global route overflow of 39 to 89 tracks, 35 gcell edges of each top in the row under the
  notch's south edge (release 1.7). Detailed routing ends with no violation at every top.
- DRC runs on draws of windows: three draws of the 709 ps top (209 windows), one of each other
  top (114).
- ``ID`` is unchanged, so software cannot tell a part of releases 1.7 and 1.8 from one of
  releases 1.3 to 1.6.
- A request whose valid is first sampled at the edge after the one that samples ARESETn high
  is accepted one edge later than usual (interface, AXI reset alone).
- The low-power grade top's flat setup is +2.1 ps.
- Earlier opens of the lanes and of the low-power tops stand: the lane's flow report reads up
  to 3.0 ps below sign-off, ``LANES`` = 1 misses its goals by design and ``LANES`` = 3 is
  simulated only, the north SRAM gates stand 44 um below their pins, and power rests on the
  kit's SRAM model.

Release 1.7
-----------

Release 1.7 repairs the reset of the AXI4-Lite register file and restores the notch to 45%
of the die's height, in every delivered top. Four tops are delivered: ``soracte_bfa``
(revision 1 with the repair at 709 ps, around release 1.2's lane), ``soracte_bfa_1500``,
``soracte_bfa_lp`` and ``soracte_bfa_1500_lp``. Each was synthesized and laid out anew on
the new floorplan; both lanes rebuild byte for byte. ``ID`` still reads 0x5BFA0112.
Release 1.7 is commit ``1612dce``. Release run 09, ``make signoff SIGNOFF_RELEASE=1`` on a
clean clone of it with the locked limits beside it, rebuilt all six layouts byte for byte equal
to the main build and gave SIGNOFF PASS with the release bars at both lanes, ``soracte_bfa``,
``soracte_bfa_lp`` and ``soracte_bfa_1500_lp``. ``soracte_bfa_1500`` passed 30 of 31 checks and
failed the record bar alone, since the recording run of its new layout was killed by the
out-of-memory handler and ``runs/signoff.csv`` still held release 1.6's setup slack (+10.4 ps
against +24.3 ps). The low-power top failed its own SRAM clock slew check by 0.6 ps at one pin.
The four hand-offs (``make handoff`` with no option, ``GRADE=1500``, ``VARIANT=lp`` and both)
read back on every step. CI passed on a fresh clone of ``57db306`` (79 of 79 steps, 36
minutes).

- The register file is reset by ``s_axi_aresetn`` at the pin as well as by its tree's leaf
  (``eco/axi_reset.patch``, after revision 1's patch). From the first ``axi_clk`` edge that
  samples ARESETn low no request is accepted and no register is written, and BVALID and
  RVALID are low from the cycle after that edge (AMBA AXI and ACE Protocol Specification,
  section A3.1.2). Before, the register file ran on for three edges: a waiting response could
  still be taken during the reset, and a write that the manager withdrew with the reset was
  carried out. The release timing is unchanged. The bench models the new timing, and its run
  ``axi_reset_cases`` holds both cases; each case alone fails on a register file reset by
  the leaf only (``make axi-reset-bench-fault``, in CI).
- The notch is 311 rows, 119.232 x 83.97 um (45.07% of the height, was 44.9%), with its inside
  corner at (178.848, 102.33). The notch-west pins run from y 102.636 and the notch-south pins
  are 0.27 um lower; the upper SRAM row of banks 2 and 3 stands at y 59.28. The L area is
  45,520.4 um2.
- Release 1.2's top and revision 1's metal-only change on it are no longer built or
  delivered. Their scripts stay and run at commit ``8ecadfe``. Revision 1's logic is now
  synthesized with the rest, so its spare-cell, hand-mapped-cone and scan-pattern limits no
  longer apply.
- The low-power top pads its ports for hold only in the routed ECO with a 2 ps margin, and the
  prior stream at -6 ps there (record "AXI reset repair and restored notch: layout runs").
- ``make crossing-paths`` gives each top's worst slacks between the two clocks' registers and
  the allowed difference in arrival of the clock pins (integration notes, Clocks and resets).
- The notes state the reset timing at the ports, the power-up order at the ports, the set
  edges of the ``STATUS`` bits, the counters' read timing, the inputs that are not registered
  first (``cur_valid`` and ``s_axi_aresetn`` among them), ``cur_ready`` while a header is
  expected, the bounds of a late region's first beats and ``GRID`` against a first-tile
  header.

=================== ======== =========== ============= ============= ========= ============= ========
top                 verdict  setup (ps)  hold SS / FF  flat setup /  port skew IR top / sum   power
                                                       hold (ps)     (ps)                    (mW)
=================== ======== =========== ============= ============= ========= ============= ========
soracte_bfa         PASS     +16.1       +26.0 / +10.3 +13.1 / +10.3 13.1      1.71 / 2.19%  164.9
soracte_bfa_1500    record   +24.3       +29.9 / +5.5  +21.5 / +7.6  11.2      1.79 / 2.39%  174.6
soracte_bfa_lp      PASS     +17.3       +29.2 / +4.0  +17.0 / +6.2  15.0      1.73 / 2.25%  134.3
soracte_bfa_1500_lp PASS     +10.0       +28.2 / +6.2  +2.1 / +9.7   13.3      1.58 / 2.17%  142.1
=================== ======== =========== ============= ============= ========= ============= ========

Figures of release run 09. The allowed arrival difference of the two clock pins comes from
``make crossing-paths`` on each top's sign-off parasitics: ``axi_clk`` may come 32.2, 28.0,
25.0 and 27.2 ps later and 34.2, 36.1, 35.4 and 38.8 ps earlier than ``core_clk``, in the
order of the table (integration notes, Clocks and resets).

Open in release 1.7:

- ``soracte_bfa_1500`` was recorded on its new layout after the release run (``--record``,
  SIGNOFF PASS, setup +24.3 ps, hold +5.5 ps at FF), and still needs a release run against
  those rows; ``soracte_bfa_1500_lp``'s recorded figures are still release 1.6's, within the bars.
- ``soracte_bfa_lp``: SRAM clock pin ``u_feat_b0_s3`` rises in 60.6 ps at SS against the
  project's 60 ps (``make VARIANT=lp clock-skew``); sign-off, which limits register clock pins
  only, passes. Sizing its gate for a lower estimate (``macro_gate_slew``) or an ECO on the
  routed database would mend it.
- The low-power grade top's flat setup is +2.1 ps.
- Global route overflow rose to 39 to 89 tracks. 35 gcell edges of each top lie in the row
  under the notch's south edge, y 101.46 to 102.03 um: the edge, now at 102.33 um, cuts a gcell
  of the router's 0.57 um grid, and the layout tool cannot move the grid. Detailed routing
  ends with no violation at every top.
- DRC runs on draws of windows, and each new layout has only its sign-off run's draw.
- ``ID`` is unchanged, so software cannot tell a release 1.7 part from one of releases 1.3
  to 1.6.
- A request whose valid is first sampled at the edge after the one that samples ARESETn high
  is accepted one edge later than usual (interface, AXI reset alone).
- The bench models a first-tile header at the edge that accepts a ``GRID`` write with the old
  value, where the RTL takes the new one; no run hits that edge. Its tighter ``STATUS``
  windows after an AXI reset were not seen to fail on a bad input.
- Earlier opens of the lanes and of the low-power tops stand: the lane's flow report reads up
  to 3.0 ps below sign-off, ``LANES`` = 1 misses its goals by design and ``LANES`` = 3 is
  simulated only, the north SRAM gates stand 44 um below their pins, and power rests on the
  kit's SRAM model.

Release 1.6
-----------

Release 1.6 adds the low-power grade top ``soracte_bfa_1500_lp`` beside the six released
configurations: revision 1's top at 666 ps in which each of the twenty SRAMs is clocked
through a clock gate of its own, around the grade's lane, with revision 1's function (``ID``
0x5BFA0112), cycles and latency. It fits the same slot as release 1.2, with the same outline,
floorplan, macro placement and pins in the same order. The six released configurations
rebuild byte for byte. Release 1.6 is commit ``79b9f6d``, on which CI passed on a
fresh clone with an empty home folder (86 steps, 29 minutes). Release run 08 (record "Release run 08"),
``make signoff SIGNOFF_RELEASE=1`` on a clean clone of it with the locked limits beside it,
rebuilt all seven configurations byte for byte, gave SIGNOFF PASS at each with the release
bars and nothing pending, passed every simulation, proof and project check, and exited 0 in
150 minutes. The hand-offs of revision 1, the grade and both low-power tops read back on
every step.

- The flow reads the grade's settings and then the low-power top's. The grade's bar on clock
  gates of the DC kind holds for synthesis and repair, and the clock tree stage sizes the SRAM
  gates itself (8 ``ICGx5``, 12 ``ICGx8DC``). ``make dc-gates`` lists every DC gate of the
  routed netlist and fails on one that is not an SRAM gate (finding L1). CI runs it and its
  fault run.
- The SRAM gates' taps left the top's registers clocked about 21 ps later against the lanes
  than in the grade's top, and ``scan_in`` into lane 0 missed setup by 12.8 ps. Each lane's
  clock pin now lags 29 ps behind two clock buffers. The routed ECO had padded the prior
  stream's inputs well past their hold need, on parasitics that leave out its own new wires,
  so their ECO margin is 12 ps lower (record "Low-power grade: layout trials").
- ``make signoff`` builds every configuration two at a time, judges both lanes and then the
  five tops two at a time with half of ``SIGNOFF_CORES`` each, runs each configuration's
  checks on its own run folder, and exits with the status of every run (finding L2).
- ``make hold-buffers`` splits the hold buffers of a top's routed ECO and of all its stages
  by where they sit.

======================================= ===================== ==================
figure                                  low-power grade top   grade top (1.4)
======================================= ===================== ==================
power, workload                         142.5 mW (goal 148.8) 175.1 mW
SRAM clock pins                         48.2 mW               80.8 mW
setup, top, SS                          +8.3 ps               +10.4 ps
hold, top, SS / FF                      +29.3 / +4.4 ps       +32.2 / +11.2 ps
flat setup / hold                       +3.9 / +8.2 ps        +6.8 / +11.2 ps
port skew, top                          15.3 ps               20.4 ps
core_clk against axi_clk, SS / FF       -3.5 / +3.8 ps        +1.8 / +6.3 ps
IR drop, top / top + lane               1.76% / 2.34%         1.79% / 2.39%
SLVT share                              11.5%                 11.4%
L utilization, start / routed           61.4% / 71.8%         61.4% / n/a
SRAM clock slew at SS                   36.7 to 53.3 ps       54.6 to 81.6 ps
SRAM lead at FF                         18.1 to 47.0 ps       -10.3 to 32.0 ps
routed ECO hold buffers                 4,005                 4,070
spares, share / farthest row point      1.18% / 13.39 um      n/a
Liberty read-back, largest difference   1.8 ps                1.2 ps
======================================= ===================== ==================

The low-power grade top's figures come from its sign-off run with ``--record`` (run lpg_04)
and ``make GRADE=1500 lp-checks``, ``macro-paths``, ``hold-buffers`` and ``handoff`` on that
build; the grade top's from its sign-off run gt_06 and the same targets on its build. Power
and IR drop are estimates on the kit's SRAM model, which charges the clock pin on every edge,
so on silicon the saving would be smaller.

Open items of release 1.6:

- The low-power grade top's flat setup is +3.9 ps against the grade's +6.8 ps. The path is
  ``scan_in[2]`` into a scan flop of lane 0, which flat timing reads 4.4 ps worse than the
  lane's view. Lane 0's outputs keep +51.3 ps, but a third lane clock buffer crowded the rows
  by the west edge and the spare stage failed (trial lpg_03).
- The routed ECO still pads ports on parasitics without its own new wires. The prior stream's
  lower margin is a correction measured on this layout.
- DRC draws: ten draws of the low-power top cover 281 of its 570 windows with no judged
  marker. The low-power grade top has only its sign-off run's draw, 114 windows, against
  release 1.2's 278; its further draws could not run beside the release run for memory
  (record "DRC draws").
- The north SRAMs' clock pins sit 44 um above the nearest row, so in both low-power tops their
  gates stand below the macros (50 to 54 ps at SS against the 60 ps held). A wide-wire rule on
  that wire was not kept by the router. Release 1.2's SRAM clock pins reach 84.5 ps and the
  grade top's 81.6 ps at SS, against the macro's own 227 ps; sign-off's slew check covers
  register clock pins only, and the project's measurement holds only the low-power tops to
  60 ps.
- Every power figure rests on the kit's SRAM model. A compiled SRAM gates its own clock by its
  enable, so the low-power tops would save less on silicon. The macro clock checker runs
  without delays.
- Grade: the flow's final slack reads the grade top's port paths up to 3.9 ps above sign-off
  (aim 1 ps), since the layout tool takes the budgets from another register near the mean
  arrival; the low-power grade top's reads within 0.2 ps. The grade top's registers spread
  49.8 ps in clock arrival. Global route ends with 30 tracks of overflow in the grade top and
  53 in the low-power grade top, and detailed routing leaves no violation in either. The
  grade's scan chains are its own, so no pattern of release 1.2 or revision 1 fits.
- Release 1.2: the top registers' clock skew is 47.0 ps (33.6 ps in release 1.0), the latest
  behind the window store's clock gates, and a bound on the tree's skew did not narrow it
  (top run 10). The flow reads the frozen lane's worst setup up to 3.0 ps below sign-off
  (the layout tool delays gates with two inputs on one net). Global route ends with 7 tracks
  of overflow at the lane corners. Ten DRC draws covered 278 of 570 windows; the 200 never
  drawn that hold shapes lie over the SRAMs (144), the lanes (47), top cells beside them (7)
  and the notch pins' ends (2). Revision 1's six draws covered 256, and all seven windows
  that its wires cross.
- ``LANES`` = 1 misses the latency bound and the throughput goal by design, and ``LANES`` = 3
  has passed the bench in simulation only.
- Power, IR drop, the SRAMs' clock arrival and every Liberty arc through an SRAM or a lane
  rest on the typical-only SRAM model or on an abstract, and are estimates.
- Revision 1 spent spare clusters 000 and 001 (no flop left, 5 and 9 gates), mapped its cones
  onto the spares by hand (judged by the proofs, the bench and the scan and reset runs), got
  no sign-off mutant in its new logic (nine planted by hand were caught), and changed chains
  8 and 15, so release 1.2's scan patterns do not fit it. Our endpoint report finds no shift
  path into ``stall_held_q``'s scan input, which sign-off times and passes.

Release 1.5
-----------

Release 1.5 adds the low-power top ``soracte_bfa_lp`` beside the released configurations:
revision 1's top at 709 ps, with revision 1's function (``ID`` 0x5BFA0112), cycles and
latency, in which each of the twenty SRAMs is clocked through a clock gate of its own. It
fits the same slot as release 1.2, with the same outline, floorplan, macro placement and
pins in the same order, and holds release 1.2's lane. The released configurations rebuild
byte for byte. Release 1.5 is commit ``60009ac``. Release run 07 (runs/release_07.rst) rebuilt
all six configurations byte for byte from a clean clone and gave SIGNOFF PASS at each with the
release bars and nothing pending, the low-power top's from a run beside the loop in the same
clone, and every simulation, proof, project check and hand-off read-back passed. CI passed on
fresh clones with an empty home folder (73 steps, about 25 minutes).

- The patch eco/macro_clock_gates.patch, applied after revision 1's to a copy of the
  sources, clocks each macro of the two gather groups and the embedding ring through a
  ``bfa_clock_gate`` whose enable is the register on the macro's ``ce`` pin and whose test
  enable is ``scan_en``. The bench, the model and revision 1's patch are unchanged.
- The top is synthesized on release 1.2's lane views and laid out anew (record "Low-power
  top: layout trials", six trials). The clock tree stage sizes each gate for the macro
  pin's slew at SS (``ICGx5`` at eight macros, ``ICGx8DC`` at twelve) and drives it from a
  clock buffer of its own beside its tap on the ungated tree, chosen by the measured lead
  of the macro clock over its input registers at FF and SS.
- A checker bound to every SRAM (verif/macro_clock_check.sv) judges each macro clock edge
  against ``ce`` in all eleven bench runs, on the RTL and on the routed netlist, with three
  fault copies; CI runs it.
- ``make power-parts`` splits sign-off's power by part and measures the SRAM clock pins'
  share; ``make macro-paths`` lists each SRAM's clock, lead, input paths and gate; the flat
  timing sessions list the SRAM clock slew and hold the low-power top's to 60 ps.

======================================= ================== ==================
figure                                  low-power top      release 1.3
======================================= ================== ==================
power, workload                         134.5 mW           165.7 mW
SRAM clock pins                         45.3 mW            75.9 mW
setup, top, SS                          +25.4 ps           +27.2 ps
hold, top, SS / FF                      +23.7 / +10.0 ps   +28.3 / +11.2 ps
flat setup / hold                       +25.4 / +10.0 ps   +24.7 / +11.2 ps
port skew, top                          13.8 ps            12.2 ps
core_clk against axi_clk, SS / FF       -7.3 / +1.7 ps     -1.8 / +4.5 ps
IR drop, top + lane                     1.94%              2.18%
SLVT share                              9.6%               9.1%
L utilization, start / routed           61.0% / 71.4%      60.9% / 71.7%
SRAM clock slew at SS                   36.5 to 53.6 ps    54.2 to 84.5 ps
SRAM lead at FF                         18.8 to 52.0 ps    -15.4 to 24.8 ps
hold buffers on the SRAM inputs         108                1,730
spares, share / farthest row point      1.19% / 11.32 um   1.19% / 11.08 um
Liberty read-back                       1.4 ps             0.8 ps
======================================= ================== ==================

The low-power top's figures come from its sign-off run with ``--record`` (run lp_06) and
the project checks on that build; release 1.3's from runs/release_05.rst and the same
project checks on its build. Power and IR drop are estimates on the kit's SRAM model,
which charges the clock pin on every edge, so on silicon the saving would be smaller.

Release 1.4
-----------

Release 1.4 adds the speed grade 1500, revision 1 of the block at 1.5 GHz, as two new
configurations beside the released ones: ``bfa_lane_1500`` and ``soracte_bfa_1500``. The
modules keep their names, ``bfa_lane`` and ``soracte_bfa``. The grade has revision 1's
function, so ``ID`` reads 0x5BFA0112, and release 1.2's L outline with the pins in the same
order. ``core_clk`` is 666 ps and ``axi_clk`` 1,332 ps, at the same corners as the released
configurations. The grade is closed by synthesis and layout alone, with no change to the RTL,
the bench or the model. Release 1.4 is commit ``db240f4`` (runs/release_06.rst).

- Constraints take the period from the grade (``CORE_PERIOD_PS``), so each level keeps one
  SDC; the released levels, which set none, rebuild byte for byte.
- Each grade level has its own settings after the level's, its own design file at 666 ps
  with ``+period_ns=0.666`` on every bench run, and its own build folder. The grade's top is
  synthesized on the grade lane's views.
- The closure (record "Speed grade 1500: closure") took six top and six lane trials. The lane
  met 666 ps on synthesis at the period. The top's port paths were recovered from the hold
  side: port inputs are padded only on extracted wires, with a flow margin of 2 ps, the
  lane pads its inputs to 5 ps and starts its scan chains beside their inputs, and clock
  gates of the DC kind, with 30 to 40 ps more enable setup, are barred at the top.
- Every stage of the grade times each input of a gate on its own, as sign-off does, and the
  lane's final slack now stands within 0.1 ps of sign-off's for setup.

======================================= ================== ==================
figure                                  grade 1500         release 1.3
======================================= ================== ==================
setup, top, SS                          +10.4 ps           +27.2 ps
hold, top, FF                           +11.2 ps           +11.2 ps
setup / hold, lane                      +25.1 / +6.0 ps    +29.7 / +17.9 ps
flat setup / hold                       +6.8 / +11.2 ps    +24.7 / +11.2 ps
port skew, top                          20.4 ps            12.2 ps
top registers' clock spread             49.8 ps            47.0 ps
IR drop, top + lane                     2.39%              2.18%
SLVT share                              11.4%              9.1%
power, top / lane                       175.1 / 12.35 mW   165.7 / 11.13 mW
L utilization, start / routed           61.4% / 71.9%      60.9% / 71.7%
free spares, farthest row point         14.15 um           11.08 um
Liberty read-back                       1.2 ps             0.8 ps
======================================= ================== ==================

The grade's figures come from its sign-off runs with ``--record`` (runs gl_05 and gt_06)
and the project checks on that build; release 1.3's from runs/release_05.rst.

Release 1.3
-----------

Release 1.3 is commit ``13b0275``. It is revision 1 of the top: the sticky
``stalled`` bit 3 of ``STATUS``, set by any ``core_clk`` cycle with ``out_valid``
high and ``out_ready`` low and cleared by writing 1, and the revision field in
``ID`` bits 7:4, so ``ID`` reads 0x5BFA0112 (doc/interface.rst, Registers and
Revisions). Software reads ``STATUS`` once a frame, and so far had to read
``STALL_CYCLES`` twice and subtract across its wrap to learn whether the fusion
block had held off the output stream. The change is made as a late change to
a finished block: metal only, on the spare cells of release 1.2's top, with
every cell, fill included, where release 1.2 has it. The lane is untouched.
``make signoff SIGNOFF_RELEASE=1`` and ``make handoff`` on a clean checkout of
``13b0275`` (runs/release_05.rst, 104 minutes) rebuilt the lane, release 1.2's
top and revision 1 byte for byte and gave SIGNOFF PASS ``bfa_lane`` (28 passed),
``soracte_bfa`` (31) and ``soracte_bfa_eco1`` (31, the frozen check with base
layers kept and only the two used spare flops excepted), with the release
bars, every figure equal to runs/signoff.csv and nothing pending. Every
project check, simulation, proof and read-back step passed. CI passed on
fresh clones with an empty home folder of ``13b0275`` (48 steps, 24 minutes,
beside the release run) and of ``f724941`` (48 steps, 21 minutes). The commits
after ``13b0275`` change only records, documents and the README.

.. image:: eco1_corner.png

The picture shows the south-west corner of the top, 32 x 12 um, with the
register file: the used spares of clusters 000 (left) and 001 (right) in red,
free spares in orange, and the wires and vias that the change added in blue
(``make eco1-picture``).

How it is built:

- ``rtl/`` and ``tb/`` stay at the freeze, so ``make`` still rebuilds release 1.2
  byte for byte. The RTL, model and bench changes are the patch
  eco/revision1.patch, which make applies to a copy
  (``build/soracte_bfa_eco1/src/``). The plan that a review worked through
  before the patch was written is eco/plan.rst; its findings E1 to E10 are in
  doc/design_review.rst.
- ``make soracte_bfa_eco1`` synthesizes the patched RTL (the proof's reference)
  and runs the stage flow/eco1.tcl on release 1.2's final database. It wires
  12 spares of clusters 000 and 001 (flow/eco1_netlist.tcl), hangs the two
  used flops on the nearest clock leaves with room, puts them into chains 8
  and 15, and routes only the nets whose pins changed: 9 nets again and 26
  with a new branch, on M1 to M6. It takes under a minute.
- The top's own sign-off configuration is signoff/soracte_bfa_eco1.toml. It
  includes the locked limits, reads the patched RTL and bench, and its
  ``frozen`` table starts from release 1.2's final DEF and keeps base layers,
  clock tree, pins, pin order, outline and the layers M7 to M9 and V6 to V8,
  with the two used spare flops, and nothing else, under ``except``. Its goals
  ask for no cell added, removed, moved or resized.
- The used flops keep their spare names. Renamed after their registers, they
  passed ``frozen`` and ``equiv`` in a trial but counted as two cells removed and
  two added (runs/eco1.rst).
- The ``frozen`` check compares the layers that its ``layers`` list names, so the
  list names those that the change leaves as they were, not those it routes
  on as first planned.

Figures of revision 1 come from its sign-off run on the build of ``80d6e63``
(revision 1 run 02, runs/eco1.rst) and the project's checks on that build,
which release run 05 repeated figure for figure; release 1.2's from top run 11
and release runs 04 and 05.

========================================================= ========================== =========================== ================ ==================================
target                                                    goal                       release 1.3                 release 1.2      run (1.3)
========================================================= ========================== =========================== ================ ==================================
sign-off of the top                                       SIGNOFF PASS with the      PASS, 31 checks             PASS             release run 05
                                                          release bars
cells added, removed, moved, resized                      none                       0, 0, 0, 0                  n/a              sign-off frozen and goals
nets rerouted                                             recorded                   36                          n/a              sign-off frozen
layers kept from release 1.2                              base layers                base layers, M7 to M9, V6   n/a              sign-off frozen
                                                                                     to V8
top setup, func SS                                        within 3 ps of release     +27.2 ps                    +27.2 ps         sign-off slack
                                                          1.2, never below 0
top hold, func FF                                         within 3 ps of release     +11.2 ps                    +11.2 ps         sign-off slack
                                                          1.2, never below 0
flat setup / hold                                         within 3 ps of release     +24.7 / +11.2 ps            +24.7 / +11.2 ps ``make eco1-checks``
                                                          1.2, never below 0
new crossing ``stall_held_q`` to ``status_q[3]``, hold FF 0 ps or better             +17.4 ps                    n/a              ``make eco1-endpoints``
port skew, top                                            within 35.5 ps             12.2 ps                     12.2 ps          sign-off clocks
core_clk against axi_clk, mean arrival                    within 30 ps               -1.8 ps SS, +4.5 ps FF      -1.7, +4.5       ``make eco1-checks``
IR drop, top + lane, worst rail                           at most 3%                 2.18% (VSS: 1.71% + 0.48%), 2.18% (VSS)      sign-off ir, ``make eco1-checks``
                                                                                     an estimate
SLVT share, both levels                                   at most 28%                9.1%                        9.1%             ``make eco1-checks``
shapes in the notch                                       none but the pins          none                        none             ``make eco1-checks``
pin order and LEF pins                                    release 1.2's              equal                       n/a              layout check, hand-off read-back
free spares, share / farthest row point                   at least 1% / within 15 um 1.16% / 11.08 um            1.18% / 11.08 um ``make spare-tables``
bench on revision 1's RTL / on release 1.2's              passes / fails             11 of 11 runs / 0 of 11     n/a              sign-off bench, ``make
                                                                                                                                  eco1-bench-fault``
bench on revision 1's netlists                            passes                     22 of 22 (synthesized and   n/a              sign-off gatesim
                                                                                     routed, four starts each)
mutants / coverage, patched RTL                           26 of 30, 14 of 20 / 90%   30 of 30, 19 of 20 / 100%   same             sign-off
equivalence, routed netlist and patched RTL               proved                     proved, 66 s                n/a              ``make LEVEL=soracte_bfa
                                                                                                                                  VARIANT=eco1 equiv``
Liberty read-back                                         within 5 ps                0.8 ps                      0.8 ps           ``make handoff``
power, workload                                           none                       165.7 mW, an estimate       165.7 mW         sign-off power
DRC windows crossed by the change                         drawn                      7 of 7 drawn in six draws   n/a              ``make eco1-drc-windows``,
                                                                                     (seeds 0 to 5), no judged                    runs/drc_draws.rst
                                                                                     marker
========================================================= ========================== =========================== ================ ==================================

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

Open in release 1.3, besides the open items of release 1.2 that the README lists:

- The DRC deck still runs on draws of windows. Six draws of revision 1 drew
  256 of the 570 windows, and all seven that the change's wires cross, with
  no judged marker; the rest of the die rests on release 1.2's draws of the
  same layers (runs/drc_draws.rst).
- Clusters 000 and 001 are spent: neither has a flop left, and they keep 5
  and 9 gates. The next change at the register file takes clusters about
  20 um away.
- The cones were mapped onto the spares by hand. The equivalence proofs, the
  bench on both netlists and the scan and reset runs judge the mapping; no
  tool derived it.
- Sign-off's draw of mutants put none in the new logic. Nine mutants of the
  change, planted by hand, were caught by the bench; that is our own run, not
  a sign-off figure (doc/verification.rst, Revision 1).
- Our own endpoint report (``make eco1-endpoints``) finds no shift path into
  ``stall_held_q``'s scan input, whose chain neighbour sits behind a clock gate
  that OpenSTA stops in shift. Sign-off times that path, and it passed.
- Scan patterns of release 1.2 do not fit revision 1: chain 8 grew to 1,453
  flops and inverts, and chain 15 to 86 and no longer inverts (integration
  notes, Test).

Release 1.2
-----------

Release 1.2 is commit ``4f3be6c``. It signs off both levels of the layout with
spare cells, takes back the top's setup margin, and brings the Liberty
read-back within its allowance. ``make signoff SIGNOFF_RELEASE=1`` and
``make handoff`` on a clean checkout of it are recorded in runs/release_04.rst.
Both levels end SIGNOFF PASS in their whole sign-off runs (runs/lane_06.rst
and runs/top_09.rst for the layout of release 1.1, runs/top_11.rst for this
one), the frozen check included, and signoff/pending is empty. The commits
after ``4f3be6c`` change only records, documents and pictures. CI passed on
fresh clones with an empty home folder of ``7f28c5d`` (39 steps, 30 minutes
beside the release run), of ``50be73a`` (39 steps, 24 minutes) and of ``8ef6d57``
(39 steps, 23 minutes). On version 1.6d of the sign-off command, ``signoff run
--release`` on a build of ``8ef6d57`` passed again at both levels with every figure
as recorded (rows ``rel_04b``, runs/release_04.rst). Main still builds release 1.2's
layout byte for byte, and release run 05 judged it again with the release bars
(SIGNOFF PASS, every figure as recorded).

What changed from release 1.1 (commit ``58ee1c6``), and why:

- The ``frozen`` check's ``clock_tree`` item counts every added flop, and the
  command's notes on ECOs ask for such cells under the check's ``except``
  list. Both configurations list the spare flops there
  (``spare_c*_flop0``, nothing else) with the reason. The layout of release
  1.1 then passed at both levels (lane run 06, top run 09), so our own
  clock-tree check, which repeated that item, left ``make signoff`` and CI.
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
  out anew. ``make slack-correlation`` compares the flow's final slack with
  sign-off's (runs/extraction.rst).
- The top's Liberty views are written without the layout tool's delay for
  gate inputs on one net, which sign-off does not count. It had put 5.3 ps
  on the slow view's ``cur_valid`` setup (record "Liberty views of the top").
- GDS files are written without time stamps, so a rebuild gives the same
  file. The read-back's LEF fault run now plants an obstruction in front of
  the notch pins, since its old damaged input had become the good LEF.

Layout figures come from the sign-off runs of each layout and bench figures
from the frozen RTL. The run of each figure is named.

====================================== ==================== ======================== ============== ============== ============================
target                                 goal                 release 1.2              release 1.1    release 1.0    run (1.2)
====================================== ==================== ======================== ============== ============== ============================
frame cycles, 256x256                  at most 167,000      165,661                  165,661        165,661        bench ``workload``
latency, accept to output              at most 25           22 (lane 0: 21)          22             22             bench ``workload``
top setup, func SS                     0 ps or better       +27.2 ps                 +11.0 ps       +22.6 ps       sign-off, runs/top_11.rst
top hold, func FF                      0 ps or better       +11.2 ps                 +8.6 ps        +7.9 ps        sign-off, runs/top_11.rst
flat setup / hold across both levels   0 ps or better       +24.7 / +11.2 ps         +15.5 / +8.8   +24.6 / +8.4   ``make flat-timing``
lane setup / hold                      0 ps or better       +29.7 / +17.9 ps         +29.7 / +17.9  +29.8 / +17.9  sign-off, runs/top_11.rst
                                                                                                                   (lane run 07)
port skew, top                         within 35.5 ps       12.2 ps                  21.6 ps        10.5 ps        sign-off clocks,
                                                                                                                   runs/top_11.rst
core_clk against axi_clk, mean arrival within 30 ps         -1.7 ps SS, +4.5 ps FF   -11.4, -2.0    -19.1, -6.2    ``make clock-skew``
flow's final slack against sign-off    within 3 ps (aim)    3.0 ps lane, 0.3 ps top  8.5, 10.8 ps   not measured   ``make slack-correlation``
                                                                                     (parasitics)
cells, top synthesized / lane          88,000 / 36,000      51,462 / 11,271          52,349 /       same as 1.1    sign-off size
                                                                                     11,271
outline                                L, 1.6:1, notch 40%  298.08 x 186.30 um,      61.0%          61.0%          ``make l-utilization``
                                       x 45%, 62%           60.9% of the L
die area, frozen outline               at most 55,533 um2   55,532 um2               same           same           sign-off goals
SLVT share, both levels                at most 28%          9.1%                     8.8%           9.1%           ``make slvt-share``
IR drop, top + lane, worst rail        at most 3%           2.18% (VSS: 1.71% +      2.19%          2.19%          sign-off ir, ``make ir-sum``
                                                            0.48%), an estimate
power, workload                        none                 165.7 mW, an estimate    164.2 mW       164.4 mW       sign-off power,
                                                                                                                   runs/top_11.rst
spares, share of cell area             at least 1%          1.18% top, 1.35% lane    1.19%, 1.35%   none           ``make spare-tables``
spares, farthest row point             within 15 um         11.08 um top, 8.39 um    14.21, 8.39 um none           ``make spare-tables``
                                                            lane
shapes in the notch                    none but the pins    none                     none           32 pieces on   ``make notch-report``
                                                                                                    M2, M3, V2
Liberty read-back                      within 5 ps          0.8 ps                   5.3 ps on      not run        ``make handoff``
                                                                                     ``cur_valid``
mutants, top                           26 of 30, 14 of 20   30 of 30, 19 of 20       same           same           sign-off mutants
mutants, lane                          26 of 30, 14 of 20   30 of 30, 20 of 20       same           same           sign-off mutants
coverage                               90% lines and        100%                     100%           100%           sign-off coverage
                                       branches
DRC over the die                       no marker            0 judged markers, 278 of 0 judged       0 judged       sign-off drc,
                                                            570 windows drawn in ten markers, 277   markers, 274   runs/drc_draws.rst
                                                            draws                    of 570 windows of 570 windows
LANES = 3                              bench passes         all ten runs, 143,116    same           same           ``make lanes-bench``
                                                            cycles, latency 22
====================================== ==================== ======================== ============== ============== ============================

The top's setup is 4.6 ps above release 1.0's and flat setup 0.1 ps above
it. The clock skew of the top's registers, 47.0 ps, stays above release
1.0's 33.6 ps: the latest registers are the window store's words behind
their clock gates, and bounding the tree's skew did not narrow the spread
(runs/top_10.rst, attempt 3). Power, IR drop and every figure at an SRAM's
pins rest on the typical-only SRAM model, and the top times the lanes
through their abstracts and timing views, so those figures are estimates.

Releases 1.1 and 1.0
--------------------

Release 1.1 is commit ``58ee1c6``, the layout of lane run 05 and top run 08, with
spare cells at both levels and the notch blockages at the notch edges. Its release run
(runs/release_03.rst) rebuilt both layouts byte for byte. With the release bars, the
``frozen`` check's ``clock_tree`` item, which signoff/pending listed as a fault of the tool,
failed both levels, and the top's ``levels`` check failed with the lane's verdict. Every
other check passed. The Liberty read-back failed by 5.3 ps on the slow view's ``cur_valid``
setup. Release 1.2 closed both.

Release 1.0 is commit ``2fa4e5b``. Its release run (runs/release_02.rst) rebuilt the layout
of lane run 04 and top run 07 and passed the release bars at both levels. The figures of
both releases are the columns of release 1.1 and 1.0 in the table of release 1.2.

RTL freeze
----------

The RTL is frozen at commit ``c2145c0``. The outline, derived from the
synthesized cell and macro area at 62% of the L area, is 298.08 x 186.30 um
(bounding box 55,532 um2, 1.6:1), with a notch of 119.232 x 83.70 um at the top
right (doc/specification.rst, Outline). It does not grow, and the limits hold it
as a goal. A later RTL change needs a reason from a report, a review finding or
a failing test. Revision 1 changes the RTL only through eco/revision1.patch,
which make applies to a copy, so ``rtl/`` and ``tb/`` stay release 1.2's.
