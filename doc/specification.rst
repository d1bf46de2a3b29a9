Soracte-BFA specification
=========================

Soracte-BFA aligns the prior frame's bird's-eye-view (BEV) features to the
current frame. For every current cell it correlates the cell's 8-channel INT8
embedding with the prior embeddings in a 5x5 window around the ego-shifted
position, takes the best offset, refines it to 1/8 cell with a parabolic fit,
and gathers the 32-channel INT8 prior features bilinearly at the ego offset
plus that residual. The block runs on ``core_clk`` at 709 ps (1.41 GHz, SS,
0.63 V, 100 C) on ASAP7 and holds twenty 256x64 single-port SRAM macros.

The ports, registers and every ordering rule seen from outside are in the
interface document. This note covers the function, the data formats, the
micro-architecture, the floorplan and the clocking.

Levels and sizing
-----------------

We build two levels.

=============== ================================================================ ==========================
level           contents                                                         planned size
=============== ================================================================ ==========================
``soracte_bfa`` top and hand-off block: loader, rings, window, dispatcher,       44,000 cells + 20 macros
                gather, blend, output queue, registers, reset trees
``bfa_lane``    one correlation lane, hardened once and placed ``LANES`` times   18,000 cells
                (``g_lane[i].u_lane``)
=============== ================================================================ ==========================

``LANES`` is a parameter of the top, and the RTL accepts 1 to 3. The value 2
meets the throughput goal and the latency bound, and it is the value built.
``LANES`` = 3 also meets both and takes a frame in fewer cycles (see
`Three lanes`_), but it has not been synthesized or laid out. Any other value
is rejected at elaboration.

The first synthesis of each level (RTL of commit ``cf95e9c``, SS libraries of
all three threshold flavours) set the value.

============================ ============= ===============================
count                        cells         source
============================ ============= ===============================
``bfa_lane``                 11,271        lane synthesis, 1,910 registers
``soracte_bfa`` own cells    52,116        top synthesis, lanes as black
                                           boxes, 18,049 registers
total at ``LANES`` = 2       74,658        plus 20 macros
total at ``LANES`` = 1       63,387        one lane fewer
============================ ============= ===============================

``LANES`` = 2 comes nearest the estimate of 80,000 instances. A third lane
adds 11,271 cells for the lane, a third row feed and two kept columns in the
window store, and a third position register in the gather unit.
Both levels stay far below the 110,000 synthesized cells that sign-off fits in
one level. The top's own count is above the plan's 44,000, mostly in the
window store (about 4,800 registers) and the split sum and carry registers of
the blend.

Function
--------

Grid and tiles
~~~~~~~~~~~~~~

The grid is cut into tiles of 16x16 cells and is ``tiles_x`` by ``tiles_y``
tiles (1 to 16 each, from the ``GRID`` register). A 256x256 grid is 16x16
tiles. Within a tile a cell is named by its local column ``x`` and row ``y``
(0 to 15).

Current stream
~~~~~~~~~~~~~~

The current stream carries, for each tile, one header beat and then 128 cell
beats.

========== ===================================================================
bits       header field
========== ===================================================================
15:0       ``ego_x``, signed, in 1/8 cell
31:16      ``ego_y``, signed, in 1/8 cell
39:32      ``tile_x``
47:40      ``tile_y``
48         first tile of a frame
111:49     unused, ignored
127:112    sync word, ``16'hBFA5``
========== ===================================================================

A cell beat holds a vertical pair of cells: ``[63:0]`` is cell ``(x, 2r)`` and
``[127:64]`` is cell ``(x, 2r+1)``. Channel ``c`` of an embedding sits at bits
``8c+7:8c`` of its 64-bit field. Beats run along ``x`` in strips of two rows
(strip ``r`` = 0 to 7), and the strips alternate direction: even strips run
``x`` = 0 to 15, odd strips ``x`` = 15 to 0. The window therefore moves by one
column from beat to beat and stays in place across a turn.

``tile_x`` and ``tile_y`` are informational. The block counts tiles to find
the end of a frame.

Ego offset
~~~~~~~~~~

The ego offset ``E`` of each axis splits into an integer part
``Ei = floor((E + 4) / 8)`` and a fraction ``Ef = E - 8 Ei``, with ``Ef`` in
[-4, 3]. Only ``Ef`` reaches the block's arithmetic; ``Ei`` has already placed
the prior region.

Prior stream
~~~~~~~~~~~~

For each tile, in tile order, the prior stream delivers a region of 22x22
cells whose origin is the tile origin plus ``Ei`` minus 3, zero-padded outside
the prior frame. A beat is one cell: ``[255:0]`` holds the 32 feature channels
(channel ``c`` at ``8c+7:8c``) and ``[319:256]`` the 8 embedding channels
(channel ``c`` at ``256+8c+7:256+8c``). The region is sent in quad raster
order: 11x11 quads, row by row, and within a quad the cells (0,0), (1,0),
(0,1), (1,1). Region cell ``(i, j)`` (column ``i``, row ``j``, 0 to 21) is the
prior cell at ``tile origin + Ei - 3 + (i, j)``, so current cell ``(x, y)``
sits over region cell ``(x + 3, y + 3)``.

