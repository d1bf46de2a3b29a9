Top run 07
==========

A whole sign-off run of ``soracte_bfa`` on the layout of commit ``d96d5ec``, which places every
pin of both levels by its span in a fixed order, with the die-area goal in the limits. The RTL
is that of the freeze at ``c2145c0``. The build was made by ``make`` from commit ``3695d9b``,
whose flow and constraints equal those of ``d96d5ec``, and lane run 04 was repeated on it first
with the same figures. The verdict is SIGNOFF PASS.

Change
------

The pin placer had ordered the pins freely within each span, so the LEF changed with the
netlist. The floorplan now places every pin from the spans of the settings, in the order of the
pin order table of the integration notes, and the layout check fails on a pin out of order.
The prior stream's pins kept their spans on the west edge, the core span on the south edge
moved east by 1.3 um to take the clock at 138.732 um, and the output pins on the notch edges
now run from the inside corner in the fusion block's order.

We judged the change at placement and global route before detailed routing. The flow's
figures, in ps, setup at SS and hold at FF:

============= ======== ======== ======== ======== ==========
stage         setup    TNS      hold     cells    overflow
============= ======== ======== ======== ======== ==========
place         -75.2    -353     -4.5     58,481
repair        -8.4     -11.5    +8.0     65,750
global route  -12.4    -24.0    +3.1     68,655   16 tracks
final         +24.8    0        +8.4     69,983
============= ======== ======== ======== ======== ==========

Global route ends with 16 tracks of overflow, against 10 in top run 06, on 16 edges that all
have free tracks beside them. The router leaves no violation. The floorplan note shows where
they are and why, and lists them, since the causes lie at the lane corners and the strip
mouths that the frozen outline fixes.

Results
-------

Figures are sign-off's (``signoff run signoff/soracte_bfa.toml -j 6 --record``, 33.5 minutes
beside three DRC draws), in ps unless stated.

============================== =========== =========== =====================================
figure                         top_06      top_07      note
============================== =========== =========== =====================================
setup, func SS                 +31.5       +22.6       +136.5 at FF
hold, func FF                  +9.5        +7.9        +23.3 at SS
clock skew, top registers      33.7        33.6
port skew                      14.8        10.5
clock slew                     25.2        24.0        limit 60
clock latency, SS              n/a         267
IR drop, top                   1.71%       1.71%       2.19% in sum with the lane
power, workload                164.3 mW    164.4 mW    lanes included, an estimate
synthesized cells, top         52,126      52,349      flow synthesis, sign-off size
placed cells, top              n/a         69,961
cell area, um2                 11,944      11,739
wire length, um                n/a         668,812
router violations              0           0
DRC, judged rules              0           0           114 of 570 windows drawn
============================== =========== =========== =====================================

The top's synthesis gives 223 cells more than in top run 06 on the same RTL, constraints and
configuration, because it reads the lane's slow view, which the new lane layout changed
(record "Synthesized cell count of the top"). Setup lost 8.9 ps on the prior stream's
inputs, whose wires now run from the fixed west spans to the loader, and hold lost 1.6 ps on a
scan link in the blend unit.

Excerpt::

    PASS  slack        36 of 36 items passed, 473 s
    PASS  power        4 of 4 items passed, 807 s
    PASS  ir           2 of 2 items passed, 1028 s
    PASS  gatesim      20 of 20 items passed, 1310 s
    PASS  mutants      2 of 2 items passed, 1843 s
    PASS  drc          3 of 3 items passed, 2012 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS soracte_bfa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first run on the same build was started before lane run 04 was repeated there. As in top
run 05, it failed ``levels`` ("no run of its own has judged this GDS") and counted the lanes
without their own power (142.1 mW). Every other check passed with the figures above.

Worst paths
-----------

``make PATHS_EXTRACTION=signoff worst-paths`` times each level in OpenSTA with its final
netlist, the constraints and the parasitics of its sign-off run, the top with the lanes as
their timing views. It gives the sign-off slacks of each level within 1.4 ps. The flat
paths come from ``make flat-timing``, which reads both levels' netlists and the flow's
parasitics. Setup is at SS and hold at FF, both in ``func``, in ps.

