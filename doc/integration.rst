Soracte-BFA integration notes
=============================

These notes are for the chip team that places ``soracte_bfa`` beside the
fusion block. Function, ports and registers are in the specification and the
interface document; the floorplan is derived in the floorplan note.

Four tops are delivered for one slot. Each is revision 1 with the AXI reset
repair (``ID`` 0x5BFA0112), keeps the module names ``soracte_bfa`` and
``bfa_lane``, and has the outline, notch, floorplan, macro placement and LEF
pins of the 709 ps top ``soracte_bfa``.

======================= ============ ================= ======================================== ==========================
top                     ``core_clk`` lane              hand-off                                 folder
======================= ============ ================= ======================================== ==========================
``soracte_bfa``         709 ps       ``bfa_lane``      ``make handoff``                         ``build/handoff``
``soracte_bfa_1500``    666 ps       ``bfa_lane_1500`` ``make handoff GRADE=1500``              ``build/handoff_1500``
``soracte_bfa_lp``      709 ps       ``bfa_lane``      ``make handoff VARIANT=lp``              ``build/handoff_lp``
``soracte_bfa_1500_lp`` 666 ps       ``bfa_lane_1500`` ``make handoff GRADE=1500 VARIANT=lp``   ``build/handoff_1500_lp``
======================= ============ ================= ======================================== ==========================

``bfa_lane`` is release 1.2's lane, built from the frozen RTL. Release 1.2's
top and revision 1's metal-only change of it (section Revision 1) are no
longer built or delivered. All four tops were laid out anew for the notch of
311 rows (record "AXI reset repair and restored notch: layout runs"): the
709 ps top, the grade top and the low-power grade top in run an_01, and the
low-power top in run an_04. The tables of these notes are made by ``make
integration-tables`` and the targets that each names, and are made again from
every new layout. Every figure of a top in these notes is of its delivered
layout. Release run 10, on a clean clone of release 1.8, rebuilt all six
layouts byte for byte equal to those of the main build, and each section
names the run or target that its figures come from.

Hand-off views
--------------

``make handoff`` builds the lane and the 709 ps top from a clean checkout,
collects their views into ``build/handoff/`` and reads the views back
(``make handoff-check``, which also runs alone on an existing collection).
None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - view
     - contents
   * - ``soracte_bfa.gds``
     - the block with both lanes and the cells merged; SRAM macros as references to ``fakeram_256x64``
   * - ``soracte_bfa.lef``
     - abstract with the pin order of the floorplan, obstructed over the L and free over the notch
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
   * - ``soracte_bfa_spares.csv``, ``bfa_lane_spares.csv``
     - the spare cells of each level, one row a spare, with its cluster, placement and use (every spare of every
       top is ``free``; Spare cells)
   * - ``readback.txt``
     - the verdict and figures of each read-back step

We read every view back as the chip's tools will read it. Each step gives
its own PASS or FAIL, ``make handoff-check`` fails unless all of them pass,
and ``make handoff-faults`` sees each step fail on a damaged copy of its
input. The LEF pins step compares each top's LEF with the 709 ps top's
(``build/soracte_bfa/views/soracte_bfa.lef``). For the 709 ps top itself that
is a comparison with its own LEF, so the step proves nothing there. Its pins
are held only by the LEF step, against the table under Pin order.

The results below are of the 709 ps top laid out in run an_01, from ``make
handoff`` with the top's views written as the section Timing views describes
(record "Liberty views of the top"). Every step passed.

======== =============================================== =================================================
step     reads, and by what                              result on the 709 ps top
======== =============================================== =================================================
LEF      the LEF beside the kit's LEFs and the final     size 298.080 x 186.300 um and all 887 pins as in
         DEF, in OpenROAD's database                     the DEF, the 885 signal pins in the order and
                                                         pitch of the six spans of the pin order table,
                                                         the 2,400,422 shapes of the layout under an
                                                         obstruction or a pin, and the 290 notch pins
                                                         facing the free notch
LEF pins the LEF against the 709 ps top's LEF, pin by    all 887 pins equal, the top against its own LEF
         pin
Liberty  each view in OpenSTA, through a wrapper that    worst slack of every port group within 1.3 ps
         instances it, against the final netlist and     of the block's at every corner (the step
         SPEF with the lane's view of the same corner    allows 5 ps)
netlists both netlists, linked in OpenSTA against the    102,369 cells, 93,316 physical-only cells and both
         kit's cells and ``fakeram_256x64``              ``bfa_lane`` instances resolved
SPEF     the top's SPEF, and the lane's under each       3 reads, 108,959 nets, no loaded driver without
         lane instance, on the linked netlists           parasitics and no message
GDS      the GDS in KLayout, against the final DEF and   both lanes equal to the lane's GDS and at their
         the lane's own GDS, and the netlists            DEF points, ``fakeram_256x64`` an empty cell
                                                         placed 20 times, and no other SRAM shape in the
                                                         GDS or the netlists
SRAM map the final DEF and the SRAM LEFs, by the map     20 macros, and the collected file and the SRAM
         script                                          map table equal to the map
spares   each table against its level's final DEF, by    256 rows in the lane and 1,328 at the top, each
         the spare table script                          at its instance's master, place and orientation,
                                                         and no spare of either DEF missing
======== =============================================== =================================================

The largest differences are on the prior stream. Its setup slack reads
1.3 ps less in the fast view than in the block, and its hold slack 0.9 ps more
in the slow view, so the slow view is optimistic there by that much. Every
other group agrees within 0.2 ps.

The abstract's obstructions end at the notch's inside edges on every layer
(Notch keep-out). The 290 output pins on those edges therefore face the free
notch, and the chip router reaches each of them from there. No shape of the
layout lies in the notch.

Timing with the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets of the SDC count from the clock arrival at one register of
the block near the mean of all its registers, not from the clock pin. The
views time the clock from the pin through the block's own tree. The chip must
therefore time them as the read-back does: with the SDC's derates,
propagated clocks, and the budgets moved by the arrival of that register. An
input budget moves later by the late arrival for setup and by the early
arrival for hold, and an output budget moves the other way. Timed with ideal
clocks, the views of the 709 ps top read from 2.3 ps less to 72.1 ps more
slack than the block has. The SDC sources the sign-off helper for
``at_mean_arrival``, so a chip session without it needs the arrivals of the
top that it times. Each top has its own. The table gives them as the
read-back of each top's hand-off found them in release run 10.