Correlation and best offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For offsets ``dx`` and ``dy`` in [-2, 2]::

    score(dx, dy) = sum over c of cur[c] * prior_emb(x + 3 + dx, y + 3 + dy)[c]

with signed INT8 operands. A score fits in 19 bits signed. The best offset is
the largest score; ties go to the first offset in raster order (``dy`` from -2
upwards, then ``dx`` from -2 upwards).

Subpixel fit
~~~~~~~~~~~~

Along x, with ``c0`` the best score and ``cm`` and ``cp`` the scores at
``dx - 1`` and ``dx + 1`` in the same row::

    n = cp - cm
    d = 2 c0 - cm - cp
    sub_x = round(4 n / d), rounded half away from zero, clamped to [-4, 4]

``sub_x`` is 0 when the best ``dx`` is -2 or 2, or when ``d`` is not positive.
The y fit is the same along the column of the best offset. Because ``c0`` is
the maximum, ``|n| <= d``, so the quotient is one of -4 to 4 and is found by
comparing ``8|n|`` with ``d``, ``3d``, ``5d`` and ``7d``.

The residual in 1/8 cell is ``res = 8 * best + sub`` for each axis, in
[-20, 20].

Bilinear gather
~~~~~~~~~~~~~~~

The gather position, in 1/8 cell and region coordinates, is::

    px = 8 (x + 3) + Ef_x + res_x        (0 to 167)
    py = 8 (y + 3) + Ef_y + res_y

with ``ix = px >> 3``, ``fx = px & 7`` and likewise for y. Each output
channel is::

    feat = ((8 - fx)(8 - fy) f(ix, iy) + fx (8 - fy) f(ix + 1, iy)
            + (8 - fx) fy f(ix, iy + 1) + fx fy f(ix + 1, iy + 1) + 32) >>> 6

The sum is a weighted mean of INT8 values, so the result fits INT8. The
hardware forms the x interpolation first, ``a = (8 - fx) f(ix, .) + fx
f(ix + 1, .)`` (12 bits signed), and the y interpolation next; the result is
the same to the bit. ``ix + 1`` and ``iy + 1`` never pass 21.

Output
~~~~~~

One beat per cell, in input order:

================ ===============================================================
field            value
================ ===============================================================
``out_feat``     the 32 blended channels, channel ``c`` at ``8c+7:8c``
``out_offset``   ``{res_y[7:0], res_x[7:0]}``, two's complement
``out_cost``     best score arithmetic-shifted right by 2, saturated to signed
                 16 bits (only +131,072 saturates, to 32,767)
================ ===============================================================

Dropped tiles
~~~~~~~~~~~~~

A header whose sync word is wrong sets the sticky ``sync_error`` status bit.
The tile is then dropped: its header and exactly 128 cell beats are consumed,
the prior stream's region for it is consumed too, the tile keeps its sequence
number, and it is processed with an ego offset of zero. Each of its 256 cells
still gives one output beat, in order and under the normal queue credits,
with ``out_feat`` = 0, ``out_offset`` = 0 and ``out_cost`` = ``16'h8000``.
That cost cannot come from a real cell, since the lowest real cost is
-32,512, so the fusion block can tell a dropped cell and keeps its cell count.
A dropped tile counts towards the end of the frame. Its first-tile bit is not
read.

Frames
~~~~~~

A header with the first-tile bit starts a frame. At that header the core
takes a copy of ``GRID`` (the shadow configuration) and restarts its tile
count. The frame ends when the last output beat of tile number
``tiles_x * tiles_y - 1`` of the frame has been handed over, which sets the
sticky ``done`` bit. A first-tile header accepted before the previous frame's
last tile header sets the sticky ``overrun`` bit; the new frame starts anyway.
Tiles beyond ``tiles_x * tiles_y`` without a new first-tile header, dropped
ones included, are processed as usual and set ``overrun`` at their header.
After a core reset no frame is open until a first-tile header is read, so a
tile before it, a dropped one included, sets ``overrun`` at its header.

Memories
--------

Ring map
~~~~~~~~

Region cell ``(i, j)`` of tile sequence number ``k`` goes to parity bank
``b = 2 (j & 1) + (i & 1)`` at address::

    addr = (base_k + 11 (j >> 1) + (i >> 1)) mod 256,   base_k = 121 k mod 256

One region is 121 quads, so two regions fit in the 256 words. Region ``k + 2``
overwrites region ``k`` and is not written before tile ``k``'s last gather has
been issued.

============================ ============= ========= =======================================
ring                         banks         macros    map
============================ ============= ========= =======================================
prior features, 1,024 x 256  4 x 256 x 256 16        bank ``b``, slice ``s`` holds channels
                                                     ``8s`` to ``8s+7``, data bits
                                                     ``64s+63:64s``
prior embeddings, 1,024 x 64 4 x 256 x 64  4         bank ``b``
============================ ============= ========= =======================================

