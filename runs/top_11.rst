Top run 11
==========

Whole sign-off runs of ``bfa_lane`` and then ``soracte_bfa`` on the layout of release 1.2:
the prior and current streams' port registers held at their pins through global placement,
the routed ECO repairing hold up to 10 ps and setup up to 30 ps, and every stage's parasitics
from OpenROAD's extractor, as sign-off extracts them. The build was made by ``make`` from
commit ``3349841``; the records and the correlation target that followed it change no layout.
The RTL is that of the freeze at ``c2145c0``. Both verdicts are SIGNOFF PASS.

Changes
-------

The lane's layout is release 1.1's byte for byte: its routed ECO repairs nothing on either
extraction (setup +29.1 ps and hold +17.9 ps on the routed wires). Its GDS is written without
time stamps now, and its views change with the new parasitics, so the top was synthesized
again, with 51,462 cells against 52,349. The top was then placed, routed and given its spares
anew (top run 10 has the attempts that led here). The spare stage let a cluster's flop go up
to 24 um from its grid point, since the rows beside the port registers at the west edge are
full, and put 83 clusters.

Results
-------

``signoff run signoff/bfa_lane.toml -j 6 --record`` (9 minutes) and then
``signoff run signoff/soracte_bfa.toml -j 8 --record`` (31 minutes), beside two DRC draws.
The lane's figures equal those of lane run 06. Figures are in ps unless stated.

============================== =========== =========== =========== =========================
figure                         top_07      top_09      top_11      note
                               (1.0)       (1.1)       (1.2)
============================== =========== =========== =========== =========================
setup, func SS                 +22.6       +11.0       +27.2       ``prior_data[287]`` input
hold, func FF                  +7.9        +8.6        +11.2
clock skew, top registers      33.6        51.7        47.0
port skew                      10.5        21.6        12.2        limit 35.5
clock slew                     24.0        26.0        26.2        limit 60
IR drop, top                   1.71%       1.71%       1.71%       2.18% in sum with the lane
power, workload                164.4 mW    164.2 mW    165.7 mW    an estimate
synthesized cells, top         52,349      52,349      51,462
placed cells, top              69,961      73,007      74,872      1,328 spares
cell area, um2                 11,739      11,994      12,229      144.0 um2 of spares, 1.18%
wire length, um                668,812     680,019     721,516
router violations              0           0           0
DRC, judged rules              0           0           0           default draw of windows
frozen                         n/a         1,312 added 1,328 added 0 removed, resized or moved
============================== =========== =========== =========== =========================

Excerpt::

    PASS  frozen       6 of 6 items passed, 310 s
    PASS  slack        36 of 36 items passed, 362 s
    PASS  routing      6 of 6 items passed, 786 s
    PASS  ir           2 of 2 items passed, 1089 s
    PASS  clocks       16 of 16 items passed, 1190 s
    PASS  mutants      2 of 2 items passed, 1520 s
    PASS  drc          3 of 3 items passed, 1853 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS soracte_bfa: 30 passed; not applicable: antenna, rebuilt, faults, record

The port skew is back near release 1.0's. Its farthest register at SS is now in the window
store (``low_word[21]`` of quad 1, 12.2 ps after the mean), where release 1.1 had the prior
stream's ``port_valid`` 20.8 ps after it. The top registers' clock skew stays 13 ps above
release 1.0's: the latest registers are the window store's words behind their clock gates,
which the tree builder balances against the free branches only coarsely, and bounding the
tree's skew (top run 10, attempt 3) did not narrow the spread.

Flat timing (``make flat-timing``, on the flow's parasitics, which are now sign-off's) gives
+24.7 ps setup at SS on ``prior_data[190]`` and +11.2 ps hold at FF, against +24.6 and +8.4 in
release 1.0. ``make clock-skew`` gives ``core_clk`` 1.7 ps before ``axi_clk`` at SS and 4.5 ps
after it at FF.

Correlation
-----------

``make slack-correlation`` compares, on sign-off's 20 worst setup and 20 worst hold endpoints
of each level, the flow's final report and OpenROAD on the flow's parasitics with sign-off.
OpenROAD on the flow's parasitics gives sign-off's slack to 0.0 ps at both levels. The flow's
final slack is within 3.0 ps at the lane (2.97 ps, at ``g_dot[2].u_dot.product[7][15]``) and
0.3 ps at the top, against an aim of 3 ps; at the lane the layout tool adds a delay on gates
with two inputs on one net that sign-off does not count (record "Extraction against sign-off").
