Lane with the clock tree by script, routed
==========================================

Two builds of the lane with the clock tree of ``harq_lane_cts_3.rst`` went
through routing in build folder ``build_11``, stage by stage from the
placement. Neither reached a final lane: the first was stopped after a fix
stage that made the clock worse, and the second stopped in its fix stage. The
top was routed only in trials, on lane views written from the repair stage.

First build: one clock pin 0.120 um wide
----------------------------------------

Scripts of commit 10fe892. The route took 19 minutes of detailed routing and
ended with 0 violations. The repair stage read::

   clock SS late: 243.5 to 338.6 ps at the registers
   clock path slew SS: 71.2 ps at clkbuf_trunk_4_7/A
   slack SS: setup WNS 10.5 ps, TNS 0.0 ps, hold WNS 14.1 ps, TNS 0.0 ps
   slack FF: setup WNS 140.5 ps, TNS 0.0 ps, hold WNS 3.0 ps, TNS 0.0 ps

The placement estimate had been 263.4 to 323.9 ps. Two things widened it. The
branch from ``clkbuf_trunk_3_3`` (in a bank channel at 129, 58 um) to
``clkbuf_trunk_4_7`` (in the next channel at 171, 82 um) is routed around the
banks, reached its buffer with 71 ps of slew, and everything below it arrived
about 30 ps late. And banks 5, 6 and 7 arrived at 244 to 246 ps, 20 ps before
the registers' mean, since their feeds had been chosen on placement estimates.

Commit fb639e7 let the fix stage move each bank feed to the trunk buffer whose
routed arrival fit best. The change stage then routed the moved feeds from
sources farther away: bank 6's feed reached its buffer with 186 ps of slew, and setup fell to -17.2 ps at SS and hold to -9.0 ps at FF, because the
stage's timing fixes had been judged before the feeds moved. Commit 086aeee
took the move out again and chooses feeds at the clock tree stage from sources
within 60 um, with BUFx16f feeds.

A top routed on lane views of this build stopped in pin access::

   [ERROR DRT-0073] No access point for u_lane1/clk (harq_lane).
   [ERROR DRT-0073] No access point for u_lane0/clk (harq_lane).

A small design of one lane and one driver showed why: the router reached an M5
macro pin of one track (0.024 um) and none of 0.048, 0.072 or 0.120 um,
whatever the obstructions around it. The pin became two strips of one track
joined by an M4 bar (``harq_clock_pin_2.rst``), which the same test reached in
all four orientations.

Second build: the pin of two strips
-----------------------------------

Scripts of commits f0b4e98 to 00a9d7f. The bar drawn in the floorplan as a
special wire of the ``clk`` net left that net without global routing, and the
route stage stopped on ANT-0008. With the bar added after the detailed route
(``flow/clock_pin_bridge.tcl``) the route ended with 0 violations. The clock
tree stage gave 263.2 to 320.0 ps late at SS, 3,149 hold buffers and setup
-2.5 ps, close to the first build's 263.4 to 323.9 ps and 3,081.

The repair stage then crashed OpenSTA twice, in ``Path::prevArc`` and in
``PathExpanded::expand``, while reading hold paths after its setup swaps. The
flavour swaps had changed cells while the timer's list of paths was still being
read. Commit 00a9d7f collects the cells of all failing paths before it swaps
any, and the repair stage passed::

   clock SS late: 252.8 to 350.1 ps at the registers
   clock path slew SS: 75.5 ps at clkbuf_u_banks.u_bank2.u_ram/A
   slack SS: setup WNS 3.3 ps, TNS 0.0 ps, hold WNS 33.6 ps, TNS 0.0 ps
   slack FF: setup WNS 170.3 ps, TNS 0.0 ps, hold WNS -2.7 ps, TNS -2.7 ps

The banks arrived at 252.8 to 295.4 ps against a mean of 258.5 ps, and the
latest registers (350.1 ps) were again those below a branch into the bank
channels (``clkbuf_trunk_4_6`` to ``clkbuf_trunk_7_52``).

