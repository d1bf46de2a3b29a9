Liberty views of the top
========================

The hand-off read-back of release 1.1 failed its Liberty step at one group (record of release
1.1, Hand-off)::

    liberty: slow cur setup: the model gives 21.5 ps, the block 26.8 ps (cur_valid to u_dispatch.lanes_free$_DFFE_PP_/D), beyond 5 ps

We traced the 5.3 ps to the layout tool's timing of gates whose inputs share one net, and now
write the top's views without it. Both runs below are ``make handoff FLOW_THREADS=4`` on a copy
of the release 1.1 build, before and after the change. ``FLOW_THREADS`` pins the layout tool's
threads and is in no stage key, so neither run remade a stage of the layout.

Cause
-----

The view writer's session and the block's read-back session time the same path from
``cur_valid`` to ``u_dispatch.lanes_free``. The first cell behind each port differs, because the
writer times the ports at 0 ps slew. Every other stage agrees within 0.2 ps, except the
``AO332x1`` instance ``_090006_``:

=========================================== =============== ===============
stage at SS                                 block (OpenSTA) view writer
=========================================== =============== ===============
``_090006_`` ``A1`` to ``Y``, derated        64.2 ps         69.5 ps
capture clock, pin to register (early)       210.1 ps        205.8 ps
clock pin slew                               21.1 ps         0 ps
library setup                                17.2 ps         17.1 ps
clock reconvergence pessimism                0.0 ps          0.0 ps
=========================================== =============== ===============

``A1`` and ``B1`` of ``_090006_`` are both on net ``_055516_``. For such a gate the layout tool
adds a delay as if the inputs switched together. Its delay report for the falling arc gives the
table's 61.14 ps and 5.04 ps more for the joined inputs (tools notes, Timing views). With the 5%
late derate that is 5.29 ps, the miss of the read-back. OpenSTA, which sign-off and the
read-back run, takes the table's value alone.

The other candidates do not account for it:

- Clock reconvergence. The block's report credits 0.0 ps between the input delay's reference
  register and the capture register, so the view, which has no credit either, loses nothing.
- Derates. Both sessions take the SDC's 5% early and late derates, and the other cells of the
  path agree within 0.2 ps.
- Capture clock latency and port slews. The writer times the clock pin at 0 ps slew and gets a
  latency 4.3 ps shorter than the block's at 21 ps. The arc's table falls by about as much from
  0 to 21 ps of clock slew, and its other axis does the same for the slew at ``cur_valid``.
  After the fix the group agrees to 0.0 ps, so nothing else is left.
- Output load and the constraints without drivers. Neither differs between the groups, and
  every other group agreed within 1.3 ps.

Written with each input timed on its own, the views change only in port constraint arcs and
in the internal minimum period. No clock-to-output arc and no line of the LEF changes.

======= ======================================================== =====================
corner  largest change of a port arc                             other port arcs
======= ======================================================== =====================
SS      ``cur_valid`` setup, -5.3 ps falling and -4.7 ps rising  at most 1.2 ps
TT      ``cur_valid`` setup, -3.3 ps falling                     at most 0.8 ps
FF      ``s_axi_bready`` hold, -0.5 ps                           at most 0.5 ps
======= ======================================================== =====================

At TT and FF the block's worst path from ``cur_valid`` ends at a clock gate's enable, and the
arc that sets the group's worst slack there did not change, so the read-back showed the
difference at SS alone.

Fix
---

``flow/views.tcl`` sources the layout tool's setting of the tools notes (Timing views) before
it writes the top's views. The lane's views are written as before, because the top is
synthesized against them. Written with the setting, the lane's slow view changed only in its
internal minimum period (1.3 ps at SS) and in none of its port arcs. After the change the
lane's seven view files and the top's final database, DEF, GDS, SPEF and netlist are byte for
byte those of the release 1.1 build, and the top's LEF too. The keys of the three view stages
are the only keys that changed.

Read-back
---------

Slacks in ps. The model's slack is moved by the reference register's arrival, as the read-back
does.

======= ====== ====== ====== ============ =========== ============ ===========
corner  group  check  block  model before diff before model after  diff after
======= ====== ====== ====== ============ =========== ============ ===========
SS      prior  setup  14.6   14.2         -0.4        14.2         -0.4
SS      prior  hold   73.5   74.7         +1.3        74.7         +1.3
SS      cur    setup  26.8   21.5         -5.3        26.8         -0.0
SS      cur    hold   70.7   70.8         +0.0        70.8         +0.0
SS      out    setup  28.2   28.1         -0.1        28.2         +0.0
SS      out    hold   71.9   71.9         -0.0        71.9         -0.0
SS      s_axi  setup  565.5  565.3        -0.2        565.3        -0.2
SS      s_axi  hold   61.1   60.9         -0.1        61.1         -0.0
TT      prior  setup  111.5  111.0        -0.5        111.0        -0.5
TT      prior  hold   52.7   53.2         +0.5        53.2         +0.5
TT      cur    setup  123.6  123.7        +0.1        123.7        +0.1
TT      cur    hold   45.3   45.2         -0.0        45.2         -0.0
TT      out    setup  102.0  102.0        +0.1        102.0        +0.1
TT      out    hold   51.3   51.2         -0.1        51.2         -0.1
TT      s_axi  setup  657.1  656.9        -0.3        656.9        -0.3
TT      s_axi  hold   33.1   33.0         -0.0        33.0         -0.0
FF      prior  setup  156.6  156.2        -0.4        156.3        -0.3
FF      prior  hold   34.4   34.8         +0.4        34.8         +0.4
FF      cur    setup  172.5  172.5        +0.0        172.5        +0.0
FF      cur    hold   28.6   28.6         -0.1        28.6         -0.1
FF      out    setup  139.5  139.6        +0.1        139.6        +0.1
FF      out    hold   36.6   36.5         -0.1        36.5         -0.1
FF      s_axi  setup  707.6  707.4        -0.2        707.4        -0.2
FF      s_axi  hold   19.5   19.5         -0.0        19.5         -0.0
======= ====== ====== ====== ============ =========== ============ ===========

Every step of the read-back passed, and the other steps gave the figures of the release run.
``make readback-liberty-fault`` still fails on its damaged slow view, at the prior group::

    liberty: slow prior setup: the model gives -35.8 ps, the block 14.6 ps (prior_data[217] to u_loader.port_data[217]$_DFF_P_/D), beyond 5 ps

Not checked
-----------

- ``make handoff-faults`` fails at ``readback-lef-fault``, whose damaged input is the views
  step's LEF. Since the views step cuts the notch out of that LEF itself, the LEF step passes
  it. This run did not change the LEF, and every other fault run failed as it must.
- Sign-off was not run again. The top's layout is unchanged, and sign-off reads the lane's
  views, not the top's.
- The layout tool still counts the joined inputs when it times the top's own layout, so the
  flow's slacks keep that margin where sign-off's do not. Whether the delay is real in silicon
  was not examined.