Every macro is a ``fakeram_256x64`` behind the wrapper ``bfa_sram_256x64``
(instance names ``u_feat_b<b>_s<s>`` and ``u_emb_b<b>``). The 256x128 shape is
not in the kit set-up that the flow reads, and no 256x128 instance is allowed
in the netlist or the GDS.

The simulation model of the macro follows the kit's model for reads, idle
cycles and writes (a read in every enabled cycle, including a write cycle,
returns the old word; a cycle with the enable low leaves the output unknown)
and corrects only the kit model's OR on writes into a plain write.

Ports and priorities
~~~~~~~~~~~~~~~~~~~~

Each macro has one port. Reads have priority over writes in both rings: a
loader write waits for a cycle with no read. Read data is registered in the
cycle after every read, beside the macro, so no read has to survive an idle
or write cycle. The loader collects a quad (four beats) and writes it to all
four banks of a ring in one cycle; the two rings take the quad independently.

A gather reads all four feature banks in one cycle, each at its own address,
so a 2x2 neighborhood costs one cycle. There is no data mux after the banks:
the parity of the gather position gives each bank its weight (below).

Micro-architecture
------------------

Units
~~~~~

=================== ============================================================
module              function
=================== ============================================================
``soracte_bfa``     top: ports, lanes, units
``bfa_reset_tree``  port register and register tree of one reset
``bfa_clock_gate``  wrapper of the kit's integrated clock gate, test enable from
                    ``scan_en``
``bfa_sram_256x64`` wrapper of one SRAM macro
``bfa_loader``      prior stream in, quad assembly, writes to both rings, region
                    count
``bfa_emb_ring``    four embedding macros, read-over-write arbitration, read
                    data registers
``bfa_dispatch``    current stream in, header check, tile and beat sequence,
                    window reads, window store, lane feed, ``cur_ready``
                    schedule and credits
``bfa_lane``        correlation, argmax and subpixel fit of one cell every five
                    cycles
``bfa_gather``      gather position, bank addresses and weights, feature-ring
                    arbitration, read data registers, x interpolation per
                    macro group, transport, y interpolation and rounding
``bfa_outq``        12-entry output queue and the output registers
``bfa_regs``        AXI4-Lite registers on ``axi_clk``
=================== ============================================================

Internal reset
~~~~~~~~~~~~~~

Each reset is registered at its port and spread by a register tree of three
stages (``bfa_reset_tree``), so the core logic sees ``core_rst_n`` three
``core_clk`` edges after the port. The register file takes ``s_axi_aresetn``
from the pin as well as from its tree's leaf, so it is in reset from the first
``axi_clk`` edge that samples the pin low, and the leaf holds it up to the
second edge after the one that samples the pin high. All internal resets are
synchronous and active low. Datapath registers that are always qualified by a
valid bit have no reset.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The compute pipeline never stalls. A beat is accepted only in a dispatch
slot, its cells enter the lanes at once, and every later step happens on a
fixed edge. Edge 0 is the edge that accepts a cell beat.

====== ================================================== =================
edge   step                                               where
====== ================================================== =================
0      beat accepted into the input register              top
1      window row 0 registered for both lanes              top, feed
2 to 6 rows 0 to 4 at the lane input registers             lane
3 to 8 products and row sums (two stages a row)            lane
9      running argmax final                                lane
10     fit terms                                           lane
11     quotient                                            lane
12     lane output register                                lane
13     gather position, half indexes and weights           top, gather
14     bank addresses registered beside each macro group   top, gather
15     SRAM read (lane 1 at 16)                            macros
16     read data registered                                beside macros
17     x interpolation, as sum and carry words             beside each group
18     transport register, x sum resolved                  inside corner
19     y interpolation, as sum and carry words             inside corner
20     rounding into the output queue head                 inside corner
21     output handshake (lane 1 at 22)                     notch pins
====== ================================================== =================

The lane's own latency is fixed: a result leaves the lane output register
ten edges after the edge that samples its first row (``LANE_LATENCY`` = 10).
The two lanes work on the two cells of one beat in the same cycles; lane 1's
result waits one register in the gather unit, so the feature banks see the
two gathers of a beat in consecutive cycles.

Lane 1's cell takes 22 cycles against the bound of 25, and the first cell of
a tile takes the same, because a tile's first beat is only accepted once its
window is in place. Three cycles remain in reserve.

With three lanes the second cell of a beat waits one cycle in front of its
lane instead of behind it, so its rows reach the lane from edge 2 and its
result leaves the lane one edge later. The latencies stay 21 and 22 cycles.

Window and dispatch
~~~~~~~~~~~~~~~~~~~

The lanes of a beat at ``(x, r)`` need region rows ``2r+1`` to ``2r+6`` and
columns ``x+1`` to ``x+5``. Lane 0 (cell ``(x, 2r)``) takes rows ``2r+1`` to
``2r+5``, one a cycle, and lane 1 (cell ``(x, 2r+1)``) rows ``2r+2`` to
``2r+6``. A row is five embeddings, 320 bits, with ``dx`` = -2 at bits 63:0.

