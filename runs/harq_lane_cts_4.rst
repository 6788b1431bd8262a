Lane clock tree of release 1.3, trials on estimates
===================================================

Release 1.3 must bring the lane's clock cells from 6.177 mW to at most 4.5 mW
at TT on the workload. The budget (``harq_lane_clock_budget_1.rst``) found one
combination that gets there: each bank's clock behind its own gate, and the
RTL's clock gates moved above their parts, so that the ungated trunk reaches one
clock pin a cluster of parts instead of one a part. Resizing the trunk alone,
or fewer trunk levels alone, either added too much insertion or broke the 50 ps
slew that the trunk is built to on estimates. This record covers the trees that
were tried at the clock tree stage before one was routed.

The tree
--------

A clock gate of the RTL is split into parts of at most 16 registers within
30 um, as in release 1.1. Where a gate has more than one part, each part now
gets a BUFx5 at its centroid, and the parts are grouped into clusters of at most
16 parts within 70 um and 30 fF of estimated load. Each cluster is driven by the
gate or a copy of it (``NAME_partN``), an ICGx5 up to 14 fF and an ICGx8DC
above. A gate of one part stays a gate part, as before. The ungated registers
keep their BUFx5 leaves, and these leaves and the gates of one part get taps of
their own, BUFx12f for at most 10 leaves within 60 um. Five trunk levels of
BUFx16f then halve the taps and cluster gates by weight. The halving keeps the
combine pipeline, the readout and each front row whole while the group weighs at
most 40% of the set, so that their stage pairs part low in the tree. Every
register is therefore the root, five trunk levels, a tap or a cluster gate, and
a leaf from its clock pin.

In a lane, a cluster gate whose centroid lies up a bank channel stands at the
channel's mouth. After the trunk is built, a tap or cluster gate whose clock pin
sees more than 45 ps at SS on the estimate is moved halfway toward its trunk
buffer, twice over, and a cluster's ICGx5 whose loads then see more than 45 ps
becomes an ICGx8DC. Each bank's clock gate stands beside the bank's clock pin,
where release 1.2 had a BUFx8, on the feed from the channel's mouth.

Trials
------

