Design review
=============

The plan was reviewed before design work by readers who had no part in it
and who had only the requirements and the plan. Each finding below came with
a failing case worked through the plan. The table gives the fix that the
specification now carries, the test or run that covers it, and its state.
A later review of the plan added the cases C1 to C4.

State is one of: covered (the named test or run exists and passes), open
(not yet covered, or failing), or listed (a known miss in the README). The
bench runs pass in every CI run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - Beats accepted ahead of their dispatch slot waited for the lanes and
       the window; with ``cur_valid`` held high a cell took 26 to 28 cycles,
       and a tile's first cell about 40.
     - serious
     - ``cur_ready`` is a register that is high only before a slot with free
       lanes, the window in place and queue credits. The bound counts from
       the accepting edge to the output handshake edge; 22 cycles worst by
       design.
     - bench run ``workload``: latency of every cell against 25, worst per lane
       and first cell of each tile
     - covered
   * - R2
     - Turns and tile changes were left out of the frame budget, and the
       embedding ring was over 100% busy (659 accesses in a 656-cycle tile).
     - serious
     - Staging column pairs keep both columns of every quad read, a turn
       buffer is filled during the strip, and the next tile's window is read
       behind the last beat of the previous one. About 425 accesses a tile.
     - bench run ``workload`` prints ``frame_cycles`` against the goal of
       167,000; run ``loader`` writes at full rate during a tile
     - covered
   * - R3
     - A registered ``out_ready`` loses a beat after one low cycle and
       repeats a beat after a low period.
     - serious
     - ``out_ready`` drives only the output register's enable and the queue
       read pointer, a 298 ps path placed beside the pins.
     - bench runs ``backpressure`` (random) and ``blips`` (single cycles);
       every beat compared, no loss or duplicate
     - covered
   * - R4
     - A stall between an SRAM read and its capture loses the data, since the
       macro output is unknown after an idle cycle and changes on a write.
     - serious
     - The pipeline never stalls; admission is by credits against the
       12-entry queue, and read data are registered in the cycle after each
       read. The SRAM model keeps the kit's read and idle behaviour.
     - bench runs ``backpressure`` (queue filled, then released) and ``loader``
       (writes at full rate)
     - covered
   * - R5
     - A tile dropped for a bad sync word never released its ring slot, so
       the loader and both streams stopped.
     - serious
     - A dropped tile consumes its header and 128 beats, keeps its sequence
       number, runs through the pipeline and releases its slot at its last
       gather.
     - bench run ``sync``: bad sync word on a middle and on the last tile, then
       a good frame
     - covered
   * - R6
     - A write-one-to-clear spanning two ``core_clk`` edges erased an event
       that landed on the first edge.
     - serious
     - Sticky bits live on ``axi_clk``; a core event is held two
       ``core_clk`` cycles, so one ``axi_clk`` edge samples it, and a set wins
       over a clear there.
     - bench run ``registers``: the ``sync_error`` event moved one ``core_clk``
       cycle at a time across a clear, full and partial strobes
     - covered
   * - R7
     - AXI writes were accepted while the core was in reset and were lost.
     - serious
     - The core-ready flag holds the AXI readies low during a core reset.
     - bench runs ``core_reset`` and ``registers``: accesses in every cycle of
       a core reset and in the first cycle after it
     - covered
   * - R8
     - The sizing rule could pick ``LANES`` = 1 or 3 after an estimate error,
       missing the throughput goal or needing a seventh window row.
     - serious
     - ``LANES`` = 2 is built. The RTL accepts 1 to 3. At 3 the dispatcher
       deals cells to the lanes in turn every four cycles and keeps the two
       window rows that a shift drops, so no seventh row is needed. ``LANES``
       = 1 misses the latency bound and the throughput goal.
     - trial synthesis count in the specification and runs; ``make
       lanes-bench`` runs every bench run at ``LANES`` = 3 in CI (worst
       latency 22)
     - listed for ``LANES`` = 1
   * - R9
     - Banks 0 and 1 as two rows of four did not fit above the inside corner.
     - serious
     - Banks 0 and 1 form one row of eight mirrored macros along the north
       edge of the left leg; lanes below it; the bottom band stays the write
       channel.
     - layout check of every CI run (macro positions, orientation, halos, keep-
       outs); layout picture
     - covered
   * - R10
     - The throughput goal sat 3.1% above the requirements' figure.
     - minor
     - Goal set from the derived figure, 167,000 cycles.
     - locked goal ``bench_frame_cycles``
     - covered
   * - R11
     - The planned cell count of each level is twice its estimate, so the size
       check allows more cells than sign-off can run in one level.
     - minor
     - No change to the limit; the trial synthesis count of each level is
       recorded and a level above about 100,000 cells is reworked.
     - trial synthesis counts in the specification and in runs
     - covered
   * - C1
     - Tile ``k`` accepted while region ``k`` was still loading; a gather
       read a quad that the loader had not yet written and blended stale
       data without any error.
     - serious
     - A tile's first cell beat is accepted only once all of region ``k`` is
       written in both rings.
     - bench run ``loader``: prior stream paused after quad (3, 3) of a region
       before its tile
     - covered
   * - C2
     - Dropping a bad-sync tile without output beats shifted every later cell
       at the fusion block by 256.
     - serious
     - A dropped tile gives 256 beats in order with a cost of ``16'h8000``
       that no real cell can give.
     - bench run ``sync``: every beat compared, dropped tiles included
     - covered
   * - C3
     - After a core reset in mid-tile the streams never realigned, since the
       block expected a header and the sources resumed in mid-tile.
     - serious
     - A core reset aborts both streams; the sources restart with a
       first-tile header and region 0 (interface document, Resets).
     - bench run ``core_reset``: core reset in mid-tile, sources restarted
     - covered
   * - C4
     - The AXI readies sampled the core-ready flag too late and accepted a
       write one edge after the core logic entered reset.
     - serious
     - The flag falls at the first stage of the core reset tree, two
       ``core_clk`` edges before the core logic resets, and the readies follow
       at the next ``axi_clk`` edge.
     - bench runs ``core_reset`` and ``registers``: AXI readies checked in
       every cycle of a core reset
     - covered

