Clock study of the release 1.1 lane
===================================

Release 1.1 gave the lane a clock tree built by script, and with it 987 clock
gates and gate parts, a trunk of BUFx16f and 151 BUFx5 leaves. This study reads
what that tree costs and where it is still weak, so that the next release's
power and area work has figures to aim at. It looks at three things: the hold
buffers and the clock skew behind them, the clock power at TT on the workload,
and the late side of the lane's spread at SS, which ends 4.2 ps past the
specification's budget of 60 ps after the mean.

Nothing in the layout was changed and no make target was run. Every figure
comes from the final lane of clean run 2 (commit 16b9a60, the record "Release
1.1 from clean checkouts") and from that run's sign-off folder
(``build/signoff/harq_lane``): its parasitics ``SS.spef``, ``TT.spef`` and
``FF.spef``, the workload's activity in ``activity/activity.tcl``, and the
power check's own ``ports.sdc`` and SRAM view. Each part has its own script,
which reads the databases named by environment variables and writes a plain
text report. The commands ran from the repository's root with ``OUT`` set to a
scratch folder:

.. code-block:: sh

   # clock power at TT, under a minute
   STUDY_SIGNOFF_DIR=build/signoff/harq_lane STUDY_MACRO_MW=5.0 STUDY_OUT=$OUT/split.txt \
     openroad -no_splash -no_init -threads 1 -exit scripts/clock_study_power.tcl

   # late arrivals at SS, under a minute
   STUDY_ODB=build/harq_lane/final/harq_lane.odb STUDY_SPEF=build/signoff/harq_lane/parasitics/SS.spef \
     STUDY_SDC=constraints/harq_lane_func.sdc STUDY_OUT=$OUT/spread.txt \
     openroad -no_splash -no_init -threads 1 -exit scripts/clock_study_spread.tcl

   # hold buffers at SS, TT and FF, 20 minutes
   STUDY_ODB=build/harq_lane/final/harq_lane.odb STUDY_SPEF_DIR=build/signoff/harq_lane/parasitics \
     STUDY_SDC=constraints/harq_lane_func.sdc STUDY_OUT=$OUT/hold.txt \
     openroad -no_splash -no_init -threads 2 -exit scripts/clock_study_hold.tcl

Each script stops with an error before it reads anything when one of its
inputs is missing. That was seen once for each of the three, with a database
path that did not exist (``clock_study_hold: cannot read ...``, exit status 1).
The reports are kept in ``runs/excerpts/clock_study_power_1_1.txt``,
``runs/excerpts/clock_study_spread_1_1.txt`` and
``runs/excerpts/clock_study_hold_1_1.txt``.

Clock power at TT
-----------------

The sign-off's power check reads the final database, ``TT.spef``, its own
``ports.sdc`` and the workload's activity, and writes each instance's
internal, switching and leakage power from OpenSTA (``power/power.tcl`` and
``power/instances.tsv`` of the run). It then adds 5 mW for each SRAM bank, as
the ``[power]`` table of ``signoff/harq_lane.limits.toml`` asks, and counts as
clock power every instance whose output carries a clock. We repeat those steps
in ``scripts/clock_study_power.tcl`` with the same views and files, and sort the
instances by the part of the tree that they belong to. The clock nets are found
by walking from ``clk`` through buffers and clock gates, since the power check
reads no SDC and so defines no clock. The 1,409 cells that drive them are as
many as the ``GROUP clock`` lines of the check's ``clocks.log``.

Our sum is the sign-off's figure. The instances give 35.612 mW, the eight
banks add 40.000 mW, and the lane's 75.612 mW equals the 75.612 mW of the
sign-off run. The four clock parts add up to 6.177 mW, which equals its
``clock_power_mw``.

A cell's switching power is that of the net it drives, so the switching column
of a clock part is the power of its clock nets, wires and pins together. We
split it by working out half C V squared per transition for each clock net,
with the net's pin and wire capacitance from the extracted parasitics, 0.7 V,
and the transition density of its driver in the workload. That gives 2.279 mW
for the pins and 0.789 mW for the wires, 3.068 mW against OpenSTA's 3.067 mW.

The registers' clock pins are separated by a second pass in the same OpenROAD
run. Every pin that is not on a clock net keeps its duty from the workload but
gets a transition density of zero, and so do the lane's inputs other than
``clk``. What a register still draws in that pass is its clock pin's internal
power, and the rest of its internal power in the first pass is data-dependent.
The banks are treated the same way.

.. list-table:: Lane power at TT on the workload, release 1.1 (mW)
   :header-rows: 1

   * - Part
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock gates and gate parts (963 ICGx5, 24 ICGx8DC)
     - 987
     - 0.576
     - 0.192
     - 0.005
     - 0.773
   * - Trunk and taps (root and seven levels of BUFx16f)
     - 255
     - 2.033
     - 2.067
     - 0.001
     - 4.101
   * - Leaf buffers (BUFx5)
     - 151
     - 0.398
     - 0.654
     - 0.000
     - 1.052
   * - Bank feeds (8 BUFx16f at the channel mouths, 8 BUFx8 by the bank pins)
     - 16
     - 0.097
     - 0.154
     - 0.000
     - 0.251
   * - Repair buffers on the clock
     - 0
     -
     -
     -
     - 0
   * - Clock cells, the sign-off's clock power
     - 1,409
     - 3.104
     - 3.067
     - 0.006
     - 6.177
   * - Registers, clock pins
     - 9,489
     - 2.816
     -
     -
     - 2.816
   * - Registers, data-dependent part
     -
     - 0.497
     - 0.154
     - 0.027
     - 0.678
   * - Banks, clock pins (SRAM view)
     - 8
     - 22.869
     -
     -
     - 22.869
   * - Banks, other pins (SRAM view)
     -
     - 0.016
     - 0.184
     - 1.031
     - 1.231
   * - Banks, 5 mW each added by sign-off
     -
     -
     -
     -
     - 40.000
   * - Hold buffers and delay cells
     - 3,294
     - 0.018
     - 0.016
     - 0.000
     - 0.035
   * - Other logic
     - 31,764
     - 0.691
     - 1.083
     - 0.031
     - 1.806
   * - Lane
     -
     -
     -
     -
     - 75.612

The trunk is two thirds of the clock cells' power. Its 255 BUFx16f draw
4.101 mW, half of it in their own internal power and half in the trunk's nets,
while the 987 gates and parts draw 0.773 mW. Counted with the registers' clock
pins, the clock takes 8.99 mW of the lane's 75.6 mW. The banks' clock pins add
22.869 mW, but that figure is the fakeram view's 1.345 pJ charged on every
clock edge of an ungated bank clock, so it rests on a typical-only SRAM model
and is an estimate. The 40 mW that sign-off adds for the banks does not depend
on the clock at all.

Release 1.0 is split the same way on its lane, rebuilt by ``make kit
gds-lane THREADS=8`` in a clean clone of commit 5892f51 and then judged by
``signoff run signoff/harq_lane.toml --only power -j 4`` in that clone, whose
folder is the script's ``STUDY_SIGNOFF_DIR``
(``runs/excerpts/clock_study_power_1_0.txt``). The rebuild's clock tree and
route stages inserted 4,069 and 267 hold buffers and the power check reads
72.844 mW, which are clean run 1's figures. Its databases were not compared
with clean run 1's, which are no longer kept. Release 1.0's tree came from the
tree builder: 198 gates high in the tree with 1,517 buffers under them, a tree
of 13 buffers and 77 leaves for the ungated registers, and 31 balancing
buffers.

.. list-table:: Clock power at TT on the workload, release 1.0 against release 1.1 (mW)
   :header-rows: 1

   * - Part
     - Release 1.0
     - Release 1.1
   * - Clock gates
     - 198 ICGx4, 0.135
     - 987 ICGx5 and ICGx8DC, 0.773
   * - Trunk and taps (1.1), tree and leaves of the ungated registers (1.0)
     - 90 BUFx16f, 1.789
     - 255 BUFx16f, 4.101
   * - Leaf buffers
     - none
     - 151 BUFx5, 1.052
   * - Buffers under the gates
     - 1,517, 0.773
     - none
   * - Balancing buffers
     - 31 BUFx12, 0.434
     - none
   * - Bank feeds
     - 16, 0.228
     - 16, 0.251
   * - Clock cells, the sign-off's clock power
     - 1,852, 3.359
     - 1,409, 6.177
   * - Clock nets: pin and wire capacitance
     - 7.871 and 7.216 pF
     - 7.945 and 5.237 pF
   * - Clock nets: switching on pins and wires
     - 1.102 and 0.642
     - 2.279 and 0.789
   * - Registers' clock pins
     - 2.820
     - 2.816
   * - Lane
     - 72.844
     - 75.612

The two trees load about the same pin capacitance and release 1.1 has less
wire, yet its clock nets switch 3.068 mW against 1.744 mW. A clock net that
toggles in every cycle switches 0.52 mW for each pF at 0.7 V and 1.0625 GHz,
so 1.1's clock nets behave as 5.9 pF toggling in every cycle and 1.0's as
3.4 pF. In release 1.0 the gates sat high in the tree, and the 1,517 buffers
and their nets below them toggled only while enabled. In release 1.1 the gates
are split down to their registers, so the ungated trunk reaches 987 gate clock
pins and 151 leaves, and its 255 BUFx16f (4.101 mW, half of it internal) toggle
in every cycle. The increase of 2.818 mW in clock cells is the trunk's 2.312 mW
over 1.0's tree and leaves, 1.052 mW of leaf buffers and 0.638 mW of gates,
and 0.023 mW in the bank feeds, less the 1.207 mW of buffers under the gates
and balancing buffers that release 1.1 no longer has.

Late side of the spread at SS
-----------------------------

``scripts/clock_study_spread.tcl`` reads the late arrival at every register and
bank clock pin at SS and the lane's mean as the SDC's port budgets take it
(``mean_clock_arrival``, the mean over the registers of the midpoint between
early and late arrival). It reproduces the final report's figures: late
arrivals from 249.1 to 320.5 ps against a mean of 256.3 ps, 7.2 ps before and
64.2 ps after it.

.. list-table:: Late arrivals after the lane's mean
   :header-rows: 1

   * - After the mean (ps)
     - 50 to 52
     - 52 to 54
     - 54 to 56
     - 56 to 58
     - 58 to 60
     - 60 to 62
     - 62 to 64
     - 64 to 66
   * - Registers
     - 29
     - 26
     - 54
     - 51
     - 43
     - 10
     - 25
     - 1

The 36 registers beyond +60 ps hang on four leaves: ``clkbuf_leaf_regs_28``
(14, from +63.1 to +64.2 ps), ``u_combine.u_gate_c5.u_icg_part17`` (16, up to
+62.8 ps), ``u_banks.u_gate_readout_mux.u_icg_part23`` (3, up to +60.2 ps) and
``u_banks.u_gate_combine_mux.u_icg_part5`` (3, at +60.0 ps). All 162 registers
beyond +55 ps lie under one level-5 buffer, ``clkbuf_trunk_5_13``, which drives
315 registers. It stands at the strip's top (123.4, 41.6 um), at the mouth of
the pin channel between banks 3 and 2, which spans x = 118.2 to 133.5 um. Its
two children are ``clkbuf_trunk_6_26`` beside it and ``clkbuf_trunk_6_27`` at
(122.9, 93.7 um), 52 um up the channel. The second feeds the taps
``clkbuf_trunk_7_54`` and ``7_55`` in the channel, and the first feeds the tap
``clkbuf_trunk_7_52``, whose combine-mux gate parts stand 20 to 55 um up the
same channel. The registers there are the combine pipeline's bank selects,
``c5_data``, the combine read data and the readout mux selects. The tap
``7_54`` also reaches ``u_icg_part23`` 42 um away over banks 3 and 4, in the
channel between banks 5 and 4.

The script compares each stage of a path with the typical path, whose arrival at
each kind of stage is the mean over every register that passes one. A stage's
excess is its wire and cell delay less the typical path's at that level. The
last column gives the lane's late side if that stage lost its excess for every
register under it, with the mean moved by the excess times the share of
registers under the stage.

.. list-table:: Latest register (``readout_mux_bank[0]``, +64.2 ps) against the typical path, SS
   :header-rows: 1

   * - Stage
     - Cell and place
     - Wire and cell delay (ps)
     - Typical (ps)
     - Excess (ps)
     - Late side without it
   * - Trunk level 4
     - ``clkbuf_trunk_4_6`` at the strip's top under bank 3, three loads (two level-5 buffers and bank 3's feed), 6.4 ps of wire from ``clkbuf_trunk_3_3`` 31 um east
     - 35.3
     - 27.1
     - +8.2
     - +56.5 ps
   * - Trunk level 5
     - ``clkbuf_trunk_5_13`` at the channel's mouth
     - 30.9
     - 25.7
     - +5.2
     - +59.2 ps
   * - Trunk level 6
     - ``clkbuf_trunk_6_27``, 52 um up the channel, 10.1 ps of wire and 36.2 ps of slew at its input
     - 38.7
     - 23.7
     - +15.0
     - +60.3 ps
   * - Tap
     - ``clkbuf_trunk_7_54``, 16.3 fF of wire over a 71 um box
     - 28.6
     - 28.1
     - +0.5
     - +63.7 ps
   * - Leaf
     - ``clkbuf_leaf_regs_28``, BUFx5 with 14 registers, 39.0 ps of slew at its input
     - 50.7
     - 38.1
     - +12.6
     - +62.8 ps
   * - Root to trunk level 3, and the register's pin
     -
     -
     -
     - +2.5
     -

