Top level through global placement
==================================

The first run of the top took the spine's RTL through synthesis (the lanes as
hardened blocks), the floorplan with the four lane placements, the M7 to M9
grid and global placement with repair, on the lane's early abstract and on
Liberty views written from the placed lane at SS, TT and FF.

On an earlier spine RTL the status merger missed setup by 162 ps before repair.
Timing repair at placement (LVT and RVT only, SLVT kept for after the clock
tree) took it to -0.06 ps, so ``flow/place_top.tcl`` now repairs. The lane's
Liberty views first gave every arc about 600 ps too little, because a model
written before the lane's clock tree carries the clock pin's ideal tree path,
which OpenSTA subtracted at the top's ideal clock::

    lane output arcs: -387 ps at the top (views with the tree path groups)

``flow/lane_views.tcl`` drops those two path groups for views written before
the lane's tree. Views written after the tree must keep them.

.. list-table::
   :header-rows: 1

   * - Figure (func, SS, estimated parasitics, ideal clocks)
     - Value
   * - Setup WNS / TNS
     - -3.6 ps / -28.6 ps
   * - Worst path
     - ``u_setup.command[23]`` to ``u_setup.command[166]``, 17 stages
   * - Hold WNS before the clock tree (func, shift)
     - -6.6 ps, -6.9 ps
   * - Spine cells, area
     - 13,912 cells, 2,137 um2 (LVT 32%, no SLVT)
   * - Scan
     - chains 32 to 38 on ``clk`` (453 or 454 flops), chain 39 on ``pclk`` (52)
   * - Port paths, worst slack
     - ``stat_ready`` 162, descriptor 180, LLR 229, status out 207, decoder out 257, decoder in 272 ps

``signoff run --early`` on the placed database passed lock, placement (taps),
constrained, exceptions and sdc in both modes. The clock tree, routing, the
grid's drop and the decks were not run.
