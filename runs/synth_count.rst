Synthesized cell count of the top
=================================

Top run 06 (layout of ``137e717``) counted 52,126 synthesized cells at the top and top run 07
(layout of ``d96d5ec``) 52,349, with the same RTL, constraints, synthesis script and sign-off
configuration. The difference comes from the lane's slow timing view, which the top's
synthesis reads and which changed when ``d96d5ec`` laid the lane out again with its pins in a
fixed order.

Where the figure comes from
---------------------------

Sign-off runs no synthesis of its own. The figure ``synth_cells`` comes from its ``size``
check, which reads the flow's netlist ``build/soracte_bfa/synth.v`` into Yosys, flattens it and
counts every cell but the macros. The smallest run that gives it is
``signoff run signoff/soracte_bfa.toml -j 4 --only size --out OUT`` (27 s). Its only script,
``OUT/netlist/synth.log.cmd``, reads that netlist and nothing else::

    read_verilog ".../build/soracte_bfa/synth.v"; hierarchy -top soracte_bfa; ...
    proc; flatten -noscopeinfo; write_json synth.json

``logic_cells`` is the same count with buffers and ties left out (52,034 in run 06 and 52,277
in run 07). The ``levels`` check adds two lanes' ``logic_cells`` (11,267 each) to it, which
gives the 74,568 cells of both levels in the record of top run 06.

The flow's synthesis of the top reads the RTL, the SDC, the SS cell libraries, the SRAM views
and the lane's ``build/bfa_lane/views/bfa_lane_slow.lib``. The lane's slow view is in the key of
the top's synthesis stage, so every new layout of the lane synthesizes the top again. From
``137e717`` to ``d96d5ec`` the RTL, the SDC, ``tools/`` and the synthesis key are unchanged, and
the lane's view is the only input of the top's synthesis that differs.

Runs
----

Each commit was built in its own clean checkout with ``make PNR_THREADS=4``. The build of
``d96d5ec`` reproduces top run 07: the lane's slow view, the top's netlist and the top's final
DEF have the hashes that run 07's report lists. Run 06's report no longer exists, but the
build of ``137e717`` gives its count. For a swap, the lane's four view files of one build were
copied into a copy of the other build, and ``make LEVEL=soracte_bfa synth`` ran again there.
Counts are sign-off's ``synth_cells``, from the ``--only size`` run above.

=================================== ============ ============ ========= ===================
top inputs                          lane views   cells        netlist   note
=================================== ============ ============ ========= ===================
``137e717``                         ``137e717``  52,126       A         top run 06
``d96d5ec``                         ``d96d5ec``  52,349       B         top run 07
``137e717``                         ``d96d5ec``  52,349       B         views swapped
``d96d5ec``                         ``137e717``  52,126       A         views swapped
=================================== ============ ============ ========= ===================

The count follows the lane's views, and with swapped views each top netlist is byte for byte
that of the other commit. Synthesis repeats exactly: four further runs on the inputs of
``d96d5ec``, three at four threads and one at one thread, gave netlist B each time, and the
``size`` check gave 52,349 on each of two runs on that build.

What in the view counts
-----------------------

In the lane's view of ``d96d5ec`` the clock reaches the lane's registers about 21 ps later,
the results leave 16 to 25 ps later (the mean over each bus at 20 ps of clock slew and
2 fF), the setup times of the input buses are 10 to 16 ps easier, and the area is
2,035.136 um2 in place of 2,027.878 um2, the lane's new cell area. We synthesized
``137e717`` against views that combine the two, made from the slow view of one commit with
the area line or the output pins' timing of the other.

===================================== ============ =========
timing arcs                           area         cells
===================================== ============ =========
``137e717``                           ``137e717``  52,126
``137e717``                           ``d96d5ec``  51,741
``d96d5ec``                           ``137e717``  51,468
``d96d5ec``                           ``d96d5ec``  52,349
``137e717``, outputs of ``d96d5ec``   ``137e717``  51,257
``d96d5ec``, outputs of ``137e717``   ``d96d5ec``  51,302
===================================== ============ =========

Every change to the view, the area alone included, gives another netlist, and the counts
spread over 1,092 cells (2.1%) without following the size of the change. The 223 cells
between runs 06 and 07 are one draw from that spread, not a change of the design. Of the
logic that feeds registers, the added cells sit mostly before the gather's blend registers
(+232) and the output queue (+43), and before the gather's own registers, mostly the
position registers that take the lanes' results (+51). The logic before the lanes' inputs has
the same 418 cells for each lane in both netlists.

Notes
-----

- Which part of the synthesis turns the lane's area into a different netlist was not found.
  Its estimate of the layout prints the same figures for both views.
- The view that top run 06 read is known only by its count, since the build of ``137e717``
  was made again. Run 07's inputs were compared by hash.
- The release bars hold ``synth_cells`` within 2% of ``runs/signoff.csv``. The lowest count
  here lies 2.1% below the recorded one, so a new layout of the lane could fail that bar with
  no change to the RTL.

Since release 1.1 the top's synthesis and its layout up to the routed ECO read the views of
the lane's layout without its spare cells (``build/bfa_lane/base_views``), which the lane's
base stage writes from the routed ECO database, filled and extracted as the final stage does.
They equal release 1.0's views byte for byte, so the top's netlist stayed 52,349 cells, and a
change made in the lane's stages after its ECO leaves the top's netlist as it is.