======================= ======= ==================== ====================
top                     corner  core_clk early, late axi_clk early, late
======================= ======= ==================== ====================
``soracte_bfa``         slow    214.8, 251.9 ps      222.9, 257.1 ps
``soracte_bfa``         typical 165.5, 192.9 ps      168.7, 193.4 ps
``soracte_bfa``         fast    139.4, 161.9 ps      139.8, 159.1 ps
``soracte_bfa_1500``    slow    222.8, 261.7 ps      236.8, 272.9 ps
``soracte_bfa_1500``    typical 172.8, 199.7 ps      179.2, 205.4 ps
``soracte_bfa_1500``    fast    145.8, 167.4 ps      148.5, 169.1 ps
``soracte_bfa_lp``      slow    231.8, 274.5 ps      249.4, 287.4 ps
``soracte_bfa_lp``      typical 177.4, 210.5 ps      188.8, 216.2 ps
``soracte_bfa_lp``      fast    151.0, 174.0 ps      156.4, 178.0 ps
``soracte_bfa_1500_lp`` slow    225.3, 266.4 ps      236.4, 272.5 ps
``soracte_bfa_1500_lp`` typical 172.7, 205.6 ps      179.0, 205.1 ps
``soracte_bfa_1500_lp`` fast    146.8, 172.3 ps      148.4, 168.9 ps
======================= ======= ==================== ====================

Outline and edges
-----------------

The die is 298.08 x 186.30 um. The fusion block's notch, 119.232 x 83.97 um
at the top right, holds no drawn shape of this block apart from the pins on
its two inside edges, so the fusion block can take all of it. The aligned
output pins sit on the two notch edges within 21 um of the inside corner at
(178.848, 102.33). The prior
stream enters on the west edge; the current stream, AXI4-Lite, clocks, resets
and scan sit on the south edge, AXI at the south-west. Signals use M1 to M7;
the supply grid ends on M8 and M9 straps, which the chip grid joins from
above.

Notch keep-out
~~~~~~~~~~~~~~

A hard placement blockage covers the notch, and on each layer from M1 to M9
a routing blockage covers it up to its west and south edges. The output pins
sit on M4 along the west edge and on M3 along the south edge, and a blockage
touching a pin would short it. On these two layers the blockage therefore
steps back in front of and beside each pin, by 72 nm on M4, its spacing to a
wide shape, and by 36 nm on M3, which clears its end-of-line rules. On M3 this leaves a pocket in front of
each pin, too narrow for a wire of another net beside it. On M4 the pockets
of neighbouring pins merge into one strip 72 nm deep along the pins' span,
across the layer's direction, so no M4 wire can run in it. The router stops
its own wire to each pin within the pin, and ``make notch-report`` below
finds nothing of the block in the pockets or the strip.

No drawn shape of the block lies in the notch. The fusion block must keep
each layer's spacing from the two inside edges, and from the pins on them,
and nothing more. Its wires reach the pins from the notch on M3 and M4.

The table was made by ``make notch-report``, which reads the blockages from
the final DEF and every drawn shape in the notch from the final GDS with both
lanes merged, and fails on any drawn shape with area inside the notch. A pin
that ends on the edge adds no area. ``make notch-report-fault`` sees it fail
on a copy of the GDS with a square of M2 just inside the notch.

===== ========= =========== =========== ===================
layer blockages from x (um) from y (um) drawn pieces inside
===== ========= =========== =========== ===================
cells           178.848     102.330     0
M1    1         178.848     102.330     0
M2    1         178.848     102.330     0
M3    146       178.848     102.330     0
M4    3         178.848     102.330     0
M5    1         178.848     102.330     0
M6    1         178.848     102.330     0
M7    1         178.848     102.330     0
M8    1         178.848     102.330     0
M9    1         178.848     102.330     0
===== ========= =========== =========== ===================

Marker layers over the notch, not drawn on a mask: 235/0, 31/0.

The abstract that ``make handoff`` collects shows the L. The technology LEF
defines no OVERLAP layer, so the L cannot be given as an overlap outline. The
abstract writer obstructs the whole die rectangle on every layer, and the
views step cuts the notch out of each obstruction, so that every layer of the
abstract, the cut and implant layers included, is obstructed over the L and
free over the notch. The chip's tools take the L from these obstructions and
place the fusion block's cells and wires in the notch beside them. The
macro's SIZE stays the die rectangle.

Pin order
---------

Every signal pin has a fixed place, set by the floorplan from the spans below
and held by the layout check, so the LEF does not change with the netlist.
Spans on the die edges start from the south-west corner, those on the notch
edges from the inside corner at (178.848, 102.330), and every span runs north
or east. Pins sit on the layer's tracks at the span's pitch and reach 0.24 um
into the block. A bus runs from its lowest bit, nearest the span's start, so
``out_feat[0]`` is the pin nearest the inside corner after the handshake and
the two words. The north and east edges carry no signal pins.

============ ===================== ============= ======= =========================================================
edge         first pin, last pin   pitch um      layer   order from the start
============ ===================== ============= ======= =========================================================
west         y 2.028, 52.764       0.336         M4      ``prior_data[0]`` to ``prior_data[151]``
west         y 120.012, 176.796    0.336         M4      ``prior_data[152]`` to ``prior_data[319]``,
                                                         ``prior_ready``, ``prior_valid``
south        x 2.028, 27.708       0.240         M5      write address (``s_axi_awvalid``, ``s_axi_awready``,
                                                         ``s_axi_awaddr[0:11]``), write data (``s_axi_wvalid``,
                                                         ``s_axi_wready``, ``s_axi_wdata[0:31]``,
                                                         ``s_axi_wstrb[0:3]``), write response (``s_axi_bvalid``,
                                                         ``s_axi_bready``, ``s_axi_bresp[0:1]``),
                                                         ``s_axi_aresetn``, ``axi_clk``, read address
                                                         (``s_axi_arvalid``, ``s_axi_arready``,
                                                         ``s_axi_araddr[0:11]``), read data (``s_axi_rvalid``,
                                                         ``s_axi_rready``, ``s_axi_rdata[0:31]``,
                                                         ``s_axi_rresp[0:1]``)
