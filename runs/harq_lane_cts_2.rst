Lane clock tree for closure
===========================

The first full pass left the lane's clock with three misses: bank 7's clock
pin 408 ps after the lane pin at SS (350 ps allowed), 119 ps of skew across
the hierarchy (100 ps allowed), and 8,432 hold buffers, which pushed the lane
to 56.6% utilization. The routed report read::

   clock SS: insertion 250.2 to 408.3 ps, mean 314.9 ps at the registers
   clkbuf_3_5__f_clk_regs/Y   fanout 9   71.4 fF   slew 86.7   256.0
   clkbuf_u_banks.u_bank7.u_ram/Y          25.4 fF  slew 55.1   403.8   (147.8 ps in a BUFx8)

Three causes stood out. Each bank's clock buffer hung on a register-tree
buffer up to 120 um away, with 222 ps of slew at its input. The bank's clock
pin is at the top of its pin channel, 84 um above the logic strip, so no
register-tree buffer stands near it. And 7,058 of the hold buffers sat on SI
pins, where the chain stitched at placement joined neighbours on different
leaves of the tree.

Trials
------

Every trial ran the clock tree stage up to its slew repair on the placement of
commit 52a53b8 and read the arrivals at SS, late and so with the 5% derate, on
placement estimates with the clock wires as M5. These estimates read about 40
ps above the routed figures of the first pass. The base is the first pass's
script on that placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Registers (ps)
     - Mean (ps)
     - Outcome
   * - base
     - first pass's tree
     - 316.0 to 443.2
     - 378.2
     - banks 264 to 323 ps on the old feeds
   * - g24
     - each clock gate copied so that it drives at most 24 registers
     - 349.9 to 537.8
     - 419.5
     - the 446 gates went on a deeper macro tree, 60 ps later on average
   * - t2, t3
     - as g24 (16 and 24), with no tree under the gates
     - 242 to 580, 247 to 655
     - 375.4, 443.7
     - 917 and 1,849 clock pins over 50 ps at SS; the slew repair added 380 and 506 buffers
   * - b2 to b4
     - every clock-path pin held to 50 ps at SS by the slew repair
     - up to 629.0, 597.5, 510.8
     - 480.3, 462.1, 422.9
     - 134, 120 and 73 buffers inside the balanced tree; b4 put repeaters halfway along long wires
   * - b5
     - BUFx16f root at the pin, bank feeds up the channels, slew repair on clock pins at TT
     - 333.8 to 446.7
     - 393.1
     - banks 341.5 to 362.1 ps; taken into the flow

Splitting the clock gates was the change most likely to cut the deep gated
branches (a gate of 128 registers had three buffer levels below it). It did
not: the tree builder takes the gates as macro sinks, built a deeper tree to
446 of them and still put two levels below each. Without a tree below them the
gates drove their registers with up to 128 ps of slew. Holding every buffer
input to the SDC's 60 ps at SS by inserting buffers after balancing broke the
balance. That limit has to come from the tree builder itself, and its
``-max_slew`` setting made no difference between 45 and 35 (b5 and b6 were
identical).

What went into the flow
-----------------------

- A BUFx16f beside the lane's clock pin drives the tree. The lane pin then
  loads the top's trunk with one buffer input instead of 30 fF of wire, which
  had 68 ps of slew at SS. It costs the lane about 15 ps of mean arrival.
- Each bank's BUFx8 beside its pin is fed by a second BUFx8 at the mouth of its
  channel, which takes the clock from the ungated register-tree buffer whose
  arrival puts the bank nearest the registers' mean. The choice is made three
  times, each with the error of the last timed pass, and the best is kept
  (``flow/bank_clocks.tcl``). In b5 the banks came within 18 ps of the mean.
- The chains are stitched again after the tree, in the order of a walk down
  the tree, so that nearly every chain step joins two registers on one leaf
  (``flow/scan_restitch.tcl``). On the same placement, hold repair with a 10 ps
  margin then needed 1,766 cells instead of 6,899 (188 instead of 5,867 on SI
  paths), 524 um2 less.
- scan_en gets a tree by region before the clock tree
  (``flow/scan_enable_tree.tcl``): 268 BUFx12f leaves of at most 40 loads in
  22 um tiles, four levels above them and two repeaters from the port. Its
  worst slew after global route was 101.9 ps at SS and 87.8 ps at FF, against
  393 ps on the first pass's routed tree.

Not reached
-----------

None of these trials brings every register under 350 ps at SS on the estimate.
The gated branches set the tree's depth (root, three levels, gate, three
levels), and the tree builder delays the ungated registers by four buffers to
match them. The routed figures of this run are in the lane's route record.
