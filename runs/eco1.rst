Revision 1
==========

Revision 1 adds the sticky ``stalled`` bit 3 of ``STATUS`` and the revision
field of ``ID`` to release 1.2's top as a metal-only change on its spares
(plan: "Revision 1: plan of the metal-only change"). The stage
``flow/eco1.tcl`` reads release 1.2's final database as ``make`` rebuilds it,
wires 12 spares of clusters 000 and 001 from the table in
``flow/eco1_netlist.tcl``, hangs the two used flops on clock leaves, puts them
into chains and routes the changed nets. It takes under a minute, extraction
and report included.

Mapping
-------

Synthesis of the patched RTL maps the new cones into OA331, AO32 and AND5
cells that the clusters do not hold, so each cone was mapped by hand onto
NAND2, NOR2, INV, AOI22 and OAI21 gates from nets that the top already has.
The equivalence proof against that synthesis (``files.synth``) judges the
mapping. Every flop keeps the RTL's polarity, with D the next state.

The issue of names was settled by one trial. The command's help says that
``frozen`` pairs cells by name and that ``equiv`` handles renamed registers.
A copy of the final DEF with the two used flops renamed
``u_regs.status_q[3]$_DFF_P_`` and ``u_regs.stall_held_q$_DFF_P_`` passed
``frozen`` and ``equiv`` (``--only frozen,equiv``), but counted
``cells_added`` 2 and ``cells_removed`` 2, against the goals of 0: a renamed
instance is a removed spare and an added cell. With the spare names kept both
figures are 0, and sign-off's ``equiv`` and ``rtl`` pair each spare flop with
its register by behaviour. The flops therefore keep their spare names. Our own
equivalence run compares them under the registers' names (tools/README.rst,
Equivalence), since the checker's search for their partners ran out of its
budget at 916 s.

Routing attempts
----------------

========= ================================================ ======= ====== ======= =============================
attempt   routing of the changed nets                      setup   hold   router  frozen layers changed
                                                           (flow)  (flow) DRC
========= ================================================ ======= ====== ======= =============================
eco1_a    every net whose pins changed routed again whole  +27.0   +11.2  0       M1 to M7, V1 to V6
          (35 nets)
eco1_b    nets that lost a pin routed again (9), nets that +27.0   +11.2  0       M1 to M6, V1 to V5
          only gained pins keep their wires and get a
          branch (26)
eco1_c    as eco1_b, with the global and detailed router   -100.1  -3.8   9,030   not run
          held to M2 to M5
========= ================================================ ======= ====== ======= =============================

Slacks are the flow's final report on the extracted layout, in ps, setup at
SS and hold at FF. Attempt eco1_a rerouted the 190 um ``~out_stall`` wire and
the clock leaves with them; its only M7 change was a via on that wire. eco1_b
is kept. In eco1_c the routers, with the top layer lowered, moved far more
than the change's nets and left 9,030 violations (TNS -401.0 ps), so the
change routes on the layout's own layers.

The ``frozen`` check compares the layers that its ``layers`` list names. A
trial with ``layers = ["M1"]`` failed with 32 changes on M1, so the list
cannot name the layers that the change routes on. It names the layers that
the change leaves as release 1.2 has them, M7 to M9 and V6 to V8, and the
reason in the configuration says so.

Sign-off
--------

