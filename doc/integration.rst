Soracte-BFA integration notes
=============================

These notes are for the chip team that places ``soracte_bfa`` beside the
fusion block. Function, ports and registers are in the specification and the
interface document; the floorplan is derived in the floorplan note.

Hand-off views
--------------

``make handoff`` builds both levels from a clean checkout, collects every view
into ``build/handoff/`` and reads the views back (``make handoff-check``, which
also runs alone on an existing collection). None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - view
     - contents
   * - ``soracte_bfa.gds``
     - the block with both lanes and the cells merged; SRAM macros as references to ``fakeram_256x64``
   * - ``soracte_bfa.lef``
     - abstract with the pin order of the floorplan, open over the notch
   * - ``soracte_bfa_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views, each written in a session with one corner loaded
   * - ``soracte_bfa.v``
     - final netlist, lanes as instances of ``bfa_lane``
   * - ``bfa_lane.v``
     - the lane's final netlist
   * - ``soracte_bfa.spef``, ``bfa_lane.spef``
     - extracted parasitics of each level
   * - ``soracte_bfa.sdc``
     - the constraints of both modes, chosen by the Tcl variable ``SIGNOFF_MODE``
   * - ``soracte_bfa_sram_map.csv``
     - the SRAM map below, one row a macro, with its placement
   * - ``readback.txt``
     - the verdict and figures of each read-back step

The read-back takes each view as the chip team does:

- The LEF is read by OpenROAD beside the kit's LEFs. Its size and every pin
  (direction, layer and shape) must equal the routed DEF, every routed shape
  must lie under an obstruction or a pin of its layer, no obstruction may enter
  the DEF's routing blockages, and the strip between each notch pin and the
  blockage must be free on the pin's layer.
- Each Liberty view is timed through a wrapper that instances it, with the
  SDC's port budgets, and compared with the block's own timing at the same
  corner (final netlist, SPEF and the lane's view of that corner).
- Both netlists are linked against the kit's cells and the SRAM view, and each
  level's SPEF must annotate every loaded net without a message.
- The GDS must hold each lane as merged from the lane's own GDS, at its DEF
  point, and every ``fakeram_256x64`` as an empty reference.
- The SRAM map is generated again and held against the table below.

The abstract that the views step writes blocks every routing layer over the
whole die, the notch included, which leaves the 290 aligned-output pins out of
the chip router's reach. The hand-off LEF opens the notch as the DEF keeps it
free (from 178.928, 102.68 um) and, on each pin's layer, the 80 nm strip in
front of the pin. The rest of the strip stays blocked, because the top's own
wiring of four nets enters the notch there by up to 59 nm on M2, M3 and M6
(``make handoff-check``), so the fusion block must keep its wiring out of it.

Timing with the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets of the SDC count from the clock arrival at one register of
the block near the mean of all its registers, not from the clock pin. The
views time the clock from the pin through the block's own tree and carry no
derate. The chip must therefore time them with propagated clocks, the block's
derates, and the budgets moved by the arrival of that register. With that,
the views give the block's own worst port slack within 1.3 ps in every port
group at every corner (``make handoff-check`` on the layout of ``137e717``).

========= ========================= =========================
corner    core_clk early / late     axi_clk early / late
========= ========================= =========================
slow      217.2 / 257.2 ps          232.3 / 267.9 ps
typical   167.7 / 196.2 ps          175.3 / 201.1 ps
fast      142.0 / 163.8 ps          145.0 / 165.1 ps
========= ========================= =========================

An input budget moves later by the late arrival for setup and by the early
arrival for hold. An output budget moves the other way. Timed with ideal
clocks, the views take their Liberty clock-tree delay off instead (172 and
260 ps for ``core_clk`` at SS), which reads 5 to 74 ps more slack than the
block has. The SDC sources the sign-off helper for ``at_mean_arrival``, so
a chip session without it needs the arrivals above.

Outline and edges
-----------------

The die is 298.08 x 186.30 um. The fusion block's notch, 119.232 x 83.70 um
at the top right, is blocked for cells and for every routing layer from M1 to
M9, so the fusion block can overlap it. The aligned output pins sit on the two
notch edges within 21 um of the inside corner at (178.848, 102.60). The prior
stream enters on the west edge; the current stream, AXI4-Lite, clocks, resets
and scan sit on the south edge, AXI at the south-west. Signals use M1 to M7;
the supply grid ends on M8 and M9 straps, which the chip grid joins from
above.

SRAM map
--------

All twenty macros are ``fakeram_256x64``; no other SRAM shape is used. Bank
``b`` holds the region cells of x parity ``b & 1`` and y parity ``b >> 1``.

========================================= ================ ===========================
instance                                  group            data
========================================= ================ ===========================
``u_gather.u_north.u_feat_b0_s*.u_macro`` north row        features, bank 0, slice s:
                                                           channels 8s to 8s+7
``u_gather.u_north.u_feat_b1_s*.u_macro`` north row        features, bank 1
``u_gather.u_south.u_feat_b2_s*.u_macro`` south-east       features, bank 2
``u_gather.u_south.u_feat_b3_s*.u_macro`` south-east       features, bank 3
``u_emb_ring.u_emb_b*.u_macro``           south band       embeddings, bank b
========================================= ================ ===========================

Word ``(121 k + 11 (j >> 1) + (i >> 1)) mod 256`` holds region cell ``(i, j)``
of tile sequence number ``k``. Each macro is counted at 1.2 mW for the
supply grid. ``soracte_bfa_sram_map.csv`` gives every macro with its bank,
slice, channels, ``prior_data`` bits and placement, generated from the routed
DEF, and the read-back fails where this table disagrees with it.

Clocks and resets
-----------------

``axi_clk`` must come from the same source as ``core_clk``, divided by two and
rising with it; the block times the two as one synchronous pair and has no
synchronizer between them. Both resets are synchronous and must last at least
8 ``core_clk`` cycles (``core_rst_n``) and 4 ``axi_clk`` cycles
(``s_axi_aresetn``). After a core reset both stream sources restart at a
frame start.

Test
----

``scan_en`` selects shift in every scan flop and the test enable of every
clock gate. There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 7 pass through the lanes' chains, chain 15 holds the ``axi_clk`` flops
alone, and the ASAP7 scan flop has only an inverted output, so a chain of odd
length inverts. Shift at 100 MHz.
