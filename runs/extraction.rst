Extraction against sign-off
===========================

The flow's final report gave the top +21.1 ps of setup at SS, and sign-off +11.0 ps on the
same layout of release 1.1. The worst paths of both are the prior stream's inputs (ports
``prior_data[*]`` into ``u_loader.port_data[*]``) and ``scan_in[2]`` into lane 0. In release
1.0 the two figures were 2.2 ps apart at the top's worst path. We measured how far the flow's
parasitics stand from sign-off's, endpoint by endpoint, and traced the rest of the gap to the
port budgets' reference register.

All figures below are from the build of ``58ee1c6`` (lane run 05, top run 08) and sign-off's
timing of that layout, ``signoff run signoff/LEVEL.toml --only timing -j 4`` with an output
folder of its own (worst setup +29.7 and +11.0 ps, hold +17.9 and +8.6 ps, as in runs 05 and
08). The whole sign-off runs of that layout, lane run 06 and top run 09, had given the same
parasitics byte for byte and the same correlation. Slacks are in ps, setup at SS and hold at
FF in ``func``.

Correlation target
------------------

``make slack-correlation`` times each level in OpenROAD from its final DEF with the flow's
``final.spef``, one session a corner, the top with the lanes as their timing views and
``scan_en`` left free as in the flow's final report. It reads
sign-off's slack of every endpoint from the last sign-off run's timing folder, takes sign-off's
20 worst setup and 20 worst hold endpoints, matches them by name and prints both slacks and
the largest difference. It fails only where it cannot compare (a missing folder or session, a
line it cannot read, an endpoint that the flow does not time, a sign-off run whose report lists
another final DEF); a difference beyond the 3 ps aim is reported. ``make
slack-correlation-fault`` sees it fail on each of these but the missing session.

The sessions read the SPEF before the SDC and again after it, and read the layout from its
DEF, because the port budgets count from the register nearest the mean clock arrival and
sign-off picks that register on extracted wires with the macros and lanes left out. With
sign-off's own SPEF in place of the flow's, all 80 endpoints came out at sign-off's slack to
0.0 ps. The figure therefore measures the extraction alone.

======== ========================= ============================================
level    largest difference        where
======== ========================= ============================================
lane     8.5 ps, flow pessimistic  setup, ``u_fit_x.denominator[18]``, all 20
                                   setup endpoints -3.3 to -8.5
top      10.8 ps, flow optimistic  setup, ``u_loader.port_data[257]``, the
                                   prior stream from -5.6 to +10.8
======== ========================= ============================================

Hold correlates within 1.3 ps at the lane. At the top, hold is within 0.7 ps on the blend
unit's scan links and up to +9.1 ps optimistic on ``u_loader.port_data[312]/SI``, whose clock
reaches it 9.5 ps later in sign-off's parasitics.

The gap on the prior stream
---------------------------

Two steps separate the flow's report from sign-off on the worst ports:

================================================================= ============== ==================
timing                                                            ``scan_in[2]`` ``port_data[221]``
================================================================= ============== ==================
flow's final report: its own timer, the SDC read before the SPEF  +21.3          +25.2
the same with the SDC read again after the SPEF                   +16.7          +20.6
OpenROAD, one corner a session, the flow's SPEF                   +14.1          +17.9
OpenROAD, one corner a session, sign-off's SPEF (= sign-off)      +11.0          +12.9
================================================================= ============== ==================

The first 7 ps are not parasitics. The flow's final stage reads the SDC before it extracts,
so ``at_mean_arrival`` picks the reference register on unloaded wires, and the layout tool
picks the register nearest the mean at both corners at once. On the flow's SPEF its reference
arrives at 256.0 ps at SS, and the register that sign-off's way of picking finds at 263.1 ps,
so every input budget of the top starts 7.1 ps earlier in the flow's report. The routed ECO
reads its constraints the same way.

The last 3 to 11 ps are the extraction. Both extractions give the same resistance on these
nets to within 1%, since the vias count 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5 and
8.2 on V6 in both. They differ in two ways:

- The layout tool spreads each wire's capacitance along it. Sign-off's extractor keeps a
  straight run as one resistor and puts the run's whole coupling capacitance on its far node.
  On the west edge's 30 to 70 um runs on M6 and M7 its wire delay is 1 to 4 ps a net longer.
- The layout tool gives the lower layers more capacitance than sign-off does, and M6 and M7
  about the same.

Nets of the worst paths (lengths from the final DEF, flow against sign-off):

