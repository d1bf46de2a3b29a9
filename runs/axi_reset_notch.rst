AXI reset repair and restored notch: layout runs
===============================================

Two faults reached every delivered top. The register file ran on for three ``axi_clk`` edges
after the pin sampled ``s_axi_aresetn`` low, because only the third stage of the AXI reset tree
reset it: ``s_axi_bvalid`` and ``s_axi_rvalid`` stayed high at edges 2 to 4 of the reset, and a
``GRID`` write that the manager withdrew with the reset was still carried out at the edge that
would have accepted it (AMBA AXI and ACE Protocol Specification, section A3.1.2). The notch was
310 rows high, 83.70 um or 44.9% of the die's height, against the 45% that the fusion block is
given, so the block reached 0.135 um into the fusion block along the notch's south edge.

The repair (``eco/axi_reset.patch``, after revision 1's patch) resets the register file from the
pin as well as from the tree's leaf. The notch is now 311 rows, 83.97 um (45.07%), with its
inside corner on the row grid at y 102.33 um. A new notch needs a new floorplan, so all four
tops were synthesized and laid out anew: ``soracte_bfa`` (revision 1 with the repair at
709 ps, which takes the place of release 1.2's top and of revision 1's metal-only change),
``soracte_bfa_1500``, ``soracte_bfa_lp`` and ``soracte_bfa_1500_lp``. Both lanes were laid out
again only because a comment in ``flow/common.tcl`` changed, and both came out byte for byte as
before (GDS digests equal to release 1.6's build).

Runs
----

Each run is the full flow on 8 threads, about 5 minutes a top. Slacks are the flow's final
ones, setup at SS and hold at FF in ``func``; sign-off's are in the table below. Overflow is
global route's count after its repair, ECO hold buffers those of the routed ECO.

======== ==================== =============================== =========== =============== ======== ========= ====
run      top                  change                          GR setup /  final setup /   overflow ECO hold  kept
                                                                          hold (ps)       hold (ps)                  buffers
======== ==================== =============================== =========== =============== ======== ========= ====
an_01    soracte_bfa          repair and notch                +15.8 / 7.5 +15.0 / +10.3   39       2,633     yes
an_01    soracte_bfa_1500     repair and notch                +7.9 / 5.9  +24.7 / +4.8    89       4,296     yes
an_01    soracte_bfa_1500_lp  repair and notch                -5.0 / 3.3  +8.7 / +5.8     78       3,968     yes
an_01    soracte_bfa_lp       repair and notch                n/a         -25.5, stopped  n/a      2,564     no
an_02    soracte_bfa_lp       ports padded in the ECO only,   -13.4 / 7.3 +17.7 / +0.2    80       3,879     no
                              2 ps; prior stream at -10 ps
an_03    soracte_bfa_lp       prior stream at -6 ps           -13.4 / 7.3 +19.2 / +5.7    80       3,918     no
an_04    soracte_bfa_lp       one SRAM clock net routed again -13.4 / 7.3 +19.2 / +5.7    80       3,918     yes
                              on M6-M7 in the ECO
======== ==================== =============================== =========== =============== ======== ========= ====

- an_01 is the committed flow of ``6ef52bf``. Three tops met timing. The low-power top
  stopped at its final stage on -25.5 ps, the prior stream's ports into their port
  registers (``prior_data[266]`` behind five buffers, three of them hold buffers from the
  repair stages and two from the routed ECO). Before the ECO it read +11.5 ps of setup, under
  the ECO's setup margin of 30 ps, so the ECO repaired setup, then padded 125 hold endpoints
  with 2,564 buffers on the routed parasitics, where the new buffers carry no wire. After the
  ECO the prior stream had +24.2 ps of hold at FF and -29.5 ps of setup at SS
  (``make VARIANT=lp port-paths``). The release 1.5 layout of the same top had come out of its
  ECO with +26.0 ps of setup and needed no setup repair there, so the margin was what this
  netlist and placement left.
- an_02 takes the speed grade's port policy: ports are padded for hold only in the routed
  ECO, with a flow margin of 2 ps, and the prior stream at -10 ps there, as in the low-power
  grade top. Setup rose to +17.7 ps. Sign-off's timing (``--only slack``) then failed hold at
  FF by 1.25 ps on ``prior_data[219]`` (7 endpoints, 3.4 ps in all).
- an_03 sets the prior stream's ECO margin to -6 ps (``flow/lp_soracte_bfa.tcl``): the flow
  reads +5.7 ps of hold at FF and +19.2 ps of setup, and sign-off passed (below). The
  low-power grade top reads the same file and keeps its own -10 ps; rebuilt with the changed
  file, it came out byte for byte as in an_01.
- an_04 routes one SRAM clock net again in the routed ECO (below). Only that net changed.

Overflow at the notch
---------------------

Global route now ends with more overflow than release 1.6's layouts (39, 80, 89 and 78 tracks
against 7, 11, 30 and 53), and detailed routing still ends with no violation. The new overflow
lies in one row of gcells below the notch's south edge, x 180 to 200 um, y 101.46 to 102.03 um:
35 vertical edges with 3 tracks against 4 wanted. The router's gcells are 0.57 um square from
the die's origin. The old notch edge, y 102.60 um, was a gcell edge (180 gcells); the new one,
102.33 um, cuts the gcell above that row, whose upper part the notch's blockage covers, and the
notch south pins (``out_feat[112:255]`` on M3) stand in the rest. The layout tool's
``global_route -grid_origin`` only moves the written guides, not the grid, so the grid cannot be
aligned to the notch. The rest of the overflow lies where release 1.6's did, around x 50 to
100 um and y 50 to 70 um, below the lanes' input corners.

SRAM clock wire
---------------

The project's flat timing holds the low-power top's twenty SRAM clock pins to 60 ps at SS. On
an_03 one pin missed it::

    clock_skew: func_SS: 20 SRAM clock pins, rising slew 36.7 to 60.6 ps (u_gather.u_north.u_feat_b0_s3.u_macro), at most 60 ps

The pin sits at the macro's top corner, 44 um above its gate (``ICGx8DC``, the largest) in
the row under the north macros. The other north gates' nets climb to M7 next to the gate and
run the 44 um there, and lose 3 ps of slew over the wire. This net ran 34 um on M5 before
climbing, and lost 12 ps. In a scratch session on an_03's routed database, routing it again
with the clock layers raised to M6-M7 gave 58.0 ps: the router still keeps 23 um on M5, as
the M7 tracks above the gate are taken. Routing all twenty gate nets so made some of the
others slower (``u_feat_b1_s0`` by 2.3 ps, to 56.7 ps), so the flow routes only the nets
over the limit.

The routed ECO (``flow/eco.tcl``) now reads each SRAM clock pin's slew at SS on the routed
stage's extracted wires, where the settings give ``macro_clock_reroute_slew``, and routes
each gate net over it again with ``macro_clock_reroute_layers``. The low-power tops set 58 ps
(2 ps under the limit) and M6-M7. In an_04 the ECO printed::

    eco: SRAM clock pin u_gather.u_north.u_feat_b0_s3.u_macro/clk 60.6 ps at slow, net _019493_ routed again on M6-M7

and detailed routing ended with no violation. The low-power grade top has no pin over 58 ps
and came out byte for byte as before, as did both lanes and the other two tops.

========================================= ============== ==============
figure (flat timing and macro paths)      an_03          an_04
========================================= ============== ==============
SRAM clock slew at SS, range              36.7 to 60.6   36.7 to 58.0
``u_feat_b0_s3`` slew at SS / FF          60.6 / 49.9    58.0 / 47.0
``u_feat_b0_s3`` clock arrival at SS      170.5          169.4
``u_feat_b0_s3`` lead at FF               37.5           38.6
flat setup at SS / hold at FF             +17.0 / +6.2   +17.0 / +6.2
========================================= ============== ==============

Slews, arrivals and slacks in ps. ``make VARIANT=lp clock-skew`` passes on an_04. Sign-off
with ``--record`` on an_04 passed (29 checks, lock, antenna, rebuilt, faults and record not
applicable) and wrote the same figures as an_03's run to ``runs/signoff.csv``.

Sign-off
--------

``signoff run signoff/NAME.toml -j 7 --record`` on each kept layout, two at a time.

===================== ======= ======== ============= ========== ====== ====== =========
top                   verdict setup    hold SS / FF  port skew  IR     power  cells
===================== ======= ======== ============= ========== ====== ====== =========
``soracte_bfa``       PASS    +16.1    +26.0 / +10.3 13.1       1.71%  164.9  51,678
``soracte_bfa_lp``    PASS    +17.3    +29.2 / +4.0  15.0       1.73%  134.3  52,027
===================== ======= ======== ============= ========== ====== ====== =========

Slacks and skew in ps, power in mW. Both runs passed every check (30 of 30, with antenna,
rebuilt, faults and record not applicable under --record). The mutants check left the control
survivor 90 (``job_turn_q`` in ``bfa_dispatch_reads``), which the survivor proof covers, as in
every release since 1.2.

Not done: the DRC deck ran only on each sign-off run's own draw of windows; no further draws
were run on the new layouts.

The recording runs of ``soracte_bfa_1500`` and ``soracte_bfa_1500_lp`` were killed by the
out-of-memory handler (two Python processes of about 7.5 GB each) when release run 09 started
its two tops beside them, so their rows in ``runs/signoff.csv`` stayed those of release 1.6's
layouts.

Release run 09
--------------

``make signoff SIGNOFF_RELEASE=1`` on a clean clone of ``1612dce``, with the locked limits
beside it from the start and an empty build folder and home, then ``make handoff`` for each
top. The build took 19 minutes beside the recording runs, the lanes 18, and the four tops two
at a time. Every layout equalled the main build's byte for byte (GDS and DEF digests of all
six).

