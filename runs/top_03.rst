Top run 03
==========

Congestion below lane 0, at flow commit ``207e420``.

Changes
-------

- The clock tree of the top gets no non-default rule (``-apply_ndr none``). The double
  spacing of its upper levels took tracks where 111 clock nets of the window store's gated
  branches cross the hot spot. Sign-off does not judge crosstalk, and the clock slew stays
  within its limits.
- A soft placement blockage of 12 um width covers the mouth of each embedding channel, from
  the macros' top edge up to the lanes. The global placement no longer fills the mouths with
  window-store logic, and repair buffers may still use them. A blockage with a density cap
  was tried first and dropped: it also counts the taps in those rows as misplaced.

Results
-------

================ =========== =========== =========== ===================================
figure           top_02      NDR off     + mouths    note
================ =========== =========== =========== ===================================
overflow         172         124         41          tracks, after repair at global route
setup, groute    +13.9       +5.1        +24.0
setup, routed    +27.0       +15.6       +25.3
hold, routed     +1.9        +4.5        0.0
cells            69,810      69,782      69,356
router DRC       0           0           0
================ =========== =========== =========== ===================================

The last 41 tracks lay on the gcells around lane 0's south-east corner, where lane 0's
results (then at its bottom edge next to that corner), its lowest feed pins and the wires
from the south band into the window store meet.