south        x 124.044, 194.892    0.432         M5      ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``,
                                                         ``core_rst_n``, ``core_clk``, ``cur_valid``,
                                                         ``cur_ready``, ``cur_data[0:127]``
notch west   y 102.636, 123.516    0.144         M4      ``out_ready``, ``out_valid``, ``out_offset[0:15]``,
                                                         ``out_cost[0:15]``, ``out_feat[0:111]``
notch south  x 179.181, 199.773    0.144         M3      ``out_feat[112:255]``
============ ===================== ============= ======= =========================================================

The fusion block sees the output handshake at its south-west corner, the
offset and cost words next along its west side, and then the blended
channels in order: channels 0 to 13 up its west side and channels 14 to 31
along its south side, each channel ``c`` as eight adjacent pins
(``out_feat[8c]`` to ``out_feat[8c+7]``). ``out_ready`` is the pin nearest the
corner because it has the least time of the inputs that are not registered
first (interface document, Ports): it reaches the output register's clock
gate, which is fenced at the corner, within its cycle. The others are
``cur_valid``, which has about 369 ps to the clock gates of the input register
and the window store and to the dispatcher's job and window requests, the two
AXI response readies, and ``s_axi_aresetn``, which resets the register file
directly as well as through its port register. The prior stream splits at a
byte below and above the lanes, and the AXI port keeps its five channels
together with the clock and reset between the write and the read side.

SRAM map
--------

All twenty macros are ``fakeram_256x64``; no other SRAM shape is used. Bank
``b`` holds the region cells of x parity ``b & 1`` and y parity ``b >> 1``.
Slice ``s`` of a feature bank holds channels ``8s`` to ``8s+7``
(``prior_data`` bits ``64s+63:64s``), and each embedding bank holds all eight
embedding channels (bits ``319:256``). The table gives the lower-left corner
and orientation of each macro, which is the same in every top. It is the
map that ``make handoff-collect`` writes as ``soracte_bfa_sram_map.csv``, and
``make handoff-check`` fails where the two differ.

========================================= ========== ========= ==== ===== ======== ======= ======= ======
instance                                  group      ring      bank slice channels x (um)  y (um)  orient
========================================= ========== ========= ==== ===== ======== ======= ======= ======
``u_gather.u_north.u_feat_b0_s0.u_macro`` north row  feature   0    0     0-7      1.080   143.232 FN
``u_gather.u_north.u_feat_b0_s1.u_macro`` north row  feature   0    1     8-15     46.163  143.232 FN
``u_gather.u_north.u_feat_b0_s2.u_macro`` north row  feature   0    2     16-23    91.245  143.232 FN
``u_gather.u_north.u_feat_b0_s3.u_macro`` north row  feature   0    3     24-31    136.328 143.232 FN
``u_gather.u_north.u_feat_b1_s0.u_macro`` north row  feature   1    0     0-7      25.800  143.232 N
``u_gather.u_north.u_feat_b1_s1.u_macro`` north row  feature   1    1     8-15     70.883  143.232 N
``u_gather.u_north.u_feat_b1_s2.u_macro`` north row  feature   1    2     16-23    115.965 143.232 N
``u_gather.u_north.u_feat_b1_s3.u_macro`` north row  feature   1    3     24-31    161.048 143.232 N
``u_gather.u_south.u_feat_b2_s0.u_macro`` south-east feature   2    0     0-7      211.340 59.280  FN
``u_gather.u_south.u_feat_b2_s1.u_macro`` south-east feature   2    1     8-15     255.560 59.280  FN
``u_gather.u_south.u_feat_b2_s2.u_macro`` south-east feature   2    2     16-23    211.340 1.104   FN
``u_gather.u_south.u_feat_b2_s3.u_macro`` south-east feature   2    3     24-31    255.560 1.104   FN
``u_gather.u_south.u_feat_b3_s0.u_macro`` south-east feature   3    0     0-7      236.060 59.280  N
``u_gather.u_south.u_feat_b3_s1.u_macro`` south-east feature   3    1     8-15     280.280 59.280  N
``u_gather.u_south.u_feat_b3_s2.u_macro`` south-east feature   3    2     16-23    236.060 1.104   N
``u_gather.u_south.u_feat_b3_s3.u_macro`` south-east feature   3    3     24-31    280.280 1.104   N
``u_emb_ring.u_emb_b0.u_macro``           south band embedding 0          0-7      35.490  1.104   FN
``u_emb_ring.u_emb_b1.u_macro``           south band embedding 1          0-7      60.210  1.104   N
``u_emb_ring.u_emb_b2.u_macro``           south band embedding 2          0-7      79.710  1.104   FN
``u_emb_ring.u_emb_b3.u_macro``           south band embedding 3          0-7      104.430 1.104   N
========================================= ========== ========= ==== ===== ======== ======= ======= ======

Word ``(121 k + 11 (j >> 1) + (i >> 1)) mod 256`` holds region cell ``(i, j)``
of tile sequence number ``k``. Each macro is counted at 1.2 mW for the
supply grid.

Power grid
----------

The block has one supply, ``VDD`` and ``VSS``. Its pins are the M9 straps of
its own grid, 1.6 um wide and one every 21.6 um for each net, with each
``VSS`` strap 2.6 um west of a ``VDD`` strap. Eight straps of each net run the
height of the west leg, and the six east of x 177 end at y 101.33, below the
notch. The chip grid joins them from the Pad layer above M9 through V9, and
nothing of the block lies above M9. The straps were listed by
``make grid-report``.

=== ===== ====== ========== ========== ==================== ==================
net layer straps width (um) pitch (um) centres (um)         extent (um)
=== ===== ====== ========== ========== ==================== ==================
VDD M9    8      1.600      21.600     x 7.680 to 158.880   y 1.071 to 185.229
VDD M9    6      1.600      21.600     x 180.480 to 288.480 y 1.071 to 101.330
VSS M9    8      1.600      21.600     x 5.080 to 156.280   y 1.071 to 185.229
VSS M9    6      1.600      21.600     x 177.880 to 285.880 y 1.071 to 101.330
=== ===== ====== ========== ========== ==================== ==================

