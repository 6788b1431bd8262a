Top route for closure, scan inputs to the lanes
===============================================

Flat timing of top run 5 (``harq_route_4.rst``) failed setup in ``func`` at SS
on two paths from the top's ``scan_in`` ports to the first flop of a lane's
chain. The report of ``scripts/flat_timing.tcl`` showed the whole path:

::

                      376.4  898.6 v input external delay
     1    1.2   16.3    2.6  901.2 v scan_in[24] (in)
     1   30.2   49.3   37.3  938.6 v input194/Y (BUFx4_ASAP7_75t_L)
     1    0.6   41.6  313.8 1252.3 v u_lane3/hold4235/Y (HB4xp67_ASAP7_75t_R)
     1    1.4   15.0   41.0 1293.3 v u_lane3/input4034/Y (BUFx4_ASAP7_75t_L)
     1    1.1   41.1  112.0 1405.3 v u_lane3/hold4236/Y (HB4xp67_ASAP7_75t_R)
                                    ...
                             -29.0   slack (VIOLATED)

The same path in the lane alone, from the lane's 565 ps budget with a BUFx4
driving the pin, gives the first hold buffer 103.5 ps. At the top the port
buffer stands at the north edge, where top run 5 moved every port buffer, and
drives 140 um of wire to the lane pin with nothing between. The slow edge at the
lane pin made the HB4 behind it take 314 ps, wire included.

The top's scan budget is 376.4 ps and the lane's is 565 ps, so the top has
188.6 ps from its port to the lane pin. The fix follows the lane's assumption.
After global placement, ``flow/place_top.tcl`` puts a BUFx4 just outside the
lane beside every lane pin that a port buffer more than 40 um away serves, in
either direction, and a repeater for every further 80 um between the two. That
gave 64 pin drivers and 64 repeaters, all on the 32 lane ``scan_in`` and 32 lane
``scan_out`` nets. A first try with the pin drivers alone passed by only 0.7 ps,
since the unbuffered 140 um from the port buffer to the pin driver took 161 ps
and delivered the input 16 ps past the lane's budget.

.. list-table::
   :header-rows: 1

   * - Flat timing, ``func``
     - Top run 5
     - Pin drivers only
     - Pin drivers and repeaters
   * - Setup at SS
     - -29.0 ps (``scan_in[24]``)
     - +0.7 ps (``scan_in[13]``)
     - +11.2 ps (inside ``u_lane3``)
   * - Hold at FF
     - +10.3 ps
     - not run
     - +8.5 ps
   * - Skew at SS
     - 108.2 ps
     - 114.8 ps
     - 108.1 ps

The two right-hand columns were measured with the top flow's own extraction
(``harq.spef`` of the repair stage) in place of sign-off's parasitics, on the
lane of lane run 5. The top took 28 minutes from synthesis to its final
database on 8 threads. Its own slack report gives +1.5 ps of setup at SS on a
``desc_data`` input path through two hold buffers, against +11.2 ps in top
run 5, and hold +8.5 ps at FF.
