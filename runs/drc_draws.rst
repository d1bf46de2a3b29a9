DRC draws
=========

The DRC deck of the sign-off command runs on a draw of 114 of the top's 570 windows, so one
run leaves most of the die unchecked. We ran it on nine more draws of the layout of release
1.2 (commit ``4f3be6c``), with the port registers at their pins and the spare cells, each with
its own seed and output folder::

    signoff run signoff/soracte_bfa.toml --only drc --seed N -j 3 --out build/drc_draws/seedN

Seed 0 is the draw of top run 11 and of the release run. Each other draw took 41 to 53
minutes at ``-j 3``, two to four at a time beside the release run and a CI trial. ``make
drc-windows`` then placed every clip of every draw on the window grid of the top's GDS and
listed what the never-drawn windows hold (14 minutes). A clip is placed by the spread of its
small shapes. Five clips, each holding only a few cells between macros or shapes on two sides
of a window, fit no window or one that another clip of the same draw holds, and are not
counted, so the union below is a lower bound.

=========== ======= ===== ===== ======== ====== ======
draw        windows new   union unplaced judged status
=========== ======= ===== ===== ======== ====== ======
seed 0      114     114   114   0        0      pass
seed 1      114     66    180   0        0      pass
seed 2      114     28    208   0        0      pass
seed 3      113     22    230   1        0      pass
seed 4      113     18    248   1        0      pass
seed 5      114     8     256   0        0      pass
seed 6      113     4     260   1        0      pass
seed 7      114     5     265   0        0      pass
seed 8      112     6     271   2        0      pass
seed 9      114     7     278   0        0      pass
=========== ======= ===== ===== ======== ====== ======

No draw gave a judged marker, so nothing needed a fix in the flow. Each draw left the
markers of the rules that stock blocks break too unjudged, as every sign-off run does.

After ten draws 278 of the 570 windows were drawn at least once, against 277 for release 1.1
and 274 for release 1.0. Of the 292 that never were:

- 92 hold no drawn shape. They lie in the notch, which holds no shape of the block.
- 144 lie over SRAMs and nothing else that is drawn here (129 over one, 15 over two). The GDS
  draws the SRAMs as empty references, so these windows hold only the top's routing and
  supply grid above the macros.
- 47 lie over a lane and nothing else. The lane's own sign-off runs draw the lane's windows
  from its GDS.
- 7 hold standard cells beside an SRAM or a lane (windows 5,14 and 9,4 beside the north and
  embedding macros, 14,6 beside lane 1, and 21,0, 21,3, 21,8 and 21,9 along the west side of
  the south-east group), the same seven as in releases 1.0 and 1.1. These are the only
  never-drawn windows with top-level cells.
- 2 (windows 18,11 and 18,12) lie in the notch and touch only the ends of the output pins on
  its west edge.

Windows are counted on a grid of 30 by 19 over the die, 9.936 x 9.805 um. The full listing,
with the position and contents of each never-drawn window, is written by ``make drc-windows``
to ``build/checks/drc_windows.txt``. ``make drc-windows-fault`` sees the script fail on a draw
whose report has no DRC check.

Revision 1
----------

Revision 1 changes wires only, so we ran the draw of its sign-off run (seed 0, revision 1
run 02) and five more, seeds 1 to 5, on its GDS, each with ``--only drc -j 3`` (40 to 42
minutes each, three and then two side by side)::

    signoff run signoff/soracte_bfa_eco1.toml --only drc --seed N -j 3 --out build/drc_draws_eco1/seedN

``make eco1-drc-windows`` placed the clips and listed the windows that the change's new
wires and vias cross: those of the 35 nets whose routing differs from release 1.2's final
DEF, new segments only, so that a net that gained a branch counts where the branch runs.

=========== ======= ===== ===== ======== ====== ======
draw        windows new   union unplaced judged status
=========== ======= ===== ===== ======== ====== ======
seed 0      114     114   114   0        0      pass
seed 1      114     66    180   0        0      pass
seed 2      114     28    208   0        0      pass
seed 3      113     22    230   1        0      pass
seed 4      113     18    248   1        0      pass
seed 5      114     8     256   0        0      pass
=========== ======= ===== ===== ======== ====== ======

Each seed drew the same number of windows and added the same new ones as on release 1.2's
layout, so the draw follows the seed and not the layout. No draw gave a judged marker.

====== ==== ============== ======================
window nets from x, y (um) drawn by
====== ==== ============== ======================
0,0    9    0.0, 0.0       seeds 3, 4, 5
0,1    9    0.0, 9.8       seeds 0, 5
1,0    15   9.9, 0.0       seeds 1, 2
1,1    14   9.9, 9.8       seeds 1, 3, 4, 5
2,0    13   19.9, 0.0      seeds 0, 1, 2, 5
2,1    10   19.9, 9.8      seeds 0, 3, 4
3,1    1    29.8, 9.8      seed 4
====== ==== ============== ======================

Every one of the seven windows was drawn at least once and judged clean. Window 3,1 holds
only one changed net, ``spare_c001_hi``, the tie-high net of cluster 001, which was routed
again when two NAND2 gates of that cluster left it; the first four seeds missed it and seed 4
drew it. Over the six draws 256 of the 570 windows were drawn at least once, as for release
1.2 after the same seeds.

Speed grade 1500
----------------

The grade's top is a layout of its own, so it got the ten draws of release 1.2: the draw of
its sign-off run (seed 0, run gt_06) and seeds 1 to 9 on its GDS as built from ``8e5dd8b``,
each with ``--only drc -j 3`` (32 to 42 minutes each, two to four side by side beside the
release run and CI trials)::

    signoff run signoff/soracte_bfa_1500.toml --only drc --seed N -j 3 --out build/drc_draws_1500/seedN