The sign-off runs take the supply as ideal on these pins. On the 709 ps top
they found a static drop of 1.66% on ``VDD`` and 1.71% on ``VSS`` in the
top (limit 2%) and 0.52% and 0.48% in the lane (the lane's sign-off run,
limit 1%). The sum over both levels was 2.18% on ``VDD`` and
2.19% on ``VSS``, which ``make ir-sum`` holds to 3% of the 0.7 V supply. The chip must leave the block that 3% (21 mV) from
its M9 pins to the cells and count the drop of its own grid on top of it.
These drops rest on the power that the ``fakeram_256x64`` model states for
each macro, so they are estimates.

Spare cells
-----------

Both levels carry clusters of spare cells for metal-only changes. A stage
after the routed timing ECO and before fill places one cluster at each point
of a grid over the rows, 13.5 um apart in the lane and 18 um at the top, in
the free sites nearest the point. No cluster lies under an SRAM or a lane.
Every cell is LVT (``_ASAP7_75t_L``) and is named ``spare_cNNN_KIND`` after
its cluster ``NNN``. Each cluster holds the cells below.

======== =========== ===== ========= ========
kind     master      count function  tie net
======== =========== ===== ========= ========
flop0    ``SDFHx1``  1     scan flop lo0
inv0-1   ``INVx2``   2     inverter  lo0
buf0     ``BUFx2``   1     buffer    lo0
nand0-2  ``NAND2x1`` 3     NAND2     hi
nor0-1   ``NOR2x1``  2     NOR2      lo1
aoi0     ``AOI22x1`` 1     AOI22     hi
oai0     ``OAI21x1`` 1     OAI21     hi
xor0     ``XOR2x1``  1     XOR2      lo1
xnor0    ``XNOR2x1`` 1     XNOR2     lo1
tie_lo0  ``TIELOx1`` 1     tie low   drives lo0
tie_lo1  ``TIELOx1`` 1     tie low   drives lo1
tie_hi   ``TIEHIx1`` 1     tie high  drives hi
======== =========== ===== ========= ========

Every input of a spare is tied through one of the three tie cells of its own
cluster, on the nets ``spare_cNNN_lo0``, ``_lo1`` and ``_hi``, and never to a
rail. ``lo0`` holds the flop's CLK, D, SE and SI and the inputs of the
inverters and the buffer, ``lo1`` those of the NOR2, XOR2 and XNOR2 gates, and
``hi`` those of the NAND2, AOI22 and OAI21 gates. The tie nets hold nothing
else, and every spare output is open. The spare flops are therefore outside
the clock tree and the scan chains.

``make spare-tables`` writes the table of each level's spares from its final
DEF into ``build/checks/spares/`` and checks them. It fails unless every
cluster holds a scan flop and at least ten gates of five functions, the ties
and open outputs are as above, every point of the rows lies within 15 um of a
cluster's bounding box, and the spares take at least 1% of the standard-cell
area (without fill, decap and tap cells). The figures below are from that
target on the final DEFs of ``bfa_lane`` and of the 709 ps top. Every
spare of every top is free.

================= ======== ====== ========== ====================== ==================
level             clusters spares area (um2) share of cell area     farthest row point
================= ======== ====== ========== ====================== ==================
``bfa_lane``      16       256    27.76      1.35% of 2,062.90 um2  8.39 um
``soracte_bfa``   83       1,328  144.01     1.19% of 12,121.11 um2 11.19 um
================= ======== ====== ========== ====================== ==================

A metal-only change keeps the base layers. To use a spare it removes the
spare's inputs from their tie net and routes the new nets to them and to its
output on the metal layers. The table of each level, collected into the
hand-off as ``soracte_bfa_spares.csv`` and ``bfa_lane_spares.csv``, gives the
master, function, cluster, lower-left corner and orientation of every spare.

A spare flop takes its clock from the nearest clock-tree leaf buffer that can
drive one more sink. The change cuts the flop's CLK from its tie net and wires
it to that buffer's output net. The flop's SE moves to ``scan_en`` only if the
flop joins a chain, and otherwise stays tied.

Revision 1
----------

Every delivered top is synthesized and laid out from revision 1's RTL with
the AXI reset repair. The metal-only change that carried revision 1 on
release 1.2's top (``soracte_bfa_eco1``) is no longer built or delivered; its
scripts run at commit ``8ecadfe``, and the release notes describe it.

Speed grade 1500
----------------

The grade 1500 is revision 1 with the AXI reset repair at 666 ps
(``core_clk``) and 1,332 ps (``axi_clk``), for the same slot: the same module
names, outline and notch, and every pin where the 709 ps top has it, which the
read-back compares pin by pin with that top's LEF. Its cells, wires, spares
and scan chains are its own, laid out anew at both levels, so its netlists,
parasitics, spare tables and scan patterns are not the 709 ps top's. ``make
handoff GRADE=1500`` collects its views into ``build/handoff_1500/`` and
reads them back. The collected SDC begins with ``set ::CORE_PERIOD_PS 666``,
which sets the grade's period, and is otherwise the SDC of the 709 ps top. Its Liberty
views are written at 666 ps. The results below are of the layout of run
an_01, read back in release run 10, and every step passed.

======== =================================================================
step     result
======== =================================================================
LEF      298.080 x 186.300 um, 887 pins as in the layout, 885 signal pins
         in the order of the 6 spans
LEF pins all 887 pins equal to the 709 ps top's
Liberty  worst slack of every port group within 2.6 ps of the block's
         (the step allows 5 ps)
netlists 104,453 instances of 227 Liberty cells, 93,660 physical-only
         instances, 2 lanes from the lane's netlist
SPEF     3 reads, 110,726 nets, no loaded driver without parasitics
GDS      both lanes merged from ``bfa_lane_1500``'s GDS at their layout
         points, the 20 SRAMs as empty references
SRAM map 20 macros, equal to the collected file and to the notes' table
spares   256 rows in the lane, 1,312 at the top, each against its DEF
======== =================================================================

