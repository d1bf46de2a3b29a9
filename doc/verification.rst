Soracte-BFA verification
========================

The block is verified at its ports by one self-checking bench, ``bfa_tb`` in
``tb/bfa_tb.sv``, against the reference model in ``tb/bfa_model.sv``. The
bench instantiates ``soracte_bfa`` once, as ``dut``, with its default
``LANES`` = 2, and observes nothing but the ports. Every top runs the bench
and the model as revision 1's patch and the AXI reset repair change them, in
the top's own copy of the sources (`Revision 1`_ and `AXI reset repair`_).

Bench
-----

Clocks and sampling
~~~~~~~~~~~~~~~~~~~

``core_clk`` takes its period from ``+period_ns`` (0.709 ns by default) and
``axi_clk`` runs at exactly twice that period, both rising at the same
instant. The bench drives every input a fifth of a period after a rising
edge and reads every output a fifth of a period before the next one, so the
result of a handshake never depends on the order of events inside a time
step. One process does the work of each cycle (sample, handshakes, models,
new inputs) and the test sequence waits on it.

Stimulus
~~~~~~~~

The prior frame is a grid of ``16 tiles_x`` by ``16 tiles_y`` cells whose
features and embeddings come from a seeded hash of the frame number and the
cell position. For each tile the bench cuts the 22x22 region at the tile
origin plus ``Ei`` minus 3, pads it with zeros outside the frame and sends it
in quad raster order. Current embeddings are taken from the region at a
hashed shift, mostly inside the 5x5 window but also on its border and beyond
it, with a little noise. No stimulus file is read or written.

A few cell kinds make sure that the rarer arithmetic cases occur in every run.

=========================== =====================================================
cell kind                   case reached
=========================== =====================================================
all-zero current embedding  all 25 scores tie, the first offset in raster order wins
prior copy of a neighbour   two offsets score exactly alike
all -128 on both streams    best score 131,072, the saturated cost 32,767
rounding patch              ``8|n|`` equal to ``d``, ``3d``, ``5d`` and ``7d``, the
                            half-way cases of the subpixel rounding, in both signs
features all -128 or +127   blend at the ends of the INT8 range
large ego offsets           regions wholly or partly outside the prior frame
=========================== =====================================================

Every run prints a ``STIMULUS`` line that counts the modelled cells with tied
scores, a best offset on the window border, a non-zero subpixel step and a
saturated cost.

Reference model
~~~~~~~~~~~~~~~

``bfa_model_pkg`` holds the stimulus functions and the class ``bfa_tile``,
which computes the 256 output beats of a tile from its header, region and cell
beats. It follows the specification directly and differs on purpose from the
hardware's formulation: the subpixel quotient is computed as
``floor(4|n|/d + 1/2)`` rather than by comparisons, and the blend uses the
four-term weighted sum rather than the x-first interpolation. A dropped tile
gives ``out_feat`` = 0, ``out_offset`` = 0 and ``out_cost`` = ``16'h8000`` for
each of its cells.

Checks in every run
~~~~~~~~~~~~~~~~~~~

=============================================== ==========================================
check                                           source
=============================================== ==========================================
every output beat equal to the model's, in      Specification, Output and Dropped tiles;
order, none lost or extra                       Interface, Aligned output
latency of each cell at most 25 cycles, from    Interface, Aligned output
the accepting edge to the output handshake,
when ``out_ready`` was high all that time
``out_valid`` and the data held until taken     Interface, Streams
cell beats of a tile at least five cycles apart Specification, Window and dispatch
first cell beat of tile ``k`` only after the    Interface, Current stream
last beat of region ``k``
prior beats no further ahead than the loader    Interface, Prior stream; Specification,
bound below                                     Ring map and Ports and priorities
at most 12 cells between acceptance and output  Specification, Window and dispatch
no beat taken more than two cycles after        Interface, Registers
``enable`` was cleared
AXI readies equal and high only with a request, Interface, Handshakes
never in the first cycle of a request; one
response, in the next cycle, held until taken,
always OKAY
register reads against a register model         Interface, Registers
stream readies and ``out_valid`` low while the  Interface, Core reset alone
core logic is in reset; AXI readies low from
the first ``axi_clk`` edge after the reset is
sampled until the core logic has left it
AXI channels quiet during an AXI reset          Interface, AXI reset alone
a request waiting when the readies may rise is  Interface, Core reset alone and AXI
accepted within the usual number of cycles      reset alone
=============================================== ==========================================

