ECO design from a clean checkout
================================

Until this run the ECO design had been built stage by stage with the scripts of
commit 68659a6 (``harq_lane_eco_1.rst``). Here ``make signoff-eco`` ran once,
as one command, in a fresh clone of commit 9e08d79 whose ``build/`` held only
the frozen design of clean run 1 (``harq_signoff_clean_1.rst``), on 8 threads.
Every frozen stage's stamp matched its inputs, so no frozen stage ran again,
and the run built the ECO design from the patched sources up: the directed
check of the late change, the ECO synthesis, the netlist patch and its proofs,
the change stage on the frozen routed lane, the timing swaps, the ECO lane's
GDS and views, the ECO top, both ECO sign-off runs with ``--record`` and our
own checks. The ECO scripts of 9e08d79 are those of 68659a6.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
     - Result
   * - late change's directed run on the frozen and the ECO RTL (``make eco-bench-check``)
     - 14:41
     - 14:43
     - pass: fails on the frozen RTL, passes on the ECO RTL
   * - ECO synthesis
     - 14:41
     - 14:42
     - pass
   * - netlist patch: changed registers by proof, their cones, the patched netlist proved against the ECO synthesis
     - 14:42
     - 14:55
     - pass, 128 changed registers, no register differs after the patch
   * - change stage on the frozen routed lane (``flow/change_route.tcl``)
     - 14:55
     - 16:04
     - pass, 0 router violations
   * - timing swaps, GDS, Liberty at SS, TT and FF, [frozen] table
     - 16:04
     - 16:09
     - pass
   * - ECO top: the frozen top's database streamed with the ECO lane
     - 16:09
     - 16:11
     - pass
   * - ``signoff run signoff/harq_lane_eco.toml -j 4 --record``
     - 16:11
     - 16:43
     - ``SIGNOFF PASS harq_lane_eco``
   * - ``signoff run signoff/harq_eco.toml -j 4 --record``
     - 16:43
     - 17:34
     - ``SIGNOFF PASS harq_eco``
   * - hierarchy checks (``make check-hierarchy`` on the ECO outputs)
     - 17:34
     - 17:51
     - fail on the three open clock targets only
   * - clock-path slew (``make check-clock-slew`` on the ECO outputs)
     - 17:51
     - 17:55
     - fail at the lane only, 103.6 ps at SS with 63 pins over 60 ps; the top passes
   * - scan shift simulation and four-state reset simulation on the ECO netlists
     - 17:55
     - 18:02
     - pass: 8 lane and 40 top chains with 0 mismatches; no control output unknown after reset

Repeatability
-------------

The change stage's list of changed cells and its report, the patched netlist,
the ECO lane's final netlist and DEF, its LEF and its Liberty at SS, TT and FF,
the [frozen] table and the ECO top's DEF are byte for byte those of the earlier
build. The ECO lane's SPEF differs only in its date line, and both GDS files
hold the same records apart from the dates in their library and structure
headers. Both sign-off runs wrote the same figures into
``runs/signoff.csv`` as ECO run 1, so the file did not change.

Results
-------

The whole run took 3 h 20 min (14:41 to 18:02) and ended with::

  signoff eco: 6 passed, 2 failed (clock_slew hierarchy)

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design (clean run 1)
     - ECO design (this run)
   * - lane setup WNS at SS, sign-off
     - +11.4 ps
     - +12.0 ps
   * - lane hold WNS at FF, sign-off
     - +10.3 ps
     - +9.2 ps
   * - top setup WNS at SS, sign-off
     - +13.5 ps
     - +13.5 ps
   * - top hold WNS at FF, sign-off
     - +8.5 ps
     - +8.5 ps
   * - flat setup WNS at SS, ``func``
     - +11.2 ps
     - +11.9 ps
   * - flat hold WNS at FF
     - +8.5 ps
     - +8.5 ps
   * - lane cells changed (added, removed, swapped in flavour)
     - none
     - 641, 362, 40 (2.20% of 47,364)
   * - top power, four lanes
     - 295.4 mW
     - 291.6 mW
   * - insertion into a lane, flat, against 350 ps
     - 425.1 to 425.5 ps
     - 427.0 to 427.4 ps
   * - skew across the hierarchy, against 100 ps
     - 108.1 ps
     - 108.6 ps
   * - lane clock-path slew at SS, against 60 ps
     - 101.6 ps
     - 103.6 ps

The excerpts are ``runs/excerpts/harq_lane_eco_signoff_clean_1.txt``,
``runs/excerpts/harq_eco_signoff_clean_1.txt`` and
``runs/excerpts/check_hierarchy_eco_clean_1.txt``. The misses are the frozen
design's three open clock targets, about 2 ps worse because the patch added
loads to the lane's clock-gated C3 registers, and they stay in the pending list.

Release runs
------------

``signoff run --release`` then ran in the same build folder at all four
levels, each with its own ``--out``: ``harq`` 14:42 to 15:34 beside the ECO
run, ``harq_lane_eco`` 16:44 to 17:13, ``harq_eco`` 17:40 to 18:29 beside the hand-off. The
lane's release run on this build had passed before (``harq_signoff_clean_1.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Excerpt
   * - ``harq_lane``
     - ``SIGNOFF PASS``
     - ``runs/excerpts/harq_lane_release_clean_1.txt``
   * - ``harq``
     - ``SIGNOFF PASS``
     - ``runs/excerpts/harq_release_clean_1.txt``
   * - ``harq_lane_eco``
     - ``SIGNOFF PASS``
     - ``runs/excerpts/harq_lane_eco_release_clean_1.txt``
   * - ``harq_eco``
     - ``SIGNOFF PASS``
     - ``runs/excerpts/harq_eco_release_clean_1.txt``

Hand-off
--------

``make handoff`` then ran in a clean checkout of commit 5892f51 on the same
build folder, 17:40 to 18:18. That commit made the routed lane's views the
default of every top target, so that a make of a top target outside ``make
signoff`` no longer rebuilds the top on the lane's early abstract, as had
happened in the earlier build. Commit 5c0a0f7 had put content stamps on the
sign-off configurations, so that a fresh checkout's dates no longer rerun the
sign-off runs. Those stamps were written once in this build folder from the
configurations as they stood, unchanged since b131b29, and dated before the
runs, so make took the clean runs' exports as they were. Every item of
``scripts/handoff.sh`` passed, and it wrote 48 files (1.5 GB in ``frozen/``,
1.8 GB in ``eco/``) with a manifest headed ``commit 5892f51 (working tree
clean)`` (``runs/excerpts/handoff_clean_1.txt``,
``runs/excerpts/handoff_manifest_clean_1.txt``). Each level's standalone SDC, with the
reference register's pin written out, gives the same worst setup and hold
slack in OpenSTA as the SDC that sign-off reads, in both modes of both designs
(the ECO lane in ``func``: +12.0 ps setup and +14.4 ps hold at SS).

Not done here
-------------

The run reused the frozen design of clean run 1 instead of building it again,
as ``make signoff-eco`` does whenever the frozen stamps match. The two runs
together took 8 h 36 min of wall time, on one build folder. ``make handoff`` has
not run from an empty build folder, where it would also build both designs and
run their four sign-off runs; here it found them built and judged.