======================== ======== =========================================================
configuration            verdict  notes
======================== ======== =========================================================
``bfa_lane``             PASS     28 checks
``bfa_lane_1500``        PASS     28 checks
``soracte_bfa_1500_lp``  PASS     31 checks; record 16 of 16 against release 1.6's rows
``soracte_bfa_lp``       PASS     31 checks; its project checks failed on one SRAM clock pin
``soracte_bfa``          PASS     31 checks
``soracte_bfa_1500``     FAIL     30 of 31; record: setup +24.3 ps against +10.4 recorded
======================== ======== =========================================================

The low-power top's project check ``clock-skew`` failed::

    clock_skew: func_SS: 20 SRAM clock pins, rising slew 36.7 to 60.6 ps (u_gather.u_north.u_feat_b0_s3.u_macro), at most 60 ps
    clock_skew: FAIL

Every scan, reset, equivalence, macro clock, crossing and other project check of the six
configurations passed. The make target exits 2 on the two failures above (05:30, 155
minutes after the start). Then ``make handoff`` with no option, ``GRADE=1500``,
``VARIANT=lp`` and both collected and read back each top's views, every step of each passing
(9 of 9 each, 05:30 to 05:40).

After release run 09, ``soracte_bfa_1500`` was recorded on its new layout (``--record`` on the
main build, SIGNOFF PASS, setup +24.3 ps), and a run with ``--release`` against those rows on
the main build passed (31 checks). ``soracte_bfa_1500_lp`` was recorded on its layout, which is
unchanged since an_01 (SIGNOFF PASS, setup +10.0 ps, hold +6.2 ps at FF, 142.1 mW), and
``soracte_bfa_lp`` on an_04, with the same figures as an_03's run.

