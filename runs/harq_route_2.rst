Top on the final lane
=====================

The top was built again from synthesis on the routed lane's abstract and
Liberty views (``make gds-top`` with the views of ``build/harq_lane/views``), on
8 threads, with the spine kept by state encoding and the 2 um mesh straps.
Placement ended at +61 ps on estimated parasitics. The spine's root went
behind 8 BUFx4 delay buffers to meet the lanes' register arrival::

    spine balance: spine mean 463.1 ps, lanes' registers 476.8 ps, 8 delay buffers

The clock tree and the routing ran on lane views written before the lane's
last stage was changed to keep its routed netlist (the lane's second routed
record); the repair stage and both sign-off runs read the final views. The
difference is two cells of the lane in a faster flavour, on paths inside the
lane, and a rebuild reruns both stages.

Global routing ended without overflow and detailed routing at 0 violations. The
repair on the extracted wires routed its changed nets in two iterations to 0
violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top after repair
   * - Setup WNS at SS (ps)
     - +2.6
   * - Hold WNS at FF (ps)
     - +8.5
   * - Clock insertion at SS (ps)
     - 116.5 at the lane pins to 534.4, spine mean 459.9
   * - Worst clock pin slew at TT (ps)
     - 46.4
   * - Cells, cell area
     - 15,604, 2,399 um2 (SLVT 0.1%)
   * - Static IR drop (sign-off)
     - 0.48% VDD, 0.52% VSS

The static drop fell from 4.1% in the trial top to 0.5% here. The trial ran
while the lane had no sign-off report of its own, and the final run counts each
lane with its own run's power and the final lane's grid, so the two figures are
not from the same model; we have not separated the two effects.

The sign-off run of this top passed every check that had finished when this
record was written, apart from rows of ``signoff/pending`` that no longer fail
and ``levels``, which waits for the lane. Scan shift through all 40 top chains
(with the four lane netlists) and the four-state reset simulation on the final
netlists pass (``SCAN SHIFT PASS: 40 chains, 1313 cycles, 11400 bits
compared``, ``NETLIST XCHECK PASS``).
