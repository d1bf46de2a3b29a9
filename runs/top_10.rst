Top run 10
==========

The runs that took back the top's setup margin after release 1.1. The RTL is that of the
freeze at ``c2145c0``, and the outline, pin order, notch blockages and spares are those of
release 1.1. Each idea was judged at global route and after the routed ECO, then by sign-off's
``slack`` check alone (``signoff run signoff/soracte_bfa.toml --only slack``), and the second
attempt by a whole sign-off run.

Cause
-----

In release 1.1 the worst paths at sign-off were the prior stream's inputs into the loader's
port registers and ``scan_in[2]`` into lane 0. The placement of that release had put 104 of the
321 port registers of the prior stream 80 to 160 um east of their pins, most of them in the
band above lane 1, beside the loader logic that they feed. On ``prior_data[221]`` the port drove 83 um of
wire to its first buffer, and that buffer 57 um more to the register; with two hold buffers
the path took 219 ps of the 319 ps that the input budget leaves. The 321 registers share one
clock gate, which the placer put between the lanes, so their subtree spanned the die, and the
registers' clock arrivals spread over 21 ps. Release 1.0 was placed from the same netlist with
the notch blockages 80 nm smaller; its placement was not rebuilt to compare.

Attempts
--------

1. Port registers held at their pins. Before the first global placement each register that
   takes a prior or current stream input straight into D (448 of them) is moved to the point
   of the rows nearest its pin and locked through both global placements, so that the placer
   draws their fan-out towards them. A register's fan-out has a whole cycle, where its input
   path has under half of one. Global route went from -11.6 to +9.9 ps of setup in the flow.
   Sign-off's slack check gave +32.8 ps setup and +7.0 ps hold, below the hold of release 1.1,
   since the routed ECO repaired hold only up to 2 ps.
2. As 1, with the routed ECO repairing hold up to 10 ps (``eco_hold_margin``). A whole sign-off
   run of this layout (``-j 8 --record``, 24 minutes) gave setup +32.4 ps at SS and hold
   +9.5 ps at FF, clock skew 42.9 ps and port skew 20.8 ps, and failed only ``levels``: the
   lane's GDS had been streamed again by the rebuild, with new time stamps, after the lane's
   own run had judged it. Flat timing gave +24.6 ps setup and +10.2 ps hold.
3. As 2, with the tree builder's skew bounded to 30 ps. The registers' clock arrivals still
   spread over 41 ps (40.8 ps in attempt 2), the flow's final setup fell from +22.8 to +20.8 ps
   and the ECO added 1,640 more cells. This was not kept.

The flow's extraction was then replaced by OpenROAD's, which gives sign-off's parasitics
(record "Extraction against sign-off"). That changes the lane's views and so the top's
synthesis, and the top was laid out again from a new netlist with attempt 2's settings. The
flow's final setup (+25.4 ps) then agreed with sign-off's (+26.2 ps), but flat timing gave
+22.4 ps on ``prior_data[190]``, 0.2 ps short of the aim. With the routed ECO repairing setup
up to 30 ps, on parasitics that are now sign-off's, flat timing gave +24.7 ps. That layout is
release 1.2 and is judged in top run 11.

Figures, in ps (setup at SS, hold at FF, in ``func``; "flow" is the flow's final report):

=================== ========= ========= ========= ========= ========= =========
figure              rel. 1.1  1         2         3         new ext.  new ext.
                                                            ECO 20    ECO 30
=================== ========= ========= ========= ========= ========= =========
flow setup, groute  -11.6     +9.9      +9.9      n/a       n/a       n/a
flow setup / hold   +21.1 /   +22.8 /   +22.8 /   +20.8 /   +25.4 /   +27.0 /
                    +8.8      +6.3      +10.2     +11.8     +11.2     +11.2
sign-off setup      +11.0     +32.8     +32.4     not run   +26.2     +27.2
sign-off hold       +8.6      +7.0      +9.5      not run   +11.2     +11.2
flat setup / hold   +15.5 /   not run   +24.6 /   not run   +22.4 /   +24.7 /
                    +8.8                +10.2               +11.2     +11.2
placed cells        73,007    71,069    73,669    75,309    74,893    74,894
overflow, tracks    19        6         6         n/a       7         7
=================== ========= ========= ========= ========= ========= =========

Attempt 1 and 2 share the layout up to detailed routing, and so do the two last columns. The
sign-off figures of attempts 1 and the two last columns are from ``--only slack`` runs; those
of attempt 2 from its whole run. Flat timing is ``make flat-timing`` on the flow's parasitics,
which are sign-off's in the two last columns. Attempt 3 was judged on the flow's figures and
the spread of clock arrivals alone.

Whole run of attempt 2, excerpt::

    PASS  frozen       6 of 6 items passed, 200 s
    PASS  slack        36 of 36 items passed, 224 s
    PASS  clocks       16 of 16 items passed, 861 s
    PASS  drc          3 of 3 items passed, 1460 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail bfa_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL soracte_bfa (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

The GDS writer now leaves out time stamps, so that a rebuild gives the same file. The run's
power figure fell from 164.2 to 142.8 mW, all of it in the macros' share (126.0 to 103.8 mW);
the cause was not traced, and the figure rests on the typical-only SRAM model.
