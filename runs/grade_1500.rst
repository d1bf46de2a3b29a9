Speed grade 1500: closure
=========================

The grade 1500 is revision 1 at 666 ps, synthesized and laid out anew at both levels on
release 1.2's outline and pins (specification, Speed grade 1500). Release 1.2's layout at
666 ps would have been short by about 13 ps in the lane, 16 ps at the top and 18 ps flat. We
synthesized both levels at the new period, laid out the lane and the top with release 1.2's
settings, read the worst paths at global route, and fixed each class at its cause. Each trial
below changed only what its row names, and each was judged at global route; trials 4 to 6 of
the top were also routed, because the top's clock insertion at global route stood about 30 ps
above the extracted one (trial 4: -42.9 ps at global route, -12.1 ps routed).

Trials ran on working trees of the project, in build folders of their own. Their settings are
those of ``flow/grade1500_bfa_lane.tcl`` and ``flow/grade1500_soracte_bfa.tcl`` as the rows
below build them up; the last row is the committed grade. Slacks are the flow's, in ps, setup at
SS and hold at FF in ``func``, at global route (GR) and after routing and the routed ECO
(final).

Lane
----

====== ======================================================= ================== ==================
trial  change                                                  final setup / hold scan_in setup arcs
====== ======================================================= ================== ==================
lane 1 synthesis at 666 ps, release 1.2's lane settings        +25.3 / +16.4      not read
lane 2 stages timed as sign-off times them (joint inputs off)  +27.5 / +17.5      43, 58
lane 3 scan chains start beside their inputs on the north edge +24.1 / +16.8      47, 42
lane 4 inputs padded for hold to 5 ps below the 20 ps margin   +25.1 / +5.7       17, 34, 54
lane 5 input hold padding from global route on (kept)          +25.2 / +4.9       17, 12, 34, 35
lane 6 input hold padding only on extracted wires              +25.3 / +8.0       17, 12, 35, 49
====== ======================================================= ================== ==================

The arcs are the setup arcs of ``scan_in[0]`` to ``scan_in[3]`` in the lane's slow view, in ps,
at the view's third slew and load point; the top reads them. Synthesis gave 11,902 cells and
estimated the clock missed by 12 ps, on the output ``res_valid``. The layout met 666 ps in every
trial with its own repair, so the lane's register paths needed nothing beyond synthesis at the
period; the changes that followed serve the top.

- Joint inputs. The layout tool delays a gate whose inputs carry one net as if they switched
  together, which sign-off does not (tools/README.rst, Timing views). Release 1.2's lane has
  1,788 such gates and its final report stood up to 3.0 ps below sign-off there. From lane 2 on,
  every stage of both grade levels times each input alone.
- Scan inputs. Lane 0's scan inputs are the top's longest port paths into a register, 390 ps of
  budget and about 95 ps of wire and inverters from the south edge to the lane's north edge.
  Inside the lane each chain started on the south row of its band, up to 55 um from its input,
  and the input carried three hold buffers (98 ps at SS). Lane 3 cuts the chains by columns and
  starts each on its column's north row, at the end nearer its input. Lane 4 pads the lane's
  inputs only to 5 ps of hold slack on the lane's own budget, since the top's wires add more
  than that at FF, and lane 5 pads them from global route on. Padded only on extracted wires
  (lane 6), the ECO's buffers came out farther from the pins and two arcs grew, so lane 5 is kept.

The lane's sign-off run of lane 5 (``signoff run signoff/bfa_lane_1500.toml -j 4``, without
``--record``) passed 27 checks and failed only ``record``, which needs a recording run: setup
+25.1 ps, hold +6.0 ps at FF, IR drop 0.60%, power 12.35 mW at 666 ps (11.13 mW at 709 ps in
release 1.2), die 3,245.5 um2.

Top
---

