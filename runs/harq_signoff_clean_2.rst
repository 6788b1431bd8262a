Release 1.1 from clean checkouts
================================

Release 1.1 had been built stage by stage, in build folders that already held
earlier stages (``harq_lane_route_5.rst``). Here ``make signoff`` and ``make
signoff-eco`` each ran once, as one command, in fresh clones of commit 16b9a60
whose ``build/`` was an empty folder, on 8 threads. The two runs went side by
side in two clones with a build folder each, so ``make signoff-eco`` built the
frozen lane and top for itself before the ECO. Both started at 10:24 UTC.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
     - Result
   * - frozen: lane to GDS and views (``make kit gds-lane views-lane``)
     - 10:24
     - 11:45
     - pass
   * - frozen: lane sign-off, ``signoff run signoff/harq_lane.toml -j 4 --record``
     - 11:45
     - 12:29
     - ``SIGNOFF PASS harq_lane``
   * - frozen: top to GDS on the lane's views (``make gds-top``)
     - 11:45
     - 12:12
     - pass
   * - frozen: top sign-off, ``signoff run signoff/harq.toml -j 4 --record``
     - 12:29
     - 13:39
     - ``SIGNOFF PASS harq``
   * - frozen: scan shift simulation, 8 lane and 40 top chains
     - 12:29
     - 12:41
     - pass
   * - frozen: four-state reset simulation on the final netlists
     - 12:29
     - 12:30
     - pass
   * - frozen: hierarchy checks (``make check-hierarchy``)
     - 13:39
     - 14:04
     - pass
   * - frozen: clock-path slew (``make check-clock-slew``)
     - 14:04
     - 14:10
     - pass
   * - ECO: directed run of the late change (``make eco-bench-check``)
     - 10:24
     - 10:26
     - pass: fails on the frozen RTL, passes on the ECO RTL
   * - ECO: frozen lane, ECO lane and its views, frozen top, ECO top (``make kit eco-lane eco-top``)
     - 10:24
     - 12:52
     - pass
   * - ECO: lane sign-off, ``signoff run signoff/harq_lane_eco.toml -j 4 --record``
     - 12:52
     - 13:34
     - ``SIGNOFF PASS harq_lane_eco``
   * - ECO: top sign-off, ``signoff run signoff/harq_eco.toml -j 4 --record``
     - 13:34
     - 14:42
     - ``SIGNOFF PASS harq_eco``
   * - ECO: hierarchy checks
     - 14:42
     - 14:59
     - pass
   * - ECO: clock-path slew
     - 14:59
     - 15:03
     - pass
   * - ECO: scan shift and four-state reset simulations
     - 15:03
     - 15:11
     - pass

In the ECO run the frozen lane was done at 11:40, the ECO lane's patch, change
stage and views at 12:21, the frozen top at 12:51 and the ECO top's stream at
12:52. The two runs shared 15 cores, so each step took longer than it would
alone. The frozen lane took 81 minutes: synthesis, floorplan, placement and
clock tree 16 minutes, routing 37, repair 4 and the fix stage 19, against
1 h 51 min of routing and 1 h 22 min of fix stage in release 1.0.

Repeatability
-------------

