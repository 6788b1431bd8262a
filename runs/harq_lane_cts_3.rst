Lane clock tree by script for release 1.1
==========================================

Release 1.0 left three clock targets open in the lane: insertion (270.5 to
420.3 ps inside the lane at SS against 350 ps), the skew across the hierarchy
(108.1 ps against 100 ps) and the 60 ps clock-path slew at the inputs of leaf
buffers and bank clock feeds (101.6 ps at SS). The three attempts of
``harq_lane_cts_2.rst`` changed the tree builder's settings and the clock gates
under one fixed clock entry. This run changes the entry and the tree's
structure.

Two causes stood out in the 1.0 reports. The clock pin sat at the lane's
south-east corner, about 200 um from the middle of its registers, so the
longest branch ran inside the lane's 350 ps. And the gated branches set the
depth (root, five delay buffers, three levels, gate, two gated levels), which
the tree builder then matched on the ungated registers with delay buffers. The
registers of one lane arrived from 270.5 to 420.3 ps, and that spread is also
what the lane's 4,336 hold buffers paid for.

What changed
------------

- The pin moved to the south edge at the x of the clock sinks' centroid
  (commit 7ef4310, ``harq_clock_pin_1.rst``).
- Every clock gate drives its registers directly. A gate is split into parts of
  at most 16 registers within 30 um, each at its registers' centroid, sized by
  its load (ICGx5, or ICGx8DC above 18 fF). Ungated registers get BUFx5 leaves
  in the same way.
- The tree above the leaves is built by script: a BUFx16f beside the pin, then
  seven levels that halve the leaves by weight, each half with a BUFx16f toward
  its centroid and at most 70 um from the buffer above. The tree builder is not
  used. The trunk's cells are placed firm on their rows first, so the cells
  around them move aside, and then legalized with 20 free sites each side.
- The fix stage's swap of the command gate's tree to RVT is gone, since the
  command registers now hang on the same tree as the rest.

Trials
------

Every trial ran the clock tree stage up to its slew repair
(``CTS_TREE_ONLY``) on the placement of commit 7ef4310 and read the arrivals at
SS, late and so with the 5% derate, on placement estimates with the clock wires
as M5. Trials 1 to 11 ran on working states of the scripts between commits
98f7c72 and 0354a1e, each with the change that the table gives; trial 11 is
commit 0354a1e and trial 12 is commit 10fe892. The base is release 1.0's
script on the same placement. The static drop is OpenROAD's own analysis at
TT on the placed lane with a 0.1 input activity and the SRAMs' power left out,
so it compares trials with each other and not with sign-off's figure.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Insertion (ps), earliest, mean, latest
     - Late arrivals (ps)
     - Worst clock-path slew at SS (ps)
     - Clock cells
     - Static drop, VDD
   * - base
     - release 1.0's tree builder script
     - 248.0, 349.3, 447.0
     - 285.4 to 447.0
     - 149.9, bank 7 feed
     - 1,662 buffers, 198 gates
     - 0.77%
   * - 1
     - gates split to 24, trunk of three levels to 8 taps, tree builder below the taps
     - 228.6, 325.6, 430.4
     - 263.7 to 430.4
     - 126.7, bank 2 feed
     - 328 buffers, 528 gates
     - 0.62%
   * - 3
     - halving by registers, trunk cells firm, at most 70 um a segment, gates split to 16
     - 210.2, 286.9, 402.7
     - 240.0 to 402.7
     - 133.9, a gate's clock pin
     - 339 buffers, 652 gates
     - 0.57%
   * - 4
     - no tree builder: ungated registers on BUFx4 leaves, six levels to 64 taps, gate parts within 30 um and sized by load
     - 209.7, 260.7, 381.8
     - 244.2 to 381.8
     - 76.5, a gate's clock pin
     - 340 buffers, 983 gates
     - 0.57%
   * - 7
     - as 4, taps BUFx16f
     - 216.8, 266.9, 351.4
     - 250.5 to 351.4
     - 62.6, a gate's clock pin
     - 319 buffers, 983 gates
     - 0.57%
   * - 8
     - as 7, halving by the leaves' input capacitance
     - 215.7, 260.2, 335.4
     - 253.4 to 335.4
     - 73.5, a leaf buffer's input
     - 315 buffers, 983 gates
     - 0.59%
   * - 10
     - as 8, with each leaf's share of wire in its weight
     - 217.2, 261.6, 328.8
     - 255.4 to 328.8
     - 59.7, a gate's clock pin
     - 306 buffers, 983 gates
     - 0.60%
   * - 11
     - as 10 with seven levels (128 taps)
     - 226.8, 271.6, 320.7
     - 263.8 to 320.7
     - 53.0, trunk level 1
     - 426 buffers, 983 gates
     - 0.61%
   * - 12
     - as 11, ungated leaves BUFx5, parts take ``scan_en`` from the nearest leaf
     - 231.9, 272.2, 323.9
     - 263.4 to 323.9
     - 53.2, trunk level 1
     - 426 buffers, 983 gates
     - 0.64%