===== ========================================================================================= =============== ================== ===========
trial change                                                                                    GR setup / hold final setup / hold GR overflow
===== ========================================================================================= =============== ================== ===========
top 1 synthesis at 666 ps on lane 1's views, port hold margin 12 cut to 2 ps                    -3.0 / -4.0     not routed         62
top 2 lane 2's views, port inputs padded from global route on                                   -43.5 / +7.0    not routed         51
top 3 lane 3's views, large clock gates (ICGx8DC, ICGx6p67DC) barred                            -16.2 / +2.7    not routed         not kept
top 4 lane 4's views                                                                            -42.9 / +6.2    -12.1 / +10.1      34
top 5 lane 5's views                                                                            -7.6 / -1.1     -1.6 / +10.0       not kept
top 6 every clock gate of the DC kind barred, port inputs padded only on extracted wires (kept) -2.9 / +5.4     +14.2 / +11.2      30
===== ========================================================================================= =============== ================== ===========

Synthesis of the top at 666 ps met the clock by its own estimate with 0 ps to spare (52,723
cells in top 6, 53,075 in top 1). The first trial's worst paths were ``scan_in[0]`` into lane 0
and the prior stream, and its port paths were read at SS and FF:

- The prior stream's inputs (``prior_data[156]``) reached their port registers through five
  hold buffers and had 31.1 ps of hold slack at FF at global route, where the flow asks for 10.
  The port register's clock arrived 33 ps after the budgets' reference register at FF. The
  padding was put in after the clock tree, on placement estimates, and stood far above need once
  the wires were known; from top 2 on, the port inputs are padded from global route on, and from
  top 6 on only on extracted wires, in the routed ECO. The flow's own port margin is 2 ps
  (specification, Speed grade 1500), against 12 ps in release 1.2.
- ``scan_in`` into lane 0 follows the lane's views (lane trials above). In top 2 the lane's
  arcs had grown by 20 ps and the path stood at -43.5 ps.
- ``cur_valid`` into the window store's gate enables stood at -41.9 ps in top 2, where repair
  had sized the gate to ``ICGx8DC_ASAP7_75t_L`` with 85 ps of enable setup at SS. Top 3 bars the
  two largest gates, and top 6 every gate of the DC kind, after ``out_ready`` reached an
  ``ICGx5p33DC_ASAP7_75t_SL`` with 80.6 ps of setup in top 5.

Top 4 was routed to learn how far global route stood from the routed result: the ``scan_in``
paths gained 30.8 ps from global route to final, most of it the clock tree's insertion. Top 5
missed by 1.6 ps routed and by 4.6 ps in flat timing, on ``scan_in[2]`` into lane 0, with
``out_ready`` into the output register's gate at -0.5 ps and ``prior_data[218]`` at -0.3 ps flat.
Its prior stream still carried 24.6 ps of hold slack at FF with three buffers. Top 6 put both
fixes in, and its worst port paths, from ``make GRADE=1500 port-paths`` on its final layout, are:

========== =============== ==================== ============== =====================
ports      setup at SS     hold buffers (SS)    hold at FF     clock offset at FF
========== =============== ==================== ============== =====================
prior      +18.8           3                    +17.6          +13.8
cur        +28.0           0                    +21.8          +12.2
out_ready  +29.9           0                    +28.5          +2.2
core_rst_n +46.1           0                    +25.2          +4.6
AXI4-Lite  +594.2          1                    +15.8          +10.1
========== =============== ==================== ============== =====================

The clock offset is how far the worst path's capture clock arrives after the mean arrival that
the budgets count from. Top 6's routed ECO found 628 hold endpoints and put in 4,070 hold
buffers, and the router left no violation. Flat timing of top 6 on both levels' netlists gave
+6.8 ps setup at SS and +11.2 ps hold at FF, and ``core_clk``'s mean arrived 1.8 ps after
``axi_clk``'s at SS and 6.3 ps at FF.

What was not done
-----------------

- The port registers were not moved to the mean clock arrival by the tree. Their offset at FF
  fell from 24.1 ps (top 5) to 13.8 ps once the clock gates of the DC kind were barred, and
  cutting the padding closed the window without it.
- The overflow of trials 3 and 5 and the lane trials' global-route figures were not kept.
