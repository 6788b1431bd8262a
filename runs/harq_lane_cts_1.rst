Lane clock tree settings
========================

The first clock tree of ``harq_lane`` came out far too deep. With the tree
builder's defaults on our buffer list, the registers' mean arrival at SS was
389 ps, against the specification's 350 ps. The tree builder took the 198
clock gates as macro sinks and clustered them in groups of up to 4 within
168 um, so the gate level ran 250 um of wire on average
(``Average sink wire length 247.24 um``), and then padded the ungated
registers with delay buffers to match (``Total number of delay buffers: 34``).
The wrapper's ICGx1 in RVT drove each gated subtree slowly on top of that.

We built the tree again on the placed lane with one change at a time and
read the registers' latest arrival at SS (late, so with the 5% derate) after
estimating the clock wires as M5. Runs B and C used the placement of the
earlier RTL, the others the placement of the current one.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Mean (ps)
     - Latest (ps)
   * - B
     - clock gates upsized to ICGx4 in LVT, registers in groups of 20 within 40 um
     - 384.9
     - 434.5
   * - C
     - registers in groups of 30 within 60 um, BUFx16f added
     - 368.2
     - 438.8
   * - D
     - clock gates in groups of 8 within 40 um
     - 353.6
     - 408.5
   * - E
     - clock gates in groups of 16 within 60 um
     - 348.0
     - 393.9
   * - F
     - E, with gated nets of 16 registers or fewer left without a tree
     - 348.4
     - 400.8
   * - H
     - F, with a BUFx24 root at the clock pin
     - 382.1
     - 445.3
   * - J
     - F, registers within 30 um
     - 348.8
     - 404.4
   * - K
     - registers in groups of 20 within 30 um, clock gates within 40 um
     - 356.8
     - 415.1

E became the flow's setting. Leaving small gated nets without a tree (F)
gained nothing and left 72 ps of clock slew at TT on one register. A root
buffer at the pin (H) made the tree builder add more delay buffers, not fewer.

The banks' clock pins are taken off the clock net before the tree is built and
hung on it afterwards. Hanging each bank on a copy of its nearest ungated leaf
buffer failed at first, because the nearest leaves for banks 4 to 7 were behind
clock gates, and once only ungated leaves were allowed, the nearest lay 50 to
113 um away and left the banks 100 ps late with 224 ps of slew. Each bank now
gets its own BUFx8 at its pin, fed from the ungated clock net whose arrival,
plus 0.2 ps a micron of branch, lands nearest the registers' mean::

    bank u_banks.u_bank0.u_ram from delaybuf_0_clk, estimated 326.3 ps against a mean of 328.0 ps
    bank u_banks.u_bank7.u_ram from delaybuf_9_clk, estimated 326.5 ps against a mean of 328.0 ps

The clock pin is at the lane's south-east corner, where the top needs it, and
the farthest registers lie about 395 um away along the wires. The mean arrival
(midway between early and late, as the sign-off counts it) is 331 ps at SS,
inside the 350 ps. The latest register, at 418 ps late, is not.

Not settled here: the clock pin slew, which the first full run measured (see
the lane's first sign-off record), and the top's share of the 600 ps.