``signoff run signoff/soracte_bfa_eco1.toml -j 6 --record`` on a build whose
flow, patch and configuration equal those of commit ``80d6e63`` (revision 1
run 01, 33 minutes)
gave 29 passed and failed ``levels`` alone, since this build had no run of
the lane's own on its GDS (the release run judges the lane first). Without
that run the power check also counted the lanes only by their Liberty views
and gave 143.4 mW, 22.3 mW (twice the lane's own 11.13 mW) below release 1.2's
165.7 mW; ``--only power`` on release 1.2's top beside a lane run gave 165.71
again. The figures that run 01 recorded were therefore dropped, and run 02
came after a whole run of the lane on the same build (SIGNOFF PASS
``bfa_lane``, 28 passed). Run 02 (``-j 6 --record``, 39 minutes) passed every
check and wrote the figures of ``runs/signoff.csv``::

    PASS  frozen       12 of 12 items passed
            note: clock_tree: frozen.except allows 2 changes
    PASS  power        4 of 4 items passed, 997 s
            note: each bfa_lane counts with the 11.13 mW of its own run
    PASS  gatesim      22 of 22 items passed, 1626 s
    PASS  mutants      2 of 2 items passed, 2211 s
    PASS  drc          3 of 3 items passed, 2354 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... power_mw=165.71 period_ns=0.709 setup_slack_ns=0.02718 hold_slack_ns=0.011152 timed_endpoints=77446 ...
    SIGNOFF PASS soracte_bfa_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

=============================== ============== ============== ========================
figure                          release 1.2    revision 1     run
=============================== ============== ============== ========================
top setup, func SS              +27.2 ps       +27.2 ps       sign-off
top hold, func FF               +11.2 ps       +11.2 ps       sign-off
flat setup / hold               +24.7 / +11.2  +24.7 / +11.2  ``make eco1-checks``
port skew, core_clk SS          12.2 ps        12.2 ps        sign-off clocks
power, workload, an estimate    165.7 mW       165.7 mW       sign-off power
IR drop, worst rail of the top  1.71% (VSS)    1.71% (VSS)    sign-off ir
SLVT share, both levels         9.1%           9.1%           ``make eco1-checks``
L utilization, start / routed   60.9 / 71.7%   60.9 / 71.7%   ``make eco1-checks``
shapes in the notch             none           none           ``make eco1-checks``
cells added, removed, moved,    n/a            0, 0, 0, 0     sign-off frozen
resized
nets rerouted                   n/a            36             sign-off frozen
timed endpoints                 77,438         77,446         sign-off
synthesized cells               51,462         51,662         sign-off size (of the
                                                              patched RTL)
mutants, all / control          30/30, 19/20   30/30, 19/20   sign-off mutants
coverage, lines / branches      100 / 100%     100 / 100%     sign-off coverage
free spares, share / reach      1.18%, 11.08   1.16%, 11.08   ``make spare-tables``
=============================== ============== ============== ========================

Release 1.2's figures are those of top run 11 and release run 04. The
synthesized cell count is that of the patched RTL's
synthesis, which is only the proof's reference: the layout's cells are
release 1.2's.

Paths of the change
-------------------

``make eco1-endpoints`` times the pins that the change wired in OpenSTA on
the final netlist and parasitics, one session a mode and corner. Slacks in ps:

============================ ========== ========= ========== =========
pin                          setup SS   hold FF   hold FF    release
                             func       func      shift      1.2, func
============================ ========== ========= ========== =========
``status_q[3]`` D            513.9      17.4      17.4       n/a
``status_q[3]`` SI           1,282.8    24.2      24.2       n/a
``stall_held_q`` D           324.9      35.9      35.9       n/a
``stall_held_q`` SI          556.0      24.1      none       n/a
``s_axi_rdata[3]`` D         189.8      47.0      47.0       255.0 / 47.9
``s_axi_rdata[4]`` D         209.9      66.5      75.7       265.6 / 50.8
``tiles_y_m1_q[3]`` SI       1,277.7    22.0      22.0       1,278.8 / 21.4
``event_held_q[1]`` SI       562.0      25.4      25.4       545.8 / 24.7
``stall_q`` D                308.6      108.9     108.9      311.6 / 107.5
============================ ========== ========= ========== =========

``status_q[3]`` and ``stall_held_q`` are ``spare_c000_flop0`` and
``spare_c001_flop0``. The crossing from ``stall_held_q`` to ``status_q[3]``
holds by 17.4 ps at FF with no buffer, and the read-data detours cost up to
65 ps of setup and leave 190 ps. In shift OpenSTA finds no path into
``stall_held_q`` SI, whose chain neighbour ``cells_count_q[21]`` is behind a
clock gate whose test enable is held at 1 (the command's closing notes name
this trap); sign-off times it, and its shift hold passed.

DRC
---

The draws of the DRC deck were run again on revision 1's GDS (``make
eco1-drc-windows``). The change's new wires and vias cross 7 windows of the
south-west corner, on 35 nets. See runs/drc_draws.rst for the draws; the
windows crossed and the draws that covered them are listed there.

Checks beside sign-off
----------------------

On the same build: the scan shift through all 16 chains (21,871 flops, 113
spare flops off the chains), the reset run (153 checks of 8 control outputs,
none unknown), our equivalence proof (66 s), the spare tables with the 12
used spares marked and their two fault runs, the hand-off collection and
read-back with every step PASS (Liberty within 0.8 ps, LEF pins equal to
release 1.2's), the L utilization, SLVT share, SRAM shapes, flat timing and
notch report. The IR sum of both levels needs the lane's sign-off report of
the same build, and ran in the release run.
