Frozen design from a clean checkout
===================================

Until this run the frozen design had been built stage by stage, in a build
folder that already held earlier stages. Here ``make signoff`` ran once, as one
command, in a fresh clone of commit b131b29 whose ``build/`` was an empty
folder, on 8 threads. It rebuilt the lane and the top from their sources to
GDS, ran ``signoff run --record`` at both levels and then our own checks.
Commit b131b29 differs from the scripts of the earlier builds (68659a6) only in
``scripts/signoff.sh``, which now runs the lane's sign-off beside the top's
layout and the netlist simulations beside the top's sign-off.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
     - Result
   * - lane to GDS and views (``make kit gds-lane views-lane``)
     - 08:57
     - 12:38
     - pass
   * - lane sign-off, ``signoff run signoff/harq_lane.toml -j 4 --record``
     - 12:38
     - 13:07
     - ``SIGNOFF PASS harq_lane``
   * - top to GDS on the lane's views (``make gds-top``), beside the lane's sign-off
     - 12:38
     - 13:06
     - pass
   * - top sign-off, ``signoff run signoff/harq.toml -j 4 --record``
     - 13:07
     - 13:54
     - ``SIGNOFF PASS harq``
   * - scan shift simulation, 8 lane and 40 top chains (``make scan-shift``)
     - 13:07
     - 13:13
     - pass
   * - four-state reset simulation on the final netlists
     - 13:07
     - 13:08
     - pass
   * - hierarchy checks (``make check-hierarchy``)
     - 13:54
     - 14:09
     - fail on the three open clock targets only
   * - clock-path slew (``make check-clock-slew``)
     - 14:09
     - 14:13
     - fail at the lane only

The lane took 3 h 41 min: synthesis, floorplan, placement and clock tree 21
minutes, global and detailed routing 1 h 51 min (0 violations after the
seventh iteration), repair 3 minutes, the last fixes placed and routed by the
change stage 1 h 22 min, GDS and the three Liberty views 3 minutes.

Repeatability
-------------

Every stage's output matched the earlier build byte for byte where a file has
no date in it: the routed, repaired and final netlists and DEF files, the
router's violation counts at each iteration, the repair's timing reports, the
change stage's list of changed cells, and the lane's Liberty at SS, TT and FF
apart from their date lines. The extracted SPEF files and the GDS differ only
in their date stamps, and the change stage's report only in its run times.
The top's final netlist and DEF match those of top run 6 byte for byte, and
both sign-off runs wrote the same 15 figures into ``runs/signoff.csv`` as the
earlier runs, so the file did not change.

Results
-------

The whole run took 5 h 16 min and ended with::

  signoff frozen: 6 passed, 2 failed (clock_slew hierarchy )

Both levels pass sign-off
(``runs/excerpts/harq_lane_signoff_clean_1.txt``,
``runs/excerpts/harq_signoff_clean_1.txt``)::

  SIGNOFF PASS harq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS harq: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup WNS at SS (sign-off)
     - +11.4 ps
     - +13.5 ps, ``desc_data[66]``
   * - hold WNS at FF (sign-off)
     - +10.3 ps
     - +8.5 ps
   * - static IR drop
     - 0.29% on VDD
     - 1.20% on VDD, 1.38% on VSS
   * - power at TT on the workload
     - 72.8 mW
     - 295.4 mW
   * - flat timing of the top with its four lanes, six sessions
     - in all four placements
     - setup +11.2 ps at SS in ``func``, hold +8.5 ps at FF; every session passes

The two failing steps fail on the targets that ``signoff/pending`` lists, with
the same figures as before: a lane's insertion 425.1 to 425.5 ps from the top's
trunk buffer against 350 ps, skew across the hierarchy 108.1 ps against 100 ps,
and the lane's clock-path slew 101.6 ps at SS (98.2 ps at TT, 102.3 ps at FF)
at leaf buffer and bank feed inputs against 60 ps. The top's own clock-path
pins pass at every corner. Utilization, channels, SLVT share and the lane pins
in all four placements pass.

After the run, ``signoff run signoff/harq_lane.toml --release`` passed on the
same build (``runs/excerpts/harq_lane_release_clean_1.txt``).

Other runs of this pass
-----------------------

While the clean run went on, ``signoff run --release`` ran on the ECO levels in
the earlier build and passed at both (``runs/excerpts/harq_lane_eco_release_1.txt``,
``runs/excerpts/harq_eco_release_1.txt``). ``scripts/handoff.sh`` ran once
outside make on the same build, to try the ECO half that had only been checked
with ``make -n``. Every ECO item passed (sign-off verdicts and inputs, the flat
netlist and SPEF at three corners, the one-corner Liberty sessions, the
standalone SDC of both levels in both modes, the pin order, the ECO database)
but the port budgets, whose ``final.rpt`` only the make rule writes. The
frozen half failed on that build as it should: its top had been rebuilt on the
lane's early abstract by a stray make of the top's stage stamps, and the
script found that ``harq.odb`` was no longer the database that the sign-off
run had judged. ``make ci`` passed in a clean clone of commit 2b216f5 (9 of 9,
15 minutes beside the clean run).

What was not run
----------------

``make signoff-eco`` has not run in this build folder yet, so the ECO design's
figures still come from the stage-by-stage build (ECO run 1). ``signoff run
--release`` at the top and ``make handoff`` were not run on this build. They
ran next, in clean ECO run 1 (``harq_eco_clean_1.rst``).