The window store holds the active window (6 rows x 5 columns) in flops, fed
from the embedding ring by quad reads. A quad read returns a 2x2 block of
cells, one from each bank, at one address. The six rows of a beat span four
quad rows, so a new pair of columns costs four quad reads, and both columns of
each read are kept in a staging pair until they enter the active window.
Going along a strip, one column enters the active window at each beat.

- Along a strip: 8 new column pairs at 4 reads each.
- At a turn: the two new rows for the first window of the next strip (6 quad
  reads) are fetched during the strip into a turn buffer, and the active
  window shifts up by two rows at the turn, so a turn costs no cycle.
- At a tile change: the 12 quad reads of the next tile's first window start
  when the previous tile's last beat is dispatched and refill the active
  window row by row behind the lanes. The next tile's first beat is offered
  once nine of them have been issued, since the last quad row is written
  exactly when lane 1 first reads it. A tile change therefore costs 7 cycles
  beyond the normal five.
- For a tile whose region comes late, the window reads start four cycles
  after the region's last beat, and the first window is read ahead of the
  first staging pair when both wait for the region. From idle the tile's
  first beat then comes 15 cycles after the region's last beat and its second
  10 cycles after the first. The loader's last quad write can also wait two
  cycles for the previous tile's gathers, so a waiting first beat is taken at
  most 17 cycles after the later of its region's last beat and the previous
  tile's last cell beat, and a waiting second beat at most 10 cycles after the
  first.

The frame then takes 163,840 cycles of beats, 255 x 7 cycles of tile changes
and the pipeline's fill and drain: 165,661 cycles in the workload run of the
bench, against the goal of 167,000. The reads of a strip are issued in a fixed
order: after each odd beat the four reads of the column pair two beats ahead,
after beats 2 and 4 three turn-buffer reads each, and after the strip's last
beat the first pair of the next strip.

The embedding ring then carries about 38 reads per strip, 304 a tile, plus
121 loader writes, in about 650 cycles: about 65% busy.

``cur_ready`` is a register. During cell beats it is high only in the cycle
before a dispatch slot, which needs a free lane pair (five cycles after the
previous dispatch), the next window in place, region ``k`` fully written for
the tile's first beat, and two credits of the output queue. While a header is
expected and ``enable`` is set, ``cur_ready`` is high in every cycle but the
one after the last cell beat of a tile and the one after the write that sets
``enable``. Once accepted, a cell never waits.

``cur_valid`` is not registered first. In its own cycle it enables the clock
gate of the input register, the clock gates of the window store and the job
and window requests (``cell_take`` and ``shift_take``), and it has about
709 - 319 - 21 = 369 ps to those enables.

Credits: the queue has 12 entries, the output register included. A credit
counter starts at 12, loses 2 at every accepted beat and gains 1 at every
output handshake; a slot is offered only with at least 2 credits.

Three lanes
~~~~~~~~~~~

With ``LANES`` = 3 a dispatch slot comes four cycles after the previous one.
The cells go to the lanes in turn, so that a lane gets a new cell five or
seven cycles after its last one. The second cell of a beat starts one cycle
after the first and reads row ``t`` of the window in the same cycle as the
first cell. The lanes therefore never start two cells in one cycle, and the
gather unit issues every result in the cycle after it leaves its lane.

The next beat can shift the window while the cells of the previous beat still
read their rows 4 and 5. At each shift the window keeps the two words of those
rows that leave it, and a lane that is behind the last shift reads these rows
rebuilt from the moved window and the kept words. After a turn, the two rows
are rows 2 and 3 of the new window.

The column pairs are fetched one beat earlier than with two lanes, since a
pair fetched after an odd beat would arrive two cycles too late. Even beats
fetch the pair three beats ahead, beat 14 the next strip's first pair, and
beat 0 the new strip's second pair, from the strip base before the turn or
from the tile base. Beats 1 and 3 fetch the turn buffer rows. The second beat
of a tile also waits until the last window read of the tile is written,
because a fill write would override its shift in the window registers.

The output queue's credits keep the average a little above four cycles a
beat. In the workload run the tiles then outrun the prior stream, because the
loader's writes wait behind the window reads in the embedding ring. Each
tile's first beat follows the last beat of its region by 15 cycles, a tile
takes about 559 cycles, and the frame 143,116 cycles. Every cell leaves
within 22 cycles.

Gather and blend
~~~~~~~~~~~~~~~~

For bank ``b`` with x parity ``p = b & 1`` and y parity ``q = b >> 1``, the
column it serves is ``ix`` if ``(ix & 1) == p`` and ``ix + 1`` otherwise, and
its x weight is ``8 - fx`` or ``fx`` to match; rows likewise. The read address
of bank ``b`` follows from that column and row by the ring map. Banks 0 and 1
(y parity 0) form the north macro group and banks 2 and 3 the south-east
group. Each group adds its two banks into the x interpolation beside it; the
two group results travel to the inside corner for the y interpolation and the
rounding.

A loader write to the feature ring takes a cycle in which no gather enters
the address registers.

Output queue
~~~~~~~~~~~~

