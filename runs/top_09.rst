Top run 09
==========

A whole sign-off run of ``soracte_bfa`` on the layout of release 1.1, with the spare flops
under the ``frozen`` check's ``except`` list and the lane signed off in lane run 06. The build
is the one of that run, equal to release 1.1's byte for byte (GDS time stamps aside). The
verdict is SIGNOFF PASS, the ``levels`` check included.

Results
-------

``signoff run signoff/soracte_bfa.toml -j 8 --record``, 33 minutes beside other runs. Every
figure equals that of top run 08::

    PASS  frozen       6 of 6 items passed, 278 s
    PASS  slack        36 of 36 items passed, 325 s
    PASS  routing      6 of 6 items passed, 1090 s
    PASS  clocks       16 of 16 items passed, 1220 s
    PASS  ir           2 of 2 items passed, 1475 s
    PASS  drc          3 of 3 items passed, 1999 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS soracte_bfa: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +11.0 ps at SS, hold +8.6 ps at FF, clock skew 51.7 ps, port skew 21.6 ps, 1,312 cells
added and none removed, resized or moved, 447 nets rerouted. The setup margin of this layout is
taken up in top run 10.