The largest differences are on the prior stream's hold, which the typical and
fast views read 2.6 ps better than the block (22.6 and 5.5 ps in the block),
and on its setup, which the slow view reads 1.4 ps worse (24.9 ps in the
block). At the fast corner the view is therefore optimistic by 2.6 ps on the
prior stream's hold. Every other group agrees within 0.2 ps.

=========================================== ===================================
figure                                      grade 1500
=========================================== ===================================
``core_clk`` top registers, mean arrival    242.3 ps SS, 156.6 ps FF
``core_clk`` against ``axi_clk``            -8.6 ps SS, +0.7 ps FF
``core_clk`` insertion, registers and SRAMs 198.5 to 279.1 ps SS
port registers, farthest from the mean,     -14.5 ps SS, -11.1 ps FF
flat timing
``core_clk`` port skew, sign-off            11.2 ps SS, 9.9 ps TT, 10.6 ps FF
scan chains                                 16, the longest 1,453 flops
spares                                      82 clusters, 1,312 spares, 1.17% of
                                            the cell area
free spares, farthest row point             12.01 um
=========================================== ===================================

The figures come from the grade top's checks in release run 10 (``make
GRADE=1500 grade-checks``: its clock skew, spare table and scan report, with
flat timing on the routed netlists of both levels) and from its sign-off run.
A negative offset is a register clocked before the mean. The insertion, the mean arrivals at every
corner and the port registers of sign-off are in the table below, which
``make GRADE=1500 clock-report`` made.

============ ====== ====== ======== ========= ======== =========== ============== ============= ==============
clock        corner flops  min (ps) mean (ps) max (ps) spread (ps) SRAMs (ps)     sign-off mean port registers
============ ====== ====== ======== ========= ======== =========== ============== ============= ==============
``core_clk`` SS     21,785 226.7    246.2     279.1    52.4        198.5 to 260.9 242.3         11.2
``core_clk`` TT     21,785 172.8    189.5     208.8    36.0        151.8 to 197.0 186.3         9.9
``core_clk`` FF     21,785 144.3    159.5     177.9    33.5        126.7 to 163.4 156.6         10.6
``axi_clk``  SS     86     254.2    254.8     255.4    1.2         none           254.8         0.7
``axi_clk``  TT     86     191.6    192.3     192.9    1.3         none           192.3         0.7
``axi_clk``  FF     86     158.0    158.8     159.4    1.4         none           158.8         0.8
============ ====== ====== ======== ========= ======== =========== ============== ============= ==============

The grade top's static drop at sign-off is 1.74% on ``VDD`` and 1.79% on
``VSS`` (limit 2%), and with ``bfa_lane_1500`` 2.32% and 2.39% (limit 3%,
the IR sum of the same checks), so the chip must leave the block the same 3%
as under Power grid. Each lane's four chains run in columns from the lane's
north edge, so a chain enters its lane beside its scan input.

Low-power top
-------------

The low-power top ``soracte_bfa_lp`` is the 709 ps top with each SRAM
clocked through a clock gate of its own (specification, Low-power top). It
is made for the same slot: the same module names, outline and notch, and
every pin where the 709 ps top has it, in the same order. The lane is
``bfa_lane``. The top's cells, wires, spares and scan chains are its own,
laid out anew on the 709 ps top's floorplan and macro placement, so its
netlist, parasitics, spare table and scan patterns are not the 709 ps top's.

``make handoff VARIANT=lp`` collects its views into ``build/handoff_lp/``
and reads them back with the steps of Hand-off views. The Liberty views are
written at 709 ps, and the collected SDC is the 709 ps top's SDC with no
period line, so it times 709 ps as well. The results below are of the
layout of run an_04, read back in release run 10.

======== =================================================================
step     result
======== =================================================================
LEF      298.080 x 186.300 um, 887 pins as in the layout, 885 signal pins
         in the order of the 6 spans
LEF pins all 887 pins equal to the 709 ps top's
Liberty  worst slack of every port group within 0.9 ps of the block's
         (prior setup at SS)
netlists 101,342 instances of 225 Liberty cells, 98,739 physical-only
         instances, 2 lanes from the lane's netlist
SPEF     3 reads, 107,891 nets, no loaded driver without parasitics
GDS      both lanes merged from the lane's GDS at their layout points, the
         20 SRAMs as empty references
SRAM map 20 macros, equal to the collected file and to the notes' table
spares   256 rows in the lane, 1,328 at the top, each against its DEF
======== =================================================================

Power by part
~~~~~~~~~~~~~

``make power-parts`` splits sign-off's workload power (TT) into the parts
below. The share of the SRAM clock pins is measured in a power session of
its own on the sign-off run's inputs with the twenty SRAM clock pins idle,
and the rows add up to sign-off's total. The split is of the sign-off run of
the layout of run an_04 in release run 10. No split of the 709 ps top was
made; its sign-off total in the same release run is 164.9 mW.

=============================== ===================================
part                            low-power top (mW)
=============================== ===================================
SRAM clock pins                 45.3
SRAM fixed share, 1.2 mW each   24.0
SRAM other pins and leakage     3.6
two lanes                       22.3
top clock tree and clock gates  7.9
top registers                   16.2
top hold and repair buffers     7.0 (hold 1.3, repair 5.4, port 0.3)
top other logic                 8.0
total                           134.3
=============================== ===================================

The top's own logic (the last four rows) takes 39.1 mW against the plan's
estimate of about 41 mW.

Every power figure of the low-power top, and the IR drop that follows from
it, is an estimate. The SRAMs rest on the kit's typical-only model, which
charges the clock pin on every edge whether the macro is enabled or not, and
the activity comes from a run without cell delays. A compiled SRAM gates its
own internal clock with its enable, so on silicon the saving would be
smaller than the model gives.

SRAM clocking
~~~~~~~~~~~~~

================== ====== ======================= ============ ===============
group              macros gate                    enable       clocked in
================== ====== ======================= ============ ===============
north row          8      ``ICGx8DC``             ``mem_ce``   58% of cycles
south-east         8      4 ``ICGx5``,            ``mem_ce``   58% of cycles
                          4 ``ICGx8DC``
