First routed top
================

The top was taken through its clock trees, routing, repair and GDS on the
views of the first routed lane (the lane's second sign-off record), while the
lane itself was routed again. These runs tried out the top's stages. Their
figures hold for those lane views only, and the top is built again on the
final lane.

Clock trees
-----------

The first tree put the spine's root behind a chain of delay buffers found by
name, and the chain took only one of the clock net's loads. Spine registers then
sat up to 580 ps apart (setup -582 ps, hold -649 ps on scan inputs), and hold
repair ran away. The chain now carries every load of ``clk`` except the trunk.

The second tree's slew repair put a buffer at the centre of each lane for the
lane's clock pin, which the legalizer moved far away (360 ps of slew at
``u_lane3/clk``, and hold at FF -113.5 ps at ``dec0_ready``). A macro's clock pin
now counts at the pin itself, and the slew repair runs before the spine is
balanced to the lanes::

    spine balance: spine mean 257.8 ps, lanes' registers 485.2 ps, 0 delay buffers
    ...
    spine balance: spine mean 467.8 ps, lanes' registers 469.3 ps, 8 delay buffers

Routing and repair
------------------

Global routing ended without overflow at 7.7% of the resources, and detailed
routing with 0 violations. The first route left hold at FF 0.1 ps short at
``dec2_ready`` and one port buffer input at 350 ps of slew. The top now has the
same repair stage as the lane, on the extracted wires, which routed 106 nets
again and left every corner met.

.. list-table::
   :header-rows: 1

   * - Figure
     - After routing
     - After repair
   * - Setup WNS at SS (ps)
     - +34.7
     - +15.0 (sign-off +34.0)
   * - Hold WNS at FF (ps)
     - +0.6
     - +10.6 (sign-off +8.2)
   * - Spine registers' mean arrival at SS (ps)
     - 465
     - 464.8
   * - Worst clock pin slew at TT (ps)
     - 47.2
     - 48.9
   * - Static IR drop, VDD
     - 4.9% (first grid)
     - 4.1% (M7 and mesh straps widened)

A partial sign-off of this top (every check but the bench, coverage, mutants,
gate simulation and DRC) passed placement, routing, grid, LVS, crossings,
equivalence, RTL, structure, slack, clocks and electrical. It failed the IR
drop (4.10% against 1.5%), the lane abstract (made with the lane's early
abstract, not its final one) and levels, since the lane is not signed off.
The drop sits inside the lanes, where the whole lane current reaches the top's
M7 straps through the lanes' M6 pins. Doubling the M7 strap width and taking
the mesh straps from 1.6 to 2 um (the layers' widest) brought only 4.9% to 4.1%,
so the rest of the drop is not in the mesh's width. That is open.
