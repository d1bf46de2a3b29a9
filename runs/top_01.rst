Top run 01
==========

The first run of ``soracte_bfa`` with the real lane views, at flow commit ``96f13fd``. It
carries three known fixes against the trial run that used a stand-in lane.

- Setup from ``scan_en`` is cut in the flow's functional timing. Sign-off holds ``scan_en``
  at 0 by case analysis in ``func`` and times it in ``shift`` against 10 ns, so the 390 ps
  budget into every SE pin and clock-gate test enable was a false limit of the flow alone.
  Hold from ``scan_en`` stays timed, so the shift paths keep their hold repair.
- The lane's results moved from its right edge to its bottom edge. Lane 0 is mirrored, and
  its right edge faced the west core edge 2 um away, away from the gather.
- The top reads the lane's own LEF and timing views.

Results
-------

Slacks are the flow's own, in ps: setup at SS, hold at FF, extracted wires at the end.

================ =========== =========== =========================================
figure           trial run   top_01      note
================ =========== =========== =========================================
setup, groute    -135        +10.7       -36 in the trial without scan_en paths
setup, routed    n/a         +7.2
hold, routed     n/a         +8.7
overflow         203         201         tracks over the adjusted capacity
router DRC       n/a         0
cells            75,530      84,385      at global route and at the end
hold buffers     n/a         24,528      12,428 at repair, 12,100 at global route
================ =========== =========== =========================================

Findings
--------

Timing closed, but hold repair stopped at its buffer limit in the repair stage and added as
many again at global route. Of the 12,788 endpoints under the 20 ps hold margin after the
tree, 8,929 were scan inputs, and 8,557 of those met hold already by 0 to 20 ps. The
margin, not the misses, paid for most of the buffers.

The SRAM clock pins had been hung on the nearest ungated leaf nets of the register tree.
Those leaves lie 50 to 85 um from the feature macros, so four macros shared one leaf, whose
registers then saw a clock slew of 162 ps at the fast corner, and the macros were clocked
85 ps after the registers that drive their write data, against a hold time of 50 ps. Every
``wd_in`` pin missed hold by 20 to 90 ps.

The overflow sat below the south-east corner of lane 0, over the mouth of the first
embedding channel: feed wires into lane 0, the window store's gated clock branches (111
clock nets through the hot spot) and lane 0's results.
