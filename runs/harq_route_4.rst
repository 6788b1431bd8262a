Top route for closure, second run
=================================

The top was built again on the final lane of ``harq_lane_fix_1.rst``, from the
power grid on, with four changes against the first closure run
(``harq_route_3.rst``). Figures are from sign-off on top run 5 of ``runs/index.rst``
(commit 0ecc9aa). The top took about 35 minutes on 8 threads.

Static drop
-----------

The first closure run dropped 3.31% on VDD and 3.47% on VSS against 1.5%. We
reproduced both figures with OpenROAD's own solver, using the layer resistances,
instance powers and bump points that sign-off reads, and then made one layer at
a time ideal:

.. list-table::
   :header-rows: 1

   * - Layer made ideal
     - VDD drop
   * - none
     - 3.31%
   * - M6
     - 0.54%
   * - M8
     - 2.21%
   * - M7
     - 2.51%
   * - V7 and V8
     - 3.11%
   * - V6
     - 3.26%

Sign-off joins a lane's whole current (104 mA) to each of its 24 M6 pins of a
net at one point on the lane's vertical centre line, and the nearest VDD M7
strap stood 2.43 um from that line on the west lanes. At 1.3 ohm/um of M6 pin
and 3.6 mA, that piece alone cost about 11 mV. The V6 cuts (33,600 a lane and
net) were not the cause. The grid now has VDD and VSS M7 straps in pairs, 0.1 um
apart, every 5.632 um, so that a pair sits on every lane's centre line (the
pitch divides the 304.128 um between the lanes' centres); M8 straps of 1.9 um
that alternate between the nets every 3 um; five M9 straps of each net under a
bump; and a feed point at every crossing of a net's M8 and M9 straps under a
bump (945 for VDD, 798 for VSS). The M7 pairs block 25.0% of the M7 tracks,
against 26.9% before.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - 0.544 um M7 every 5.4 um, two mesh straps a bump
     - 3.31%
     - 3.47%
   * - M7 pairs on the lanes' centre lines, old mesh (own solver)
     - 2.98%
     - 2.91%
   * - M7 pairs, dense M8, five M9 straps a bump (own solver, then sign-off)
     - 1.20%
     - 1.38%

On this run's top, with the lanes' 295.4 mW, sign-off reads 1.2001% on VDD
(8.4 mV at ``u_lane0``) and 1.3824% on VSS (9.68 mV at ``u_lane3``). Sign-off
counts a lane's power only once a passing run of the lane has judged its GDS:
the top's first run on the final lane started before that and read 4.05 mW and
0.46%, which are not figures of the design, so ``power``, ``ir`` and
``levels`` were run again after the lane's passing run. The DRC deck ran on the
new grid in a run of its own and passed.

Other changes
-------------

* The repair stage at the top swaps flavours in the database only, as the
  lane's does. The incremental route of the first closure run had left the
  ``clk`` port unconnected; with no wire changed after the route, routing,
  LVS and parasitics pass. No cell needed a swap (setup +2.5 ps at SS, hold
  +10.9 ps at FF on the flow's extraction).
* Every clock-path pin of the top is held to 55 ps at SS during the tree, not
  only register pins. The trunk of 140 um from the ``clk`` pin to the lanes'
  buffer, which reached 160.6 ps, gets a repeater halfway. A first try at 45 ps
  drew three repeaters in a row ahead of the trunk, because the port's own edge
  is 42 ps, and added 68 ps of insertion; 55 ps leaves the port net alone. The
  spine's delay chain now finds the trunk by walking down to the lanes' net, not
  by the first buffer's name, since a repeater may stand ahead of it.
* Port buffers go back beside their pins after global placement. The placer had
  pulled scan input buffers 140 um from their pins at the north edge into the
  middle of the spine, and three port wires broke the 320 ps slew limit (worst
  347.7 ps at ``input183/A``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First closure run (top run 4)
     - This run
   * - Setup at SS, hold at FF, sign-off
     - +24.8 ps, +10.5 ps
     - +12.7 ps, +10.7 ps
   * - Routing, LVS, parasitics
     - ``clk`` open
     - pass
   * - Static drop, sign-off
     - 3.31% VDD, 3.47% VSS
     - 1.20% VDD, 1.38% VSS
   * - Worst slew at SS, sign-off
     - 303.6 ps
     - 318.8 ps at ``lane_cmd_data[324]``
   * - Clock pin slew at TT, sign-off
     -
     - 52.5 ps
   * - Port skew at SS (clk)
     - passes
     - 34.8 ps (at most 47.05)
   * - Cells, cell area
     - 15,464, 2,378 um2
     - 15,563, 2,390 um2

Flat timing of the four placements has one new miss: in ``func`` at SS two
paths from the top's ``scan_in`` ports to a lane's first chain flop are 29.0 ps
late. With the port buffers at the north edge, a BUFx4 drives 140 um of wire to
the lane pin, and the lane's HB4 hold buffer behind that pin takes 314 ps on the
slow edge; the lane's own run assumes a BUFx4 at the pin. This is open.

The VSS drop keeps 0.12 points of margin; the limit is set by the east lanes,
whose nearest VSS bump edge is 9.3 um from their centre line.
