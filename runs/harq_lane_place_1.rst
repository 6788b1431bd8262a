Lane through global placement
=============================

The lane was placed at 941 ps on its floorplan (265.920 x 131.016 um, banks in
four facing pairs along the die-edge side) with scan flops, clock gates,
estimated parasitics, 5% OCV and 30 ps setup uncertainty at SS. Three RTL
snapshots were placed in turn, and the worst path each time was the readout's
choice of which of its 24 window words to fetch.

In the first snapshot the choice scanned the window as a ripple chain behind the
combine pipeline's bank use, 33 to 35 cell stages::

    -221.2     34  u_combine.c3_request[0]   u_readout.state[16]

The readout was changed to keep word i in queue entry i mod 24, so that each
entry serves one bank, and the saturated-count accumulation was split out of the
C4 stage. That left 20 stages::

     -48.5     20  u_combine.c3_request[2]   u_readout.state[42]

The fetch of a cycle is now chosen in the cycle before, from registered bank
use, and the combine pipeline registers its forward selects in C2. The worst
path is now the front's issue choice into C0, 15 stages, with positive slack::

      24.5     15  u_front.current_tag        u_combine.c0_bank[2]

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ns)
     - Stages on the worst path
   * - first lane RTL
     - -221.2
     - not kept
     - 34
   * - queue entry by word, counts split
     - -48.5
     - -0.82
     - 20
   * - fetch chosen a cycle ahead (commit f6abc3e)
     - +24.5
     - 0.0
     - 15

At commit f6abc3e the placed lane holds 40,372 cells (6,599 um2 without the
banks, 94% LVT, no SLVT), utilization is 52.5% before the clock tree, and the
scan chains hold 1,184 or 1,185 flops each. Global route estimates were not
judged here. The figures come from the CI run of that commit in a clean clone.