``out_valid``, ``out_feat``, ``out_offset`` and ``out_cost`` come straight
from the output register, which is the head of the queue. ``out_ready`` is not
registered first: it drives only the clock-gate enable of the output register
and the queue's read pointer, because a registered copy cannot tell whether a
beat was taken. That path has about 709 - 390 - 21 = 298 ps, the least of the
inputs that are not registered first (``cur_valid``, the two AXI response
readies and ``s_axi_aresetn`` are the others; interface document, Ports).

Outline
-------

The outline is fixed at RTL freeze from the synthesized cell and macro area at
62% utilization of the L, and it does not grow from then on. The derivation is
in the Soracte-BFA floorplan, section Outline.

=============================== ==========================================
figure                          value
=============================== ==========================================
die, the L's bounding box       298.08 x 186.30 um (1.6:1), 55,532 um2
notch, top right                119.232 x 83.97 um (40.0% and 45.1%)
L area                          45,520 um2
cells and macros, synthesized   27,783 um2, 61.0% of the L area
=============================== ==========================================

Clocks, resets and modes
------------------------

========= ========= ============ =================================================
clock     port      period       use
========= ========= ============ =================================================
core_clk  core_clk  709 ps       everything but the registers
axi_clk   axi_clk   1,418 ps     AXI4-Lite registers; divided from the same source
                                 as core_clk, edge-aligned, timed as synchronous
========= ========= ============ =================================================

Modes are ``func`` and ``shift`` (scan shift, both clocks at 10 ns). Setup
and hold uncertainty are 21 ps and 8 ps in every mode. Hold is checked at SS
and FF. The crossings between the two clocks are plain timed paths:
``core_clk`` logic reads ``axi_clk`` registers (configuration, enable) and
``axi_clk`` logic reads ``core_clk`` registers (counters, core-ready flag,
event pulses that are held for two ``core_clk`` cycles so that exactly one
``axi_clk`` edge samples them; since revision 1 the output stall is held the
same way for the ``stalled`` status bit).

The reset of each domain alone, the minimum reset lengths and the behaviour of
every port during and after a reset are in the interface document.

Test
----

Full scan: every flop is a scan flop, and every clock gate takes its test
enable from ``scan_en``. Chains never cross a clock domain and are balanced
within 10%. Each lane has four chains, joined into top chains 0 to 7 at the
lane boundary; the top has 16 chains in all. A scan shift simulation runs
through every chain.

Revisions
---------

The register map has a revision in ``ID`` bits 7:4 (interface document,
Revisions). Revision 0 is releases 1.0 to 1.2, built from the frozen RTL.
Revision 1, from release 1.3, adds the sticky ``stalled`` bit 3 of ``STATUS``: it
is set by any ``core_clk`` cycle with ``out_valid`` high and ``out_ready``
low, cleared by writing 1 to it in byte lane 0, and a set at the edge of a
clear wins, as for bits 0 to 2. With two lanes ``ID`` then reads 0x5BFA0112.
Revision 0 reads bit 3 as 0. The frozen RTL stays revision 0, and revision
1's RTL is the frozen RTL with the patch ``eco/revision1.patch`` applied to a
copy. Every top also takes the AXI reset repair (``eco/axi_reset.patch``, see
`Internal reset`_) after revision 1's patch, and ``ID`` still reads
0x5BFA0112. The lane ``bfa_lane`` is built from the frozen RTL.

Four tops are delivered, all revision 1 with the AXI reset repair.

======================= ============ ================== ===================
top                     ``core_clk`` lane               SRAM clocks
======================= ============ ================== ===================
``soracte_bfa``         709 ps       ``bfa_lane``       a clock buffer each
``soracte_bfa_1500``    666 ps       ``bfa_lane_1500``  a clock buffer each
``soracte_bfa_lp``      709 ps       ``bfa_lane``       a clock gate each
``soracte_bfa_1500_lp`` 666 ps       ``bfa_lane_1500``  a clock gate each
======================= ============ ================== ===================

Each top is synthesized and laid out on its own, with the outline, notch,
floorplan, macro placement and pins of ``soracte_bfa``. Release 1.3 made
revision 1 as a metal-only change on the spare cells of release 1.2's top
(``soracte_bfa_eco1``). That change and release 1.2's top are no longer built,
and their scripts run at commit ``8ecadfe``.

Speed grade 1500
----------------

The grade 1500 is revision 1 with the AXI reset repair at a ``core_clk``
period of 666 ps (1.50 GHz at
SS, 0.63 V, 100 C) and an ``axi_clk`` period of 1,332 ps, divided and
edge-aligned as before. Corners, uncertainties (21 ps setup, 8 ps hold) and
derates (5% on cells and wires, 10% on the SRAM's typical-only arcs) are
those of the 709 ps grade. It is synthesized and laid out anew from the
patched RTL, so its cycles and latency are revision 1's (165,661 cycles a
frame, 22 cycles of latency), and its levels are ``bfa_lane_1500`` and
``soracte_bfa_1500``. The modules keep the names ``bfa_lane`` and
``soracte_bfa``, and the top keeps the outline and notch of the 709 ps top,
with every pin where that top has it.