Trials 2, 5, 6 and 9 varied the number of levels and the tap buffer around
trials 3, 4 and 8 and changed nothing that the table doesn't show. Three steps
decided the structure. In trial 1 the first level ran 150 um from one buffer
(125 ps of slew at its end), and a tap left to the legalizer in the dense logic
strip landed 32 um from its point. With the tree builder below the taps (trials
1 to 3) the gated registers arrived 50 to 60 ps after the ungated ones, since
the builder takes a gate's clock pin for a register's, and the slew repair
then stacked up to three buffers ahead of gates whose 5.7 fF inputs overloaded
a leaf. Without the tree builder (trial 4 on) the taps' outputs spread by 44 ps
until the halving weighed each leaf by its load and wire (trials 8 and 10),
after which the slew repair found nothing to do in trials 11 and 12.

In trial 11 the gated registers arrived on average 6.8 ps before the ungated
ones, since a BUFx4 leaf takes 41 ps at 12 fF against an ICGx5's 34 ps. With
BUFx5 leaves (trial 12) the two means are 292.6 and 293.7 ps. Trial 11 also put
785 gate parts on the scan enable leaves of their own gates, which gave leaves
of up to 155 pins across the lane. The parts now take the nearest leaf.

The clock tree stage
--------------------

The clock tree stage of commit 10fe892 (``make cts-lane``, tree, scan chains
in tree order, setup and hold repair) gave::

   clock SS late: 263.4 to 323.9 ps at the registers
   clock path slew SS: 53.2 ps at clkbuf_trunk_1_0/A
   clock tree cells: 426 buffers, 983 gates
   slack SS: setup WNS 1.7 ps, TNS 0.0 ps, hold WNS 40.3 ps, TNS 0.0 ps
   [INFO RSZ-0032] Inserted 3081 hold buffers.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Release 1.0 (pin at the corner)
     - Release 1.0's script, pin moved
     - Commit 10fe892
   * - registers' late arrivals at SS (estimate)
     - 316.0 to 443.2 ps
     - 285.4 to 447.0 ps
     - 263.4 to 323.9 ps
   * - hold buffers
     - 4,069
     - 3,671
     - 3,081
   * - cells, area
     - 47,008, 7,590.2 um2
     - not counted
     - 45,691, 7,448.7 um2
   * - setup WNS at SS after repair
     - +8.8 ps
     - -11.9 ps
     - +1.7 ps

The release 1.0 column is that release's clock tree stage (its arrivals from
the trial base of ``harq_lane_cts_2.rst``). Its cell figures are the stage's
own cell report.

Gate parts and the ECO
----------------------

The ECO's proof pairs clock gates of two netlists by name, and the parts exist
only after the clock tree stage. ``eco/fold_gates.py`` folds each part onto its
gate before that proof. On the netlist of trial 8 against the lane's synthesis
netlist, ``eco/lane_compare.tcl`` stopped without the fold::

   ERROR: Can't match gate port `u_banks.u_gate_combine_mux.u_icg_part1.GCLK_gate' to a gold port.

and with it proved every point::

   fold_gates: 785 parts folded onto 74 gates
   Found 20850 $equiv cells in equiv:
     Of those cells 20850 are proven and 0 are unproven.

Not yet run
-----------

The routed figures of this tree, the lane's sign-off, the top with the new
lanes and the ECO's patch on the 1.1 lane follow in later records. The hold
buffers were counted only where the whole stage ran (the base and commit
10fe892), not for each trial.
