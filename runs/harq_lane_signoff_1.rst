First sign-off of the routed lane
=================================

The first routed lane (see the lane's first routed record) was signed off in
full, from a copy of its database, GDS and netlist, with ``-j 4``. The run took
30 minutes and ended ``SIGNOFF FAIL``. Placement, routing, grid, DRC, LVS,
equivalence, crossings, gate simulation, power and the constraint checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
     - Cause
   * - structure
     - constant_output
     - ``stat_data[0,1,2,5]``
     - the lane's status word has zero lane and error fields by the lane
       interface; now listed under ``[[allow]]``
   * - structure
     - unread_input
     - ``cmd_data[183:199]``
     - ``row_len`` of the lane command, which the lane does not read; now
       listed under ``[[allow]]``
   * - electrical
     - slew/func/SS
     - 8 pins over 320 ps, worst 349.5 ps
     - data nets lengthened by detailed routing; global-route repair now keeps
       20% of slew and capacitance in hand
   * - slack
     - hold/func/FF
     - -4.2 ps, one endpoint
     - a bank address input; the route stage now repairs hold with 15 ps of margin
   * - clocks
     - slew/func/TT
     - 122.4 ps, 19 of 9,475 pins over 60 ps
     - the tree's slew repair left far clock gates on one buffer; now one
       buffer for each net and 20 um square
   * - clocks
     - port_skew/func/SS and TT
     - 72.3 ps at SS, 203 of 429 port registers over 47 ps
     - the tree spreads the registers' arrivals over 186 ps at SS; open
   * - ir
     - drop/VDD, drop/VSS
     - 1.08% (7.5 mV) and 0.63%, against 0.5%
     - two root-level clock buffers in the channel between banks 0 and 1 at
       y = 85 um; 48 pins are over 3.5 mV and the mean drop is 0.12 mV; open
   * - rtl
     - registers
     - 88 of 9,495
     - ``plan_flush_word`` of every row walker differs from the RTL, while
       equivalence of the final netlist with the synthesised one passes, so
       the difference is between the RTL and synthesis; open
   * - record
     - run
     - no row in runs/signoff.csv
     - the run was not recorded

The deck ran on 76 of the die's 378 windows, and 23,786 markers lie in rules
that stock blocks break too. The SRAM paths are estimates, since the fakeram
has a typical view only. Figures of the run: 72.7 mW, setup slack +8.3 ps,
hold slack -4.2 ps, 8,040 um2 of cell area.
