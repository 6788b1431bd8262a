APB refusal window around rst_n
===============================

The interface and the integration notes said that the APB side refuses
accesses from about two ``pclk`` cycles after ``rst_n`` falls until about two
after it rises. That holds only at the rated clocks. The APB side does not see
``rst_n`` itself. It sees ``core_rst_n``, which is the output of the core's
two-flop reset synchronizer registered once more (the third ``clk`` edge after
the pin), through its own two-flop synchronizer on ``pclk``. The view therefore
changes 2 to 3 ``clk`` cycles plus 1 to 2 ``pclk`` cycles after each edge of
the pin. The RTL was not changed, and the documents now give the window in
both clocks.

Runs
----

Zero-delay Verilator 5.046 simulations of the ``harq`` RTL of commit d91bb32
(the same RTL as 48c3db7), driven by a scratch copy of the top-level testbench
with one added task. The copy is not committed, since the bench is locked. Each
trial reset both domains, released them, and then made one ``ID`` read, started
at a ``pclk`` edge a random number of cycles after a falling or a rising edge of
``rst_n``, or already pending when ``rst_n`` fell. The edges fell at random
phase. There were 1,500 trials a clock pair, 500 of each kind. Times are from
the edge of ``rst_n``, in ns. A refused access is one that ended with
``pslverr`` and no wait state.

.. list-table::
   :header-rows: 1

   * - ``clk``, ``pclk`` (ns)
     - 2 clk + 1 pclk, 3 clk + 2 pclk
     - Falling edge: last start taken, first start refused
     - Rising edge: last start refused, first start completed
     - Pending access: last end, against 3 clk + 4 pclk
   * - 0.941, 4
     - 5.88, 10.82
     - 6.71, 6.46
     - 6.61, 6.03
     - 18.66, 18.82
   * - 0.941, 25
     - 26.88, 52.82
     - 27.05, 27.55
     - 26.89, 27.21
     - 102.58, 102.82
   * - 3, 10
     - 16.00, 29.00
     - 18.70, 17.24
     - 17.88, 18.14
     - 48.58, 49.00
   * - 4, 4
     - 12.00, 20.00
     - 14.81, 14.90
     - 14.82, 14.88
     - 26.80, 28.00
   * - 7, 5
     - 19.00, 31.00
     - 24.28, 20.37
     - 24.13, 19.50
     - 40.25, 41.00
   * - 10, 3
     - 23.00, 36.00
     - 31.79, 24.15
     - 31.21, 23.89
     - 40.80, 42.00
   * - 25, 4
     - 54.00, 83.00
     - 76.06, 60.74
     - 74.33, 57.33
     - 89.11, 91.00

No access started before 2 ``clk`` plus 1 ``pclk`` cycles after the falling
edge was refused, and every access started from 3 ``clk`` plus 2 ``pclk``
cycles after it was. After the rising edge the same bounds held the other way
round. An access taken just before the APB side saw the reset ended with
``pslverr`` after one or more wait states. A pending access ended with
``pslverr``, or normally when the core had already answered it, by the fourth
``pclk`` edge after the APB side saw the reset, so never later than 3 ``clk``
plus 4 ``pclk`` cycles after the edge. Its ``pready`` rose one ``pclk`` cycle
before that. The first access completed after the rising edge took 3 to 6 wait
states at the rated clocks and up to 38 with ``clk`` at 25 ns. No access hung.

Readout beside a one-bank combine
---------------------------------

Design review row S4 claimed that the 24-word window covers 16 busy cycles. We
reran its case (900 words at base 0 beside a Qm = 8 combine with all rows in
one bank) on the scratch readout bench at 35 pairs of the combine's base (900
to 992) and start delay (0 to 47 cycles). The readout took 913 cycles in 29 of
them and 914 in 6. The pauses came as one of 13 or 14 cycles in 10 cases, and
in the other 25 as a first pause of 7 to 12 cycles and a second that made up
the rest, when a later busy run was longer than the lead that the first pause
had given.

Not checked
-----------

Metastability is not simulated, so a sample near a clock edge always resolved
one way. The bounds come from the synchronizer depths in the RTL, and the
trials only show them not broken. No gate-level or timed simulation was run.