south band         4      ``ICGx5``               ``ce_q[b]``  66% of cycles
================== ====== ======================= ============ ===============

Each gate is driven by a ``BUFx12f`` tap buffer of its own
(``sram_gate_tap_N``) on the ungated tree. The gates open in shift, so the
macros are clocked there as in the ungated tops. The figures below are from
``make lp-checks`` in release run 10 (its macro paths and clock
skew on the flow's parasitics of the layout of run an_04) and from its
sign-off run. The 709 ps top's figures beside them are from its own checks
and sign-off run in the same release run. Its macro paths were not read, so
the rows that only they give have no figure for it.

=============================================== ======================= ===========================
figure                                          low-power top           709 ps top
=============================================== ======================= ===========================
SRAM clock slew at SS                           36.7 to 58.0 ps, none   54.7 to 82.8 ps, 12 of 20
                                                over 60 ps              pins over 60 ps
SRAM clock lead at FF over its input registers  15.1 to 49.9 ps         not read
SRAM clock lead at SS                           46.2 to 122.6 ps        not read
hold buffers on worst SRAM input paths, summed  332                     not read
SRAM inputs, setup at SS / hold at FF           +117.1 / +18.9 ps       not read
gate enables, setup at SS / hold at FF          +150.1 / +112.1 ps      no gate
paths into ``ce_q`` and ``mem_ce``, setup at SS +141.3 to +328.6 ps     not read
paths into ``ce_q`` and ``mem_ce``, hold at FF  +57.6 to +107.9 ps      not read
port registers, farthest from the mean at SS    13.5 ps (flat timing)   11.4 ps (flat timing)
``core_clk`` mean arrival, sign-off, SS and FF  253.3 and 162.6 ps      233.4 and 150.7 ps
port skew, sign-off, SS                         12.9 ps                 13.1 ps
=============================================== ======================= ===========================

Every SRAM clock pin meets the project's limit of 60 ps at SS. The slowest,
``u_gather.u_north.u_feat_b0_s3.u_macro``, rises in 58.0 ps; its gate's net is
the one that the routed ECO routed again with the clock layers raised to
M6-M7 (specification, Low-power top). Sign-off's own slew check covers
register clock pins only.

No hold buffer sits on the paths into ``ce_q`` and ``mem_ce``, and the gate
enables meet hold at FF. The chip must time the block's views with the
low-power top's own arrivals, not with those given under Timing with the
Liberty views.

Low-power speed grade
---------------------

The low-power grade top ``soracte_bfa_1500_lp`` is the grade 1500 top with a
clock gate at each SRAM (specification, Low-power speed grade). It is made
for the same slot, with the same module names, outline and notch, and every
LEF pin where the 709 ps top has it, in the same order. Its
lane is the grade lane ``bfa_lane_1500`` (Speed grade 1500), which is not
laid out again. The top's cells, wires, spares and scan chains are its own,
so its netlist, parasitics, spare table and scan patterns are neither the
grade top's nor the low-power top's.

The delivered layout is that of run an_01 (record "AXI reset repair and
restored notch: layout runs"). Its figures below are from release run 10:
its sign-off run, ``make GRADE=1500 lp-checks`` on it and its hand-off.
The spare table counts 83 clusters and 1,328 spares, 1.19% of the
standard-cell area, with every row point within 11.18 um of a cluster.

``make handoff GRADE=1500 VARIANT=lp`` collects its views into
``build/handoff_1500_lp/`` and reads them back with the steps of Hand-off
views. The Liberty views are written at 666 ps, and the collected SDC is that
of the grade, with its period line. Every step passed.

======== =================================================================
step     result
======== =================================================================
LEF      298.080 x 186.300 um, 887 pins as in the layout, 885 signal pins
         in the order of the 6 spans
LEF pins all 887 pins equal to the 709 ps top's
Liberty  worst slack of every port group within 0.8 ps of the block's
         (the step allows 5 ps)
netlists 102,724 instances of 224 Liberty cells, 99,220 physical-only
         instances, 2 lanes from the lane's netlist
SPEF     3 reads, 109,006 nets, no loaded driver without parasitics
GDS      both lanes merged from ``bfa_lane_1500``'s GDS at their layout
         points, the 20 SRAMs as empty references
SRAM map 20 macros, equal to the collected file and to the notes' table
spares   256 rows in the lane, 1,328 at the top, each against its DEF
======== =================================================================

The largest difference is the prior stream's setup, which the typical view
reads 0.8 ps and the fast view 0.7 ps worse than the block (85.6 and 115.9 ps
in the block). Every other group agrees within 0.2 ps. The prior stream's
hold at the fast corner, 5.4 ps in the block, reads 0.1 ps worse in the view.

Clocks
~~~~~~

``core_clk`` runs at 666 ps and ``axi_clk`` at 1,332 ps, with the budgets of
the grade. The gates are those of the low-power top (SRAM clocking), with
``ICGx8DC`` at the north row and at ``u_feat_b2_s0``, ``b2_s1``, ``b3_s0``
and ``b3_s1``, and ``ICGx5`` at the other eight macros. Each lane's clock pin
lags the tree by two ``BUFx4f`` buffers, 32.8 ps (lane 0) and 30.1 ps (lane
1) at SS on the clock tree stage's estimate (specification, Low-power speed
grade).

================================================= ================================
figure                                            low-power grade top
================================================= ================================
port skew of ``core_clk``, sign-off (limit        13.3 ps SS, 11.4 ps TT,
33.3 ps)                                          12.4 ps FF
port skew of ``axi_clk``, sign-off                0.7 to 0.9 ps
``core_clk`` top registers' mean arrival          245.8 ps SS, 159.6 ps FF
lanes' registers' mean arrival                    282.2 ps SS, 185.2 ps FF
``core_clk`` mean arrival against ``axi_clk``     -2.2 ps SS, +5.4 ps FF
``core_clk`` register clock spread at SS          55.8 ps (grade top 52.4 ps)
SRAM clock slew at SS                             37.1 to 55.6 ps, none over 60 ps
                                                  (grade top 54.7 to 81.3 ps)
SRAM clock lead at FF over its input registers    +23.5 to +54.2 ps
SRAM clock lead at SS                             +37.0 to +113.9 ps
hold buffers on worst SRAM input paths, summed    186
SRAM inputs, setup at SS / hold at FF             +114.8 / +16.1 ps
gate enables, setup at SS / hold at FF            +147.4 / +115.6 ps
paths into ``ce_q`` and ``mem_ce``, setup at SS   +149.6 to +298.1 ps
paths into ``ce_q`` and ``mem_ce``, hold at FF    +71.6 to +93.9 ps
================================================= ================================

The port skews are from the sign-off run. The arrivals, the offset between
the two clocks, the spread and the slew are from flat timing on the routed
netlists of both levels, and the lead and the paths from the macro paths on
the flow's parasitics, all in ``make GRADE=1500 lp-checks``. The grade top's
figures are from its own checks in release run 10 (Speed grade 1500); its
macro paths were not read. The slowest SRAM clock pin is
``u_gather.u_north.u_feat_b0_s1.u_macro``. No net of this top exceeded the
routed ECO's bound of 58 ps, so none was routed again.

The insertion at every corner, and the mean and port registers of sign-off,
which sees each lane through its timing view, are in the table below (``make
GRADE=1500 VARIANT=lp clock-report``). The chip must time the block with this
top's own arrivals (Timing with the Liberty views), not with those of another
top.

============ ====== ====== ======== ========= ======== =========== ============== ============= ==============
clock        corner flops  min (ps) mean (ps) max (ps) spread (ps) SRAMs (ps)     sign-off mean port registers
============ ====== ====== ======== ========= ======== =========== ============== ============= ==============
``core_clk`` SS     21,785 228.7    252.3     284.5    55.8        137.0 to 201.0 245.9         13.3
``core_clk`` TT     21,785 173.7    194.3     221.3    47.6        112.1 to 154.4 189.2         11.4
``core_clk`` FF     21,785 144.9    164.1     188.6    43.6        95.9 to 129.6  159.6         12.4
``axi_clk``  SS     86     253.8    254.4     255.1    1.3         none           254.4         0.7
``axi_clk``  TT     86     191.3    192.1     192.8    1.5         none           192.1         0.8
``axi_clk``  FF     86     157.7    158.6     159.5    1.8         none           158.6         0.9
============ ====== ====== ======== ========= ======== =========== ============== ============= ==============

Power and IR drop
~~~~~~~~~~~~~~~~~

The sign-off run finds a static drop of 1.58% on ``VDD`` and 1.57% on
``VSS`` in the top (limit 2%). With ``bfa_lane_1500`` the sum is 2.15% and
2.17% (limit 3%, the IR sum of ``make GRADE=1500 lp-checks``), so the chip
must leave the block the same 3% as under Power grid.

``make power-parts`` splits the sign-off run's workload power (TT) as below.
No split of the grade top was made; its sign-off total in the same release
run is 174.6 mW.

=============================== ===================================
part                            low-power grade top (mW)
=============================== ===================================
SRAM clock pins                 48.2
SRAM fixed share, 1.2 mW each   24.0
SRAM other pins and leakage     3.7
two lanes                       24.7
top clock tree and clock gates  8.1
top registers                   17.2
top hold and repair buffers     7.7 (hold 1.5, repair 5.9, port 0.3)
top other logic                 8.5
total                           142.1
=============================== ===================================

The clock row includes the four lane clock lag buffers. The plan's figure for
each part is in the specification (Low-power speed grade).

Every power and IR figure of this top is an estimate, as for the low-power
top. The kit's typical-only SRAM model charges the clock pin on every edge,
while a compiled SRAM gates its internal clock with its enable, so on
silicon the saving would be smaller than the model gives.

Scan chains
~~~~~~~~~~~

The layout has 16 scan chains with 21,871 scan flops, with the lengths and
lane shares of the 709 ps top's chains (Test). The longest chain takes 1,453
shift cycles, 14.53 us at 100 MHz (``make GRADE=1500 lp-checks``, its scan
report), and the scan shift run of ``make signoff`` passed on all 16 chains.

Clocks and resets
-----------------

``axi_clk`` must come from the same source as ``core_clk``, divided by two and
rising with it; the block times the two as one synchronous pair and has no
synchronizer between them. Both clock pins are on the south edge on M5.

============ ===== ======= ====== =====
port         edge  x (um)  y (um) layer
============ ===== ======= ====== =====
``core_clk`` south 138.732 0.120  M5
``axi_clk``  south 15.708  0.120  M5
============ ===== ======= ====== =====

Inside the block, ``axi_clk`` passes a chain of clock buffers at its pin, so
that the mean arrival at its flops matches that of ``core_clk`` (within 4.9 ps
at SS in the 709 ps top, ``make clock-skew``). The port budgets of the
constraints are taken from each clock's mean arrival at the block's flops, so
the chip's registers that face the block are clocked at the pin's arrival plus
the mean below.

Registers of each clock read registers of the other with no synchronizer (the
counters, the core-ready flag, the event and stall holds, the configuration),
and the timing views hold no path between the two clocks, so chip timing
cannot check how far apart the chip delivers the two edges. The chip must
deliver the rising edge of ``axi_clk`` to its pin no more than the first
figure below later, and no more than the second earlier, than the rising edge
of ``core_clk`` that it coincides with. The figures are the worst slacks of
the register paths between the clocks at SS and FF in ``func``, on each top's
sign-off parasitics (``make crossing-paths``): a later ``axi_clk`` takes from
the hold of paths from ``core_clk`` and from the setup of paths into it, an
earlier one from the other two. FF hold binds in every top.

======================== ================ ================== ================================================
top                      ``axi_clk`` may  ``axi_clk`` may    binding paths at FF (hold)
                         be later by      be earlier by
======================== ================ ================== ================================================
``soracte_bfa``          32.2 ps          34.2 ps            ``cells_count_q[31]`` to ``s_axi_rdata[31]``;
                                                             ``tiles_y_m1_q[0]`` to ``frame_tiles_y_m1[0]``
``soracte_bfa_1500``     28.0 ps          36.1 ps            ``event_held_q[0]`` to ``status_q[0]``;
                                                             ``tiles_x_m1_q[1]`` to ``frame_tiles_x_m1[1]``
``soracte_bfa_lp``       25.0 ps          35.4 ps            ``cells_count_q[31]`` to ``s_axi_rdata[31]``;
                                                             ``tiles_x_m1_q[1]`` to ``frame_tiles_x_m1[1]``
``soracte_bfa_1500_lp``  27.2 ps          38.8 ps            ``event_held_q[0]`` to ``status_q[0]``;
                                                             ``tiles_y_m1_q[0]`` to ``frame_tiles_y_m1[0]``
======================== ================ ================== ================================================

The table gives the insertion delay from each pin to the flops of both
levels in the 709 ps top. ``make clock-report`` measures it with one flat
timing session a corner on the two levels' routed netlists and parasitics
(functional mode). Spread is the maximum less the minimum. The SRAMs are
listed apart, since they are clocked ahead of the registers that drive them
(floorplan note, Clock plan). Their arrival at SS and FF rests on the
typical-only SRAM model and is an estimate. The last two columns are the mean
arrival and the farthest port register from it of the top's sign-off run
(run an_01 of the record "AXI reset repair and restored notch: layout runs"),
which sees each lane through its timing view, so they are estimates too.

============ ====== ====== ======== ========= ======== =========== ============== ============= ==============
clock        corner flops  min (ps) mean (ps) max (ps) spread (ps) SRAMs (ps)     sign-off mean port registers
============ ====== ====== ======== ========= ======== =========== ============== ============= ==============
``core_clk`` SS     21,785 219.0    235.1     273.6    54.6        188.7 to 248.0 233.4         13.1
``core_clk`` TT     21,785 167.3    181.1     203.8    36.6        146.6 to 186.5 179.2         8.8
``core_clk`` FF     21,785 139.9    152.7     168.6    28.7        124.8 to 154.4 150.7         7.0
``axi_clk``  SS     86     239.4    240.0     240.5    1.1         none           240.0         0.6
``axi_clk``  TT     86     180.4    181.0     181.7    1.2         none           181.0         0.6
``axi_clk``  FF     86     148.7    149.4     150.2    1.5         none           149.4         0.7
============ ====== ====== ======== ========= ======== =========== ============== ============= ==============

Sign-off verdict PASS, clock skew 54.6 ps.

Both resets are synchronous and must last at least 8 ``core_clk`` cycles
(``core_rst_n``) and 4 ``axi_clk`` cycles (``s_axi_aresetn``). They are timed
as inputs of their own clock, with the budgets of the other ports. The reset
run of the routed netlists (``make LEVEL=soracte_bfa reset_sim``, part of
``make signoff``) holds each reset for exactly its minimum length and then
finds no control output unknown. After a core reset both stream sources
restart at a frame start.

Timing views
------------

Each Liberty view is written in its own session with only its corner's
libraries loaded, since a view written with several corners loaded took the
slow corner's clock-to-output arcs. The session reads the routed database and
its parasitics, which the flow extracts with sign-off's extractor (tools
notes, Extraction), in the functional mode with the clock tree propagated. The
constraints are read without the drivers of the input ports, which would
otherwise add the clock pin's driver to every arc. The top's views time each
input of a gate on its own, as sign-off does, where the layout tool would add
a delay for inputs on one net as if they switched together (tools notes,
Timing views). The lane's views keep the layout tool's timing, because the
top is synthesized against them, and none of their port arcs changes with the
setting.