Loader bound
~~~~~~~~~~~~

Region ``k + 2`` overwrites region ``k`` in the rings and is not written
before the last gather of tile ``k`` has been issued. A tile's gathers follow
the acceptance of its last cell beat, so once the last cell beats of ``T``
tiles have been accepted since the core reset, only regions 0 to ``T + 1`` may
be written, which is ``484 (T + 2)`` prior beats. The loader collects a quad
of four beats and writes it in one cycle, so it may also hold a quad that
waits for its write and a quad being collected. Every run therefore fails at
a prior beat beyond ``484 (T + 2) + 8``. The bound ignores the few cycles
between a tile's last beat and its last gather, so it errs on the loose side
by those cycles only. The design reaches exactly ``484 (T + 2) + 8`` whenever
the current stream waits.

Run 7 also checks the other side: the loader must have room for every region
that the rule allows (Interface, Prior stream). It holds the current stream
for 1,500 cycles at four points while the prior stream is offered without a
pause, and at the end of each hold at least ``484 (T + 2)`` prior beats must
have been accepted.

Tile change
~~~~~~~~~~~

Along a strip a beat is dispatched every five cycles, a turn costs no cycle,
and the first beat of the next tile is offered 7 cycles after the normal
five (Specification, Window and dispatch). The workload offers both
streams without a gap and holds ``out_ready`` high, so the bench requires
each tile's first cell beat at most 15 cycles after the last cell beat of the
tile before; the design takes 12. With the loader one region ahead, this
also requires each region to be written within the time of one tile, which
is what the ring budget of that section provides for.

Reads of ``STATUS`` skip a bit for 16 ``core_clk`` cycles after the bench
expects its event, a margin over the set edges of Interface, Registers. Reads
of ``CELLS_OUT`` and ``STALL_CYCLES`` are exact when no handshake or stall
happened in the last three cycles. Otherwise the
value must lie between the count three cycles before the accepting edge and
the count just before it.

Each run ends with the worst latency over the checked cells, the worst of each
lane (the first and second cell of a beat) and of the first cell of a tile,
with the place where each occurred, the most prior beats accepted beyond the
regions that the loader bound below allows, and ``BENCH PASS`` or
``BENCH FAIL``. A failed run also ends with ``$error``, so the simulator
exits with status 1. A
mismatch names the tile, beat, lane and cell, then the fields that differ:
the offset and the cost first, since a wrong offset explains the features,
and then the first feature channel that differs. A
watchdog stops a run that makes no stream progress for 4,000 cycles or that
runs past its cycle limit.

Runs
----

Each run is one entry of the bench's plusargs in a design file, with
``+period_ns`` added last. ``design.json`` holds runs 1 to 10 on the frozen
sources. Each top's design file, which make writes into the top's build
folder (``build/soracte_bfa/design.json`` for the 709 ps top), takes them on
the top's patched sources and adds runs 11 and 12. The lane level uses the
frozen bench with the lane in place and runs the workload and the core reset
run (``designs/bfa_lane.json``).