Port budgets are the fabric's delays outside the block and do not scale with
the clock. The AXI4-Lite budget is 40% of the ``axi_clk`` period in both
grades. What is left inside the block is the period less the budget and the
setup uncertainty.

=============================== ========== ============= =============
ports                           budget     left at 709   left at 666
=============================== ========== ============= =============
``prior_*``                     390 ps in  298 ps        255 ps
``cur_*``                       319 ps in  369 ps        326 ps
``out_ready``, resets, scan     390 ps in  298 ps        255 ps
``out_*``                       248 ps out 440 ps        397 ps
readies, ``scan_out``           390 ps out 298 ps        255 ps
AXI4-Lite                       567 / 533  830 ps        778 ps
lane inputs, at the lane        400 ps in  288 ps        245 ps
lane outputs, at the lane       450 ps out 238 ps        195 ps
=============================== ========== ============= =============

Every input also has a minimum delay of 0 at the mean clock arrival, checked
with 8 ps of uncertainty at FF. A port path into a register held at its pin
(the prior and current streams) has no logic to speed up (at most one gate on
``prior_valid`` and a 16-bit compare on ``cur_data[127:112]``), so it is
budgeted as a window: setup at SS must fit in what is left above, and hold at FF needs the
data to arrive after the capture register's clock offset from the mean, plus
the uncertainty and the flop's hold time. Delay buffers that pad hold at FF
take about 1.54 times as long at SS, the ratio of the clock tree's mean
insertion at the two corners (246.2 ps against 159.5 ps in the grade top,
flat timing in release run 10), so each picosecond of hold
padding beyond need costs about 1.5 ps of setup. At the top the flow pads
port inputs only to what flat timing needs. Flat timing takes the port
reference from a register up to 10 ps earlier at FF than the top alone, and
the flow holds port inputs to at least 10 ps of hold slack at the top alone
(2 ps of port margin on the hold margins of 8 ps at global route and 10 ps
on extracted wires). It pads them from global route on, where wire estimates
are close to the routed ones. Inside the lane the inputs arrive over the top's
wires and buffers, so the lane pads them to 5 ps of hold slack on its own
budget and no further.

Low-power top
-------------

The low-power top ``soracte_bfa_lp`` is the 709 ps top (``core_clk``, with
``axi_clk`` at 1,418 ps) in which each of the twenty SRAM macros is clocked
through a clock gate of its own. Its function, registers, ``ID``
(0x5BFA0112), cycles and latency are those of the 709 ps top. It fits the
same slot: the same L outline (298.08 x 186.30 um) and notch, the same LEF
pins in the same order, and the same floorplan, macro placement, orientation
and grid. The top is synthesized and laid out anew around ``bfa_lane``, whose
views and GDS are release 1.2's. The modules keep the names ``soracte_bfa``
and ``bfa_lane``.

The change is the patch ``eco/macro_clock_gates.patch``, which ``make
soracte_bfa_lp`` applies to a copy of the sources in
``build/soracte_bfa_lp/src`` after revision 1's patch and before the AXI reset
repair. The frozen RTL and bench stay as they are.

The ports are padded for hold only in the routed ECO, on extracted wires,
with a flow margin of 2 ps as in the speed grade. The prior stream's inputs
take a margin of -6 ps there, since the ECO counts none of the wires of the
buffers that it adds (``flow/lp_soracte_bfa.tcl``).

Gated SRAM clocks
~~~~~~~~~~~~~~~~~

Each macro's ``clk`` comes from a ``bfa_clock_gate`` whose enable is the very
register that drives the macro's ``ce`` pin, with the same D input and the
same edge. The gate therefore opens for exactly the edges at which the macro
samples ``ce`` high. ``ce`` stays connected, and the test enable of every
gate is ``scan_en`` (``test_en`` inside the blocks), so every macro clock
runs in shift.

==================== ====== ====================================================
block                macros gate enable
==================== ====== ====================================================
``bfa_gather_north`` 8      ``mem_ce`` of the group, one register for all eight
``bfa_gather_south`` 8      ``mem_ce`` of the group, one register for all eight
``bfa_emb_ring``     4      ``ce_q[b]`` of the macro's bank
==================== ====== ====================================================

``ce_q`` and ``mem_ce`` stay on the register tree beside their group's
address registers. The gates are clocked ahead of those registers together
with their macros, so the paths into the enables are timed with that lead.

Power
~~~~~

The kit's SRAM model charges 1.345 pJ to the clock pin on every clock edge,
rising and falling, whether ``ce`` is high or not. At 709 ps that is 2.82e9
transitions a second, or 3.794 mW for a macro clocked in every cycle. In
release 1.3, revision 1's metal-only change on release 1.2's top, the twenty
macros took 75.9 mW (165.7 mW in all, TT, workload run). Behind its gate a macro draws only in the cycles in which it is
enabled, 66% of the workload's cycles in the embedding ring and 58% in the
gather groups.

============================ ============== ===================== ==========
macros                       clocked in     clock pin, each       all
============================ ============== ===================== ==========
4 embedding                  66% of cycles  2.518 mW              10.1 mW
16 feature                   58% of cycles  2.203 mW              35.2 mW
============================ ============== ===================== ==========

