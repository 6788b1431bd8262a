Top clock trunk on wide wires
=============================

The SDC of each mode limits the slew on every clock-path pin to 60 ps
(``set_max_transition -clock_path``). On the top of commit 48c3db7,
``make check-clock-slew`` and ``make check-hierarchy`` found one pin over it in
both modes (``runs/excerpts/check_hierarchy_48c3db7.txt``)::

    FAIL  clock pin slew func_SS 61.8 ps at clkbuf_trunk_2_0/A, limit 60 ps
    PASS  clock pin slew func_TT 58.5 ps at clkbuf_trunk_2_0/A, limit 60 ps
    PASS  clock pin slew func_FF 57.8 ps at clkbuf_trunk_2_0/A, limit 60 ps

``clkbuf_trunk_2_0`` sits at the far end of a 70 um step of the spine's trunk
(``clknet_trunk_1_0``, from ``clkbuf_trunk_1_0`` down the spine), and the steps
of the lanes' trunk down the spine and along the middle channel are as long.
The slew at the pin hardly moves with the corner, so it comes from the wire
and not the driver. A trial top routed on placed-lane views (the same trunk,
not a build of any commit) gave 25.4 ps at the driver's output and 60.7 ps at
the far end; with the driver swapped to SLVT in static timing the far end
still saw 59.0 ps. A faster driver leaves no margin. A
repeater halfway would add a cell's delay to one branch of a balanced tree.

The fix
-------

From commit 21a7628, ``flow/route_top.tcl`` gives a non-default rule, ahead of
global route, to the root net and every net driven by a trunk buffer whose
pins span 40 um or more. In the build of 21a7628 these are nine nets:
``clk_root`` (71.6 um), ``clknet_trunk_1_0`` (70.8), ``clknet_trunk_1_1``
(44.5), ``clknet_trunk_2_0`` (51.8), ``clknet_trunk_north`` (64.3),
``clknet_trunk_spine`` (71.1), ``clknet_trunk_lanes`` (132.5),
``clknet_trunk_west`` (66.9) and ``clknet_trunk_east`` (65.6). The rule holds
M1 to M3, which only reach the pins, at the default width and spacing.

A first build had twice the default width and spacing on M4 to M7. It routed
with no violation and brought the worst clock-path slew to 41.8 ps at SS, but
the sign-off command's deck refused it: ``rule/M4.W.3`` (26 markers) and
``rule/M5.W.3`` (2 markers), since the kit allows no width on M4 to M7 that is
an even multiple of the minimum. The rule now has three times the width and
twice the spacing. That build is commit 21a7628: the lane stages of the head
(build 5 of ``runs/harq_lane_route_6.rst``) and the top from synthesis to
GDS, 8 threads, then both sign-off runs, the ECO lane and the frozen top
streamed with it, and the own checks.

.. list-table:: Top, slew at SS in ``func`` (``make check-clock-slew``)
   :header-rows: 1

   * - Pin
     - Twice the width (first build)
     - Three times the width (21a7628)
   * - ``clkbuf_trunk_2_0/A``, worst pin
     - 41.8 ps
     - 41.3 ps
   * - ``clkbuf_trunk_1_0/A``
     - 39.1 ps
     - 38.3 ps
   * - ``clkbuf_trunk_lanes/A``
     - 40.8 ps
     - 37.4 ps
   * - ``clkbuf_trunk_east/A``
     - 36.7 ps
     - 38.8 ps
   * - Sign-off ``drc``
     - fails (M4.W.3, M5.W.3)
     - passes

The worst pin of 21a7628 is 38.8 ps at TT and 38.6 ps at FF, and the same in
``shift``; the ECO design, whose top is the same database, gives the same
figures (``runs/excerpts/check_clock_slew_21a7628.txt``,
``runs/excerpts/check_clock_slew_eco_21a7628.txt``). The wider wire's extra
capacitance takes back most of what the third width gives in resistance, so
three times the width is only 0.5 ps better than twice at the worst pin.

What else moved
---------------

The top's other wires were routed again with the trunk, so the sign-off
figures of the top moved as well (``runs/excerpts/harq_signoff_21a7628.txt``):

- Setup at SS misses by 3.0 ps on 4 of 7,695 endpoints, from
  ``desc_data[57]`` to ``desc_buffered_data[57]`` (48c3db7: -12.3 ps on 15,
  from ``desc_data[77]``). The ECO top shows the same. The top's own repair
  report gave +7.7 ps at SS on the flow's extraction.
- Hold at FF +7.1 ps, power 210.8 mW, static drop 0.85% on VDD and 0.98% on
  VSS.
- Flat timing (``make check-hierarchy``) meets setup by 10.9 ps at SS and hold
  by 1.6 ps at FF in both modes (48c3db7: -2.4 ps and -2.6 ps). The skew
  across the hierarchy is 89.0 ps against 100 ps (48c3db7: 90.8 ps), and the
  latest insertion from ``clk`` 509.9 ps against 600 ps
  (``runs/excerpts/check_hierarchy_21a7628.txt``). In the ECO design flat
  timing meets setup by 15.4 ps at SS and hold by 0.9 ps at FF, with 88.0 ps
  of skew (``runs/excerpts/check_hierarchy_eco_21a7628.txt``). In both designs
  the check fails only on the lane's late arrivals, which this change does
  not touch.

The layout picture ``doc/harq_layout.png`` was not drawn again for this build.