.. list-table::
   :header-rows: 1
   :widths: 4 18 50 28

   * - run
     - plusargs
     - what it does and checks
     - rule covered
   * - 1
     - ``+test=workload``
     - Full 256x256 frame, 256 tiles at full rate, ``out_ready`` high, region 0 sent before the first header. Checks every tile change against 15 cycles. Prints ``FIGURE frame_cycles`` (first header to last output) and ``FIGURE max_latency``, then checks ``done`` and ``CELLS_OUT`` = 65,536.
     - Specification, Pipeline and latency; the goals ``bench_frame_cycles`` and ``bench_max_latency``
   * - 2
     - ``+test=backpressure``
     - 3x2 frame with random ``out_ready`` lows and random gaps on both input streams. Twice ``out_ready`` stays low for 150 cycles and the queue must fill to its last credit. Exact ``STALL_CYCLES`` and ``CELLS_OUT`` at the end.
     - Interface, Streams and Aligned output; Specification, Window and dispatch (credits)
   * - 3
     - ``+test=blips``
     - Single-cycle ``out_ready`` lows, random and with periods of 2 to 7 cycles.
     - Interface, Aligned output
   * - 4
     - ``+test=ego``
     - Ego offsets -32,768 and 32,767 on each axis and values that round across a cell (-12, -11, -5, -4, 3, 4, 11, 12). Some regions lie wholly outside the prior frame.
     - Specification, Ego offset and Bilinear gather
   * - 5
     - ``+test=frames``
     - 1x1 frame and sticky ``done``, a partial 16x16 frame, a first tile that cuts a frame (``overrun``), ``GRID`` written in the middle of a frame and between back-to-back frames, and a tile beyond the frame.
     - Specification, Frames; Interface, Registers and Requests that meet
   * - 6
     - ``+test=sync``
     - Bad sync word on a middle tile (with the first-tile bit set) and on the last tile of a frame, then a good frame. Each dropped tile gives 256 beats and sets ``sync_error``, and the frame still ends.
     - Specification, Dropped tiles
   * - 7
     - ``+test=loader``
     - Prior stream paused after quad (3,3) of regions 0 and 2 while their tiles wait. ``enable`` cleared inside a tile and while a header is expected. Then a 3x3 frame with the current stream held for 1,500 cycles before its first header, before the header of tile 2, at beat 70 of tile 4 and before the first cell beat of tile 5, while the prior stream runs ahead; the loader's room is checked at each hold and the outputs after it.
     - Interface, Prior stream, Current stream and Requests that meet
   * - 8
     - ``+test=core_reset``
     - 8-cycle core resets at random points, with the queue full and ``out_ready`` low, and on each of ten cycles around an AXI write and read issued together. Five more resets come while both sources keep offering the beat they hold for four edges, with the reset edge walked over the five cycles after a cell beat. The cells of a held beat that moves must never come out, and the run fails unless one moved at the reset edge and one at the edge after it. The streams restart with a first-tile header and region 0, the counters restart, the registers keep their contents, and a read is issued in the first cycle the readies may rise.
     - Interface, Core reset alone
   * - 9
     - ``+test=axi_reset``
     - 4-cycle AXI reset in mid-traffic with a read response waiting, which is lost. The registers return to their reset values while the streams go on, the running frame keeps its ``GRID`` copy and the next one takes 16x16. Then both resets together.
     - Interface, AXI reset alone and Both resets together
   * - 10
     - ``+test=registers``
     - Reset values, ``ID``, unmapped offsets, ignored address and data bits, byte strobes on ``GRID``, ``CTRL`` and ``STATUS``, read and write of one register at one edge, response back-pressure, AXI requests back to back through a core reset, and the ``STATUS`` write-one-to-clear against the ``sync_error`` event swept over 16 header positions.
     - Interface, Registers, Write strobes, Handshakes and Requests that meet
   * - 11
     - ``+test=stalled``
     - The ``stalled`` flag at its exact set edges, its clears and both resets (`Revision 1`_).
     - Interface, Registers
   * - 12
     - ``+test=axi_reset_cases``
     - Both AXI reset cases of the repair, one after the other. First a write response and a read response are left waiting, then ``s_axi_aresetn`` is low after ``axi_clk`` edge 0 for the minimum four edges, with ``s_axi_bready`` and ``s_axi_rready`` random from the first reset edge. ``s_axi_bvalid`` and ``s_axi_rvalid`` must be low from the second edge that samples the reset, and no handshake may happen. A read started after edge 5 must be accepted at edge 9 exactly and a write started after edge 7 at edge 10, and ``GRID`` reads its reset value, then the written one. Then a ``GRID`` write whose readies are already high is withdrawn by an AXI reset before its accepting edge and must not take place, and no write response may come. A first-tile header at the ``core_clk`` edge after the reset's first edge copies 16 x 16, ``STATUS`` reads 0 after the first tile, and a second tile sets no ``overrun``. Last, a ``GRID`` write of 1 x 1 is accepted at the edge that takes a first-tile header, so the frame is one tile, and ``out_ready`` holds its last cell through an AXI reset until the ``core_clk`` edge four cycles after the release. ``done`` must then read 1 in ``STATUS``.
     - Interface, AXI reset alone, Handshakes and Registers; Specification, Frames

Each run also takes ``+seed=N`` (run number N) and ``+verilator+rand+reset+2
+verilator+seed+N``. Of the ten runs of ``design.json``, the workload takes 2
to 3.5 s in Verilator on the RTL and the other nine 0.3 s or less each, under
6 s in all.

The set-against-clear sweep relies on the read returning the value before the
write at the same edge: for every step the ``sync_error`` bit after the clear
must be the inverse of the bit that the read returned. The sweep must cross
the event, and it fails if fewer than eight of its steps have the read and the
write accepted at one edge.

Revision 1
----------

