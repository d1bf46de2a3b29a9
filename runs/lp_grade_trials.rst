Low-power grade: layout trials
==============================

The low-power grade top ``soracte_bfa_1500_lp`` is revision 1 with the macro clock gates patch at
666 ps, laid out anew around the grade's lane on release 1.2's floorplan, macro placement and
pins (specification, Low-power speed grade). Its flow reads the grade's settings and then the
low-power top's, so the SRAM gates, their tap buffers and the taps chosen by measured lead are
the low-power top's, and the port settings are the grade's. We laid it out four times and
changed in each trial only what its row names.

Each trial is a full flow run to the final stage on 8 threads, about 5 minutes. Slacks are the
flow's, setup at SS and hold at FF in ``func``. Global route (GR) is the flow's estimate after
its repair. Hold buffers are those that the routed ECO added (``make hold-buffers``).

====== ============================================= ============ ============== ============ ========= ====
trial  change                                        GR setup /   final setup    flat setup   ECO hold  kept
                                                     hold (ps)    / hold (ps)    (ps)         buffers
====== ============================================= ============ ============== ============ ========= ====
lpg_01 both settings files and nothing else          -40.0 / -2.7 -15.2 / +10.5  -15.3        4,420     no
lpg_02 lanes' clock pins lag 22 ps at SS (two        -18.0 / 0.0  +8.3 / +4.3    +3.9         4,005     no
       buffers, 29 ps); the prior stream's routed
       ECO hold margin 12 ps lower
lpg_03 lane 0 lags 40 ps (three buffers, 44 ps),     n/a          stopped at     n/a          4,207     no
       ``out_ready`` with the prior stream's margin               the spares
lpg_04 lpg_02's settings in the committed flow       -18.0 / 0.0  +8.3 / +4.3    +3.9         4,005     yes
====== ============================================= ============ ============== ============ ========= ====

Trials
------

- lpg_01 took both settings files as they stand. Synthesis met 666 ps on its own estimate with
  0 ps to spare (53,037 cells). The final stage stopped on -15.2 ps, ``scan_in[3]`` and
  ``scan_in[2]`` into lane 0 at -12.8 and -12.4 ps, and the prior stream's inputs at +0.8 ps
  (-1.5 ps flat). The path delays equalled the grade top's, so the clock was the cause. At
  global route the top's registers arrived at 297.9 ps on average at SS against 275.5 ps in the
  grade's top, while the lanes' clock pins stood within 10 ps of the grade's. The budgets count
  the input delay from the registers' mean arrival, so lane 0's scan inputs lost what the
  registers gained. Lane 0's outputs into the top kept +33.3 ps, and lane 1's +58.9 ps. The
  prior stream's inputs had 32 to 37 ps of hold at FF behind three to five hold buffers each
  (101 ports with three, 173 with four, 169 with five). After the routed ECO, on the routed
  stage's parasitics, where the ECO's new buffers carry no wire, ``prior_data[264]`` showed
  17.6 ps of hold at FF and +37.5 ps of setup at SS. Extracted, it had 33.8 ps of hold and
  +0.8 ps of setup.
- lpg_02 feeds each lane's clock pin through ``BUFx4f`` clock buffers after the tree until it
  arrives at least 22 ps later at SS, two buffers and 29.2 ps at both lanes, and takes the
  prior stream's routed-ECO hold margin 12 ps lower. Lane 0's scan inputs rose to +8.3 ps and
  its outputs to +51.3 ps. The prior stream kept 4.6 ps of hold at
  FF (8.2 ps flat) with two or three buffers, and its setup rose to +17.2 ps.
- lpg_03 gave lane 0 a third buffer (43.8 ps) to bring its scan inputs and the flat path up,
  and in a second run also put ``out_ready``, 32.7 ps of hold at FF and +12.5 ps of setup in
  lpg_02, under the prior stream's margin. Both runs stopped at the spare stage, which found
  no room for a flop within 24 um of (1.58, 141.07). The rows between the west edge and lane 0
  held 1,318 cells within 25 um of the edge against 1,274 in the grade's top.
- lpg_04 is lpg_02's settings in the committed flow (``1a8d70f``) and gave lpg_02's figures to
  the tenth of a picosecond. It is kept.

Sign-off
--------

``signoff run signoff/soracte_bfa_1500_lp.toml -j 8 --record`` on lpg_04, which wrote the
``soracte_bfa_1500_lp`` rows of ``runs/signoff.csv``:

.. code-block:: text

   setup/func/SS pass 0.008269 ns (at least 0), scan_in[2] to g_lane[0].u_lane/scan_in[2]
   hold/func/FF pass 0.004384 ns (at least 0), prior_data[258] to u_loader.port_data[258]$_DFF_P_/D
   port_skew/func/FF/core_clk 0.015294 ns (at most 0.0333), u_dispatch.ready_shift$_DFF_P_/CLK at 0.1519, mean 0.1672; 0 of 794 port registers over
   drop/VDD 1.7634 % (at most 2), 12.3 mV at clkbuf_0__019525_ (62.964, 65.07)
   power total 142.5 mW on the run test=workload,seed=1,verilator+rand+reset+2,verilator+seed+1,period_ns=0.666, mode func, corner TT
   goals power_mw 142.54 (at most 148.8)
   SIGNOFF PASS soracte_bfa_1500_lp: 30 passed; not applicable: antenna, rebuilt, faults, record