The latest register under ``u_icg_part17`` shows the same trunk and a gate part
with +11.6 ps of excess (16 registers, 41.2 ps of cell delay). The one under
``u_icg_part5`` comes through ``clkbuf_trunk_6_26`` and ``7_52``, with 18.7 ps
of excess from trunk level 4 to its tap, and its gate part carries +19.4 ps
(12.9 ps of wire up the channel and 52.7 ps of slew at its input). The register
nearest the mean is within 4 ps of the typical path at every trunk level, and
its gate part, with two registers, is 9.6 ps faster.

What the late registers share is therefore the bank-channel branch from
``clkbuf_trunk_4_6`` down to the leaves in the channel between banks 3 and 2.
Removing the excess of one stage gives these late sides:

- ``clkbuf_trunk_4_6`` (610 registers): +56.5 ps. Its excess over the typical
  level-4 buffer is 4.2 ps of cell delay, with three loads where the others
  have two (the third is bank 3's feed), and 4.0 ps of wire.
- ``clkbuf_trunk_5_13`` (315 registers): +59.2 ps.
- ``clkbuf_trunk_6_27`` (171 registers): +60.3 ps, because the branch through
  ``clkbuf_trunk_6_26`` then sets the late side at +60.0 ps before the mean
  moves.
- Either heavy leaf alone (``clkbuf_leaf_regs_28`` or ``u_icg_part17``): the
  other one's registers stay at +62.8 or +64.2 ps.

The latest register outside the subtree of ``clkbuf_trunk_5_13`` is at
+46.2 ps. These are estimates from the timed stages. They assume that the
excess can be removed without moving anything else, which only a new clock
tree stage and route would show.

Hold buffers
------------

The final lane holds 3,292 hold buffers, all HB4xp67 (0.1021 um2 each) named
``hold*``, and the fix stage's 2 delay cells, HB1xp67 named ``fix_hold_*``. The
clock tree stage inserted 3,162 of the buffers and the route stage's repair
after global routing 130 more::

   cts.log:   [INFO RSZ-0032] Inserted 3162 hold buffers.
   route.log: [INFO RSZ-0032] Inserted 130 hold buffers.

``scripts/clock_study_hold.tcl`` groups the cells into chains, runs of hold
cells each driving the next, and finds the pins that each chain serves. For
every such pin it asks OpenSTA for the worst hold path through it over SS, TT
and FF, with ``scan_en`` free as the repair had it. It reads the slack, the
delay of the chain on the path, and the clock arrivals of the launching and
capturing register. The slack without the chain is the slack less the
chain's delay. The skew is the launch arrival less the capture arrival plus the
common-path pessimism that the timer gives back, which is what the hold check
sees, so a negative skew is what the chain pays for. The point where the clocks
part is the last cell that the two clock paths share. All 3,267 chains were
timed, and the worst path of every one of them is at FF. To check the
arithmetic, the script times up to three chains of each kind and parting again
with their cells at zero delay and their wires kept. Of those 56 chains, 53
came within 0.4 ps of the estimated slack without the chain, and none was more
than 1.63 ps from it.

.. list-table:: Chains by the path behind them, worst path at FF
   :header-rows: 1

   * - Path
     - Clocks part at
     - Chains
     - Cells
     - Mean skew (ps)
     - Mean slack without the chain (ps)
   * - Scan shift, QN to SI
     - the same leaf or gate part
     - 1,658
     - 1,658
     - -0.3
     - 13.4
   * - Scan shift
     - a tap
     - 679
     - 679
     - -4.3
     - 10.1
   * - Scan shift
     - trunk levels 1 to 6, root
     - 88
     - 88
     - -9.4
     - 6.5
   * - Register D
     - a tap
     - 20
     - 20
     - -6.2
     - 13.7
   * - Register D
     - trunk levels 1 to 6
     - 390
     - 390
     - -15.1
     - 8.9
   * - Register D
     - the root
     - 162
     - 162
     - -29.3
     - 3.6
   * - From a lane port (200 of them ``cmd_data``, 56 ``beat_data``)
     - outside the lane
     - 264
     - 291
     - -21.9
     - -17.0
   * - SRAM write data
     - root, trunk level 3 or 4
     - 6
     - 6
     - -6.4
     - 10.7

The rows for trunk levels are sums of the script's rows for each level, with
means weighted by chains. No chain serves a path to a lane port. The functional
D paths that part at the root are mostly the combine pipeline and the front
rows (``u_combine.c1_request`` to ``c2_request``, for example, at -33.5 ps of
skew), whose gate parts hang on opposite halves of the trunk.

Three quarters of the cells sit on scan shift paths, and 1,658 of them on steps
within one leaf. Those steps see no skew. Without its buffer such a QN to SI
step has 13.4 ps of slack at FF on average, with the SDC's 10 ps of hold
uncertainty counted. That is short of the 15 ps margin that the clock tree and
route stages repair to, by 1.6 ps at the median. On the scan paths each HB4xp67 adds 44.6 ps at the median. These
chains are there for the margin, not for skew, and each adds many times the
delay that the margin asks for.

The estimate below takes each chain's slack without it, replaces the skew
where a change would alter it, and keeps the cells that the chain still needs
at its own delay per cell to reach the margin. It is done at the clock tree
stage's margin of 15 ps, at the repair stage's 10 ps, and at 0 ps, which is
what sign-off asks. For reordered scan chains the skew becomes the median of
the chained steps that already part at one leaf (-0.3 ps) or one tap
(-4.1 ps). An earlier bank clock adds its advance to the SRAM paths' slack.

.. list-table:: Cells that would go (of 3,294; area at 0.1021 um2 a cell)
   :header-rows: 1

   * - Change
     - Chains
     - Cells
     - Gone at 15 ps
     - Gone at 10 ps
     - Gone at 0 ps
     - Area gone at 15 ps
   * - None, the final parasitics alone
     - 3,267
     - 3,294
     - 90
     - 2,324
     - 2,937
     - 9.2 um2
   * - Every scan step within one leaf
     - 767
     - 767
     - 226
     - 764
     - 767
     - 23.1 um2
   * - Every scan step within one tap
     - 88
     - 88
     - 11
     - 62
     - 88
     - 1.1 um2
   * - Bank clocks 10 ps earlier
     - 6
     - 6
     - 6
     - 6
     - 6
     - 0.6 um2
   * - Port registers at the reference register's arrival
     - 264
     - 291
     - 32
     - 59
     - 291
     - 3.3 um2
   * - Functional D paths without skew
     - 572
     - 572
     - 572
     - 572
     - 572
     - 58.4 um2
   * - No skew anywhere
     - 3,267
     - 3,294
     - 906
     - 3,058
     - 3,294
     - 92.5 um2

A row's chains are those that the change touches, and the "gone" counts of a
row include what the margin column alone would remove from them. The cells are
an area matter only. All 3,294 hold cells draw 0.035 mW on the workload at TT,
and their leakage is 0.08 uW (0.024 nW for an HB4xp67, from the sign-off's
``instances.tsv``). They take 336.2 um2, 4.5% of the lane's 7,478.5 um2 of cell
area. At the clock tree stage's margin of 15 ps the skew accounts for 816 of
them (906 go with no skew against 90 as built), and every one of the 572 chains
on functional D paths is there for skew alone. With the skew as built, a
margin of 10 ps instead of 15 ps would remove 2,234 more than the 90.

Release 1.1's README gave 3,162 hold buffers for release 1.1 against 4,336 for
release 1.0. The 1.0 figure counts the buffers of global routing too (4,069 and
267, "Lane route for closure"), so the like figure for 1.1 is 3,292, which the
README now gives.

Not run and not checked
-----------------------

- Release 1.0's rebuilt lane agrees with clean run 1 in its hold buffer counts
  and its power, but its databases were not compared with clean run 1's.
- Every estimate above is a reading of the final layout's timing. No tree,
  chain order or margin was changed and rebuilt, so none of them is confirmed,
  and the repair that ran at the clock tree stage worked on placement
  estimates, not on these parasitics.
- The hold study reads the worst path through each chain's pins. A chain whose
  pins serve several paths is judged by the one with the least slack without
  it, and a cell that serves several chains' paths is not split between them.
- The spread study uses the kit's Liberty, as the flow does. The sign-off's
  timing reads its own copies of the SEQ views, which we did not compare.
- The bank clock power rests on the fakeram view, and the 5 mW a bank on the
  sign-off's setting. Neither is a measured SRAM figure.