Revision 1's bench and model are the frozen ones with revision 1's patch,
which make applies to a copy in each top's build folder
(``build/soracte_bfa/src`` for the 709 ps top). The model
gives ``ID`` with the revision field and holds the ``stalled`` flag in
``bfa_stalled_flag``: set from the stall cycles that the bench counts for
``STALL_CYCLES``, cleared by a write of 1 with ``wstrb[0]`` high, with a set
at the clear's edge winning, cleared by the AXI reset and kept by the core
reset. Every run checks ``ID`` with its revision and bit 3 on every read of
``STATUS``. Where the interface document leaves the set edge open (the first
or second ``axi_clk`` edge after the stall), reads in that window are masked,
as for the other status bits. ``blips`` also clears the flag eight times among
its single-cycle stalls.

An eleventh run, ``+test=stalled +seed=11``, times the flag exactly. It places
one stall cycle in mid-traffic closing on an ``axi_clk`` edge and one closing
between two, and expects the set at the second and the third ``core_clk``
edge after the stall's closing edge; a read accepted at that edge returns 0
and the next 1. It then checks the flag held across reads, no clear with
``wstrb[0]`` low (0x8 with strobe 0xE), a write of 0x7 that keeps bit 3 and
clears bits 0 to 2, a clear by 0x8, set and clear at one edge at either phase
(the set wins), a clear one edge after the set, a stall between a read and the
clear that follows, a core reset that keeps the flag and a stall one edge
before the core logic resets, an AXI reset that clears it, stalls at the AXI
reset's entry and release, and an access in the first cycle after each reset.
A case retries until its stall can be placed on a cycle with ``out_valid``
high, and the run fails if it never can.

On the frozen RTL (revision 0) revision 1's bench stopped every run at the
first ``ID`` read (``read of 0x000 returned 5bfa0102, expected 5bfa0112``),
and ``blips`` and ``stalled`` also found bit 3 never set. Revision 1's
metal-only change on release 1.2's top, which is no longer built, passed the
bench on its RTL and on its synthesized and routed netlists. Its mutants and
coverage are in the runs record "Revision 1", and its checks run at commit
``8ecadfe``. The draw of sign-off's mutants put none in the new
logic, so nine mutants of the change were planted by hand in copies of the
register file (the stall or the held stall left out of the hold, ``wstrb[0]``
ignored, the clear winning, no core reset on ``stall_held_q``, no AXI reset on
bit 3, the hold stretched, bit 3 cleared by data bit 2, the set taken from
``stall_q`` alone). The bench caught all nine; the lost core reset on
``stall_held_q`` only in ``stalled``.

AXI reset repair
----------------

The AXI reset repair patch, applied after revision 1's, also changes the
bench. It models the register file in reset from the first ``axi_clk`` edge
that samples ``s_axi_aresetn`` low (Interface, AXI reset alone), judges the
AXI outputs of the reset edges in place of the usual handshake checks, and
adds run 12. Sign-off takes at most twelve runs, so the three cases share it
(``+test=axi_reset_cases``); the bench also runs the first two alone
(``+test=axi_reset_response``, ``+test=axi_reset_withdraw``). On revision
1's RTL, whose register file is reset by the tree's leaf alone, the repaired
bench also fails run 9 (``axi_reset``).

An event may be lost while the AXI logic is in reset. The model lets an event
before ``core_clk`` edge release + 4 go unseen and wants every later one in
``STATUS`` (release is the edge that samples ``s_axi_aresetn`` high). The
third case ends its frame exactly at release + 4, and its ``done`` reaches
``STATUS`` at the ``axi_clk`` edge at release + 6, the first after the
register file leaves reset. Moved to release + 3 on a scratch copy of the
bench, the clean RTL still set ``done``, so the model's bound is one edge
cautious. The model also takes a ``GRID`` write accepted at a first-tile
header's own edge into that header's copy, as the RTL does.

``make axi-reset-bench-fault`` copies the 709 ps top's patched RTL, resets
its register file from the leaf alone, as revision 1's is, and runs each case
alone on the copy, from a design file of its own. It passes only where each run fails with its own message:
``axi_reset_response: s_axi_bvalid is 1`` and ``axi_reset_withdraw: write
response at axi_clk edge``. ``make axi-reset-status-fault`` runs
``axi_reset_cases`` on a copy whose ``STATUS`` register leaves reset two
``axi_clk`` edges after the rest of the register file, so the frame end at
release + 4 is lost. It passes only where the run fails with
``axi_reset_status: STATUS reads``. CI runs both.

