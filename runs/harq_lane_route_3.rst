Lane route for closure
======================

This run built ``harq_lane`` from synthesis to its views with the changes of
the closure pass: bank selects from registers in the RTL (52a53b8), the wider
outline with the bank row at the west end, the bank clock feeds, the scan_en
tree by region, the chains stitched again in clock tree order (f683376), and
the repair by flavour swaps (bded4b4). It ran on 8 threads.

Stages
------

The floorplan is 274.320 x 131.016 um (35,940 um2 of die, 35,345 um2 of core).
Placement met timing on ideal clocks (``placed timing: WNS 19.4 ps``). In the
clock stage the scan_en tree came out as planned::

   scan enable tree: 9687 loads on net4033
   scan enable tree: 268 scan_en_leaf buffers, at most 40 sinks each
   scan_restitch: 7612 steps between leaves before, 1087 after
   scan_restitch: 26837 um of SI wire before, 40911 um after
   [INFO RSZ-0032] Inserted 4069 hold buffers.

Global route had no overflow (553 mm of wire, M2 at 32.6%), and its repair
added 68 buffers for slew, fixed setup to +5.2 ps with a 5 ps margin and added
267 hold buffers. Detailed routing ended with 0 violations after 1 h 51 min
(part of it beside a CI run), peak 25.3 GB. It needed more rounds than the
first pass's route (3,145 and 2,258 violations after the first two rounds,
against 2,165 and 1,199), which we put down to the 14 mm of extra SI wire.

On the extracted wires setup failed by 16.3 ps at SS, on two paths that the
RTL change did not touch: the readout's fetch choice into the bank enables
(``u_readout.fetch_entry[1]`` to bank 5) and the readout mux into
``readout_read_data``. Hold failed by 4.8 ps at FF from ``scan_in[5]`` to the
first flop of chain 5, which the new chain order puts far from its port. The
repair stage swapped 75 cells of the failing setup paths to SLVT and one buffer
of the hold path to RVT, in the database alone, so no wire changed::

   flavour swaps, setup round 1: 75 cells to SLVT, WNS at SS 1.0 ps
   flavour swaps, hold round 1: 1 cells to RVT, hold WNS at FF -0.8 ps

Figures
-------

Own reports of the routed lane, extracted in OpenROAD, late arrivals at SS with
the 5% derate.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (2379c6d)
     - This run
   * - Setup WNS at SS
     - -63.3 ps (sign-off)
     - -16.3 ps routed, +1.0 ps after the swaps
   * - Hold WNS at FF
     - -3.6 ps (sign-off)
     - -4.8 ps routed, -0.8 ps after the swaps (one endpoint)
   * - Register clock arrival at SS
     - 250.2 to 408.3 ps, mean 314.9 ps
     - 254.0 to 419.9 ps, mean 346.7 ps
   * - Clock pin slew, worst at TT
     - 68.3 ps
     - 55.7 ps
   * - Hold buffers
     - 8,432
     - 4,336 (4,069 in the clock stage, 267 at global route)
   * - Cells, cell area
     - 51,496, 8,009 um2
     - 47,347, 7,627 um2
   * - Utilization (cells, taps and banks over the core)
     - 56.6%
     - 53.75%
   * - SLVT share
     - 0.1%
     - 0.5%

What is not settled by this run: the insertion delay (latest register 419.9 ps
at SS against 350 ps), hold at FF by 0.8 ps on one scan input path, and every
figure that sign-off measures on its own extraction, which its record gives.
The clock-path slew of 60 ps at SS over every pin was not held in this build's
tree (``harq_lane_cts_2.rst``); the own check measures it.
