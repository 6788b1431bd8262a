Top route for closure
=====================

The top was built from its floorplan on the final views of lane run 4
(``harq_lane_route_3.rst``), after the lane's repair stage had renamed the nets
that shared a name with an instance, so that every stage from the clock tree
on read the final lane. Its outline grew with the lane to 590.544 x 280.260 um
(165,506 um2 against the 171,000 um2 goal, which sign-off passes). The M7 supply
straps are 0.544 um every 5.4 um instead of 1.088 um every 10.8 um, and scan_en
has the tree by region that the lane uses. The whole top took about 30 minutes
on 8 threads.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (top run 3)
     - This run
   * - Setup and hold, sign-off
     - +2.6 ps at SS, +8.5 ps at FF
     - +24.8 ps, +10.5 ps
   * - Insertion from ``clk``, flat
     - 555.5 ps
     - 555.3 ps
   * - A lane's insertion, flat
     - 399 ps
     - 425.3 ps
   * - Skew across the hierarchy
     - 119.3 ps
     - 114.3 ps
   * - Static IR drop, sign-off
     - 0.48% VDD, 0.52% VSS
     - 3.31% VDD, 3.47% VSS
   * - DRC M7.W.2 markers
     - 102
     - 0; DRC passes (348 of 1,740 windows drawn)
   * - Cells
     - 15,604 (2,399 um2)
     - 15,464 (2,378 um2)

Sign-off passed 22 checks, among them slack in every mode and corner, clocks,
electrical, equivalence, crossings, gate-level simulation and mutants. It
failed on four items with two causes.

The ``clk`` net is open between the port and ``clkbuf_trunk_north``::

   fail opens: 1 of 16412 signal nets open: clk (port clk on M5 at 294.924 280.140 um does not reach clkbuf_trunk_north/A)

In the route stage's database the net runs from the trunk buffer up M5 and over
M6 and M7 to the pin at the die edge. The repair stage inserted six hold
buffers and routed 25 nets again; afterwards the net ends at the trunk buffer.
Neither buffer on the net moved. The stage now keeps unchanged cells locked
around its legalization. Run again on that change (commit a25aa68's repair
stage on the same routed top), it routed 12 nets again instead of 25, and the
final ``clk`` wire still ended at the trunk buffer. So the incremental route
drops the pin's connection by itself, on a net that no edit touched; that is
where the next pass looks.

The static drop is seven times the first pass's, worst inside ``u_lane0`` and
``u_lane3``. The bump points of the new die (``signoff/harq_power.toml``,
regenerated from the grid stage) gave the same 3.31% and 3.47% in a run of the
``ir`` check alone. What is left to separate is the M7 change (same metal, twice
the straps, half the via cuts at each crossing of a lane's M6 pins) against the
wider die.

DRC ran in a run of its own and passed. Not checked in this run: the ``size`` check and the
comparison of the recorded figures were left out of the partial run.
