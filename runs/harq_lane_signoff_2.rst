Second sign-off of the routed lane
==================================

The lane was routed again with fill after detailed routing, 20% slew and
capacitance margin in the global-route repair and 15 ps of hold margin (see
the lane's first routed record), and signed off in full with ``-j 4``. The run
ended ``SIGNOFF FAIL`` on four checks. Structure now passes with its two
``[[allow]]`` entries, and electrical, port skew and hold pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
     - Cause and fix
   * - rtl
     - registers
     - 88 of 9,495 differ
     - Yosys's FSM pass had recoded every row walker's ``last_move`` (three
       states) one-hot, so ``last_move[1]`` of the netlist is not the RTL's
       bit of that name and ``plan_flush_word``, which reads it, could not be
       matched (``Extracting FSM \u_front.g_row[7].u_row.last_move``). Both
       levels now synthesize with ``-nofsm``. The RTL is unchanged.
   * - slack
     - setup/func/SS
     - -68.5 ps, 5 endpoints
     - ``u_readout.fetch_entry[0]`` to ``u_bank6/addr_in[1]``. The hold
       repair had put a 152 ps HB4xp67 on the address path that the readout
       and the combine pipeline share (``hold12795``), and detailed routing
       then lengthened it. A repair stage now follows routing and repairs
       setup and hold on the extracted wires.
   * - clocks
     - slew/func/TT
     - 139.7 ps, 21 of 9,475 pins over 60 ps
     - leaf buffers of ``u_combine.c5_clk`` and ``u_banks.combine_mux_clk`` at
       x = 113 um drove registers at x = 155 um, two banks away. The tree
       builder had put them over a bank, and legalization took them to the
       channel on the wrong side. Leaf buffers now move to their loads before
       legalization, and the repair stage buffers any clock pin still over
       55 ps on the extracted wires.
   * - ir
     - drop/VDD, drop/VSS
     - 1.145% and 0.873%, against 0.5%
     - the tree's root and leaf buffers at the end of a row in the pin channel
       between banks 3 and 2, 4.7 um from the nearest M5 strap. The rails are
       about 28 ohm/um and a stack down from M5 about 75 ohm. M5 straps now
       run every 2.7 um, and BUFx12 and BUFx16f keep 20 sites clear on each
       side.

Figures of the run: 72.7 mW at TT on the workload, setup -68.5 ps and hold
+2.2 ps (FF), 7,988 um2 of cells, 431,202 um of wire, 0 router and deck
violations (23,708 markers in rules that stock blocks break too), mean clock
arrival 308.4 ps at SS, port skew 27.7 ps. The SRAM paths are estimates,
since the fakeram has a typical view only. The bench, coverage (100% of lines
and branches), mutants (30 of 30, control 18 of 20), gate simulation,
equivalence of the final netlist with the synthesized one, crossings,
placement, routing, grid, DRC and LVS passed.