The clock pins then take 45.3 mW instead of 75.9 mW. The goal is 140.8 mW,
15% below release 1.3, locked as ``power_mw`` in the limits of the sign-off
configuration ``signoff/soracte_bfa_lp.toml``. The integration notes
(Low-power top) give the power of every part before and after.

The saving rests on the kit's model. A compiled SRAM gates its own internal
clock with its enable, so on silicon the saving would be smaller.

Gate cells and taps
~~~~~~~~~~~~~~~~~~~

The wrapper's ``ICGx1`` (RVT) cannot drive a macro clock pin. The flow's clock tree
stage therefore sizes each gate in place. It keeps the first of ``ICGx4``,
``ICGx5`` and ``ICGx8DC`` (SLVT, like the clock buffers) whose slew at the
macro clock pin at SS, on the placement estimate at the gate's legal place,
is within 50 ps. Sign-off holds clock pins to 60 ps, and the other 10 ps are
left for routing. Into the pin's 25 fF without wire the cells give the
figures below at SS.

=========== ===== ========== =========
cell        Vt    delay (ps) slew (ps)
=========== ===== ========== =========
``ICGx1``   RVT   181        357
``ICGx4``   SLVT  47         67
``ICGx5``   SLVT  44         57
``ICGx8DC`` SLVT  28         35
=========== ===== ========== =========

The north macros' clock pins sit at their top corners, 44 um above the
nearest row, since the rows stop below the macros and the channels hold no
site. A gate cannot stand beside those pins, no cell meets 50 ps there on the
estimate, and the flow keeps ``ICGx8DC``. The result is ``ICGx5`` at the
four embedding macros and four south gather macros, and ``ICGx8DC`` at the
eight north macros and the other four south ones.