The fix stage stopped::

   [ERROR DRT-1231] Pin u_readout.entry_data\[371\]$_DFF_P_/SE does not have access point
   change: 324 router violations, 0 nets without wiring, 2 drivers not reaching their loads
   open: clk (partial)

Commit a5895ea then had the change stage set special wiring of signal nets
aside for its route and put it back after. The stage ran again on the same
repaired lane and ended the same way, with the same 324 violations and::

   change: 3 shapes of special wiring put back on 1 nets
   Found 1 partially unannotated drivers.
    clk
     clkbuf_root/A

Two faults are left. Most of the violations (159 shorts, 119 end-of-line
keep-outs) sit on the nets that the stage routes again, among them the nets of
its three clock slew buffers and of trunk taps near the bank channels, so the
slew buffers' placement in the dense strip is the first suspect. And
extraction does not see the bar: it joins the port to the strip that the
route does not reach, so ``clk``'s driver reaches its load only in part. A bar
of special wiring is not a sound model of the pin for extraction either.

The top on the repaired lane's views
------------------------------------

A trial of the top (scripts of commit 00a9d7f, ``make route-top`` in a
separate build on lane views written from the second build's repair stage)
placed, built its trees and routed with 0 violations, so the top's router
reaches a strip of each lane's pin in all four placements. Its clock stage
balanced the spine on late arrivals::

   spine balance: spine 453.3 to 494.6 ps, lanes 446.1 to 544.4 ps, spread 98.3 ps
   spine balance: 9 delay cells ahead of the spine, spread 98.3 ps

The lanes' window of 98 ps is the lane's own spread after routing, so the skew
across the hierarchy on these views is 98.3 ps, inside 100 ps by 1.7 ps. After
the route the spine's registers read 81.1 to 505.6 ps (``pclk`` registers
included), its worst clock-path slew 61.9 ps at ``clkbuf_trunk_2_0/A`` and its
setup and hold +23.6 and +37.7 ps at SS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Late arrivals at SS (ps)
     - Worst clock-path slew at SS
     - Setup WNS at SS
     - Hold WNS at FF
   * - clock tree, estimate (second build)
     - 263.2 to 320.0
     - 53.1 ps, trunk level 1
     - -2.5 ps
     - +13.9 ps
   * - repair, first build
     - 243.5 to 338.6
     - 71.2 ps, trunk level 4
     - +10.5 ps
     - +3.0 ps
   * - repair, second build
     - 252.8 to 350.1
     - 75.5 ps, bank 2's buffer
     - +3.3 ps
     - -2.7 ps
   * - release 1.0 final, for comparison
     - 270.5 to 420.3 (insertion)
     - 101.6 ps at SS (sign-off run)
     - +11.4 ps
     - +10.3 ps

What is left
------------

Not run: a final lane, its views and sign-off, the top on final views, the
hierarchy and clock-slew checks, and the ECO on the 1.1 lane. The routed lane
of this tree misses the lane's spread budget (about 97 ps late against 90 ps)
and, at its latest register, the 350 ps insertion limit by 0.1 ps. Three things
are open for the next build:

- The clock pin's bar must be drawn so that every routing stage and extraction
  see it, for example as pin shapes of ``clk`` itself. OpenROAD takes an M4
  shape and two V4 cuts as shapes of the pin and writes them into the abstract
  and the DEF, and in the small test design the top's router reached that pin
  in all four orientations. Whether the lane's route, extraction and GDS take
  them so has not been tried. An M4 pin on the south edge, which would need no
  bar, was reached in none of the four.
- The fix stage's violations around its clock slew buffers.
- Branches of the trunk that cross the bank row are routed around the banks and
  come 30 ps late. Their buffers can be placed at the channels' mouths, as the
  bank feeds are, or the early taps delayed on routed arrivals.
- Bank feeds still come 20 to 37 ps off the mean after routing.