=================== ==================== ============ =============== ===========
net                 wire                 C, fF        wire delay, ps  R, ohm
=================== ==================== ============ =============== ===========
``prior_data[221]`` M6 67.6, M4 15.7 um  13.3 / 13.8  7.9 / 10.2      1284 / 1289
``net112``          M6 37.0, M4 19.8 um  8.0 / 8.3    4.0 / 5.1       966 / 972
``net150``          M7 69.7 um           13.7 / 15.5  7.6 / 11.6      1109 / 1117
``net8486``         M7 60.0 um           11.5 / 11.9  5.4 / 9.2       921 / 927
``net8487``         M6 52.4, M7 2.6 um   11.0 / 11.7  4.3 / 5.5       794 / 800
``net7608``         M3 3.0, M2 1.6 um    0.84 / 0.65  0.08 / 0.08     n/a
=================== ==================== ============ =============== ===========

``net150`` and ``net8486`` are the repair buffers' wires on the paths to ``port_data[257]``
and lane 0's ``scan_in[2]``, ``net7608`` the first net of the six hold buffers in front of
``port_data[37]``, where the flow is 5.6 ps pessimistic. Wire delay is the Elmore delay from
driver to load. Over all loads of the top, sign-off's wire delay is longer by a median of
0.76 ps (90th percentile 3.1 ps, largest 7.8 ps) where the net's longest resistor is 600 ohm
or more, and by 0.00 ps where it is under 100 ohm. By layer, on nets with nine tenths of their
wire on one layer and more than 20 um long, the flow's capacitance is higher by 26% on M2, 7%
on M3 and M4 and 8% on M5, and lower by 1% on M6 and 2% on M7.

The lane's datapath runs on M2 to M4, so the flow reads it slow. The top's prior stream runs
from the west edge on M6 and M7, where the flow reads the long wires fast and the hold-buffer
chains on M2 and M3 slow. Release 1.1's routed ECO repaired setup below 20 ps on the flow's
figures, which left the five worst paths, all on the prior stream and ``scan_in[2]``, between
+21.1 and +22.6 ps in the flow's report, and sign-off's worst is the one among such paths with
the largest error. We did not rebuild release 1.0
to compare its wires.

Fixes tried
-----------

Each setting was tried by extracting the routed final database of both levels again in a
scratch session and running the correlation sessions on the new SPEF. No stage was run again.

=========================================================== ========== ==========
extraction, largest difference in ps                        lane       top
=========================================================== ========== ==========
the flow's (``-ext_model_file rcx_patterns.rules``)         8.5        10.8
``-context_depth 1``                                        3.3        15.4
``-cc_model 1``                                             4.2        not run
``-max_res 1000``                                           not run    unchanged
OpenROAD's extractor, platform's ``setRC.tcl`` and rules    0.0        0.0
=========================================================== ========== ==========

At the top, ``-max_res 1000`` joined the pieces of each wire but kept every net's capacitance
and every load's wire delay as they were (within 0.01 ps), so its correlation was not run.
The extraction options move capacitance between layers but never put a run's coupling on one
end, so the top cannot reach 3 ps with them. ``-context_depth 1`` brings every layer within 5%
and the lane within 3.3 ps, but lowers M6 and M7 by 4% and moves the prior stream further from
sign-off. OpenROAD's extractor, run on the final DEF after ``source setRC.tcl`` (which sets the
via resistances) with ``extract_parasitics -ext_model_file rcx_patterns.rules``, wrote the same
SPEF as sign-off at both levels, byte for byte after the header, in 14 s for the lane and 48 s
for the top.

Proposed change
---------------

The extraction of ``flow/eco.tcl`` (lines 6 to 9) and ``flow/final.tcl`` (lines 36 to 39)
would move to an OpenROAD session on the stage's DEF, which writes ``droute.spef`` before the
ECO and ``final.spef`` (``base.spef``) after fill. The ECO and the final report would then read
that SPEF, and each would read its constraints again after it (``read_constraints 1``, in the
ECO followed by ``tighten_port_hold``) so that the port budgets start at a register picked on
extracted wires. The tools notes would list
OpenROAD for extraction. This changes the ECO's repairs, and through the lane's views the top's
synthesis, so it was left out of the layout of release 1.1. Release 1.2 makes it, with the
constraints read between two reads of the SPEF, and is timed below.

Release 1.2 layout
------------------

Since the flow extracts with OpenROAD and its final report reads the constraints again after
the SPEF, the OpenROAD sessions above measure only the extraction. ``make slack-correlation``
now also runs the final report's own session in the layout tool, one a level with both corners
loaded, and compares the slack that it gives each of sign-off's endpoints. That second figure
(b) is the flow's final slack. The first (a) is OpenROAD on the flow's ``final.spef`` as
before. ``make slack-correlation-fault`` also sees the comparison fail on a final timing file
cut short and the final timing session fail on a SPEF cut short.