Release run 10
--------------

``make signoff SIGNOFF_RELEASE=1`` on a clean clone of ``f133909``, with the locked limits
beside it and an empty build folder and home, then ``make handoff`` for each top, from 08:46.
The build took 20 minutes, the lanes 13, and each top about 45, two at a time. Every layout
equalled the main build's byte for byte (GDS and DEF digests of all six), the low-power top's
that of an_04.

======================== ======== =========================================================
configuration            verdict  notes
======================== ======== =========================================================
``bfa_lane``             PASS     28 checks
``bfa_lane_1500``        PASS     28 checks
``soracte_bfa_1500_lp``  PASS     31 checks
``soracte_bfa_lp``       PASS     31 checks
``soracte_bfa_1500``     PASS     31 checks; record 16 of 16 against its new rows
``soracte_bfa``          PASS     31 checks
======================== ======== =========================================================

Every scan, reset, equivalence, macro clock, crossing and other project check of the six
configurations passed, the low-power top's SRAM clock slew among them::

    clock_skew: func_SS: 20 SRAM clock pins, rising slew 36.7 to 58.0 ps (u_gather.u_north.u_feat_b0_s3.u_macro), at most 60 ps

The make target exited 0 at 11:10, 144 minutes after the start, with
``signoff_all: every configuration gave SIGNOFF PASS and every check passed``. Then ``make
handoff`` with no option, ``GRADE=1500``, ``VARIANT=lp`` and both collected and read back each
top's views, every step of each passing (9 of 9 each, 11:10 to 11:20).
