Lane clock pin on the south edge: floorplan and pin checks
==========================================================

Commit 7ef4310 moved the lane's ``clk`` pin from the east edge to the south
edge, as an M5 shape 0.120 um wide and 0.240 um long centred at x = 156.732 um.
Every floorplan and pin check still asked for all lane signal pins on M4, so
both floorplans of CI failed on it. Run on the databases of this run, the
scripts of 7ef4310 refused the pin in the lane, stopped the top's floorplan
before it wrote its database, and in the top's check found the pin off M4 in
every copy and between the top's M5 tracks in the east ones::

    FAIL  clk on M5 at (156.672, 0.120), wanted M4 on the east edge on track
    floorplan: u_lane0 has pins off the M4 tracks: {clk (not on M4)} clk
    FAIL  u_lane2 MY: 462 pins against the pin order, 1 misplaced {clk (between the top's M5 tracks)}

Commit f98d7c8 keeps the old rule for every other pin and holds ``clk`` to M5
on the lane's south edge, centred on a lane M5 track in the lane. In each
placement a whole top M5 track wire (0.024 um wide) must lie inside the pin,
since the MY and R180 copies put the lane's M5 tracks half a pitch off the
top's. The lane's check asks for a whole wire on its own grid and on that grid
shifted by half a pitch. The top's checks read the top's M5 track grid from the
database, and the comparison against the pin order now asks for a whole track
wire too, which for a 0.024 um M4 pin is the same as a centred one. The
hierarchy check reads four placement lines a lane instead of three.

.. list-table::
   :header-rows: 1

   * - Check, on the databases of this run
     - Scripts of 7ef4310
     - Scripts of f98d7c8
   * - ``scripts/check_floorplan.tcl``, placed lane
     - 1 failed (``clk`` not on M4)
     - pass: lane M5 track 3265, 3 whole wires on the lane's grid and 2 half a pitch off
   * - ``flow/floorplan_top.tcl``
     - stops at ``u_lane0``
     - 3, 3, 2 and 2 whole top M5 tracks in ``u_lane0`` to ``u_lane3``
   * - ``scripts/check_floorplan_top.tcl``, placed top
     - 10 failed
     - 65 of 65 pass
   * - ``scripts/check_hierarchy.tcl``, lane pin items
     - not run
     - 4 lane items, 16 placement lines and 49 other items of the top check pass

Bad input
---------

``tests/cases/lane_clock_pin_narrow.tcl`` narrows ``clk`` to 0.048 um on its
own track. That still covers one whole top track in the R0 and MX copies, but
none in the MY and R180 copies. We sourced it into the lane's floorplan and
placed databases, and wrote the abstract and the pin order from the edited
floorplan. The top's floorplan was run on that abstract. For the two checks
that read a placed top, the placed top of this run was written as DEF and read
back over the edited abstract. The same DEF read over the good abstract passes
all 65 items of the top check, so the round trip adds no failure. Every check
failed on the pin, and on nothing else apart from the hierarchy check's two
clock items, which had no flat timing figures to read::

    FAIL  clk 0.048 um wide covers 1 whole M5 track wires on the lane's grid and 0 half a pitch off it

    floorplan: u_lane2 clk on M5 from x = 427.740 to 427.788 um at y = 143.040 um, 0 whole top M5 tracks
    Error: floorplan_top.tcl, 137 floorplan: u_lane2 has pins off the top's tracks: {clk (on M5, covers 0 top M5 tracks)}

    FAIL  u_lane2 MY: clk on M5 at the lane's south edge at y = 143.040 um, x = 427.740 to 427.788 um, 0 whole top M5 track wires
    FAIL  u_lane3 R180: clk on M5 at the lane's south edge at y = 137.016 um, x = 427.740 to 427.788 um, 0 whole top M5 track wires
    FAIL  u_lane2 MY: 462 pins against the pin order, 1 misplaced {clk (covers no whole M5 track wire of the top)}
    FAIL  u_lane3 R180: 462 pins against the pin order, 1 misplaced {clk (covers no whole M5 track wire of the top)}

    FAIL  harq_lane database: clk on M5 at the south edge, x = 156.708 to 156.756 um, centred on a lane M5 track, 1 whole M5 track wires on the lane's grid and 0 half a pitch off it
    FAIL  placement: u_lane2 MY: clk on M5 at the lane's south edge at y = 143.040 um, x = 427.740 to 427.788 um, 0 whole top M5 track wires
    FAIL  placement: u_lane3 R180: clk on M5 at the lane's south edge at y = 137.016 um, x = 427.740 to 427.788 um, 0 whole top M5 track wires

The ``u_lane0`` and ``u_lane1`` lines pass with one whole track, as they
should.

CI floorplans
-------------

``make ci-lane`` and ``make ci-top`` ran on 4 threads, the top on the lane's
early abstract. Nothing in the top's floorplan or placement had to change. The
top's M5 strap pairs in the middle channels leave the pin columns free: the
west pins are 0.48 um from the VSS strap at x = 163.320 um, and the east pins
0.096 um from the one at x = 427.920 um, where the two covered tracks
(427.740 and 427.788 um) keep at least 0.120 um from it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Lane placement
     - 5 min 26 s, WNS +30.8 ps, TNS 0.0, utilization 50.9%, both SDCs find every object
   * - Lane check
     - PASS
   * - Top placement
     - WNS +50.3 ps, TNS 0.0, 48 lane pin drivers and 48 repeaters, 2,122 um2 of spine cells
   * - Top check
     - 65 of 65 pass
   * - ``signoff run --early``
     - lane and top: lock, placement, exceptions, constrained and sdc pass (PARTIAL)

Not run
-------

The clock tree, routing and ``make signoff`` were not run, so the moved pin has
no routed lane, lane views or flat timing yet. ``check_hierarchy.tcl`` ran on
the placed lane and the top placed on the early abstract, with no flat timing
figures, so its two clock items failed as not measured. CI's function checks
and the reset simulation were not run, since no RTL changed. In the abstract the
M1 to M6 obstructions now reach y = 0, because the pin extends the lane's shapes
to the south edge, and the M5 obstruction covers ``clk`` as the M4 one covers
the M4 pins. No router has reached the M5 pin through it yet.
