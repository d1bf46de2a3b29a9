Runs
====

Each row is a complete layout of a level. Slacks are sign-off's, in ps. ``signoff.csv`` holds
the main figures of the last whole sign-off run of each level, as that run wrote them.

======= ========= ======= ======= ====== ======== ====== ====== =====================
run     level     RTL     flow    cells  area um2 setup  hold   sign-off
======= ========= ======= ======= ====== ======== ====== ====== =====================
lane_01 bfa_lane  585a69c 538e73c 13,831 2,059    +27.7  +14.1  FAIL on gatesim alone
======= ========= ======= ======= ====== ======== ====== ====== =====================
