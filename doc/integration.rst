Soracte-BFA integration notes
=============================

These notes are for the chip team that places ``soracte_bfa`` beside the
fusion block. Function, ports and registers are in the specification and the
interface document; the floorplan is derived in the floorplan note.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - view
     - contents
   * - ``soracte_bfa.gds``
     - the block with both lanes and the cells merged; SRAM macros as references to ``fakeram_256x64``
   * - ``soracte_bfa.lef``
     - abstract with the pin order of the floorplan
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

================================== ================ ===========================
instance                           group            data
================================== ================ ===========================
``u_gather.u_north.u_feat_b0_s*``  north row        features, bank 0, slice s:
                                                    channels 8s to 8s+7
``u_gather.u_north.u_feat_b1_s*``  north row        features, bank 1
``u_gather.u_south.u_feat_b2_s*``  south-east       features, bank 2
``u_gather.u_south.u_feat_b3_s*``  south-east       features, bank 3
``u_emb_ring.u_emb_b*``            south band       embeddings, bank b
================================== ================ ===========================

Word ``(121 k + 11 (j >> 1) + (i >> 1)) mod 256`` holds region cell ``(i, j)``
of tile sequence number ``k``. Each macro is counted at 1.2 mW for the
supply grid.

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
