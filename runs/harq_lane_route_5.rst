Lane with the clock pin's bar in the pin, routed to a final lane
================================================================

This build took the three faults that ``harq_lane_route_4.rst`` left open: the
fix stage's router violations, the clock pin's bar that extraction did not see,
and the trunk branches that came 30 ps late through the bank channels. It ran
in build folder ``build_12``, stage by stage from the floorplan, on 8 threads.

The fix stage's violations
--------------------------

The 324 violations of the last fix stage were not at its new cells. They stood
in bands one gcell wide along x = 103.7 and 107.7 um and around the cells that
the stage swapped to SLVT, on nets that the stage had not changed. The log
shows where they came from::

    Completing 30% with 324 violations.
    [ERROR DRT-1231] Pin u_readout.entry_data\[371\]$_DFF_P_/SE does not have access point
    detailed route, attempt 1: scan_en_leaf_109_net is routed again, ...
    Start 0th optimization iteration.
        Completing 10% with 324 violations.

The first pass stopped on DRT-1231 after it had already written wiring, and
every later pass began with the same 324 violations and ended with them. The
retry in the same session cannot mend what the stopped pass left. The pin's M2
shape spans 67.819 to 68.858 um, its access point is at 67.833 um, and the
scan-enable wire met the pin at 67.830 um, on a gcell line. The change stage
rerouted only nets that met a pin on a tile edge more than 250 nm from its
access point, and this one was 3 nm from it. Commit 6be18b1 drops the distance,
so every net that meets a pin on a gcell line loses its wires (125 nets on the
repaired lane of the last build, against 16).

The clock pin's bar
-------------------

Extraction read ``clk`` as partly unannotated because the bar was special
wiring, which it does not see. With the bar and cuts made shapes of the pin, a
test on the last build's routed lane showed extraction starting the net at the
pin's first shape::

    [WARNING RCX-0114] Net 38573 clk does not start from an iterm or a bterm.

A new shape goes to the head of the pin's list, so the first shape was a cut.
With the strip on the lane's own track made last, so that it is first, the
same test found ``clk`` fully annotated, with the special wiring of the bar
added after the route as well. The floorplan now draws the pin that way. KLayout
streams pin shapes on pin and label datatypes only (M4 and M5 on datatype 251,
the V4 cuts on 2), so this build's route stage still drew the same bar and
cuts as special wiring of ``clk``, meant for the layout. They never reached it
(section The layout of the pin), and commit 1e7c1ea removed them.

The lane's check and the pin order follow the pin of five shapes. On the
floorplan of this build::

    pass  clk: 1 pin of 5 shapes, M5 strips 0.024 um wide at the south edge on a lane M5 track at x = 156.732 um and half a pitch off it at x = 156.804 um
    pass  clk bar in shapes of the pin: M4 from x = 156.709 to 156.827 um at y = 0.108 um, V4 cuts under 2 of 2 strips

The two cases in ``tests/cases`` fail it::

    FAIL  clk: 1 pin of 4 shapes, M5 strips 0.024 um wide at the south edge on a lane M5 track at x = 156.732 um and none half a pitch off it
    FAIL  clk bar in shapes of the pin: 1 strips to join

    pass  clk: 1 pin of 2 shapes, M5 strips 0.024 um wide at the south edge on a lane M5 track at x = 156.732 um and half a pitch off it at x = 156.804 um
    FAIL  clk bar in shapes of the pin: no M4 shape across both strips

Trunk branches through the bank channels
----------------------------------------

On the last build's repaired lane, the taps ``clkbuf_trunk_7_52`` to ``7_55``
had their input at 260.8 ps against 218 to 234 ps for the others, and their 460
registers arrived at 318 to 350 ps. The cause was one branch::

    clkbuf_trunk_3_3     in 109.7 out 136.5 at (129.1 55.4)
    clkbuf_trunk_4_6     in 154.9 out 191.1 at (107.9 42.1) slew_in 60.6
    clknet_trunk_3_3: M5=28.908 M4=9.477 M6=74.784 um, box 107.9 36.4 170.7 60.0

``clkbuf_trunk_3_3`` drove leaves in the strip and in two channels, and their
centroid put it 11 um up the channel between banks 3 and 2. Its net had 114 um
of wire for a box of 63 by 24 um.

The first change held every buffer whose leaves were not all in one channel at
the strip's top, 3 um below the banks. At the clock tree stage it held 72
buffers and made things worse: late arrivals 260.9 to 352.1 ps and 112.4 ps of
slew at ``clkbuf_leaf_regs_49/A``. Its tap ``clkbuf_trunk_7_110`` had leaves in
the channel at x = 179 um and beyond the bank row's east end at x = 202 um,
y = 96 to 124 um, and was held at (191.6, 41.9), 80 um below them. That run was
stopped before its route. The rule kept holds only a buffer whose leaves are
partly in the strip and partly above it (29 buffers).

