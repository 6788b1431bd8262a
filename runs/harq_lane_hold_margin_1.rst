Hold margins of the clock tree and route stages
===============================================

The lane repairs hold four times. The clock tree stage repairs to 15 ps on
placement estimates and the route stage to 15 ps on global-route estimates.
The repair and fix stages then repair to 10 ps on extracted wires, which
leaves room for the top's flat hold, 2.3 ps below the lane's own. Those last
two stay at 10 ps. The 15 ps of the first two stages was never derived. This
record measures, for every endpoint, how far each stage's estimate sits from
the routed wires of the same tree, and proposes the margins from that.

Nothing in the layout was changed and no make target was run. The databases
are clean run 3's (commit 0ea52bb, the record "Release 1.2 from one clean
checkout"): ``harq_lane/place``, ``cts``, ``route`` and ``final``, and the
sign-off run's extraction of the final lane, ``SS.spef``, ``TT.spef`` and
``FF.spef`` under ``signoff/harq_lane/parasitics``. With ``B`` the build folder
of clean run 3 and ``OUT`` a scratch folder, from the repository's root:

.. code-block:: sh

   # clock tree stage, 2 min on 2 threads
   HOLD_STAGE=cts HOLD_PREVIOUS_DB=$B/harq_lane/place/harq_lane.odb \
     HOLD_STAGE_DB=$B/harq_lane/cts/harq_lane.odb HOLD_FINAL_DB=$B/harq_lane/final/harq_lane.odb \
     HOLD_SPEF_DIR=$B/signoff/harq_lane/parasitics HOLD_OUT=$OUT/cts FLOW_HOME=/opt/orfs/flow THREADS=2 \
     openroad -no_splash -no_init -threads 2 -exit scripts/hold_margin.tcl

   # route stage, 2 min on 1 thread
   HOLD_STAGE=route HOLD_PREVIOUS_DB=$B/harq_lane/cts/harq_lane.odb \
     HOLD_STAGE_DB=$B/harq_lane/route/harq_lane.odb HOLD_FINAL_DB=$B/harq_lane/final/harq_lane.odb \
     HOLD_SPEF_DIR=$B/signoff/harq_lane/parasitics HOLD_OUT=$OUT/route FLOW_HOME=/opt/orfs/flow THREADS=1 \
     openroad -no_splash -no_init -threads 1 -exit scripts/hold_margin.tcl

Method
------

``scripts/hold_margin.tcl`` starts one OpenROAD session for each database,
since a session holds one. Both sides use the corners of
``flow/corners.tcl`` and the functional SDC, with ``scan_en`` released after
the SDC as the repairs have it. Each side writes every endpoint (register D,
SI and SE pins, clock gate inputs, bank pins and output ports) with its worst
hold slack over SS, TT and FF.

* Clock tree stage. The stage's database on placement estimates, with the
  clock wires estimated as M5 as ``flow/cts_lane.tcl`` sets them, and the SDC
  read after the estimate as in that stage.
* Route stage. The global route is not kept, but the routed database still
  holds the global router's guides on all 47,249 routed nets, and
  ``estimate_parasitics -global_routing`` rebuilds the estimate from them. The
  SDC is read before the estimate as in ``flow/route_lane.tcl``.
* Routed side. The final database with the sign-off SPEF at each corner,
  read after the SDC as ``flow/report_final.tcl`` does.

The script checks that each estimate is the stage's own. On the clock tree
stage's database the worst endpoint reads 13.7 ps with 14 endpoints under
15 ps, as the stage's report reads at FF (``cts.rpt``, 13.7 ps). On the route
stage's database the worst reads 15.0 ps and no endpoint is under 15 ps,
which is what the route stage's repair to 15 ps left on its global route.

Endpoints are matched by name. All 31,715 match on both sides and all are
constrained. The trees are not quite the same, so we compare the stage's
netlist, as nearly as the paths show it:

* Route database against final. The fix stage added two delay cells
  (``fix_hold_0`` and ``fix_hold_1``) and the repair stage changed no cell.
* Clock tree database against final. The route stage added 130 hold
  buffers, 46 slew buffers and 6 setup buffers, removed one and resized 47
  cells (41 of them to another threshold flavour), and the fix stage added
  its two delay cells. No added or changed cell reaches a clock pin, so the
  clock tree keeps its cells and masters.

The routed slack of an endpoint behind hold cells that later stages added is
read without their delay (the step from the cell's input to its output on
each of the five worst paths at each corner, worst kept). The other 94 added
or changed cells reach 2,265 endpoints, whose routed slack is taken as read.
The same step gives, on the stage's side, each endpoint's slack without the
stage's own hold cells, which is what the margin decides.

Results
-------

Each figure is the routed slack less the estimated slack of one endpoint, in
ps, so a negative figure is an estimate that was optimistic. The band is the
endpoints whose estimated slack is 0 to 20 ps, the ones that a margin decides.
Percentiles are nearest-rank.

