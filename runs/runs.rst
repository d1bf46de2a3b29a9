Runs
====

Each row is a complete layout of a level, with the commit of its RTL and flow and the last
stage that it reached. Slacks are in ps, setup at SS and hold at FF in ``func``, and come from
sign-off where the row names a sign-off verdict, else from the flow's extracted timing after
routing. Overflow is the global router's count of tracks over capacity, DRC the detailed
router's violations, and area the placed standard-cell area. ``signoff.csv`` holds the
figures of the last whole sign-off run of each level, as that run wrote them.

======= =================== ======= ========= ====== ====== ====== ======== ===== ========= ===================
run     level               commit  stage     setup  TNS    hold   overflow DRC   area um2  sign-off
======= =================== ======= ========= ====== ====== ====== ======== ===== ========= ===================
lane_01 bfa_lane            538e73c GDS       +27.7  0      +14.1  0        0     2,059     FAIL, gatesim
lane_02 bfa_lane            19fe52f GDS       +28.1  0      +17.5  0        0     2,028     PASS
top_01  soracte_bfa         96f13fd GDS       +7.2   0      +8.7   201      0     n/a       not run
top_02  soracte_bfa         ff76852 GDS       +27.0  0      +1.9   172      0     n/a       not run
top_03  soracte_bfa         207e420 GDS       +25.3  0      0.0    41       0     n/a       not run
top_03b soracte_bfa         8df7f3c GDS       +17    0      +7.6   6        0     n/a       not run
top_04  soracte_bfa         fb7a37c GDS       +23.1  0      +4.5   5        0     11,794    FAIL, 4 checks
lane_03 bfa_lane            137e717 GDS       +28.1  0      +17.5  0        0     2,028     PASS
top_05  soracte_bfa         137e717 GDS       +31.5  0      +9.5   10       0     11,944    FAIL, levels
top_06  soracte_bfa         137e717 GDS       +31.5  0      +9.5   10       0     11,944    PASS
lane_04 bfa_lane            d96d5ec GDS       +29.8  0      +17.9  0        0     2,035     PASS
top_07  soracte_bfa         d96d5ec GDS       +22.6  0      +7.9   16       0     11,739    PASS
lane_05 bfa_lane            58ee1c6 GDS       +29.7  0      +17.9  0        0     2,063     OPEN, tool row
top_08  soracte_bfa         58ee1c6 GDS       +11.0  0      +8.6   19       0     11,994    OPEN, tool row
rel_03  bfa_lane            58ee1c6 GDS       +29.7  0      +17.9  0        0     2,063     FAIL, frozen
rel_03  soracte_bfa         58ee1c6 GDS       +11.0  0      +8.6   19       0     11,994    FAIL, frozen
lane_06 bfa_lane            143c7f2 GDS       +29.7  0      +17.9  0        0     2,063     PASS
top_09  soracte_bfa         143c7f2 GDS       +11.0  0      +8.6   19       0     11,994    PASS
top_10a soracte_bfa         a92b2fd GDS       +32.8  0      +7.0   6        0     n/a       slack only
top_10b soracte_bfa         34190ef GDS       +32.4  0      +9.5   6        0     12,094    FAIL, levels
top_10c soracte_bfa         n/a     GDS       +20.8  0      +11.8  n/a      0     n/a       not run
top_10d soracte_bfa         n/a     GDS       +26.2  0      +11.2  7        0     n/a       slack only
lane_07 bfa_lane            3349841 GDS       +29.7  0      +17.9  0        0     2,063     PASS
top_11  soracte_bfa         3349841 GDS       +27.2  0      +11.2  7        0     12,229    PASS
rel_04  bfa_lane            4f3be6c GDS       +29.7  0      +17.9  0        0     2,063     PASS, release
rel_04  soracte_bfa         4f3be6c GDS       +27.2  0      +11.2  7        0     12,229    PASS, release
rel_04b bfa_lane            8ef6d57 GDS       +29.7  0      +17.9  0        0     2,063     PASS, release
rel_04b soracte_bfa         8ef6d57 GDS       +27.2  0      +11.2  7        0     12,229    PASS, release
eco1_a  soracte_bfa_eco1    n/a     GDS       +27.0  0      +11.2  n/a      0     12,229    frozen only, FAIL
eco1_b  soracte_bfa_eco1    002a686 GDS       +27.0  0      +11.2  n/a      0     12,229    frozen only, FAIL
eco1_c  soracte_bfa_eco1    n/a     route     -100.1 -401.0 -3.8   n/a      9,030 12,229    not run
eco1_t  soracte_bfa_eco1    n/a     GDS       n/a    n/a    n/a    n/a      0     12,229    frozen, equiv PASS
eco1_01 soracte_bfa_eco1    80d6e63 GDS       +27.2  0      +11.2  n/a      0     12,229    FAIL, levels
eco1_02 soracte_bfa_eco1    80d6e63 GDS       +27.2  0      +11.2  n/a      0     12,229    PASS
rel_05  bfa_lane            13b0275 GDS       +29.7  0      +17.9  0        0     2,063     PASS, release
rel_05  soracte_bfa         13b0275 GDS       +27.2  0      +11.2  7        0     12,229    PASS, release
rel_05  soracte_bfa_eco1    13b0275 GDS       +27.2  0      +11.2  n/a      0     12,229    PASS, release
gl_01   bfa_lane_1500       trial   GDS       +25.3  0      +16.4  n/a      n/a   n/a       not run
gt_01   soracte_bfa_1500    trial   groute    -3.0   n/a    -4.0   62       n/a   n/a       not run
gl_02   bfa_lane_1500       trial   GDS       +27.5  0      +17.5  n/a      n/a   n/a       not run
gt_02   soracte_bfa_1500    trial   groute    -43.5  n/a    +7.0   51       n/a   n/a       not run
gl_03   bfa_lane_1500       trial   GDS       +24.1  0      +16.8  n/a      n/a   n/a       not run
gt_03   soracte_bfa_1500    trial   groute    -16.2  n/a    +2.7   n/a      n/a   n/a       not run
gl_04   bfa_lane_1500       trial   GDS       +25.1  0      +5.7   n/a      n/a   n/a       not run
gt_04   soracte_bfa_1500    trial   GDS       -12.1  -15.7  +10.1  34       n/a   n/a       not run
gl_05   bfa_lane_1500       8e5dd8b GDS       +25.1  0      +6.0   2        0     2,107     PASS
gt_05   soracte_bfa_1500    trial   GDS       -1.6   n/a    +10.0  n/a      n/a   n/a       not run
gl_06   bfa_lane_1500       trial   GDS       +25.3  0      +8.0   n/a      n/a   n/a       not run
gt_06   soracte_bfa_1500    8e5dd8b GDS       +10.4  0      +11.2  30       0     12,201    PASS
rel_06  bfa_lane            db240f4 GDS       +29.7  0      +17.9  0        0     2,063     PASS, release
rel_06  soracte_bfa         db240f4 GDS       +27.2  0      +11.2  7        0     12,229    PASS, release
rel_06  soracte_bfa_eco1    db240f4 GDS       +27.2  0      +11.2  n/a      0     12,229    PASS, release
rel_06  bfa_lane_1500       db240f4 GDS       +25.1  0      +6.0   2        0     2,107     PASS, release
rel_06  soracte_bfa_1500    db240f4 GDS       +10.4  0      +11.2  30       0     12,201    PASS, release
lp_01   soracte_bfa_lp      trial   GDS       +22.9  0      +11.1  n/a      n/a   n/a       not run
lp_02   soracte_bfa_lp      trial   GDS       +23.8  0      +11.1  9        0     n/a       FAIL, clocks (part)
lp_03   soracte_bfa_lp      trial   GDS       +13.6  0      +10.0  6        0     n/a       not run
lp_04   soracte_bfa_lp      trial   GDS       +18.6  0      +10.8  8        0     n/a       not run
lp_05   soracte_bfa_lp      trial   GDS       -45.3  -525.0 +10.4  6        n/a   n/a       not run
lp_06   soracte_bfa_lp      0e739b0 GDS       +25.4  0      +10.0  10       0     12,102    PASS
rel_07  bfa_lane            60009ac GDS       +29.7  0      +17.9  0        0     2,063     PASS, release
rel_07  soracte_bfa         60009ac GDS       +27.2  0      +11.2  7        0     12,229    PASS, release
rel_07  soracte_bfa_eco1    60009ac GDS       +27.2  0      +11.2  n/a      0     12,229    PASS, release
rel_07  bfa_lane_1500       60009ac GDS       +25.1  0      +6.0   2        0     2,107     PASS, release
rel_07  soracte_bfa_1500    60009ac GDS       +10.4  0      +11.2  30       0     12,201    PASS, release
rel_07  soracte_bfa_lp      60009ac GDS       +25.4  0      +10.0  10       0     12,102    PASS, release
lpg_01  soracte_bfa_1500_lp trial   final     -15.2  -33.4  +10.5  n/a      n/a   n/a       not run
lpg_02  soracte_bfa_1500_lp trial   GDS       +8.3   0      +4.3   53       0     n/a       not run
lpg_03  soracte_bfa_1500_lp trial   spares    n/a    n/a    n/a    n/a      n/a   n/a       not run
lpg_04  soracte_bfa_1500_lp 1a8d70f GDS       +8.3   0      +4.4   53       0     12,160    PASS
rel_08a all seven           79b9f6d build     n/a    n/a    n/a    n/a      n/a   n/a       not run, disk full
rel_08b bfa_lane            79b9f6d GDS       +29.7  0      +17.9  0        0     2,063     PASS, release
rel_08b bfa_lane_1500       79b9f6d GDS       +25.1  0      +6.0   2        0     2,107     PASS, release
rel_08b soracte_bfa_lp      79b9f6d GDS       n/a    n/a    n/a    10       0     12,102    FAIL, killed
rel_08b soracte_bfa_1500_lp 79b9f6d GDS       n/a    n/a    n/a    53       0     12,160    stopped
rel_08b soracte_bfa_1500    79b9f6d GDS       n/a    n/a    n/a    30       0     12,201    stopped
rel_08  bfa_lane            79b9f6d GDS       +29.7  0      +17.9  0        0     2,063     PASS, release
rel_08  bfa_lane_1500       79b9f6d GDS       +25.1  0      +6.0   2        0     2,107     PASS, release
rel_08  soracte_bfa_lp      79b9f6d GDS       +25.4  0      +10.0  10       0     12,102    PASS, release
rel_08  soracte_bfa_1500_lp 79b9f6d GDS       +8.3   0      +4.4   53       0     12,160    PASS, release
rel_08  soracte_bfa_1500    79b9f6d GDS       +10.4  0      +11.2  30       0     12,201    PASS, release
rel_08  soracte_bfa_eco1    79b9f6d GDS       +27.2  0      +11.2  n/a      0     12,229    PASS, release
rel_08  soracte_bfa         79b9f6d GDS       +27.2  0      +11.2  7        0     12,229    PASS, release
an_01   soracte_bfa         6ef52bf GDS       +16.1  0      +10.3  39       0     12,121    PASS
an_01   soracte_bfa_1500    6ef52bf GDS       +24.7  0      +4.8   89       0     n/a       FAIL, killed
an_01   soracte_bfa_1500_lp 6ef52bf GDS       +8.7   0      +5.8   78       0     n/a       FAIL, killed
an_01   soracte_bfa_lp      6ef52bf final     -25.5  n/a    n/a    n/a      n/a   n/a       not run
an_02   soracte_bfa_lp      trial   GDS       +17.7  0      +0.2   80       0     n/a       FAIL, slack (only)
an_03   soracte_bfa_lp      0e5c8c2 GDS       +17.3  0      +4.0   80       0     12,082    PASS
rel_09  bfa_lane            1612dce GDS       +29.7  0      +17.9  0        0     2,063     PASS, release
rel_09  bfa_lane_1500       1612dce GDS       +25.1  0      +6.0   2        0     2,107     PASS, release
rel_09  soracte_bfa_1500_lp 1612dce GDS       +10.0  0      +6.2   78       0     12,101    PASS, release
rel_09  soracte_bfa_lp      1612dce GDS       +17.3  0      +4.0   80       0     12,082    PASS, release
rel_09  soracte_bfa_1500    1612dce GDS       +24.3  0      +5.5   89       0     12,189    FAIL, record
rel_09  soracte_bfa         1612dce GDS       +16.1  0      +10.3  39       0     12,121    PASS, release
an_04   soracte_bfa_lp      b1debdb GDS       +17.3  0      +4.0   80       0     12,082    PASS
rel_10  bfa_lane            f133909 GDS       +29.7  0      +17.9  0        0     2,063     PASS, release
rel_10  bfa_lane_1500       f133909 GDS       +25.1  0      +6.0   2        0     2,107     PASS, release
rel_10  soracte_bfa_1500_lp f133909 GDS       +10.0  0      +6.2   78       0     12,101    PASS, release
rel_10  soracte_bfa_lp      f133909 GDS       +17.3  0      +4.0   80       0     12,082    PASS, release
rel_10  soracte_bfa_1500    f133909 GDS       +24.3  0      +5.5   89       0     12,189    PASS, release
rel_10  soracte_bfa         f133909 GDS       +16.1  0      +10.3  39       0     12,121    PASS, release
======= =================== ======= ========= ====== ====== ====== ======== ===== ========= ===================

