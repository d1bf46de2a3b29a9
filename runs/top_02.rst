Top run 02
==========

SRAM clocking and the hold margin, at flow commit ``ff76852``.

Changes
-------

- Each SRAM gets a clock buffer of its own, driven from the ungated tree net whose arrival at
  the fast corner comes closest to 30 ps ahead of the earliest register that drives the
  macro, with half a picosecond charged for each micron of distance. The macro thus samples
  its inputs before the registers behind it change them, and no leaf of the register tree
  carries a macro pin.
- The top's hold margin is 8 ps in place of 20.

Two tries on the way were dropped. A skew limit of 35 ps on the tree builder changed nothing
(skew 136 ps; the spread comes from the gated branches). Parenting each SRAM's buffer one
stage above its address register put all sixteen feature macros on one net, since the
address registers of both groups stand side by side.

Results
-------

================ =========== =========== =========================================
figure           top_01      top_02      note
================ =========== =========== =========================================
setup, place     -94.5       -94.5       same placement, before timing repair
setup, groute    +10.7       +13.9
setup, routed    +7.2        +27.0
hold, routed     +8.7        +1.9
hold buffers     24,528      10,080      7,223 at repair, 2,857 at global route
cells            84,385      69,810
overflow         201         172
router DRC       0           0
================ =========== =========== =========================================

After the tree, 1,075 SRAM write-data pins had missed hold by more than 20 ps; with the
macros' own buffers none does (246 miss by under 20 ps, in the final floorplan of run 04),
and hold repair no longer reaches its buffer limit. The routed hold of +1.9 ps
showed that the 8 ps margin leaves little to the extracted wires; run 04 adds a hold ECO on
the routed database for that.