.. list-table::
   :header-rows: 1

   * - Clock tree stage, SS, estimate
     - Last build (route 4b)
     - Every mixed group held
     - Strip and channel groups held
   * - Late arrivals at the registers
     - 263.2 to 320.0 ps
     - 260.9 to 352.1 ps
     - 260.7 to 313.4 ps
   * - Mean insertion
     - 268.3 ps
     - 265.5 ps
     - 264.5 ps
   * - Worst clock-path slew
     - 53.1 ps, trunk level 1
     - 112.4 ps, a leaf buffer
     - 53.1 ps, trunk level 1
   * - Clock buffers and gates
     - 422, 987
     - 441, 987
     - 422, 987
   * - Hold buffers
     - 3,149
     - 3,275
     - 3,162
   * - Setup WNS
     - -2.5 ps
     - -2.2 ps
     - -2.3 ps
   * - Static drop, TT, VDD and VSS (OpenROAD, 0.1 activity, SRAMs left out)
     - 0.64%
     - not run
     - 0.62%, 0.64%

Routed
------

The route ended with 0 violations in 13 passes, and the repair stage swapped
no cell. The fix stage added no clock slew buffer and no SLVT swap, only two
delay cells for hold at FF, and routed clean::

    lane_fix: 0 clock slew buffers, 0 setup swaps, 0 slew swaps, 2 delay cells
    change: 4 changed nets routed again
    change: 94 nets routed again for their pins on tile edges
    [INFO DRT-0199]   Number of violations = 0.
    Found 0 partially unannotated drivers.
    change: routed clean, build/harq_lane/fix/harq_lane.odb

The final lane's report (scripts of commit 6be18b1)::

    clock SS late: 249.1 to 320.5 ps at the registers
    clock path slew SS: 52.7 ps at u_banks.u_gate_combine_mux.u_icg_part5/CLK
    slack SS: setup WNS 12.3 ps, TNS 0.0 ps, hold WNS 12.5 ps, TNS 0.0 ps
    slack FF: setup WNS 169.0 ps, TNS 0.0 ps, hold WNS 10.5 ps, TNS 0.0 ps

The latest register is 320.5 ps from the lane's pin, inside the 350 ps. The
late arrivals lie 7.2 ps before and 64.2 ps after the mean arrival of 256.3 ps,
against the specification's budget of 30 ps before and 60 ps after, so the
lane misses the late side of its budget by 4.2 ps while using 71.4 of the 90 ps
in all. The budget exists for the skew across the hierarchy, which passes at
78.5 ps (below).

The layout of the pin
---------------------

The first sign-off run on this lane failed one item in drc and lvs::

    fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on V4 at 156.732 0.108 um, on V4 at 156.804 0.108 um, ...

The special wiring of the bar never reached the layout. OpenROAD writes the
special wiring of a signal net into neither section of the DEF, which the
stream reads, and the reader puts the pin's cuts on V4's label datatype, which
neither the rule deck nor the connectivity reads. Commit ea80e94 draws clk's
five pin shapes on the drawing datatypes in ``flow/gds_lane.py``, and stops
with an error unless it finds exactly five. Its first version found none,
since the reader gives those shapes as polygons and not boxes, and stopped::

    gds_lane: 0 shapes of the clk pin drawn, 5 expected (two M5 strips, an M4 bar, two V4 cuts)

With the shapes drawn, lvs and drc passed on the new GDS (a run with
``--only lvs,drc``). The deck ran on 79 of the lane's 392 windows, so the flow's
KLayout deck was also run on a 21 x 12 um clip around the pin: none of its
markers lies within the pin's box, and those in the clip are the deck's stock
rules (V4.M5.AUX.2 at the grid's vias) and the clip's cut edges.

The top on the final lane
-------------------------

``make gds-top`` then ran the top on the final lane's views (scripts of commit
6be18b1). Its clock stage balanced the spine on late arrivals::

    spine balance: spine 453.3 to 494.2 ps, lanes 442.1 to 514.5 ps, spread 72.4 ps
    spine balance: 9 delay cells ahead of the spine, spread 72.4 ps

The route ended with 0 violations, with every lane's clock pin reached. After
the route the top read setup +18.5 ps at SS, hold +11.3 ps at FF, and 56.9 ps
of clock-path slew at ``clkbuf_trunk_2_0/A``, its worst. The latest register
is 501.9 ps from ``clk``.

Sign-off on this build
----------------------

