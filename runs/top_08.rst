Top run 08
==========

A whole sign-off run of ``soracte_bfa`` on the layout of commit ``58ee1c6`` (release 1.1): the
notch blockages at the notch edges, the spare-cell stage after the routed ECO, and a setup
repair in that ECO. The RTL is that of the freeze at ``c2145c0``. The build was made by
``make`` from commit ``5de1776``, whose flow equals that of ``58ee1c6``. The verdict is
SIGNOFF OPEN, on the ``frozen`` check's ``clock_tree`` item, which ``signoff/pending`` lists as
a fault of the tool, and on ``levels``, which carries the lane's open item up.

Changes
-------

Notch. Each layer's routing blockage now reaches the notch edges. On M3 and M4, which carry
the output pins, it steps back in front of and beside each pin by the layer's spacing to a
wide shape. Release 1.0 had stopped every blockage 80 nm inside the notch, and four nets had
wires and vias on M2, M3 and V2 up to 59 nm inside. A first try gave the stepped pieces the
layer's minimum width at 48 nm on M4. The router took that, but sign-off's ``routing`` check
reads the pieces as one wide shape and failed an M4 wire of ``out_feat[114]`` 48 nm below the
south edge (``Metal Spacing/M4``, two markers). At 72 nm and full width the check passes.
``make notch-report`` finds no drawn shape in the notch.

The global placer reads the routing blockages, so the top was placed anew from the same
netlist. Its timing at the ECO stage came out at -1.6 ps setup on the prior stream's inputs,
where the flow's hold buffers on the west-edge wires leave little room. The ECO stage now
also repairs setup below 20 ps, which took one cell; a margin of 5 ps left +12.6 ps and one
of 30 ps gave the same as 20 ps.

Spares. 82 clusters on an 18 um grid went into free sites of the routed ECO database
(5,706 um2 free). The top's synthesis and layout up to the ECO read the lane's views of its
layout without spares, which equal release 1.0's byte for byte, because synthesis answers
any change of those views with another netlist (record ``synth_count.rst``).

The flow's figures, in ps, setup at SS and hold at FF:

============= ======== ======== ======== ======== ==========
stage         setup    TNS      hold     cells    overflow
============= ======== ======== ======== ======== ==========
place         -127.6   -392     -4.3     58,578
repair        -12.8    -19.5    +8.0     67,658
global route  -11.6    -47.4    -2.6     70,399   19 tracks
ECO, before   -1.6              -5.0
final         +21.1    0        +8.8     73,029
============= ======== ======== ======== ======== ==========

Results
-------

Figures are sign-off's (``signoff run signoff/soracte_bfa.toml -j 8 --record``, 31 minutes
beside two DRC draws), in ps unless stated.

============================== =========== =========== =====================================
figure                         top_07 (1.0) top_08     note
============================== =========== =========== =====================================
setup, func SS                 +22.6       +11.0       ``scan_in[2]`` to lane 0's scan input
hold, func FF                  +7.9        +8.6        a scan link in the blend unit
clock skew, top registers      33.6        51.7
port skew                      10.5        21.6        limit 35.5
clock slew                     24.0        26.0        limit 60
IR drop, top                   1.71%       1.71%       2.19% in sum with the lane
power, workload                164.4 mW    164.2 mW    lanes included, an estimate
synthesized cells, top         52,349      52,349
placed cells, top              69,961      73,007      1,312 spares
cell area, um2                 11,739      11,994      142.3 um2 of spares, 1.19%
wire length, um                668,812     680,019
router violations              0           0
DRC, judged rules              0           0           default draw of windows
frozen                         n/a         1,312 cells added, 0 removed, resized or moved, 447 nets rerouted
============================== =========== =========== =====================================

Setup lost 11.6 ps and missed the aim of staying within 2 ps of release 1.0. The cause is
the new placement, not the spares: the ECO database before the spares already had it, and
the spare stage moved no cell. The worst paths run from the top's ports into the lane
boundary budget (``scan_in``) and into the loader on the prior stream, as in release 1.0,
but the new tree clocks the port registers 21.6 ps apart against 10.5. Flat timing
(``make flat-timing``) gives +15.5 ps at SS and +8.8 ps at FF against +24.6 and +8.4.

Excerpt::

    OPEN  frozen       4 of 5 items passed, 200 s
    PASS  slack        36 of 36 items passed, 299 s
    PASS  routing      6 of 6 items passed, 532 s
    PASS  ir           2 of 2 items passed, 1108 s
    PASS  mutants      2 of 2 items passed, 1409 s
    PASS  drc          3 of 3 items passed, 1604 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN soracte_bfa (not signed off): 28 passed; open: frozen, levels; not applicable: antenna, rebuilt, faults, record

``frozen`` passes on placement, pins, pin order and outline, and its ``clock_tree`` item
counts the 82 spare flops as added to the tree (``82 changes: spare_c000_flop0 (added),
...``). ``make clock-tree-frozen`` holds the top's 1,450 clock nets, the 19,519 cells on them
and their 18,118 clock pins to the ECO stage's DEF, and passed.

A first whole run on the stepped blockages of minimum width was stopped after ``routing``
failed, as above. Its other checks up to then had passed.

Worst paths
-----------

``make PATHS_EXTRACTION=signoff worst-paths`` times each level in OpenSTA with its final
netlist, the constraints and the parasitics of this run, the top with the lanes as their
timing views; the flat paths come from ``make flat-timing`` on the flow's parasitics. Setup is
at SS and hold at FF, both in ``func``, in ps. The lane's paths are those of lane run 04 to
within 0.1 ps.

=========== ===== ===== ================================= ====================================
level       check slack start                             end
=========== ===== ===== ================================= ====================================
soracte_bfa setup +9.3  ``scan_in[2]``                    ``g_lane[0].u_lane/scan_in[2]``
soracte_bfa setup +11.2 ``prior_data[221]``               ``u_loader.port_data[221]``
soracte_bfa setup +13.7 ``prior_data[257]``               ``u_loader.port_data[257]``
soracte_bfa setup +14.1 ``prior_data[209]``               ``u_loader.port_data[209]``
soracte_bfa setup +14.2 ``prior_data[246]``               ``u_loader.port_data[246]``
soracte_bfa hold  +8.6  ``u_gather.u_blend.carry_q[147]`` ``u_gather.u_blend.sum_q[146]`` SI
soracte_bfa hold  +8.8  ``u_gather.u_blend.sum_q[410]``   ``u_gather.u_blend.carry_q[411]`` SI
flat        setup +15.5 ``prior_data[217]``               ``u_loader.port_data[217]``
flat        setup +15.7 ``scan_in[2]``                    lane 0 ``row_q[101]`` SI
flat        hold  +8.8  ``u_gather.u_blend.carry_q[147]`` ``u_gather.u_blend.sum_q[146]`` SI
=========== ===== ===== ================================= ====================================

Sign-off's parasitics give the prior stream's input paths about 10 ps less slack than the
flow's extraction does (+11.2 against +21.1 ps on the same kind of path), which is why the
routed ECO, working on the flow's figures, left them as they are. The largest stage on each
is a repair buffer on the wire from the west edge. In release 1.0 the two extractions were
2.2 ps apart at the top's worst path. Repairing against sign-off's parasitics would need them
in the flow, which reads only committed inputs; it was not tried.