Speed grade 1500
----------------

The grade runs the tops' bench and model unchanged, in the grade's own copy
of the patched sources. Every run gets ``+period_ns=0.666``, so the bench
drives and samples at 666 ps and sign-off's power check finds the workload at
the SDC's period. Cycle counts do not depend on the period: the workload gives
165,661 cycles a frame and 22 cycles of latency, as in revision 1. In release
run 10, sign-off with the release bars of the delivered grade layouts (the
lane of run gl_05, which is not laid out again, and the top of run an_01,
record "AXI reset repair and restored notch: layout runs") passed at both
levels:

================== ===================================== =====================================
item               ``bfa_lane_1500``                     ``soracte_bfa_1500``
================== ===================================== =====================================
verdict            SIGNOFF PASS, 28 checks               SIGNOFF PASS, 31 checks
bench on the RTL   5 of 5 items                          16 of 16 items, with the three AXI
                                                         reset cases
gatesim            4 of 4 items, synthesized and routed  24 of 24 items, synthesized and
                   netlists                              routed netlists
coverage           lines 100% (120 of 120), branches     lines 100% (767 of 767), branches
                   100% (28 of 28)                       100% (300 of 300)
mutants            30 of 30 caught (2 others proved      30 of 30 caught, 19 of 20 in control
                   equivalent), 20 of 20 in control      logic
                   logic
equivalence        ``equiv`` 5 of 5, ``rtl`` 6 of 6      ``equiv`` 6 of 6, ``rtl`` 6 of 6
record and lock    16 of 16, 3 of 3                      16 of 16, 3 of 3
================== ===================================== =====================================

The top's one surviving control mutant is mutant 90, as in the other tops
(Low-power top, Sign-off). The same release run passed the project's checks
of both levels on these layouts: the proof that each level's routed netlist
equals its RTL (``make GRADE=1500 equiv`` at both levels), the scan shift
run of both levels, the reset run and the clock crossing slacks of the top,
and ``make GRADE=1500 grade-checks`` (flat timing, clock skew, IR sum and the
other project checks).

Low-power top
-------------

The low-power top runs the tops' bench and model unchanged, on the RTL with
revision 1's patch, the macro clock gates and the AXI reset repair in its own
copy of the sources. A macro clocked in the
wrong cycle shows at the ports only where it changes a read, and the bench
cannot tell which macro or edge was wrong. We therefore bind a checker,
``verif/macro_clock_check.sv``, to every ``fakeram_256x64``. It works on the
RTL and on the routed netlist alike, since the macro model is the same in
both.

Macro clock checker
~~~~~~~~~~~~~~~~~~~

======================= ======================================================
assertion               rule
======================= ======================================================
``edge_needs_ce``       every macro clock edge comes in a cycle with ``ce_in``
                        high
``ce_high_gets_edge``   every ``core_clk`` cycle with ``ce_in`` high gets
                        exactly one macro clock edge
``known_after_start``   no unknown ``ce_in`` or macro clock after the first
                        cycle in which both are known
======================= ======================================================

``ce_in`` is sampled at the ungated ``core_clk`` edge, in that edge's own
time step and ahead of the registers' updates, and the cycle is judged at the
falling edge, by which time every gated edge of the cycle has landed in a
zero-delay run. Each run ends with one ``MACRO CLOCK SUMMARY`` line that
counts the macros, the edges, the cycles with ``ce_in`` high, the unknown
cycles, the idle macros and the failures over all twenty macros. A run passes
only with ``BENCH PASS``, no failure, a nonzero edge count, all 20 macros
clocked and exit code 0.

``scripts/macro_clock_check.py`` builds the file list from the design file
and runs each of its bench runs in the simulator (tools notes, Bench runs
with a checker).

================================================= ===============================================
target                                            runs and what must happen
================================================= ===============================================
``make VARIANT=lp macro-clock-check``             every run on the patched RTL passes
``make VARIANT=lp macro-clock-check-netlist``     every run on the routed netlists of the top
                                                  and the lane, zero delay, pass
``make VARIANT=lp macro-clock-check-fault``       copies whose north gather gates and whose ring
                                                  gates take the enable one cycle late fail on
                                                  ``ce_high_gets_edge`` (the bench fails too), and
                                                  a copy whose ring gates are always enabled, as
                                                  the ungated tops clock their macros, fails on
                                                  ``edge_needs_ce`` while the bench passes
