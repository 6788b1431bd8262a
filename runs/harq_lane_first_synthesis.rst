First synthesis of the lane
===========================

The first full synthesis of ``harq_lane`` gave 40,490 cells, against the 23,000
of the plan. It ran flow/synth.tcl at the SS corner with logic mapped to LVT and
RVT, flops to DFFHQN in LVT, and the eight banks as black boxes. The counts
come from scripts/cell_report.tcl on the netlist.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - Logic
     - 24,825
     - 2,636.7
   * - Buffers and inverters
     - 6,073
     - 366.5
   * - Flip-flops
     - 9,402
     - 2,741.6
   * - Clock gates
     - 190
     - 49.9
   * - All cells
     - 40,490
     - 5,794.7
   * - SRAM banks
     - 8
     - 11,235.8

By flavour the cells were 13,989 LVT (34.5%), 26,501 RVT (65.5%) and no SLVT.

The flops make the difference. The readout's reorder queue holds 3,072 of them
(24 words of 128 bits), the eight rows' gather and staged words 2,680, the
command and beat buffers about 900, and the combine pipeline about 700. With
scan flops the cells take 6,480 um2, which filled the planned 235 x 118 um
outline to 65% at the floorplan, before the clock tree and any repair::

    outline: core 27222 um2, cells 6480 um2, banks 11236 um2
    outline: 34247 um2 needed at 54% with 12% growth, utilization now 65.1%

The outline formula, (8 x 1,404 um2 + cell area after scan, tree and repair) /
0.54 with 12% for the tree and repair, asks for 34,250 um2 of core. The lane
was therefore widened and raised in proportion to 265.920 x 131.016 um, whose
core of 34,251 um2 is filled to 52% at the floorplan. The height is still
0.024 um above a multiple of 0.048 um, as the mirrored placements need.

Placed timing on one snapshot of the RTL then compared two mappings. Logic in
LVT alone, with Kogge-Stone carry lookahead for adders and comparators, cut the
total negative slack by seven times for about the same area, and became the
flow's setting.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - WNS (ps)
     - TNS (ns)
   * - LVT and RVT, ripple carry
     - 42,365
     - -268.1
     - -100.9
   * - LVT alone, Kogge-Stone
     - 41,982
     - -234.3
     - -13.0

The remaining misses were long paths in the RTL (up to 35 stages from
``u_combine.c3_request`` to ``u_readout.state``, and 22 stages from
``u_combine.c4_saturated`` to the saturated-count accumulator). After the RTL
was changed, the lane placed at -48.5 ps WNS and -0.82 ns TNS with 42,285
cells.

Not checked here: the clock tree, hold, routing and the SLVT share after timing
repair, which later stages measure with the same cell report.
