Late change as an ECO on the frozen lane
========================================

The late change writes an erased LLR of a new data transmission without
repetition as zero. Its RTL is one change in the C3 write-data select of
``harq_combine.sv`` (``eco/rtl.patch``), so only the lane changes. This record
covers the netlist patch, its placement and routing on the frozen routed lane,
and the ECO design's sign-off. The frozen lane is the one of lane run 5,
rebuilt from its repair stage by commit 677330e with the same figures.

How the patch was found
-----------------------

No tool computes the patch. We synthesized the patched RTL with the frozen
lane's script and settings (``make eco-synth``, 29 s) and compared it with the
frozen synthesis in Yosys (``eco/lane_compare.tcl``: ``equiv_make`` and
``equiv_simple`` register by register). The proof found 128 registers whose
next state differs, ``combine_write_data[0]`` to ``[127]``, and proved every
other register equal.

``eco/lane_cone.py`` then took those registers' fan-in cones in the ECO
netlist, back to registers, macros and ports (1,844 cells). Wherever a net of a
cone has the same function as a net of the frozen final netlist, the cone is cut
there and the frozen net is used. Functions were matched by random simulation
of 4,096 patterns over both netlists, and every match is only a candidate. The
proof decides: the frozen final netlist with the patch applied
(``patched.v``) is compared with the ECO synthesis by the same Yosys flow, and
``make eco-patch`` fails unless no register differs. It passed with 462 frozen
nets reused. ``make eco-patch-check`` applies the same edits to the frozen
database in OpenROAD up to legalization and proves that netlist again, and the
same proof fails without the edits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - changed registers
     - 128
   * - cells added
     - 641
   * - cells removed
     - 362
   * - cells resized
     - 0
   * - frozen lane cells
     - 47,364
   * - share changed
     - 2.12%

Every added and removed cell is listed in
``build/eco/harq_lane/change/lane_patch.rpt`` and ``changed_cells.txt``, which
``make handoff`` copies into the hand-off folder.

Placement and routing
---------------------

``eco/lane_patch.tcl`` is the edits file of the change stage
(``flow/change_route.tcl``), run by ``make eco-lane`` on the frozen final
database. Every frozen cell stays locked while the 641 new cells are placed
(largest move 19.6 um), and only the nets whose pins changed are routed again.

::

    cells added                       641
    cells removed                     362
    unchanged cells moved               0
    changed nets routed again        1184
    nets routed for tile edges         17
    router violations                   0
    nets without wiring                 0
    detailed route                 4133.3 s

The stage took 70 minutes and about 25 GB on 8 threads. A first attempt was
killed by the kernel's out-of-memory handler after 45 minutes, because two
sign-off runs had been started beside it, so the stage must run alone with a
sign-off at most.

Setup after routing
-------------------

The first sign-off run of the routed patch failed one setup path at SS by
18.8 ps, and passed every other check that it had reached::

    fail setup/func/SS: -0.018819 ns (at least 0), u_combine.c3_forward_c4$_DFF_P_/QN
         to combine_write_data[57]$_DFF_P_/D; 1 of 20280 endpoints miss

The path is the C3 sum with its forwarding select. It runs through an RVT
BUFx5 that drives 42 loads (165 ps) and ends in two of the patch's new cells
(``eco_46297``, ``eco_46298``). The patch stage had timed those cells with their
nets unrouted, so it saw no miss. The routed patch's own extraction gave the
same -18.8 ps, so the last step works on it directly: ``eco/lane_timing.tcl``
swaps the cells of every path under 10 ps at SS to SLVT in the database, which
keeps every footprint, pin and wire, and copies the change stage's parasitics.
It took about two minutes. Twenty of the 60 swapped cells are the patch's
own new cells, so 40 frozen cells changed flavour, which is also what sign-off's
frozen check counts as resized. The stage's report in this build still counted
all 60 (1,063 cells); the script now counts a new cell once.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed patch
     - After the swaps
   * - setup WNS at SS (flow's extraction)
     - -18.8 ps
     - +12.0 ps
   * - hold WNS at FF (flow's extraction)
     - +9.2 ps
     - +9.2 ps
   * - cells swapped to SLVT
     - none
     - 60
   * - cells changed, with the patch
     - 1,003 (2.12%)
     - 1,043 (2.20% of 47,364)

Sign-off
--------

``signoff/harq_lane_eco.toml`` signs off the ECO lane with the frozen lane's
limits, budgets and modes, ``equiv`` against the ECO synthesis, and a [frozen]
table on the frozen final database that keeps ports, pins, pin order, outline,
placement and the clock tree. The 362 removed cells are its only exceptions.
``eco/frozen_table.py`` writes that table from the change stage's list, and the
configuration's [[rebuilt]] entry holds the committed copy equal to it. The ECO
top (``signoff/harq_eco.toml``) is the frozen top's database copied unchanged
and streamed with the ECO lane's GDS. Sign-off refuses a [frozen] table whose
start equals the final database, so the ECO top has none.

``signoff run signoff/harq_lane_eco.toml --record`` on the ECO lane ended with
``SIGNOFF PASS harq_lane_eco``, DRC, LVS, equivalence with the ECO synthesis,
the bench, coverage and mutants of the ECO design included
(``runs/excerpts/harq_lane_eco_signoff_1.txt``).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Frozen lane
     - ECO lane
   * - setup WNS at SS
     - +11.4 ps
     - +12.0 ps
   * - hold WNS at FF
     - +10.3 ps
     - +9.2 ps
   * - power at TT on the workload
     - 72.84 mW
     - 71.88 mW
   * - static drop, VDD and VSS
     - 0.285%, 0.244%
     - 0.284%, 0.244%
   * - frozen: ports, pins, pin order, outline, placement, clock tree
     - not judged
     - 0 changes each
   * - frozen: cells added, removed, resized, moved
     - not judged
     - 641, 362, 40, 0
   * - frozen: nets routed again
     - not judged
     - 2,316

The ECO design's directed run ``erased_new_data`` fails on the frozen RTL with
20 wrong decoder words and passes on the ECO RTL (``make eco-bench-check``).

The ECO top, the frozen top's database streamed with the ECO lane, passed
``signoff run signoff/harq_eco.toml --record`` with setup +13.5 ps at SS, hold
+8.5 ps at FF and a static drop of 1.18% and 1.36% at 291.6 mW
(``runs/excerpts/harq_eco_signoff_1.txt``). Its first run failed ``levels``
alone, since sign-off looked for a passing run of the lane under the lane's own
name, which is the frozen lane's. The ECO top's [[macro]] entry now names the
ECO lane's report. Flat timing of the ECO design passes in ``func`` and
``shift`` at SS, TT and FF, with setup +11.9 ps at SS and hold +8.5 ps at FF
(``runs/excerpts/check_hierarchy_eco.txt``). Insertion into a lane (427.4 ps),
the skew (108.6 ps) and the lane's clock-path slew (103.6 ps) read about 2 ps
worse than in the frozen design and stay open with it.