=========== ===== ===== ================================= ==================================== =====================================
level       check slack start                             end                                  limited by
=========== ===== ===== ================================= ==================================== =====================================
bfa_lane    setup +29.8 ``emb_q[49]``                     ``g_dot[0].u_dot.product[6][15]``    the 8 x 8 multiplier in one cycle
bfa_lane    setup +30.2 ``emb_q[49]``                     ``g_dot[0].u_dot.product[6][13]``    the same multiplier
bfa_lane    setup +31.2 ``emb_q[49]``                     ``g_dot[0].u_dot.product[6][14]``    the same multiplier
bfa_lane    setup +31.5 ``g_dot[0].u_dot.product[4][1]``  ``g_dot[0].u_dot.score[10]``         the dot product's adder tree
bfa_lane    setup +32.3 ``emb_q[17]``                     ``g_dot[0].u_dot.product[2][15]``    the multiplier, behind a loaded flop
bfa_lane    hold  +17.8 ``g_dot[0].u_dot.product[6][8]``  ``g_dot[0].u_dot.product[5][7]`` SI  a scan link between neighbours
bfa_lane    hold  +17.9 ``scan_in[0]``                    ``res_tag[27]`` SI                   the lane boundary budget of scan
bfa_lane    hold  +18.0 ``cell_valid``                    ``valid_pipe[0]``                    the lane boundary budget
bfa_lane    hold  +18.6 ``g_dot[0].u_dot.product[6][14]`` ``g_dot[0].u_dot.product[5][14]`` SI a scan link between neighbours
bfa_lane    hold  +18.7 ``g_dot[2].u_dot.product[6][0]``  ``g_dot[3].u_dot.product[5][13]`` SI a scan link
soracte_bfa setup +21.2 ``prior_valid``                   ``u_loader.port_valid``              wire from the west edge to the loader
soracte_bfa setup +23.3 ``prior_data[192]``               ``u_loader.port_data[192]``          wire from the west edge to the loader
soracte_bfa setup +23.4 ``prior_data[197]``               ``u_loader.port_data[197]``          wire from the west edge to the loader
soracte_bfa setup +23.8 ``scan_in[1]``                    ``g_lane[0].u_lane/scan_in[1]``      the lane boundary budget
soracte_bfa setup +24.6 ``prior_data[200]``               ``u_loader.port_data[200]``          wire from the west edge to the loader
soracte_bfa hold  +7.9  ``u_gather.u_blend.carry_q[258]`` ``u_gather.u_blend.sum_q[258]`` SI   a scan link in the blend unit
soracte_bfa hold  +9.4  ``u_gather.u_blend.sum_q[258]``   ``u_gather.u_blend.sum_q[225]`` SI   a scan link in the blend unit
soracte_bfa hold  +9.8  ``u_gather.u_blend.sum_q[230]``   ``u_gather.u_blend.carry_q[230]`` SI a scan link in the blend unit
soracte_bfa hold  +10.2 ``u_gather.u_blend.carry_q[118]`` ``u_gather.u_blend.sum_q[117]`` SI   a scan link in the blend unit
soracte_bfa hold  +10.2 window store ``high_word[13]``    window store ``low_word[13]`` SI     a scan link in the window store
flat        setup +24.6 lane 1 ``product[0][5]``          lane 1 ``score[10]``                 the dot product's adder tree
flat        setup +24.6 lane 0 ``product[0][5]``          lane 0 ``score[10]``                 the dot product's adder tree
flat        setup +26.0 lane 1 ``emb_q[49]``              lane 1 ``product[6][15]``            the 8 x 8 multiplier
flat        setup +26.0 lane 0 ``emb_q[49]``              lane 0 ``product[6][15]``            the 8 x 8 multiplier
flat        setup +26.9 lane 1 ``emb_q[49]``              lane 1 ``product[6][13]``            the 8 x 8 multiplier
flat        hold  +8.4  ``u_gather.u_blend.carry_q[258]`` ``u_gather.u_blend.sum_q[258]`` SI   a scan link in the blend unit
flat        hold  +9.5  ``u_gather.u_blend.sum_q[258]``   ``u_gather.u_blend.sum_q[225]`` SI   a scan link in the blend unit
flat        hold  +9.9  ``u_gather.u_blend.sum_q[230]``   ``u_gather.u_blend.carry_q[230]`` SI a scan link in the blend unit
flat        hold  +10.7 ``u_gather.u_blend.carry_q[118]`` ``u_gather.u_blend.sum_q[117]`` SI   a scan link in the blend unit
flat        hold  +11.1 ``u_outq.g_entry[1].entry[29]``   ``u_outq.g_entry[8].entry[29]`` SI   a scan link in the output queue
=========== ===== ===== ================================= ==================================== =====================================

Sign-off's own worst setup path at the top is the first of these, at +22.6 ps. No path of the
ten worst at either level passes an SRAM, the corner or the ``out_ready`` fence. The lane's
paths are its arithmetic, and those of the flat run are the lane's too, because the flow's
extraction reads the lanes' multipliers a little slower than sign-off's. Hold is bound
everywhere by scan links from a flop to its neighbour, timed in ``func`` because the scan
input's arcs hold whatever the enable is, and by the lane's input budgets.

For more setup margin we would first register the prior stream in flops placed at the west
edge, which takes the wire to the loader out of the port budget, and split the lane's last
adder level into the product stage. For hold, the chain stitching would skip direct
neighbours in the blend unit, so that each link gets some wire, before adding delay cells.