``make GRADE=1500 drc-windows`` placed the clips (build of ``9e161c5``, whose top's DEF and
GDS equal gt_06's):

=========== ======= ===== ===== ======== ====== ======
draw        windows new   union unplaced judged status
=========== ======= ===== ===== ======== ====== ======
seed 0      113     113   113   1        0      pass
seed 1      114     64    177   0        0      pass
seed 2      114     30    207   0        0      pass
seed 3      114     23    230   0        0      pass
seed 4      113     18    248   1        0      pass
seed 5      113     9     257   1        0      pass
seed 6      113     5     262   1        0      pass
seed 7      114     4     266   0        0      pass
seed 8      112     6     272   2        0      pass
seed 9      114     6     278   0        0      pass
=========== ======= ===== ===== ======== ====== ======

The draws covered 278 of the 570 windows, as many as release 1.2's ten, with no judged
marker (a lower bound: six clips could not be placed). Of the 292 windows never drawn, 92
are empty and 200 hold shapes: 149 touch an SRAM, 49 a lane, 6 standard cells and 2 only
wires and the grid.

Low-power top
-------------

The low-power top is a layout of its own. Beside its sign-off run (seed 0, run lp_06) we ran
seeds 1 and 2 on its GDS as built from ``0e739b0`` (the layout of ``ddd692d``), each with
``--only drc -j 3`` (41 minutes each, side by side beside the release run)::

    signoff run signoff/soracte_bfa_lp.toml --only drc --seed N -j 3 --out build/drc_draws_lp/seedN

``make VARIANT=lp drc-windows`` placed the clips:

=========== ======= ===== ===== ======== ====== ======
draw        windows new   union unplaced judged status
=========== ======= ===== ===== ======== ====== ======
seed 0      114     114   114   0        0      pass
seed 1      114     64    178   0        0      pass
seed 2      114     29    207   0        0      pass
=========== ======= ===== ===== ======== ====== ======

The three draws covered 207 of the 570 windows with no judged marker, against 208 after the
first three draws of release 1.2 and 278 after all ten. Seeds 3 and 4 were started and
stopped after 20 minutes to give release run 07 the machine.

Release 1.6 added seeds 3 to 8 on the same GDS (byte for byte that of ``0e739b0``), two to four
at a time with ``--only drc -j 3``, 40 to 60 minutes each beside the low-power grade top's
trials, and seed 9 at low priority beside release run 08. The union of the ten draws from
``make VARIANT=lp drc-windows``:

=========== ======= ===== ===== ======== ====== ======
draw        windows new   union unplaced judged status
=========== ======= ===== ===== ======== ====== ======
seed 0      114     114   114   0        0      pass
seed 1      114     64    178   0        0      pass
seed 2      114     29    207   0        0      pass
seed 3      113     23    230   1        0      pass
seed 4      113     17    247   1        0      pass
seed 5      114     9     256   0        0      pass
seed 6      113     5     261   1        0      pass
seed 7      114     6     267   0        0      pass
seed 8      112     6     273   2        0      pass
seed 9      114     8     281   0        0      pass
=========== ======= ===== ===== ======== ====== ======

The ten draws covered 281 of the 570 windows with no judged marker, against 278 for release
1.2's ten. Five clips could not be placed, so the union is a lower bound. Of the 197
never-drawn windows that hold shapes, 147 touch an SRAM, 48 a lane, 6 standard cells and 2
only wires and the grid.

Low-power grade top
-------------------

The low-power grade top is a layout of its own. Its sign-off run (seed 0, run lpg_04) drew 114
of its 570 windows with no judged marker (``make GRADE=1500 VARIANT=lp drc-windows``). Seeds 1
to 4 were started on its GDS beside the trials and the release run and did not finish: the
first start ended when the disk filled, and the second was stopped after 35 minutes, 25%
through, when sign-off of the low-power top beside it was killed for want of memory (record
"Release run 08"). A draw at ``-j 3`` holds about 3 GB, and two tops' sign-off runs took about
29 GB of the machine's 47. No further draw was made, since the release run needed that memory for
the rest of the working time, so the low-power grade top has 114 windows
drawn against release 1.2's 278. Of its 363 never-drawn windows that hold shapes, 213 touch an
SRAM, 136 standard cells, 82 a lane and 2 only wires and the grid.

Restored notch
--------------

Every top was laid out anew for the notch of 311 rows (record "AXI reset repair and restored
notch: layout runs"). Beside the sign-off run's draw of each top (seed 0, 114 windows, no
judged marker in any), we ran seeds 1 and 2 on the 709 ps top's GDS of run an_01, which
release run 09 rebuilt byte for byte, each with ``--only drc -j 3`` at low priority beside two
recording runs (45 minutes each, side by side)::

    signoff run signoff/soracte_bfa.toml --only drc --seed N -j 3 --out build/drc_draws/seedN

``make drc-windows`` placed the clips:

=========== ======= ===== ===== ======== ====== ======
draw        windows new   union unplaced judged status
=========== ======= ===== ===== ======== ====== ======
seed 0      114     114   114   0        0      pass
seed 1      114     65    179   0        0      pass
seed 2      114     30    209   0        0      pass
=========== ======= ===== ===== ======== ====== ======

The three draws covered 209 of the 570 windows with no judged marker, against 208 after the
first three draws of release 1.2. Of the 269 never-drawn windows that hold shapes, 189 touch
an SRAM, 65 a lane, 55 standard cells and 2 only wires and the grid. The other three tops have
only their sign-off run's draw.