We ran ``make slack-correlation`` on the release 1.2 layout (final DEF digests
``434039019ea3`` for the lane and ``f14c917f2cfc`` for the top), first with ``SIGNOFF_TOP``
naming a ``signoff run signoff/soracte_bfa.toml --only slack`` run of it, and then on the build
of top run 11 against the whole sign-off runs of lane run 07 and top run 11 (both PASS). Both
gave the figures below. Each report lists the final DEF that the sessions timed.

=========== ================= ================= ===================================== ================
level       worst setup, hold (a) largest diff.  (b) largest diff. on sign-off's 40    (b) worst setup
=========== ================= ================= ===================================== ================
lane        +29.7, +17.9      0.0               -3.0, setup,                          +28.8
                                                ``g_dot[2].u_dot.product[7][15]``
top         +27.2, +11.2      0.0               -0.3, setup, ``g_lane[0].u_lane/``    +27.0
                                                ``scan_in[3]``
=========== ================= ================= ===================================== ================

Worst setup and hold are sign-off's, and (a) gives the same. A negative difference means the
flow is pessimistic. Hold of (b) is within 0.1 ps at both levels. At the lane, the flow's worst
setup endpoint is ``g_dot[1].u_dot.product[4][14]`` at +28.8 ps, where sign-off has +37.7 ps,
so the final report's worst setup is 0.9 ps below sign-off's at another endpoint.

The lane's gap is the layout tool's extra delay for a gate whose inputs share one net, which
``tools/views.tcl`` turns off for the top's views and the final report leaves on. Both lane
paths pass an ``OA332x1`` with ``B2`` and ``B3`` on one net (``_17213_`` and ``_17681_``).
On ``_17213_`` the arc from ``B2`` takes 67.7 ps at SS with the extra delay and 59.5 ps
without it. The final report's session, run again with the extra delay off, gave:

========================================== ========= ======= =========================
endpoint, setup at SS                      sign-off  (b)     (b), inputs timed alone
========================================== ========= ======= =========================
``g_dot[1].u_dot.product[4][14]``          +37.7     +28.8   +37.6
``g_dot[2].u_dot.product[7][15]``          +34.4     +31.4   +34.3
lane worst                                 +29.7     +28.8   +29.6
========================================== ========= ======= =========================

With it off, all 40 lane endpoints came within 0.1 ps of sign-off, and the top's figures did not
move. Setup of every register endpoint then agreed with (a) within 1 ps at both levels, where
with the extra delay 96 of the lane's and 1,737 of the top's register endpoints differ by more,
all well away from the worst at the top. It is also the ``OA332x1`` arc that release 1.1 left
open on the lane's ``u_argmax.best_score[15]``, which (b) gives +31.0 ps and +37.5 ps with the
extra delay off, against +37.6 ps in (a).

The other two candidates were ruled out at the lane. A session with the slow corner alone gave
the same slack on both endpoints. The reference register does not enter these
register-to-register paths, and inputs agree between (a) and (b) within 0.15 ps.

At the top, the 0.2 to 0.3 ps on the prior stream is the reference register. The layout tool
picks ``g_win_row[0].g_group[1].g_col[1].word[27]`` of ``u_dispatch.u_window`` and sign-off
picks ``word[46]`` of ``g_win_row[1]``, whose clock arrives 0.23 ps earlier at SS in the flow's
session. A session with the slow corner alone picked ``u_outq.head_q[78]`` and moved
``port_data[287]`` to +27.7 ps, 0.5 ps above sign-off, so loading one corner is no better.

The fix we propose is to source the tools' view timing setting (``FLOW_VIEW_TIMING``) in
``flow/report.tcl`` before it times, so that the final report times each input on its own as sign-off does. The file is
in the keys of the final and base stages, so both would run again, and with them the views and
GDS of each level. The layout should not change, since only the report reads the setting, but this
was not checked. The lane's final report would show +29.6 ps of setup in place of +28.8. Turning
it off in every stage would change the lane's repairs and ECO, and through its views the top's
synthesis, so that is not proposed here. Nothing was changed in the flow.

Open
----

- The layout tool's reference register at the top, picked at both corners at once, still
  arrives 0.2 ps later than sign-off's at SS on the release 1.2 layout.
- On output ports the final report's setup slack is below OpenROAD's on the same SPEF, by up
  to 13.1 ps at the lane (``res_tag[30]``) and 38 ps at the top (``scan_out[15]``), with the
  extra delay off too. These ports keep at least 66 ps of slack in the final report and are not
  among sign-off's worst endpoints. The cause was not traced.
- Hold at FF with the extra delay off still differs from (a) by more than 1 ps on 47 lane and
  168 top register endpoints, none of them among sign-off's 20 worst.
- Whether a layer assignment that keeps the west-edge nets off long straight M6 and M7 runs
  would close the gap was not tried, since it needs the layout routed again.