``make GRADE=1500 lp-checks`` then passed every project check: flat setup +3.9 ps at SS and
hold +8.2 ps at FF, SLVT 11.5%, L utilization 61.4% at the start and 71.8% routed, IR drop
2.34% over both levels, every SRAM clock pin within 36.7 to 53.3 ps at SS, ``core_clk`` within
3.8 ps of ``axi_clk`` at both corners, spares 1.18% within 13.39 um, the notch free, and the
flow's final slack within 0.2 ps of sign-off's. ``make GRADE=1500 VARIANT=lp dc-gates`` found
12 clock gates of the DC kind among 89, all of them SRAM gates.

Before and after
----------------

Port paths from ``make port-paths`` (worst path of each group, with its hold buffers and the
capture clock's offset from the budgets' mean arrival), SRAM paths from ``make macro-paths``,
both on the flow's parasitics, and the ECO's buffers from ``make hold-buffers``:

=============================================== ========================== ==========================
figure                                          grade top                  low-power grade top
=============================================== ========================== ==========================
prior stream, setup at SS / hold at FF          +18.8 / +17.6 ps           +17.2 / +4.6 ps
  hold buffers, clock offset SS / FF            3, -22.5 / +13.8 ps        3, -12.5 / +22.2 ps
current stream, setup at SS / hold at FF        +28.0 / +21.8 ps           +28.3 / +18.8 ps
``out_ready``, setup at SS / hold at FF         +29.9 / +28.5 ps           +12.5 / +32.7 ps
``core_rst_n``, setup at SS / hold at FF        +46.1 / +25.2 ps           +53.3 / +27.6 ps
AXI4-Lite, setup at SS / hold at FF             +594.2 / +15.8 ps          +583.2 / +15.0 ps
port registers' spread (port skew) SS / FF      20.4 / 20.1 ps             13.4 / 15.3 ps
top registers' mean clock arrival at SS         238.3 ps                   259.7 ps
SRAM clock slew at SS                           54.6 to 81.6 ps            36.7 to 53.3 ps
SRAM lead at FF                                 -10.3 to +32.0 ps          +18.1 to +47.0 ps
SRAM inputs, setup at SS / hold at FF           +130.8 / +17.7 ps          +82.4 / +17.3 ps
hold buffers on each SRAM's worst input paths   1,555                      75
gate enables, setup at SS / hold at FF          no gate                    +123.7 / +113.1 ps
paths into ``ce_q`` and ``mem_ce``, setup at SS +99.9 to +349.0 ps         +176.6 to +333.8 ps
paths into ``ce_q`` and ``mem_ce``, hold at FF  +56.3 to +105.2 ps         +54.0 to +101.9 ps
routed ECO, hold endpoints / buffers            628 / 4,070                574 / 4,005
  on SRAM inputs / port paths / elsewhere       5 / 1,459 / 2,606          0 / 1,623 / 2,382
hold buffers of all stages (SRAM inputs)        13,111 (558)               12,212 (42)
global route overflow                           30 tracks                  53 tracks
=============================================== ========================== ==========================

- The SRAM inputs lost 48 ps of setup at SS, as the plan expected (about +82 ps), and gave up
  almost all of their hold buffers. The worst gate enable, at ``u_gather.u_south.u_cg_b2_s1``
  (an ``ICGx8DC``), has +123.7 ps, below the plan's estimate of about +156 ps and far from
  binding.
- The port paths into lane 0 bind, at +8.3 ps against the grade top's +10.4 ps, within the
  5 ps aim. Flat timing stands at +3.9 ps against the grade's +6.8 ps, 2.9 ps below the aim:
  the same path continues inside lane 0 to a scan flop, where flat timing reads the lane 4.4 ps
  worse than its view. Lane 0's outputs keep +51.3 ps, so more lag would pay, but the third
  buffer crowded the rows by the west edge (lpg_03).
- Port paths gained hold buffers, since lane inputs clocked later need more hold padding, and
  the prior stream gave one up. The ECO's total stays 65 below the grade's.

Power by part
-------------

``make power-parts`` on the grade top's sign-off run and on lpg_04's, against the plan
(specification, Low-power speed grade). Every row lies within 5 mW of the plan.

=============================== ========== ======================== ======
part                            grade top  low-power grade top      plan
=============================== ========== ======================== ======
SRAM clock pins                 80.8 mW    48.2 mW                  48
SRAM fixed power                24.0 mW    24.0 mW                  24.0
lanes                           24.7 mW    24.7 mW                  24.7
the rest of the top             45.6 mW    45.5 mW                  45.5
total                           175.1 mW   142.5 mW                 142.5
=============================== ========== ======================== ======

The rest of the top is 4.0 and 3.7 mW of other SRAM pins and leakage, 7.9 and 8.2 mW of clock
tree and gates (the lane clock buffers included), 17.3 and 17.3 mW of registers, 7.9 and 7.8 mW
of hold and repair buffers, and 8.5 mW of other logic in both.

What was not done
-----------------

- No third attempt at the flat aim was routed beyond lpg_03. A lag between two and three
  buffers, or a lane 0 lag placed away from the west edge, was not tried.
- The ECO still pads the prior stream on parasitics without its own wires. The lower margin
  is a measured correction for this layout, not a model of those wires.
- Trials lpg_01 to lpg_03 were not judged by sign-off; lpg_04 was, with ``--record``. The DRC
  draws beyond the sign-off run's own are in the record "DRC draws".
