Lane clock pin of two strips: floorplan and pin checks
======================================================

Commit 086aeee replaced the lane's 0.120 um ``clk`` pin, on which OpenROAD's
detailed router found no access point, with one pin of two M5 strips of one
track each at the south edge (x = 156.732 and 156.804 um), joined inside the
lane by an M4 bar and two VIA45. The checks of f98d7c8 still asked for one
shape. On the databases of this run the lane check refused the pin, and the pin
order, which ``make ci-top`` writes before the top check, stopped::

    FAIL  clk has 2 pin shapes
    Error: pin_order.tcl, 78 pin_order: clk has 2 shapes, one expected
    FAIL  harq_lane database: clk has 2 pin shapes, one expected

The top's floorplan and the clock items of the top check passed, but for the
wrong reason. They judged the bounding box of both strips, 0.096 um wide, which
covers two whole top M5 track wires in every copy although its middle is empty::

    floorplan: u_lane2 clk on M5 from x = 427.680 to 427.776 um at y = 143.040 um, 2 whole top M5 tracks

Commit 284ea3c checks the strips one by one. In the lane database
(``scripts/lane_clock_pin.tcl``, used by the lane check and the hierarchy
check), ``clk`` must be one pin of exactly two M5 shapes of one track's width
at the south edge, one centred on a lane M5 track and one half a pitch off it.
A special wire of the ``clk`` net must hold an M4 shape across both strips and
a V4 cut inside each strip and the bar. The top's floorplan and the top check
take each strip where it lands, and ask for two strips half a pitch apart with
one centred on a top M5 track. The pin order now has one line a shape, with a
track index of N.5 for a shape half a pitch off the lane's tracks, and the top
check compares every shape with it. The hierarchy check also compares the
abstract with the lane database shape by shape instead of by bounding box.

.. list-table::
   :header-rows: 1

   * - Check, on the databases of this run
     - Scripts of 086aeee
     - Scripts of 284ea3c
   * - ``scripts/check_floorplan.tcl``, placed lane
     - 1 failed (2 pin shapes)
     - pass, strips at 156.732 and 156.804 um, bar from 156.709 to 156.827 um at y = 0.108 um with V4 under 2 of 2 strips
   * - ``scripts/pin_order.tcl``, lane floorplan
     - stops (2 shapes)
     - 463 shapes of 462 pins
   * - ``flow/floorplan_top.tcl``
     - passes on the bounding box
     - one strip on a top track in each copy: 162.780 um west, 427.692 um east
   * - ``scripts/check_floorplan_top.tcl``, placed top
     - not reached in CI (pin order)
     - 65 of 65 pass
   * - ``scripts/check_hierarchy.tcl``, lane pin items
     - 1 failed (2 pin shapes)
     - 6 lane pin items, 16 placement lines and 49 other items of the top check pass

Bad inputs
----------

Two cases in ``tests/cases`` were sourced into the lane's floorplan and placed
databases. ``lane_clock_pin_one_strip.tcl`` removes the strip half a pitch off
the lane's tracks, so the pin left lands on a top track in the R0 and MX copies
only. ``lane_clock_pin_no_bridge.tcl`` removes the special wires of the ``clk``
net and leaves both strips. For the one-strip case the abstract and the pin
order were written from the edited floorplan, and the top's floorplan was run
on that abstract. The placed top of this run was written as DEF and read back
over the edited abstract for the top check and the hierarchy check. Read back
over the good abstract, the same DEF passes all 65 items of the top check. The
bridge is not in the abstract (the abstract from the no-bridge floorplan is
identical to the good one), so that case concerns the lane database alone.

Lane check, one strip, then no bridge::

    FAIL  clk: 1 pin of 1 shapes, M5 strips 0.024 um wide at the south edge on a lane M5 track at x = 156.732 um and none half a pitch off it
    FAIL  clk bridge in a special wire of the clk net: 1 strips to join

    pass  clk: 1 pin of 2 shapes, M5 strips 0.024 um wide at the south edge on a lane M5 track at x = 156.732 um and half a pitch off it at x = 156.804 um
    FAIL  clk bridge in a special wire of the clk net: no M4 shape across both strips