================================================= ===============================================

Results
~~~~~~~

====================================== ============= =========================================== ==========================
design                                 runs passed   macro clock edges                           time a run
====================================== ============= =========================================== ==========================
patched RTL                            12 of 12      equal to the cycles with ``ce_in`` high in  workload 7.2 s, others 1.0
                                                     every run (workload 1,985,536)              to 1.4 s
routed netlists                        12 of 12      the same counts as on the RTL               workload 21.8 s, others 3.2
                                                                                                 to 4.2 s
north gather gates one cycle late      0 of 12       ``ce_high_gets_edge`` fails, ``BENCH FAIL``
ring gates one cycle late              0 of 12       ``ce_high_gets_edge`` fails, ``BENCH FAIL``
ring gates always enabled              0 of 12       ``edge_needs_ce`` fails, ``BENCH PASS``
                                                     in all 12 (``registers``: 33,292 edges
                                                     against 22,372 cycles with ``ce_in`` high)
====================================== ============= =========================================== ==========================

The rows of the patched RTL and the routed netlists are from release run 10,
on the layout of run an_04 (``make VARIANT=lp macro-clock-check`` and
``macro-clock-check-netlist``, run by ``make signoff``). The three faulty
copies are of the same RTL and do not depend on the layout; their rows are
from ``make VARIANT=lp macro-clock-check-fault`` in the CI run on a fresh
clone of 2e23c07, whose RTL and layouts are release 1.8's. The counts are
summed over the twenty macros. Every run also counts 80 unknown cycles at
power-up, four a macro, which are not judged. The check was not run on the
routed netlist of an ungated top of this release; the copy with the ring
gates always enabled clocks those macros as the ungated tops do.

Sign-off
~~~~~~~~

Sign-off of ``signoff/soracte_bfa_lp.toml`` runs the unchanged bench on the
patched RTL and gatesim on the routed netlist, with coverage and mutants as
its draw takes them, and ``make LEVEL=soracte_bfa VARIANT=lp equiv`` proves
the routed netlist equal to the patched RTL.

========================= ===================================================================
item                      result (release run 10, on the layout of run an_04)
========================= ===================================================================
bench on the patched RTL  PASS, 16 of 16 items, with the three AXI reset cases, revision 1's
                          frame cycles (165,661) and latency (22)
gatesim, routed netlist   PASS, 24 of 24 items
coverage                  lines 100% (767 of 767), branches 100% (300 of 300)
mutants                   30 of 30 caught, 19 of 20 in control logic
sign-off equivalence      ``equiv`` and ``rtl`` PASS, 6 of 6 items each
our proof                 ``make LEVEL=soracte_bfa VARIANT=lp equiv``: equivalent
========================= ===================================================================

The one surviving control mutant is mutant 90 of release 1.2 and revision 1,
the inverted load enable of ``job_turn_q`` in ``bfa_dispatch_reads`` (Mutants
above). The patch does not touch that module, and ``make survivor-proof``
covers it as before. The draw put no mutant on the new gates, their enables or
the gated clocks (one falls on ``addr_q`` of the ring), so the gating rests
on the macro clock check and its faults.

Limits of the check
~~~~~~~~~~~~~~~~~~~

- The runs are zero-delay only. The timing of the enables and any glitch on
  a gated clock are left to timing sign-off.
- Power-up cycles with an unknown ``ce_in`` or macro clock are counted, not
  judged.
- The checker reaches the ungated clock as ``bfa_tb.core_clk``, so it runs
  only under this bench.
- Only the pins of ``fakeram_256x64`` are checked.

Low-power speed grade
---------------------

The low-power grade top runs the tops' bench and model unchanged, on the
RTL with the three patches in its own copy of the sources. As in Speed grade
1500, every run gets ``+period_ns=0.666`` from the design file of the
configuration. The SRAM gating is that of the low-power top, so the macro
clock checker and its faults (Low-power top) apply without change.

Runs and results
~~~~~~~~~~~~~~~~