Rows ``eco1_a`` to ``eco1_02`` are revision 1, the metal-only change of release 1.2's top
(``eco1.rst``). Their slacks up to ``eco1_c`` are the flow's final report, and the area is
release 1.2's, since no cell changes. ``eco1_a`` and ``eco1_b`` are the two ways of routing the
changed nets, judged by the ``frozen`` check alone with every layer listed, which fails on the
layers that a change routes on by design; ``eco1_b`` is kept. ``eco1_c`` held the routers to M2
to M5 and failed. ``eco1_t`` is the trial with the used flops renamed, which passed ``frozen``
and ``equiv`` but added and removed two cells. ``eco1_01`` is the whole sign-off run, which
failed only ``levels`` for want of the lane's own run in that build; ``eco1_02`` is the
same run after the lane's, and passed. Rows ``rel_05`` are the release run of release 1.3 (``release_05.rst``), which judged
the lane, release 1.2's top and revision 1 with the release bars.

Records: ``lane_01.rst``, ``lane_02.rst``, ``lane_04.rst`` to ``lane_06.rst`` and ``top_01.rst``
to ``top_11.rst`` for the rows; lane run 07 is recorded in ``top_11.rst``. Rows ``lane_06`` and
``top_09`` judge the layout of release 1.1 again, with the spare flops under the ``frozen``
check's ``except`` list, and both pass. Rows ``top_10a`` to ``top_10d`` are the attempts on the
top's setup margin (``top_10.rst``): ``top_10a`` and ``top_10d`` were judged by sign-off's
``slack`` check alone, ``top_10c`` by the flow's figures alone, and the settings of ``top_10c``
and ``top_10d``, which were not kept, are given in that record. Rows ``lane_07`` and ``top_11``
are the layout of release 1.2, and ``release_04.rst`` records its release run, rows
``rel_04``: the same commands as for release 1.1 on a clean checkout of ``4f3be6c``, which
rebuilt that layout byte for byte and passed the release bars at both levels. Rows ``rel_04b`` judge the same layout, built from ``8ef6d57``, again with the release bars on version 1.6d of the sign-off command (``release_04.rst``). Rows ``lane_05`` and ``top_08`` are the layout of release 1.1,
with spare cells at both levels and the notch blockages at the notch edges; their only open
item is the ``frozen`` check's ``clock_tree`` item, a fault of the tool that
``signoff/pending`` lists. ``release_01.rst`` records ``make signoff`` on a clean checkout of ``fdf3bc9``,
which rebuilt the layout of ``137e717`` and passed. ``release_02.rst`` records release 1.0:
``make signoff`` with the release bars and ``make handoff`` on a clean checkout of ``2fa4e5b``,
which rebuilt the layout of lane run 04 and top run 07 and passed at both levels.
``release_03.rst`` records release 1.1, rows ``rel_03``: the same commands on a clean checkout
of ``58ee1c6``, which rebuilt the layout of lane run 05 and top run 08 byte for byte; with the
release bars the tool row of the ``frozen`` check fails both levels, and every other check
passed. ``drc_draws.rst`` records the ten draws of the DRC deck's windows over that layout, and
``liberty_views.rst`` the cause and fix of the Liberty read-back's failure on that layout.
``extraction.rst`` compares the flow's parasitics of that layout with sign-off's, endpoint by
endpoint, and traces the top's 10 ps between the flow's report and sign-off. Lane run 03
judged the lane GDS of commit ``137e717``, which has the layout of lane run 02, and gave the
same figures. Row ``top_03b`` is the layout of commit ``8df7f3c``, which lifted the lanes 2 um
off the embedding band and added the hold ECO on the routed database; its commit message
carries its figures and it has no record of its own.