.. list-table:: Routed less estimated hold slack, worst over SS, TT and FF (ps)
   :header-rows: 1

   * - Stage and endpoints
     - Count
     - Mean
     - 1%
     - 5%
     - 50%
     - 95%
     - 99%
     - Worst
   * - Clock tree, all
     - 31,715
     - -4.3
     - -29.2
     - -24.0
     - -0.4
     - 7.1
     - 15.4
     - -55.6
   * - Clock tree, band
     - 5,682
     - 0.0
     - -2.6
     - -1.1
     - 0.0
     - 1.2
     - 2.4
     - -30.9
   * - Clock tree, band, D
     - 558
     - 0.2
     - -5.6
     - -2.8
     - 0.1
     - 3.2
     - 7.1
     - -30.9
   * - Clock tree, band, SI
     - 5,120
     - 0.0
     - -1.9
     - -0.9
     - 0.0
     - 1.0
     - 1.6
     - -11.4
   * - Clock tree, band, routed as read
     - 5,682
     - 0.9
     - -2.0
     - -1.0
     - 0.0
     - 1.4
     - 42.7
     - -6.6
   * - Route, all
     - 31,715
     - -3.6
     - -17.1
     - -14.0
     - -1.7
     - 2.5
     - 7.8
     - -43.4
   * - Route, band
     - 5,422
     - -0.4
     - -2.2
     - -1.5
     - -0.4
     - 0.8
     - 2.1
     - -9.6
   * - Route, band, D
     - 556
     - -0.1
     - -5.0
     - -2.6
     - -0.2
     - 3.0
     - 6.3
     - -9.6
   * - Route, band, SI
     - 4,855
     - -0.4
     - -1.8
     - -1.4
     - -0.5
     - 0.5
     - 1.1
     - -7.1

The band holds four bank pins at the clock tree stage and 11 at the route
stage, and no SE pin, clock gate input or port. The wide spread over all
endpoints comes from the SE pins, whose paths run down the ``scan_en`` tree
with more than 200 ps of slack: 6,159 of their 9,489 read more than 10 ps
less routed than on placement estimates. Scan steps (SI) are estimated
closely at both stages, and the D paths carry the tail: of the band's D
endpoints more than 3 ps optimistic, 19 of 25 at the clock tree stage and 16 of
22 at the route stage are in the combine pipeline.

The worst in the clock tree stage's band is ``u_combine.c5_data[127]/D``,
18.5 ps on placement estimates and -12.4 ps routed without the route stage's
buffer (62.7 ps with it), so that stage's repair caught it. The route stage's
worst is ``u_combine.c3_request[103]/D``, 15.2 ps on the global route and
5.7 ps routed without ``fix_hold_0``. The fix stage's log read that endpoint
at 7.3 ps on the flow's own extraction before inserting the cell, and
``c5_data[111]/D`` at 9.8 ps where we read 8.3 ps, so our slack without a
cell sits about 1.6 ps below the fix stage's figure on these two endpoints.

Proposed margins
----------------

An endpoint repaired to a margin M on a stage's estimate ends routed at M plus
its difference. For 99% of the band to end at or above the repair stage's
10 ps, M is 10 ps less the band's 1% point, rounded up to a whole ps.

.. list-table:: Margins and the hold cells that they imply
   :header-rows: 1

   * - Figure
     - Clock tree stage
     - Route stage
   * - 1% point of the band
     - -2.6 ps
     - -2.2 ps
   * - Proposed margin
     - 13 ps
     - 13 ps
   * - Band endpoints that would read under 10 ps routed, at 13 ps and at 15 ps
     - 44 and 14 of 5,682
     - 27 and 5 of 5,422
   * - Hold cells that the stage inserted
     - 3,162
     - 130
   * - Endpoints behind them
     - 3,424
     - 135
   * - Of those, with 13 to 15 ps of estimated slack without the stage's cells
     - 1,480
     - 69

The last row is the script's measure of the cells saved. Each of those
endpoints has one of the stage's cells on its worst path and needs none at
13 ps, so about 1,480 HB4xp67 fewer at the clock tree stage (151 um2) and 69
fewer at the route stage. A cell that serves two such endpoints is counted
twice. The endpoints that end under 10 ps are left for the repair and fix
stages, 30 more than at 15 ps from the clock tree stage and 22 more from the
route stage.

The sentences for the stages' comments:

* Clock tree stage: "Hold is repaired to 13 ps on placement estimates. On
  clean run 3, 99% of the endpoints within 20 ps of hold slack read at most
  2.6 ps less on the sign-off extraction of the final lane, so 13 ps leaves
  them at the repair stage's 10 ps."
* Route stage: "Hold is repaired to 13 ps on global-route estimates. On clean
  run 3, 99% of the endpoints within 20 ps of hold slack read at most 2.2 ps
  less on the sign-off extraction of the final lane, so 13 ps leaves them at
  the repair stage's 10 ps."

Checks seen to fail
-------------------

The script stops before reading anything when an input is missing: with a
clock tree database path that did not exist it ended with ``hold_margin:
cannot read .../harq_lane/cts/no_such.odb`` and exit status 1. Given a
database with no guides as the route stage's (the clock tree stage's), the
estimate session stopped with ``the route stage's global route cannot be
rebuilt from the guides`` and the script with exit status 1. Both are in
``runs/excerpts/hold_margin_clean_3.txt`` with the two reports.

Not run or checked
------------------

* No stage was rerun at 13 ps. The saved cells and the endpoints left to the
  repair stage are estimates from one build's slacks, and a lane built at
  13 ps would place and route differently.
* The slack without a hold cell takes out the cell's own delay and keeps its
  wires and the load that it puts on its driver. It was compared with a
  timer figure only at the two fix-stage endpoints above, where it reads
  about 1.6 ps lower on a different extraction.
* The 2,265 endpoints reached by the route stage's other buffers and resized
  cells are compared as read.
* Endpoints were compared on the worst slack over the three corners, not
  corner by corner, and in ``func`` only.
* Only the lane of clean run 3 was measured. The top's flat hold and the
  four placements were not timed.