The delivered layout is that of run an_01 (record "AXI reset repair and
restored notch: layout runs"). Release run 10 ran the sign-off items and every
run below except the two fault runs on it; the fault runs are from the CI run
on a fresh clone of 2e23c07, which builds the same layout byte for byte. All
passed.

========================================================== ============================================
run                                                        result
========================================================== ============================================
``make GRADE=1500 VARIANT=lp macro-clock-check``           12 of 12 runs on the patched RTL pass
``make GRADE=1500 VARIANT=lp macro-clock-check-netlist``   12 of 12 runs on the routed netlists of the
                                                           top and ``bfa_lane_1500`` pass, with the
                                                           RTL's edge counts
``make GRADE=1500 VARIANT=lp macro-clock-check-fault``     each of the three faulty copies fails in all
                                                           12 runs, as it must
``make LEVEL=soracte_bfa GRADE=1500 VARIANT=lp equiv``     routed netlist equivalent to the patched RTL
``make LEVEL=soracte_bfa GRADE=1500 VARIANT=lp scan_sim``  16 chains, 21,871 of 21,871 scan flops
                                                           shifted on the routed netlists
``make LEVEL=soracte_bfa GRADE=1500 VARIANT=lp reset_sim`` 153 checks of 8 control outputs on the
                                                           routed netlists, none unknown
``make GRADE=1500 VARIANT=lp dc-gates``                    PASS, 89 clock gates, 20 SRAM gates, 12 of
                                                           the DC kind, all of them SRAM gates
``make GRADE=1500 VARIANT=lp dc-gates-fault``              the check fails on the planted gate, as it
                                                           must
sign-off verdict                                           SIGNOFF PASS, 31 checks, with the release
                                                           bars; record 16 of 16, lock 3 of 3
sign-off ``equiv`` and ``rtl``                             PASS, 6 of 6 items each
sign-off bench and gatesim                                 PASS, 16 of 16 and 24 of 24 items
sign-off coverage                                          lines 100% (767 of 767), branches 100% (300
                                                           of 300)
sign-off mutants                                           30 of 30 caught, 19 of 20 in control logic
========================================================== ============================================

The surviving mutant is mutant 90 of the released tops (Mutants).

DC clock gates
~~~~~~~~~~~~~~

``make GRADE=1500 VARIANT=lp dc-gates`` (``scripts/dc_gates.py``) lists every
clock gate of the DC kind in the routed netlist and fails on one that is not
an SRAM gate. This is the rule of the specification (Low-power speed grade).
``dc-gates-fault`` gives one x2 or x3 clock gate the ``ICGx8DC``
master in a copy of the netlist. It passes only where the check then fails
on that gate, with the message that the gate "is of the DC kind and drives
no SRAM clock pin alone". ``make GRADE=1500 grade-checks`` runs the same
check on the grade top, which has 69 clock gates, none of the DC kind.

CI
~~

CI runs the low-power grade top through these steps:

- sign-off's lock, design and bench checks on the patched RTL,
- the macro clock check on the RTL and its fault run,
- the flow to the final layout, and then the early sign-off run, the layout
  check, the equivalence proof, the scan and reset runs and the macro clock
  check on the routed netlists,
- ``dc-gates`` and its fault run.

Full sign-off and ``make GRADE=1500 lp-checks`` are not part of CI. The
limits of the macro clock check (Low-power top) hold here too.

Random start state
------------------

The bench judges no output before both resets have acted. In Verilator every
run starts the design from random register and memory contents
(``+verilator+rand+reset+2``), and all ten runs of ``design.json`` passed at seeds 1 to 5. Every run was also run in the simulator with the design
(``soracte_bfa`` and all its instances) in a random two-state start, at two
seeds each, and passed. The bench's own variables are initialised and were
not randomised.

Mutants
-------

At the top level the runs catch 30 of the 30 mutants that the sign-off draw
takes over all modules and 19 of the 20 in control logic. Two of them need a
word.

Mutant 98 inverts bit 2 of the count of released tiles. It never lets the
loader run ahead: the count it shows alternates between the true one and one
that is four off, which blocks the loader's writes in every other cycle. The regions
then arrive late and each tile change takes 46 cycles, which the tile change
check of the workload catches.

Mutant 90 inverts the load enable of ``job_turn_q`` in ``bfa_dispatch_reads``,
the register that tells whether a beat's read job fetches a turn-buffer row
or a staging pair. It stays a survivor, because it changes no output:

- The register is read only in the cycle in which its job starts.
- The job kind follows from the beat count, which moves one cycle after the
  slot that takes the beat, and slots are at least five cycles apart. The
  mutant loads the register in every cycle without a slot offer and holds it
  during an offer, so up to the cycle after the slot it holds the kind of the same
  beat, as the design does.
- A job always starts in the cycle after its slot. The job of the previous
  beat has at most four reads and has ended by then. The only other reads,
  the next tile's first window and first staging pair, are done before that
  tile's first and second beats can be accepted, since those beats wait for
  them.

``tb/formal/job_start.sby`` proves the last point for ``bfa_dispatch`` with
every input free, from any start after one reset cycle. The clock gates pass
the clock, which touches only data registers. ``make survivor-proof`` runs the
proof in ``build/checks/survivor_proof`` and fails unless it passes, which took
4 s in that target. ``make survivor-proof-fault`` lengthens a staging-pair job
to six reads in a copy of the RTL and passes only where the proof then fails
on its assertion (6 s). The mutant itself keeps the job start, so the proof
also passes with it planted and cannot serve as the fault. CI runs both
targets.

At the lane level the draw takes the lane's own modules, and the two runs
catch 30 of the 30 and 20 of the 20 in control logic. With the workload alone
two mutants of the lane's reset survived:

- Mutant 94 holds the ``reset_n`` register at 1, so neither ``valid_pipe`` nor
  ``res_valid`` clears.
- Mutant 109 holds the reset condition of ``valid_pipe`` alone, so only
  ``res_valid`` clears.

Both carry a cell in flight through a core reset. The lane registers its reset
once more than the gather, so after a reset of the minimum length the gather
works again from the eleventh edge after the reset edge (the first
``core_clk`` edge that samples ``core_rst_n`` low) and the lane from the
twelfth. A cell raises ``res_valid`` twelve edges after the edge that accepted
its beat, and the gather takes it as a result. Under mutant 94 a beat accepted
from two edges before the reset edge to one edge after it therefore comes out
after the reset. Under mutant 109 ``res_valid`` stays low until the lane leaves
reset, so only a beat accepted at the reset edge or the edge after it shows.

The workload holds no reset in traffic. The random resets of run 8 catch
mutant 94, but their sources stop at the reset edge, so no beat is accepted at
it or after it. The interface lets a source keep its beat offered into a reset,
and such a beat is not part of the new frame (Interface, Core reset alone).
The held-beat resets of run 8 do this. Over their walk a beat moves at each
edge from the reset edge to three edges after it, and under mutant 109 the two
cells of each of the first two of those beats come out as output beats without
a cell.
``make reset-hold-fault`` plants mutant 109 in a copy of the RTL and passes
only where the core reset run then fails on such beats (44 s). CI runs it.

Mutant 109 shows only through the beats that move at the reset edge and the
edge after it, so the run fails unless a held beat moved at each of the two.
``make reset-moved-fault`` runs it on a copy of the RTL whose current stream
closes with the first stage of the core reset tree, as the register side's
ready flag does, so that no held beat can move after the reset edge. The
target passes only where the run then fails on that check (54 s). CI runs it.

Three lanes
-----------

``make lanes-bench`` compiles the 709 ps top's patched RTL from a copy whose
default is ``LANES`` = 3, gives the bench the same value in its own
``LANES`` parameter, and runs every run of that top's design file
(``build/soracte_bfa/design.json``). The bench then expects the ID value
0x5BFA0113 and cell beats at least four cycles apart, and each tile's
first cell beat counts as late only when it comes more than 15 cycles after
both the tile before and the last beat of its own region. CI runs this target.
The gate level, scan and the survivor proof are not run at three lanes.

Known limits
------------

- The bench reads no internal signal, so the exact edge of a ``STATUS`` event,
  the ring addresses and the read-over-write arbitration are seen only through
  the outputs and ``prior_ready``.
- The latency bound is checked only for cells whose ``out_ready`` stayed high
  from acceptance to output, so runs 2 and 3 check few cells.
- A dropped tile beyond the frame's tile count or before the first frame
  after a core reset leaves ``overrun`` unchecked.
- ``LANES`` = 1 is not simulated. Sign-off's bench may not override the
  design's parameters, so ``LANES`` = 3 runs outside it (below).
- Scan shift is not exercised; ``scan_en`` and ``scan_in`` are held at 0.
- Run 12 times AXI resets of the minimum length only, and its withdrawn
  request is a ``GRID`` write.
- A source holds its beat into a core reset only inside a tile's cell beats.
  A header held into a reset is not run.
- The tile change is checked only in the workload, the one run with both
  streams offered without a gap.
- Sign-off's gate-level runs add their own start state after these plusargs
  and keep it. Its mutant runs add theirs before them, so the runs' random
  start replaces the all-ones start of a mutant's second run.