The top's synthesized cell count rose from 52,126 in top run 06 to 52,349 in top run 07 with
the same RTL, constraints and sign-off configuration. Sign-off's ``size`` check counts the
flow's netlist and synthesizes nothing itself, and the flow's synthesis of the top reads the
lane's slow timing view, which changed when ``d96d5ec`` laid the lane out again. Clean builds
of ``137e717`` and ``d96d5ec`` (``make PNR_THREADS=4``, then ``signoff run
signoff/soracte_bfa.toml --only size``) gave 52,126 and 52,349, and with the lane's views
swapped between the two builds each top synthesis gave the other commit's netlist byte for
byte. Synthesis repeats exactly on the same inputs. The record "Synthesized cell count of the
top" holds the runs and shows how far the count moves with the view.

The rows ``gl_01`` to ``gl_06`` and ``gt_01`` to ``gt_06`` are the closure trials of the speed
grade 1500 (record "Speed grade 1500: closure"). Trials ran on working trees before the grade's
settings were committed, so their commit reads ``trial``; ``gl_05`` and ``gt_06`` are the kept
settings of ``8e5dd8b`` and carry sign-off's figures. A trial routed only to global route gives
the flow's slack there. ``gl_06`` kept ``gl_05``'s lane for the top and tried one more lane
setting, which the record describes.