Each gate takes the place of the macro's own ``BUFx4f`` clock buffer in the
ungated tops (floorplan note, Clock plan). Its ``CLK`` is driven by a
``BUFx12f`` clock buffer of its own (``sram_gate_tap_N``), placed beside the
driver of the ungated tree net that it taps, so the tree's net takes one
input pin and no long wire. Gates tapped straight on the tree's upper nets
slowed those subtrees and made the port registers late (record "Low-power
top: layout trials").

The tap keeps the macro clock ahead of the earliest register that drives the
macro's inputs, as in the ungated tops. The aim is a lead of 30 ps at FF and, at
SS, 30 ps scaled by the tree's own growth from FF to SS (about 54 ps), which
counts half as much. Both corners are aimed at because the gate's own delay
grows more from FF to SS than the tree's stages do. The flow tries the 32
best tree nets by a model of their arrival, measures the lead that each
gives on the placement estimate, and keeps the one closest to the aims.

Sign-off's clock slew check covers register clock pins only. The flat timing
sessions of the project's checks hold the low-power top's SRAM clock pins to
60 ps. The gate is sized on the placement estimate for 50 ps, which leaves
10 ps to the routed wire. Where a routed net still exceeds 58 ps, the routed
ECO routes it again with the clock layers raised to M6-M7. In the layout of
run an_04 (record "AXI reset repair and restored notch: layout runs") the
SRAM clock pins rise in 36.7 to 58.0 ps at SS (release run 10). The slowest,
``u_gather.u_north.u_feat_b0_s3.u_macro``, is behind an ``ICGx8DC`` at the
north row, and its gate's net is the only one that the routed ECO routed
again.

Low-power speed grade
---------------------

The low-power grade top ``soracte_bfa_1500_lp`` is the grade 1500 top with
the SRAM clock gates of the low-power top. It is revision 1 with the AXI
reset repair (``ID`` 0x5BFA0112) at 666 ps (``core_clk``) and 1,332 ps
(``axi_clk``), with the port budgets of Speed grade 1500. ``make
soracte_bfa_1500_lp`` applies revision 1's patch, ``eco/macro_clock_gates.patch``
and then the AXI reset repair to a copy of the sources in
``build/soracte_bfa_1500_lp/src``. The modules keep the names
``soracte_bfa`` and ``bfa_lane``. The top is synthesized on the base views of
the grade lane ``bfa_lane_1500`` and laid out anew around it, with the
outline, floorplan, macro placement and orientation of the 709 ps top, and
every pin where that top has it, in the same order. The lane is not laid out
again.

The flow settings (``flow/grade1500_lp_soracte_bfa.tcl``) read the grade
settings first and the low-power settings after them. The ports are
therefore padded as in the grade, and the SRAM gates, their tap buffers and
the taps are chosen as in the low-power top (Low-power top). Two settings
are added for this top alone, the lane clock lag and the prior stream hold
margin.

SRAM gates
~~~~~~~~~~

The clock tree stage sizes the twenty gates as in the low-power top. It
keeps 8 ``ICGx5`` (the four embedding macros and ``u_feat_b2_s2``,
``b2_s3``, ``b3_s2`` and ``b3_s3``) and 12 ``ICGx8DC`` (the eight north
macros and ``u_feat_b2_s0``, ``b2_s1``, ``b3_s0`` and ``b3_s1``).

The grade bars clock gates of the DC kind in synthesis and repair. The bar
does not reach the clock tree stage, which swaps the gate masters in the
database itself, and the twelve ``ICGx8DC`` gates are needed at their pins
(Design review, Low-power speed grade). The rule for this top is therefore
that a clock gate of the DC kind may only be an SRAM gate, a gate whose
output drives SRAM clock pins and nothing else.

Lane clock lag
~~~~~~~~~~~~~~

The SRAM gate taps leave the top's registers clocked later against the
lanes' clock pins than in the grade top. The port budgets count from the top
registers' mean arrival, so a port that feeds a lane loses what the mean
gains, and in the first layout trial ``scan_in`` into lane 0 missed setup
(record "Low-power grade: layout trials").

Each lane's clock pin is therefore fed through ``BUFx4f`` clock buffers after
the tree until it arrives at least 22 ps later at SS. In the delivered layout
two buffers do this at both lanes, 32.8 ps (lane 0) and 30.1 ps (lane 1) on
the clock tree stage's estimate. In flat timing at SS the top's registers then
arrive at 245.8 ps on average and the lanes' registers at 282.2 ps, against
242.3 and 264.6 ps in the grade top (project checks of both tops in release
run 10).

Prior stream hold margin
~~~~~~~~~~~~~~~~~~~~~~~~

In the routed ECO the prior stream's inputs take a port hold margin 12 ps
lower than the other ports (-10 ps instead of 2 ps). The ECO pads on the
routed stage's parasitics, on which the wires of the buffers that it adds
count nothing, so it padded these inputs too far in the first trial, at the
cost of their setup (record "Low-power grade: layout trials"). In the
delivered layout the prior stream has sign-off's worst setup at SS, +10.0 ps
at ``prior_data[216]``, and its worst hold at FF, +6.2 ps at
``prior_data[178]``.

Targets and sign-off
~~~~~~~~~~~~~~~~~~~~

The sign-off configuration is ``signoff/soracte_bfa_1500_lp.toml``, with its
limits locked in ``signoff/soracte_bfa_1500_lp.limits.toml``. The delivered
layout is that of run an_01 (record "AXI reset repair and restored notch:
layout runs"). In release run 10 its sign-off with the release bars gave
SIGNOFF PASS with 31 checks passed, among them the record (16 of 16 items)
and the lock (3 of 3), and every project check of ``make GRADE=1500
lp-checks`` passed. The table marks the figures of the project checks.

=============================== ================= ===========================================
figure                          goal or limit     result
=============================== ================= ===========================================
setup at SS                     at least 0        +10.0 ps (``prior_data[216]``)
hold at SS and FF               at least 0        +28.2 ps SS, +6.2 ps FF (``prior_data[178]``
                                                  at FF)
port skew of ``core_clk``       at most 33.3 ps   13.3 ps SS, 11.4 ps TT, 12.4 ps FF
power, workload at TT           at most 148.8 mW  142.1 mW
IR drop of the top              at most 2%        1.58% VDD, 1.57% VSS
IR drop with ``bfa_lane_1500``  at most 3%        2.15% VDD, 2.17% VSS (project checks)
flat setup SS and hold FF       at least 0        +2.1 and +9.7 ps (project checks)
SRAM clock slew at SS           at most 60 ps     37.1 to 55.6 ps (project checks)
frame cycles                    at most 167,000   165,661
latency                         at most 25 cycles 22 cycles
=============================== ================= ===========================================

The shift mode has the same worst hold at FF. Sign-off checked DRC on its own
draw (seed 0, 114 of the 570 windows), and no further draw was made on this
layout (record "DRC draws").

Power against the plan
~~~~~~~~~~~~~~~~~~~~~~

Behind its gate an SRAM clock pin draws 2.681 mW at an embedding macro and
2.345 mW at a feature macro. ``make power-parts`` split the sign-off total of
the delivered layout in release run 10 as below, and every part is within
5 mW of the plan. No split of the grade top was made; its sign-off total is
174.6 mW. The integration notes (Low-power speed grade) split the rest of the
top.

=============================== =========== =========
part, TT, workload (mW)         plan        result
=============================== =========== =========
SRAM clock pins                 about 48    48.2
SRAM fixed share                24.0        24.0
two lanes                       24.7        24.7
rest of the top                 about 45.5  45.2
total                           about 142.5 142.1
=============================== =========== =========

As in the low-power top, the saving rests on the kit's typical-only SRAM
model, which charges the clock pin on every edge. A compiled SRAM gates its
internal clock with its enable, so on silicon the saving would be smaller.

Open items
----------

- ``LANES`` = 3 passes the bench's runs when the bench and the top are both
  built with the parameter, but it has not been synthesized, timed or laid
  out. The prior stream sets its frame time.
- ``LANES`` = 1 gives the second cell of each beat five more cycles of latency
  (26 against the bound of 25) and a frame of about 330,000 cycles, so it
  misses both the latency bound and the throughput goal.