Revision 1
----------

The plan of revision 1 (the ``stalled`` bit of ``STATUS`` and the revision in
``ID``, made on the spares of release 1.2's top) was reviewed before its patch
was written by a reader with only the specification, the interface document,
the plan and the frozen RTL. The reader worked every equation of the spare
mapping through with the flops' QN polarities and found it correct, and found
that no single stall cycle can be missed at either phase of ``axi_clk``. The
findings E1 to E10 below came with it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - E1
     - The plan changed no bench. Release 1.2's bench expects ``ID`` to read
       0x5BFA0102 and ``STATUS`` bit 3 to read 0, so it fails on revision 1,
       and masking the bit would leave the flag unchecked.
     - serious
     - The patch updates the bench and the model. The model's
       ``bfa_stalled_flag`` sets the flag from the stall cycles that the
       bench counts, clears it on a write of 1 with ``wstrb[0]`` high, and
       lets a set at the clear's edge win. Every run checks bit 3 and ``ID``.
     - every bench run, and the directed run ``stalled``
     - covered
   * - E2
     - Equivalence holds ``scan_en`` at 0, so it sees neither the new flops'
       scan links, clock and scan enable, nor the spare tables, whose old
       rules fail on a used spare.
     - serious
     - Revision 1 also runs the bench on its netlist (gatesim), the scan
       shift through every chain, the reset simulation, and spare tables
       that list the used spares and hold the free ones to the old rules.
     - sign-off gatesim, ``make LEVEL=soracte_bfa VARIANT=eco1 scan_sim``
       and ``reset_sim``, ``make spare-table-soracte_bfa_eco1`` and its
       fault run
     - covered
   * - E3
     - Each inserted flop lengthens its chain by one and flips the chain's
       parity, since SDFHx1 has only QN. A tester programmed for release 1.2
       then fails every bit of those chains.
     - serious
     - The plan names the chain and place of each new flop, and the
       integration notes give revision 1's chain table.
     - scan shift on revision 1's netlist, ``make eco1-checks`` (chain table)
     - covered
   * - E4
     - The new crossing from ``stall_held_q`` (on a ``core_clk`` leaf) to
       ``status_q[3]`` (on an ``axi_clk`` leaf) has one gate and no hold
       buffer, and the new scan links are bare QN to SI wires.
     - minor
     - Hold is timed at FF in ``func`` and ``shift`` on the extracted layout;
       c000's and c001's buffers stay free if delay is needed.
     - sign-off slack, and the endpoint table of runs record "Revision 1"
     - covered
   * - E5
     - The D nets of ``s_axi_rdata[3]`` and ``[4]`` now run about 30 um to
       a cluster and back, on paths that start at the ``core_clk`` counters.
     - minor
     - The OA331 output ahead of bit 4's old inverter gives the inverse of
       its old D, so that bit takes one gate less. Setup is timed at SS.
     - sign-off slack, and the endpoint table of runs record "Revision 1"
     - covered
   * - E6
     - The first stage script routed every touched net again whole, the
       clock leaves and the 190 um ``~out_stall`` wire included.
     - minor
     - Nets that only gain a pin keep their wires and get a branch; only
       nets that lose a pin are routed again.
     - frozen check: M7 to M9 and V6 to V8 unchanged; flow's final slack
       as release 1.2's
     - covered
   * - E7
     - Software that compares ``ID`` bits 31:4 with revision 0's value
       rejects revision 1.
     - minor
     - The interface document (Revisions) says that bits 31:8 identify the
       block.
     - every bench run reads ``ID`` with its revision field
     - covered
   * - E8
     - The rules for a stall near each reset's edge and for the order of the
       resets after power-up were loose.
     - note
     - The interface document (Resets) gives the edge that decides, and asks
       for the core reset no later than the AXI reset's end after power-up.
     - run ``stalled``: stalls at the AXI reset's entry and release, and one
       edge before the core logic resets
     - covered
   * - E9
     - A stall between a read of ``STATUS`` and the clear that follows is
       wiped unseen.
     - note
     - The interface document (Registers) tells software to clear at the
       start of a frame and read at its end.
     - run ``stalled``: stall between a read and the clear
     - covered
   * - E10
     - The specification pointed to the floorplan note for the spares.
     - note
     - It cites the integration notes (Spare cells) and the plan.
     - not testable
     - covered

Speed grade 1500
----------------

The plan of the speed grade (revision 1 at 666 ps, closed by synthesis and
layout alone) was reviewed before any grade layout was made. The reviewers
recomputed its budgets at the new period and worked its levers through release
1.2's paths. Their findings G1 and G2 are below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - G1
     - No lever of the plan acts on the worst paths of the top and of flat
       timing. At 666 ps ``prior_data[287]`` (+27.2 ps at 709) and
       ``prior_data[190]`` (+24.7 ps flat) become -15.8 and -18.3 ps. They
       are port inputs into registers held at their pins, so synthesis and
       SLVT have no cone to act on, a later clock at the port registers needs
       hold padding at FF that costs about as much at SS, and the flow pads
       every input 12 ps beyond what hold asks, worth about 18.6 ps at SS.
       ``out_ready`` and ``scan_in`` in ``func`` carry the same padding.
     - serious
     - Each port path into a register is budgeted as a window, setup at SS
       against hold at FF (specification, Speed grade 1500). The recovery
       comes from the hold side: the flow's port margin is cut to 2 ps, and
       port inputs are padded only on extracted wires, in the top's and the
       lane's routed ECO (lane inputs to 5 ps). Clock gates of the DC kind
       are barred at the top. The lever of the tree's skew is dropped.
     - top trials 1 to 6 with the worst port paths at SS and FF, ``out_ready``
       included (record "Speed grade 1500: closure"); flat timing of the grade
       at SS and FF; sign-off slack at both grade levels
     - covered
   * - G2
     - With no bench change the grade's power and IR figures cannot be made.
       The bench runs at 709 ps unless ``+period_ns`` is given, while
       sign-off's power check runs the workload at the SDC's period within
       1%, so the check fails at 666 ps and the IR drop at the grade's power
       is never measured.
     - minor
     - Each grade level has its own design file with clocks of 0.666 and
       1.332 ns and ``+period_ns=0.666`` on every bench run, written by
       ``make`` from the released one. The bench source is unchanged.
     - sign-off power and ir checks of ``bfa_lane_1500`` and
       ``soracte_bfa_1500``
     - covered

Low-power top
-------------

The findings P1 to P4 below are on the plan of the low-power top (revision 1
at 709 ps with a clock gate of its own at each SRAM, laid out anew on release
1.2's floorplan). The sign-off figures are those of its run with
``--record`` on the layout of ``ddd692d``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - P1
     - The wrapper's ``ICGx1`` cannot drive a macro clock pin. Into the
       pin's 25 fF at SS it gives 357 ps of slew
       against sign-off's 60 ps for clock pins. Its delay also grows more
       from FF to SS than the tree's stages do, so a tap chosen at one
       corner drifts at the other, where release 1.3's SRAM clocks already
       lead their input registers by only -15.4 to 24.8 ps at FF.
     - serious
     - The clock tree stage sizes each gate for 50 ps at the pin at SS,
       drives it from a clock buffer of its own beside its tap, and picks
       the tap by the lead measured at FF and at SS (specification,
       Low-power top).
     - gate sizing in the clock tree stage; SRAM clock slew in the flat
       timing sessions held to 60 ps (``make VARIANT=lp clock-skew``, fault
       ``clock-slew-fault``); hold buffers on the SRAM inputs at FF, 1,730
       in release 1.3 and 108 in the low-power top (``make VARIANT=lp
       macro-paths``); sign-off slew and timing of ``soracte_bfa_lp``:
       SIGNOFF PASS, electrical and clocks pass, setup +25.4 ps, hold
       +10.0 ps at FF
     - covered
   * - P2
     - A register clocked a little after each gate, as the plan first had
       it, would move ``ce_q`` one gate delay earlier than released. That
       time would come off the path into it, the enable's fan-out to the far
       banks 2 and 3, and its scan hop would arrive 76 to 90 ps early at FF.
     - minor
     - ``ce_q`` and ``mem_ce`` stay on the register tree with their group's
       address registers, and each drives both its macros' ``ce`` and their
       gates' enables.
     - ``make VARIANT=lp macro-paths``: gate enables +199.2 to +396.7 ps
       at SS and at least +104.4 ps of hold at FF; paths into ``ce_q`` and
       ``mem_ce`` +174.1 to +318.1 ps at SS (release 1.3: +216.2 to
       +310.5 ps) and +85.4 to +101.2 ps of hold at FF (+68.3 to
       +105.2 ps), no hold buffer
     - covered
   * - P3
     - An enable taken one cycle late gives the macro no edge in the cycle
       in which it samples ``ce`` high and an edge in the next one, so its
       read or write is lost. The bench sees only the ports and cannot name
       the macro.
     - serious
     - The enable is the very register on the macro's ``ce`` pin, with the
       same D input and edge. A checker bound to every macro judges each
       edge against ``ce``.
     - the unchanged bench on the patched RTL and the routed netlist
       (sign-off bench and gatesim: PASS); ``make VARIANT=lp
       macro-clock-check`` and ``macro-clock-check-netlist``, and
       ``macro-clock-check-fault`` with its late-enable copies
     - covered
   * - P4
     - A goal of 141.0 mW is 14.9% below revision 1's 165.7 mW, not 15%, and
       the embedding ring is busy in 67% of cycles (16 + 240 + 56 reads and
       121 writes in about 650), not 65%.
     - minor
     - The goal is locked at 140.8 mW as ``power_mw`` of
       ``soracte_bfa_lp``, and the saving is recomputed as 30.5 mW, about
       135.2 mW in all. ``make power-parts`` splits the measured total by
       part.
     - locked goal ``power_mw``; sign-off power 134.5 mW, goal met
     - covered

Low-power speed grade
---------------------

The findings L1 and L2 below are on the low-power grade top (the grade 1500
top with a clock gate at each SRAM, laid out anew around the grade lane on
release 1.2's floorplan) and on the release run that signs it off with the
other configurations.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - L1
     - The grade bars every ``ICG*DC_*`` gate, yet 12 SRAM clock pins need
       ``ICGx8DC``, the only x8 gate. An ``ICGx5`` gives 57 ps at the pin
       without wire, which goes over the 60 ps limit once wire is added, and
       a buffer behind the gate cost 45.3 ps of setup in trial 5 of the
       low-power top. Lifting the bar would let repair put a DC gate on the
       window-store gate of ``cur_valid`` again (-41.9 ps in trial 2 of the
       grade). A ``dont_use`` also does not stop the clock tree stage, which
       swaps the gate masters itself.
     - serious
     - The bar stays for synthesis and repair. A clock gate of the DC kind
       may only be an SRAM gate, one whose output drives SRAM clock pins
       alone (specification, Low-power speed grade), and the routed netlist
       is checked for it.
     - ``make GRADE=1500 VARIANT=lp dc-gates`` (89 clock gates, 12 of the
       DC kind, all of them SRAM gates) and ``dc-gates-fault``, which must
       see the check fail on a small gate given ``ICGx8DC``, both in CI
     - covered
   * - L2
     - A top signed off at the same time as its lane, or after its lane's
       run has left ``build/signoff``, finds no passing lane run. Its levels
       check and the project's IR sum then fail, and ``make signoff`` exits
       with 1. Run one after the other, the seven configurations take about
       four hours.
     - serious
     - ``make signoff`` builds every configuration two layouts at a time,
       then ``scripts/signoff_all.sh`` judges both lanes side by side and
       the five tops after them, at most two at a time with half of
       ``SIGNOFF_CORES`` each. Each run is followed by the checks that read
       its run folder. The target exits 1 unless all seven give SIGNOFF
       PASS and every check passes.
     - release run 08 (record "Release run 08"): ``make signoff
       SIGNOFF_RELEASE=1`` alone exited 0 with SIGNOFF PASS at all seven
     - covered
