Release run 08
==============

``make signoff SIGNOFF_RELEASE=1``, then ``make handoff`` with no grade or variant, with
``GRADE=1500``, with ``VARIANT=lp`` and with both, on a fresh clone of commit ``79b9f6d``,
release 1.6, with the locked limits beside the clone from the start, an empty build folder and
an empty home folder. ``make signoff`` builds all seven configurations two layouts at a time,
judges both lanes side by side, then the five tops two at a time with 7 of the default 14
cores each, and runs each configuration's simulations, proofs and project checks on its own
run folder (scripts/signoff_all.sh). Three starts were made. The first two failed for causes
outside the procedure, and the third is the release run.

Starts
------

- Start 1 (13:46): the build phase stopped after 11 minutes when the disk filled, while
  revision 1's final database was written. Older release and CI builds and the DRC draws of
  releases 1.3 and 1.4 in the main build had left too little room for a second full build and
  its run folders. They were removed, since their figures are in their records.
- Start 2 (14:05): the build rebuilt all seven layouts byte for byte, and both lanes passed.
  In the second phase the low-power top's sign-off run was killed by the kernel's
  out-of-memory handler 12 minutes in (6.9 GB resident). Five DRC draws at low priority
  beside the run (record "DRC draws") held about 12 GB, and the two tops' runs about 29 GB of
  the machine's 47 GB. The run was stopped with the draws.
- Start 3 (14:41) ran alone, with one DRC draw beside it that the kernel would stop first.
  ``make signoff`` exited 0 after 150 minutes (14:41 to 17:11) with ``signoff_all: every
  configuration gave SIGNOFF PASS and every check passed``, and the four hand-offs read back
  on every step (17:11 to 17:19).

Verdicts
--------

All seven are signed off with the release bars, nothing open and ``signoff/pending`` empty::

    SIGNOFF PASS bfa_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS bfa_lane_1500: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS soracte_bfa_lp: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS soracte_bfa_1500_lp: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS soracte_bfa_1500: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS soracte_bfa_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS soracte_bfa: 31 passed; not applicable: antenna, rebuilt, faults
    scan shift, reset, equivalence, macro clock (RTL and routed netlist) and every project
    check of each configuration: PASS (35 items with the seven runs)

The lock check passed at every configuration. The low-power grade top's figures equal those
of its record run lpg_04: setup +8.3 ps, hold +29.3 ps at SS and +4.4 ps at FF, port skew
15.3 ps, IR drop 1.76%, power 142.5 mW against the goal of 148.8 mW.

Timing of start 3
-----------------

=================================== ========= ========================================
phase                               minutes   note
=================================== ========= ========================================
build, two layouts at a time        11        all seven from the committed files
both lanes, side by side            8.5       490 and 501 s at ``-j 7``
``soracte_bfa_1500_lp`` and ``_lp`` 49        37 minutes each, then checks (10 minutes)
``soracte_bfa_1500`` and ``_eco1``  44        37 minutes each, then checks (4 to 6)
``soracte_bfa``                     36        31 minutes alone, then checks
whole ``make signoff``              150       exit 0
=================================== ========= ========================================

The run took 150 minutes against the aim of two hours. The last top ran alone at 7 cores, and
each top's own checks held its slot for 4 to 10 minutes before the next top started.

Layouts
-------

The rebuilt final DEF, GDS, routed netlist and SPEF of all seven configurations are equal
byte for byte to those of the main build: the six released ones to release 1.5's and the
low-power grade top's to its sign-off run lpg_04. The release bars compared every recorded
figure with ``runs/signoff.csv`` (16 of 16 at each configuration that has them) and each one
equalled it.

Not run here: DRC draws beyond each sign-off run's own (record "DRC draws"), the hand-off's
own fault runs (``make handoff-faults``, run in CI on revision 1's collection), ``make
eco1-endpoints`` and release 1.2's slack correlation.
