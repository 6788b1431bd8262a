Third sign-off of the lane
==========================

The lane of its second routed record (no repair after routing) was signed off
in full with ``-j 6`` and ended ``SIGNOFF FAIL`` on three checks::

    SIGNOFF FAIL harq_lane (not signed off): 25 passed; failed: slack, clocks, electrical

The RTL check now passes (9,475 of 9,475 registers), since synthesis keeps the
state encodings, and the static drop passes at 0.35% (2.43 mV at
``clkbuf_3_5__f_clk_regs``) against 1.15% before, with M5 straps every 2.7 um
and the clock buffers kept apart. DRC (0 violations), LVS, routing, grid,
equivalence, crossings, bench, coverage (100% of lines and branches), mutants
(30 of 30, control 18 of 20), gate simulation and power (72.8 mW at TT) pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - setup/func/SS
     - -63.3 ps, 3 endpoints, ``combine_write_word[2]`` to ``u_bank4/wd_in[1]``
   * - slack
     - hold at FF, both modes
     - -3.6 ps, 2 endpoints, ``combine_write_data[127]`` to ``u_bank7/wd_in[127]``
   * - clocks
     - slew at TT, both modes
     - 68.3 ps against 60 ps, 2 of 9,473 pins
   * - electrical
     - slew, every corner and mode
     - 20 to 34 pins over 320 ps, worst 393 ps at FF at the readout's clock gate SE pins

Two runs before this one stopped early. One was the lane with two flavour
swaps, whose five swapped-cell nets were open in the database (see the
lane's second routed record). The other was started on the earlier lane by a
script that waited on the wrong process, and was stopped.