Top floorplan and top check, one strip::

    floorplan: u_lane2 clk M5 strips at x = 427.764 um at y = 143.040 um, on a top M5 track: none
    floorplan: u_lane3 clk M5 strips at x = 427.764 um at y = 137.016 um, on a top M5 track: none
    Error: floorplan_top.tcl, 152 floorplan: lane pins off the top's tracks in u_lane0: {clk (1 shapes, 1 M5 strips at the edge, 1 on a top M5 track)}; u_lane1: {clk (1 shapes, 1 M5 strips at the edge, 1 on a top M5 track)}; u_lane2: {clk (1 shapes, 1 M5 strips at the edge, 0 on a top M5 track)}; u_lane3: {clk (1 shapes, 1 M5 strips at the edge, 0 on a top M5 track)}

    FAIL  u_lane2 MY: clk 1 shapes, 1 M5 strips 0.024 um wide at the lane's south edge at y = 143.040 um, x = 427.764 um, no pair, on a top M5 track: none
    FAIL  u_lane3 R180: clk 1 shapes, 1 M5 strips 0.024 um wide at the lane's south edge at y = 137.016 um, x = 427.764 um, no pair, on a top M5 track: none
    FAIL  u_lane2 MY: 462 pins against the pin order, 1 misplaced {clk (no shape over a whole M5 track wire of the top)}
    FAIL  u_lane3 R180: 462 pins against the pin order, 1 misplaced {clk (no shape over a whole M5 track wire of the top)}

The R0 and MX clock items fail too, since they ask for two strips, but they
show the strip left on a top track at 162.780 um. The pin order of the edited
lane has the one strip, so the R0 and MX copies match it.

Hierarchy check, one strip (lane items and the east copies) and no bridge::

    FAIL  harq_lane database: clk: 1 pin of 1 shapes, M5 strips 0.024 um wide at the south edge on a lane M5 track at x = 156.732 um and none half a pitch off it
    FAIL  harq_lane database: clk bridge in a special wire of the clk net: 1 strips to join
    FAIL  placement: u_lane2 MY: clk 1 shapes, 1 M5 strips 0.024 um wide at the lane's south edge at y = 143.040 um, x = 427.764 um, no pair, on a top M5 track: none
    FAIL  placement: u_lane3 R180: clk 1 shapes, 1 M5 strips 0.024 um wide at the lane's south edge at y = 137.016 um, x = 427.764 um, no pair, on a top M5 track: none

    FAIL  harq_lane database: clk bridge in a special wire of the clk net: no M4 shape across both strips

.. list-table::
   :header-rows: 1

   * - Check
     - Good pin
     - One strip
     - No bridge
   * - Lane check, placed lane
     - PASS
     - 2 failed
     - 1 failed
   * - Top floorplan
     - passes
     - stops, no top track in ``u_lane2`` and ``u_lane3``
     - not run (same abstract)
   * - Top check, placed top
     - 65 of 65 pass
     - 6 failed
     - not run (same abstract)
   * - Hierarchy check, no flat timing
     - 2 failed (clock items)
     - 9 failed (2 clock items, 7 pin items)
     - 3 failed (2 clock items, bridge)

CI
--

``make ci-lane`` and ``make ci-top`` ran on 4 threads. The lane's synthesis and
floorplan were taken from a build of 086aeee with equal content stamps. The
lane's placement and check, and the top's synthesis, lane views, abstract,
floorplan, grid, placement and check ran here. After the last change to the top's floorplan script, its
floorplan was rerun and gave the same database, so the grid and placement were
not rerun.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Lane placement
     - 5 min 39 s, WNS +41.2 ps, TNS 0.0, utilization 50.9%, both SDCs find every object
   * - Lane check
     - PASS
   * - Top, from lane views to the check
     - 3 min 27 s, WNS +61.1 ps, TNS 0.0, 48 lane pin drivers and 48 repeaters, 2,122 um2 of spine cells
   * - Top check
     - 65 of 65 pass
   * - ``signoff run --early``
     - lane and top: lock, placement, exceptions, constrained and sdc pass (PARTIAL)

Not run
-------

The clock tree, routing and ``make signoff`` were not run, so no router has
reached either strip in this build, and the hierarchy check ran on the placed
lane and the top placed on the early abstract, with no flat timing figures. Its
two clock items therefore failed as not measured. The bridge check has not yet
seen a routed lane, where the bar must survive routing and the fix stage. CI's
function checks and the reset simulation were not run, since no RTL changed.
``make handoff``, which reads the pin order, was not run.

After this run
--------------

In the next lane build the bar, drawn in the floorplan as a special wire of the
``clk`` net, left that net without global routing: the router's guides for
``clk`` were empty and the route stage stopped on
``[ERROR ANT-0008] No detailed or global routing found``. The same global route
on the clock tree stage's database gave ``clk`` six guides once the special
wire was taken off. Commit d7ebc79 therefore adds the bar after the detailed
route (``flow/clock_pin_bridge.tcl``), and commit f0b4e98 holds the placed
lane to the strips alone. The lane check's result on a lane without the bar,
in the table above, is from the scripts of this run. The hierarchy check still
asks the final lane for the bar.