The rows ``lp_01`` to ``lp_06`` are the layout trials of the low-power top (record "Low-power
top: layout trials"). Trials ran on working trees, so their commit reads ``trial``; ``lp_06``
is the kept layout of ``0e739b0`` and carries sign-off's figures. ``lp_02`` was judged by
sign-off's ``power``, ``ir``, ``slack``, ``clocks`` and ``electrical`` checks alone and failed
only the port skew at SS. ``lp_05`` stopped on its negative slack at the final stage.
Rows ``rel_07`` are release run 07 of release 1.5 (``release_07.rst``), which judged all six
configurations with the release bars; its first start, stopped while building, gave no row.

The rows ``lpg_01`` to ``lpg_04`` are the layout trials of the low-power grade top (record
"Low-power grade: layout trials"). ``lpg_01`` stopped on its negative slack at the final stage,
and both runs of ``lpg_03`` stopped at the spare stage, which found no room for a flop by the
west edge. ``lpg_04`` is the kept layout of ``1a8d70f`` and carries sign-off's figures.
Rows ``rel_08a``, ``rel_08b`` and ``rel_08`` are the three starts of release run 08
(``release_08.rst``): the first stopped in its build when the disk filled, the second lost the
low-power top's run to the out-of-memory handler and was stopped, and the third passed.


The rows ``an_01`` to ``an_03`` are the layouts of the AXI reset repair on the restored notch
(record "AXI reset repair and restored notch: layout runs"). ``an_01`` of the low-power top
stopped on its negative slack at the final stage; ``an_02`` of it failed hold at FF in
sign-off's timing alone (``--only slack``), by 1.25 ps. The lanes were laid out again with the
same result byte for byte and recorded again unchanged. The recording runs of the two grade
tops (``an_01``, flow figures in their rows) were killed by the out-of-memory handler when
release run 09 started beside them; release run 09 (``release`` rows, record "AXI reset repair
and restored notch: layout runs") judged those layouts. ``an_04`` routes one SRAM clock net of
the low-power top again in its routed ECO; release run 10 judged every configuration again,
the low-power top on ``an_04`` and the others on layouts byte for byte those of release run
09.