``signoff run`` at ``harq_lane`` (without ``--record``) passed every check but
three: drc and lvs on the GDS streamed before the fix above (the
``gds/wires`` item), and ``record``, whose figures are release 1.0's. The run
with ``--only lvs,drc`` on the new GDS passed both. The lane's own figures::

    clocks slew/func/TT pass 32.342 ps (at most 60), u_readout.entry_data[2978]$_DFF_P_/CLK; 0 of 9489 pins over
    clocks port_skew/func/SS/clk pass 0.022607 ns (at most 0.04705)
    ir drop/VDD pass 0.22129 % (at most 0.5), 1.55 mV at clkbuf_trunk_7_52 (119.232, 41.31)
    ir drop/VSS pass 0.23014 % (at most 0.5), 1.61 mV at clkbuf_u_banks.u_bank3.u_ram (120.69, 125.28)
    power total pass 75.61 mW on the run test=workload, mode func, corner TT
    record: fail timed_endpoints: 42478, recorded as 40900; fail wire_length_um: 4.3077e+05, recorded as 4.5385e+05

A second full run at ``harq_lane`` on the new GDS passed every check but
``record`` (``runs/excerpts/harq_lane_signoff_1_1_build12_2.txt``). The top's
``levels`` check still fails on it, since it asks for the lane's verdict, which
``record`` decides until a run with ``--record`` renews the figures.

At ``harq`` every check passed but ``levels``, which reads the lane's failed
report, and ``record`` (power 306.9 mW against 295.4 mW recorded). Setup at SS
is +18.5 ps, hold +11.3 ps, the clock pins' slew 26.5 ps at TT, and the static
drop 1.25% on VDD and 1.44% on VSS, against 1.5%. The bench took 48 s in all
on a machine shared with three other runs, against the 37.5 s measured alone.

The timed endpoints grew by 1,578, which is the 789 gate parts' enable and
test-enable pins. The clock power doubled (3.4 to 6.2 mW at TT), since the
lane now has 987 gates and a trunk of BUFx16f, and the lane's power rose from
72.8 to 75.6 mW.

.. list-table:: The lane before and after the clock redesign
   :header-rows: 1

   * - Figure
     - Release 1.0 (clean run 1, b131b29)
     - This build
   * - Hold buffers and delay cells
     - 4,336 and 17
     - 3,162 and 2
   * - Cells
     - 47,364
     - 45,956
   * - Cell area
     - 7,627.7 um2
     - 7,478.5 um2
   * - Power on the workload at TT
     - 72.8 mW
     - 75.6 mW
   * - Static drop, sign-off
     - 0.29%
     - 0.23%
   * - Late arrivals at SS
     - 270.5 to 420.3 ps
     - 249.1 to 320.5 ps
   * - Worst clock-path slew at SS
     - 101.6 ps
     - 52.7 ps

The late change on the 1.1 lane
-------------------------------

The ECO's scripts ran on this build's final lane. The change stage placed and
routed the patch with 0 violations, but the ECO lane's sign-off failed its
electrical check::

    fail slew/func/SS: 9 pins over; worst eco_40617/A1 0.3706 ns (at most 0.32), eco_40427/A1 0.347 ns (at most 0.32)

Every pin over the limit was a new cell's input on a frozen net driven by a
flop's QN (an SDFHx1), 21 to 71 um from the flop, and the placement estimate
had kept each under the patch's 250 ps. Commits 59a8e33 to b22a569 give such
new loads a BUFx4 of their own beside the frozen driver, where one of them
lies more than 20 um away or sees more than 250 ps on the estimate. The buffer
is made in the database, because ``insert_buffer`` stopped on EST-0104 in the
change stage's incremental global route.

The change stage now stops on a signal net with special wiring, which it used
to set aside and put back. Run on build 12's final lane, which still carried
the bar as special wiring, the ECO's patch check stopped on it::

    Error: lane_patch_check.tcl, 20 change: signal net clk has special wiring

The ECO lane was then rebuilt on a second build folder (``build_13``), whose
frozen lane was routed again from the clock tree stage by the scripts of commit
1e7c1ea, that is without the special wiring of the pin's bar. Its netlist is
the same as build 12's, and the route, repair and fix ended as in build 12,
with 0 violations, setup +12.3 ps and two delay cells. The patch added 707
cells, among them 66 buffers for far new loads, and removed 372, and the
timing stage swapped 17 cells to SLVT, 2.38% of the frozen lane's 45,956 cells
in all::

    lane_patch: 66 frozen nets with far new loads, each with a buffer beside its driver
    lane_timing: 17 cells to SLVT, setup at SS 10.0 ps, hold at FF 10.5 ps, 1094 cells of 45956 changed (2.38%)
    ECO PATCH CHECK PASS: the patched lane equals the ECO netlist, and the frozen lane differs at the 128 changed registers

The ECO lane's sign-off on that folder (scripts of commit b22a569) passed
every check but ``record``, whose figures are release 1.0's: frozen 7 of 7,
electrical 13 of 13, slack, drc, lvs, equivalence, bench, coverage and mutants
(``runs/excerpts/harq_lane_eco_signoff_1_1_build13.txt``). The committed frozen table
(``signoff/harq_lane_eco_frozen.toml``) is the one that this ECO run generated.
The ECO top has not been built on the 1.1 lane, and its sign-off has not run.
