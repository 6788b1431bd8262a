First routed lane
=================

The lane was routed for the first time from the clock tree of run E (see the
lane's clock tree record), on the placement of the current RTL. Global routing
on M2 to M6 with the placement's 0.25 layer adjustment ended without overflow
at 22.7% of the resources::

    Total          3309605        751865           22.72%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 533732 um

Two runs stopped before detailed routing. The fill step named only the
first flavour's decap and filler cells, and the placer refused rows that hold
RVT cells (``[ERROR DPL-0050] No fillers found for RVTN.``). Fill now takes the
decap and filler cells of every flavour in the database. Then
``detailed_route -bottom_routing_layer`` is refused by this OpenROAD
(``DRT-0509``); the layers come from ``set_routing_layers`` alone.

Repair at global route brought setup from -54.0 ps back to +5.7 ps at SS, and
the hold repair added 536 buffers, one for almost every one of 570 endpoints
that the global route parasitics had moved under the 10 ps margin. The router
then needed 92 minutes on 6 threads and 23 GB, most of it in its first two
passes::

    [INFO DRT-0199]   Number of violations = 16835.
    [INFO DRT-0199]   Number of violations = 2165.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Fill was placed before detailed routing in this run. The next run placed it
after detailed routing and took 90 minutes and 23 GB again, so fill is not what
holds the router up.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Routed, extracted
   * - Setup WNS at SS (ps)
     - -46.1 (before the route's repair)
     - +8.3
   * - Hold WNS at FF (ps)
     - +14.3
     - -4.2, one endpoint
   * - Registers' mean clock arrival at SS (ps)
     - 345.1
     - 319.9
   * - Worst clock pin slew at TT (ps)
     - 76.5
     - 122.4
   * - Cells (without fill and taps)
     - 51,374
     - 51,525
   * - SLVT share
     - 0.1%
     - 0.2%
   * - Router markers, antenna violations
     -
     - 0, 0

The tree's slew repair in this run put one buffer at the centroid of all slow
pins of a net, which left nets with clock gates 100 um apart as slow as before.
It now places one buffer for each net and 20 um square. The hold miss at FF
is a bank's address input (``combine_read_word[0]`` to
``u_bank7/addr_in[5]``), and route now repairs hold with 15 ps of margin.