Each trial ran the clock tree stage up to its slew repair (``CTS_TREE_ONLY``) on
the placement of commit 845e1a2 (the gated banks' RTL), with working states of
the scripts between that commit and af1f791. Trial 11 is commit af1f791, and
trial 13 was run after the first routed builds (``harq_lane_route_6.rst``). The
arrivals are late arrivals at SS on placement estimates with the clock wires as
M5, against the SDC's mean (``mean_clock_arrival``), as ``flow/report_lane.tcl``
gives them. The clock power is ``scripts/tree_power.tcl``: the cells that drive
the clock nets, at TT on placement estimates, with every gate's enable at the
duty of its RTL gate in clean run 3's workload and the bank gates at their
banks' access duty. On release 1.2's clock tree stage database it reads
6.261 mW, where the sign-off of the routed lane reads 6.177 mW.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Late arrivals about the mean (ps)
     - Worst slew at SS, clock pins and clock path (ps)
     - Clock cells (mW)
   * - 1
     - clusters of 12 parts within 50 um, gates sized by load at 18 fF, taps and trunk of BUFx12f
     - -13.1 to +60.1
     - 59.9, 59.9
     - 3.886
   * - 2
     - trunk of BUFx16f; every tap-level and leaf-level cell resized one step toward the mean arrival, three passes
     - -22.2 to +108.3
     - 108.6, 108.6
     - 4.140
   * - 3
     - clusters of 16 parts within 70 um on ICGx8DC; separate ladders for taps and leaves
     - -12.7 to +110.1
     - 97.5, 97.5
     - 4.240
   * - 4
     - taps never made weaker, a leaf made weaker undone over 45 ps of slew
     - -13.3 to +74.3
     - 60.4, 60.4
     - 4.218
   * - 5
     - as 3 without resizing, taps of BUFx10
     - -15.8 to +72.2
     - 54.8, 54.8
     - 3.906
   * - 6
     - cluster gates sized by load at 14 fF and held at the channels' mouths; resizing on estimates with clock wires
     - -5.4 to +75.5
     - 60.3, 84.9
     - 4.032
   * - 7
     - as 6 without resizing
     - -5.7 to +49.5
     - 56.1, 66.1
     - 3.813
   * - 8
     - clusters within 55 um; the last trunk level, taps and cluster gates made stronger above 45 ps
     - -11.1 to +69.5
     - 56.0, 57.8
     - 4.030
   * - 9
     - as 7 with clusters of at most 30 fF; taps and cluster gates over 45 ps at their clock pin moved toward the trunk
     - -6.2 to +52.0
     - 49.4, 64.4
     - 3.809
   * - 10
     - clusters of at most 24 fF; a cluster gate whose own loads are within 5 ps of the limit stays
     - -7.2 to +60.2
     - 54.6, 60.4
     - 3.946
   * - 11
     - as 10 with clusters of at most 30 fF (commit af1f791)
     - -6.2 to +52.0
     - 49.4, 64.4
     - 3.809
   * - 12
     - a cluster over 45 ps on an ICGx8DC split in two
     - -6.2 to +68.0
     - 49.4, 64.4
     - 3.863
   * - 13
     - as 11, with a cluster gate whose parts all lie up a bank channel among them, and taps over 45 ps made BUFx16f (commit 529c73d)
     - -5.8 to +44.6
     - 47.6, 53.8
     - 3.799

Release 1.2's tree on its own placement read -3.8 to +48.9 ps about the mean
at the end of the same stage, and 6.261 mW.

The resizing of trials 2 to 6 did not work. It moved each cell toward the mean
arrival of its registers, but the cells it made weaker slowed the nets above
them, and in trials 2 to 5 it ran before the clock was propagated. OpenROAD
gives the clock nets no parasitic estimate while the clock is ideal, so those
passes balanced on arrivals without any clock wire, about 80 ps early at the
mean. The same fault had left the first clock power figures of trials 1 to 5
without the clock wires' switching, and the table gives them as recomputed.
Both scripts now propagate the clock before they estimate.

Every late tail after trial 5 had the same cause. A cluster gate or tap far
from its trunk buffer saw more than 50 ps at its clock pin at TT, the slew
repair put a buffer in front of it, and its registers came 25 to 30 ps after
the rest (trial 8: 39 registers under the walk gate of front row 6, a BUFx8 in
front of its ICGx8DC, +57 ps). Moving such a cell toward its trunk buffer
(trial 9) left 8 slew repairs where trial 7 had 11, and the same late side.

Trial 11 is the tree that goes on. Its worst clock-path slew is 64.4 ps at the
part buffers under the walk gate of front row 7, whose registers stand up the
bank channel at x = 228 to 255 um, 40 um above the strip. Splitting that
cluster (trial 12) did not lower it, and the fix stage's slew repair after
routing is left to it. Trial 11's clock cells break down as follows.

.. list-table:: Trial 11 at TT on placement estimates (mW)
   :header-rows: 1

   * - Part
     - Cells
     - Internal
     - Switching
     - Total
   * - Trunk (root and five levels of BUFx16f)
     - 63
     - 0.506
     - 0.808
     - 1.314
   * - Taps (BUFx12f)
     - 37
     - 0.232
     - 0.322
     - 0.554
   * - Cluster gates
     - 159
     - 0.169
     - 0.079
     - 0.249
   * - Part buffers under the cluster gates
     - 851
     - 0.142
     - 0.183
     - 0.328
   * - Gates of one part
     - 124
     - 0.061
     - 0.014
     - 0.076
   * - Leaf buffers of the ungated registers
     - 153
     - 0.404
     - 0.680
     - 1.084
   * - Bank feeds and bank gates
     - 16
     - 0.073
     - 0.043
     - 0.116
   * - Slew repair buffers
     - 8
     - 0.032
     - 0.056
     - 0.088
   * - Clock cells
     - 1,411
     -
     -
     - 3.809

The leaves of the ungated registers and the trunk are now two thirds of the
clock cells. Everything under a cluster gate, 851 part buffers and their nets,
draws 0.33 mW, since it toggles only at its gate's duty. The commands, with the
folder of a trial as ``$W``:

.. code-block:: sh

   # the tree alone, about 5 minutes on 8 threads
   LANE_DIR=build/harq_lane CTS_DIR=$W CTS_TREE_ONLY=1 \
     openroad -no_splash -no_init -threads 8 -exit flow/cts_lane.tcl
   # clock power, 25 s on one thread
   TREE_ODB=$W/tree.odb TREE_ACTIVITY=$CLEAN3/signoff/harq_lane/activity/activity.tcl TREE_OUT=$W/tree_power.txt \
     openroad -no_splash -no_init -threads 1 -exit scripts/tree_power.tcl

``scripts/tree_power.tcl`` stops before it reads anything when an input is
missing. It was seen to do so with ``TREE_ODB`` naming a database that did not
exist (``tree_power: cannot read /nonexistent``, exit status 1). ``$CLEAN3`` is
the build folder of clean run 3.

Not run and not checked
-----------------------

- Every figure here is a placement estimate at the clock tree stage. No trial
  was routed, and none had the stage's timing repair.
- The clock power uses clean run 3's enable duties keyed by gate name. Nothing
  checks that the new tree's gates see the same duties, which only a sign-off
  power run on the routed lane shows.
- The trials were judged on one placement. The routed tree's late side, which
  in release 1.2 grew by 15 ps from this stage to the final lane, is the next
  run's figure.