=========================== ======== ===================================
view                        corner   conditions of the cell libraries
=========================== ======== ===================================
``soracte_bfa_slow.lib``    SS       0.63 V, 100 C
``soracte_bfa_typical.lib`` TT       0.70 V, 25 C
``soracte_bfa_fast.lib``    FF       0.77 V, 0 C
=========================== ======== ===================================

Each view sees the lanes through their own views of the same corner and the
SRAMs through ``fakeram_256x64``, whose model is typical only (0.7 V, 25 C)
and carries twice the cells' derate in the constraints. Arcs that reach a lane
rest on its abstract, and arcs through an SRAM at the slow and fast corners
rest on the typical model, so those arcs are estimates.

Test
----

``scan_en`` selects shift in every scan flop and the test enable of every
clock gate. There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 3 pass through the four chains of lane 0 and chains 4 to 7 through those
of lane 1, chain 15 holds the ``axi_clk`` flops alone, and the ASAP7 scan flop has only an inverted output,
so a chain of odd length inverts. Every top has its own chains. The lengths
below are those of the 709 ps top, from its scan report on the final
netlists of both levels.

===== ============ ===== =========================== =======
chain clock        flops of which in a lane          inverts
===== ============ ===== =========================== =======
0     ``core_clk`` 1,453 477 in ``g_lane[0].u_lane`` yes
1     ``core_clk`` 1,453 478 in ``g_lane[0].u_lane`` yes
2     ``core_clk`` 1,453 477 in ``g_lane[0].u_lane`` yes
3     ``core_clk`` 1,453 478 in ``g_lane[0].u_lane`` yes
4     ``core_clk`` 1,453 477 in ``g_lane[1].u_lane`` yes
5     ``core_clk`` 1,452 478 in ``g_lane[1].u_lane`` no
6     ``core_clk`` 1,452 477 in ``g_lane[1].u_lane`` no
7     ``core_clk`` 1,452 478 in ``g_lane[1].u_lane`` no
8     ``core_clk`` 1,452 none                        no
9     ``core_clk`` 1,452 none                        no
10    ``core_clk`` 1,452 none                        no
11    ``core_clk`` 1,452 none                        no
12    ``core_clk`` 1,452 none                        no
13    ``core_clk`` 1,452 none                        no
14    ``core_clk`` 1,452 none                        no
15    ``axi_clk``  86    none                        no
===== ============ ===== =========================== =======

Shift runs at 100 MHz, with both clocks at 10 ns, so a load of the longest
chain takes 1,453 cycles (14.53 us). Both clocks must pulse in shift, because
chain 15 is on ``axi_clk``. In the shift mode the constraints leave 4 ns
outside the block for ``scan_in`` and for ``scan_out``.