The lane's placed database of both runs is byte for byte that of builds 12
and 13, and its clock tree and final databases those of build 13, which ran
stage by stage with the same scripts. The two runs' final lane and top
databases are equal to each other. The top's final database is that of build
12, and the ECO lane's final database that of build 13. The ECO lane's
[frozen] table matches the committed one (sign-off's ``rebuilt`` check), so
the figures of ``harq_lane_route_5.rst``, its table of the lane before and
after the redesign included, hold for release 1.1 as built here.

Results
-------

``make signoff`` took 3 h 46 min and ``make signoff-eco`` 4 h 47 min, and they
ended with::

  signoff frozen: 8 passed, 0 failed
  signoff eco: 8 passed, 0 failed

All four sign-off runs end in ``SIGNOFF PASS``
(``runs/excerpts/harq_lane_signoff_clean_2.txt``,
``runs/excerpts/harq_signoff_clean_2.txt``,
``runs/excerpts/harq_lane_eco_signoff_clean_2.txt``,
``runs/excerpts/harq_eco_signoff_clean_2.txt``)::

  SIGNOFF PASS harq_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS harq: 29 passed; not applicable: lock, frozen, antenna, faults, record
  SIGNOFF PASS harq_lane_eco: 29 passed; not applicable: lock, antenna, levels, faults, record
  SIGNOFF PASS harq_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen lane
     - Frozen top
     - ECO lane
     - ECO top
   * - setup WNS at SS (sign-off)
     - +12.3 ps
     - +18.5 ps, ``llr_valid`` to a clock gate part's enable
     - +10.0 ps
     - +18.5 ps, the same path
   * - hold WNS at FF (sign-off)
     - +10.5 ps
     - +11.3 ps
     - +10.5 ps
     - +11.3 ps
   * - static IR drop, VDD and VSS
     - 0.22%, 0.23%
     - 1.25%, 1.44%
     - 0.22%, 0.23%
     - 1.23%, 1.42%
   * - power at TT on the workload
     - 75.6 mW
     - 306.9 mW
     - 74.8 mW
     - 303.5 mW
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 30 of 30, 19 of 20

Our own checks of both designs (``runs/excerpts/check_hierarchy_clean_2.txt``,
``runs/excerpts/check_clock_slew_clean_2.txt``,
``runs/excerpts/check_hierarchy_eco_clean_2.txt``,
``runs/excerpts/check_clock_slew_eco_clean_2.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Specification
     - Frozen
     - ECO
   * - a lane's insertion at SS, flat from the top's pair buffer, all four placements
     - 350 ps
     - 317.3 ps (317.4 ps in ``u_lane1``)
     - 317.9 ps
   * - latest register from ``clk`` at SS
     - 600 ps
     - 501.9 ps
     - 501.9 ps
   * - skew across the hierarchy at SS
     - 100 ps
     - 78.5 ps
     - 78.8 ps
   * - worst clock-path pin, flat, SS (TT, FF)
     - 60 ps
     - 56.9 ps (54.0, 53.5) at ``clkbuf_trunk_2_0/A``
     - the same
   * - worst clock-path pin, the lane alone, SS
     - 60 ps
     - 52.7 ps at a clock gate part's clock pin
     - 53.3 ps
   * - flat timing, setup at SS and hold at FF in ``func``
     - 0 ps
     - +12.3 ps, +8.2 ps
     - +10.0 ps, +7.8 ps
   * - flat timing, all six sessions (two modes, three corners)
     - pass
     - pass
     - pass

Utilization (53.3%), channels (6.0 to 6.2 um), SLVT share (0.1% in both lanes),
the lane pins in all four placements and the scan shift and four-state reset
simulations pass in both designs. These are the figures that build 12 gave
(``harq_lane_route_5.rst``), apart from the ECO design, which had not been
through our checks before.

The clean clones sat in the cache folder, where no locked copy of the limits
lies beside the checkout, so the sign-off runs under ``--record`` report
``lock`` as not applicable. The release runs below ran from checkouts beside
the locked copy, on the same build folders, and pass ``lock``.

Release runs
------------

``signoff run --release`` ran at each level on the build folder of its design,
each with its own ``--out``, from a checkout of 16b9a60 holding the figures
that the ``--record`` runs had written.

.. list-table::
   :header-rows: 1

   * - Level
     - Start and end (UTC)
     - Verdict
     - Excerpt
   * - ``harq_lane``
     - 12:39 to 13:22
     - ``SIGNOFF PASS``
     - ``runs/excerpts/harq_lane_release_clean_2.txt``
   * - ``harq``
     - 13:41 to 14:46
     - ``SIGNOFF PASS``
     - ``runs/excerpts/harq_release_clean_2.txt``
   * - ``harq_lane_eco``
     - 13:37 to 14:20
     - ``SIGNOFF PASS``
     - ``runs/excerpts/harq_lane_eco_release_clean_2.txt``
   * - ``harq_eco``
     - 14:45 to 15:34
     - ``SIGNOFF PASS``
     - ``runs/excerpts/harq_eco_release_clean_2.txt``

Hand-off
--------

``make handoff`` needs both designs and all four sign-off runs in one build
folder. The ECO design of the second folder (``build/eco`` but for our own
checks' outputs, and the two ECO sign-off runs) was therefore copied into the
first with its dates kept, after a check that the frozen lane's and top's
final databases of the two folders were equal. ``scripts/signoff.sh`` writes
no stamps of the sign-off configurations, so they were written into the
folder by the make recipe's own command from the configurations, unchanged
since 16b9a60, and dated at the start of each design's runs, so that make took
the clean runs' exports as they were. ``make handoff`` then ran in a clean
checkout of commit 39f1fb3 from 14:47 to 15:22. Make ran only the ECO lane's
final report and ``scripts/handoff.sh``, whose every item passed. It wrote 48
files, 1.5 GB in ``frozen/`` and 1.7 GB in ``eco/``, with a manifest headed
``commit 39f1fb3 (working tree clean)`` (``runs/excerpts/handoff_clean_2.txt``,
``runs/excerpts/handoff_manifest_clean_2.txt``). ``make picture`` drew the
layout picture in the ECO run's folder.

What was not run
----------------

The two clean runs shared the machine with each other, with the release runs
and with ``make ci``, so their times are not those of one run alone. ``make
signoff-eco`` ran on a build folder of its own rather than on the build folder
of ``make signoff``. Its frozen lane and top were equal to those of ``make
signoff`` byte for byte, but the frozen design's sign-off runs exist only in
the first folder, and the hand-off had to join the two (section Hand-off).
``scripts/signoff.sh`` runs the sign-off command directly rather than through
the make rules of the hand-off, so it writes no stamps of the sign-off
configurations, and the stamps had to be written by hand before ``make
handoff``, as for release 1.0.

The ECO lane's mutant run leaves survivor 21 among all mutants, which sets
bit 3 of a completion-list entry's erased count when its command starts. It
survived the ECO lane's sign-off of release 1.0 as well and was not listed
then. No test has been added for it. The lane's late spread stays 4.2 ps past
its budget (``harq_lane_route_5.rst``).
