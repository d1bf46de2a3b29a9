Revision 1: plan of the metal-only change
=========================================

This is the plan that the change was reviewed against before its RTL patch
was written. The specification (Revisions) and the interface document
(Registers, Revisions, Resets) give the behaviour.

RTL change (``bfa_regs`` only)
------------------------------

- ``ID_VALUE`` becomes ``{24'h5BFA01, 4'h1, 4'(LANES)}``: 0x5BFA0112 with two
  lanes.
- A new core register ``stall_held_q`` (``core_clk``, cleared by the core
  reset) takes ``out_stall | stall_q``. ``out_stall`` is the output queue's
  registered ``out_valid & !out_ready`` and ``stall_q`` is that bit one cycle
  later (the register that ``STALL_CYCLES`` adds), so ``stall_held_q`` is high
  for the two ``core_clk`` cycles after each stall cycle: the same two-cycle
  hold as the ``done``, ``sync_error`` and ``overrun`` events, so exactly one
  ``axi_clk`` edge of the synchronous, edge-aligned pair samples it.
- ``status_q`` grows to four bits. Bit 3 follows bits 0 to 2:
  ``status_q[3] <= (status_q[3] & ~clear[3]) | stall_held_q``, cleared by the
  AXI reset, with ``clear[3] = write_status & wstrb_q[0] & wdata_low_q[3]``
  (``wdata_low_q`` already keeps data bits 3:0). A set at the edge of a clear
  wins.
- ``STATUS`` reads ``{28'b0, status_q}``.

No port, clock, reset or other register changes. The core-to-AXI path is one
more timed crossing of the synchronous pair, like the other event holds.

Netlist change, on the spares of release 1.2's top
---------------------------------------------------

Release 1.2's top has 83 spare clusters (a scan flop SDFHx1 with only a QN
output, 2 INVx2, BUFx2, 3 NAND2x1, 2 NOR2x1, AOI22x1, OAI21x1, XOR2x1,
XNOR2x1 and tie cells). The register file sits in the south-west corner;
clusters c000 (9.4, 8.1 um) and c001 (24.7, 9.7 um) are the two nearest. The
existing netlist already has every other signal the change needs:
``~(write_status & wstrb_q[0])`` (shared by the three clears), the decodes
``araddr == 3`` (inverted) and ``araddr == 0``, ``~out_stall`` at the
register file (after the long wire from the output queue), ``~stall_q``, both
reset leaves in either polarity, the read-accept in either polarity, and the
D nets of ``s_axi_rdata[3]`` and ``[4]``. Every flop keeps the RTL's polarity
(D is the next state, QN its inverse), as synthesis maps them.

- ``stall_held_q`` = c001's flop; D = AOI22(~out_stall, ~stall_q,
  core reset active, tie-high).
- ``status_q[3]`` = c000's flop; s3 = INV(QN); D = AOI22(OAI21(~(write_status &
  wstrb0), ~wdata_low_q[3], s3), QN of ``stall_held_q``, AXI reset active,
  tie-high).
- ``s_axi_rdata[3]``: its D is moved from its old net to
  NAND2(INV(old), NAND2(read_accept, NOR2(~sel_status, QN of status_q[3]))).
- ``s_axi_rdata[4]`` (revision bit 0): D moved to NAND2(~old,
  NAND2(read_accept, sel_id)), on c001. The inverse of the old D is the
  OA331 output ahead of its inverter, so no spare inverter is needed; the old
  inverter keeps its place with its output open.
- The read gates of ``s_axi_rdata[3]`` go on c000, since c001 has one NAND2
  too few for both read bits.
- Each used flop's CLK is taken off its tie cell and hung on the nearest leaf
  net of its clock (``core_clk`` for ``stall_held_q``, ``axi_clk`` for
  ``status_q[3]``) that stays within the tree's largest leaf of that clock
  and under the sink slew limit; SE goes to the local scan-enable net, and
  the flop is put into a chain of its own clock next to the register file
  (the previous flop's QN to its SI, its QN to the next flop's SI).
- Unused inputs of used gates stay on their tie nets.
- Each inserted flop lengthens its chain by one and, since SDFHx1 has only
  QN, flips the chain's parity. ``status_q[3]`` joins the ``axi_clk`` chain in
  front of ``tiles_y_m1_q[3]`` and ``stall_held_q`` a ``core_clk`` chain in
  front of ``event_held_q[1]``. The chain table of the integration notes is
  written again for revision 1.

Routing and checks
------------------

The change is routed from release 1.2's final database with the global router
in incremental mode and the detailed router, on metal and via layers only; no
cell is added, removed, moved or resized, fill included. A net that loses a
pin (the old D nets of the two read bits, the tie nets and the scan links
that are cut) is routed again whole. A net that only gains pins keeps its
wires and gets a branch, so the clock leaves, the scan enables and the long
``~out_stall`` wire keep their upper-layer routing. The result is
extracted, timed at SS and FF, streamed to GDS and judged by the sign-off
command with its own configuration, whose frozen check keeps base layers,
clock tree, pins, pin order and outline against release 1.2's final DEF.
Equivalence is proved against the synthesized patched RTL. Equivalence holds
the scan enable at 0, so the bench on the layout's netlist, the scan shift
simulation through every chain, the reset simulation, the spare tables (with
the used spares listed) and the hold of the new crossing and scan links in
both modes at FF are judged as well.
