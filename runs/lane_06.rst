Lane run 06
===========

A whole sign-off run of ``bfa_lane`` on the layout of release 1.1, with the spare flops under
the ``frozen`` check's ``except`` list. The build was made by ``make`` from commit ``143c7f2``,
whose flow equals that of ``58ee1c6``. A build of ``58ee1c6`` made beside it gave the same
DEF, netlist, parasitics and views byte for byte; the two GDS files differ only in their time
stamps, and KLayout's layout comparison finds them equal. The verdict is SIGNOFF PASS.

Change
------

Both ``[frozen]`` tables now carry ``except = ["spare_c*_flop0"]`` with the reason. The
check's ``clock_tree`` item counts an added flop, whatever its clock pin is tied to, and the
command's notes on ECOs ask for such cells under ``except``. The pattern matches the spare
flops and no other cell of either level. ``signoff/pending`` is empty.

Results
-------

``signoff run signoff/bfa_lane.toml -j 6 --record``, 9 minutes beside a layout build. Every
figure equals that of lane run 05 (``runs/signoff.csv`` was written again unchanged)::

    PASS  frozen       6 of 6 items passed, 47 s
    PASS  slack        30 of 30 items passed, 92 s
    PASS  clocks       10 of 10 items passed, 366 s
    PASS  drc          3 of 3 items passed, 525 s
    SIGNOFF PASS bfa_lane: 27 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults, record

Setup +29.7 ps at SS, hold +17.9 ps at FF, 256 cells added and none removed, resized or moved,
76 nets rerouted.
