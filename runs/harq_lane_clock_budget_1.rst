Clock power budget of release 1.3
=================================

Release 1.3 must bring the lane to at most 4.5 mW of clock cells and 60.0 mW
in all, and the top to 250.0 mW (the release 1.3 goals in
``signoff/harq_lane.limits.toml`` and ``signoff/harq.limits.toml``). Release 1.1
draws 6.177 mW, 75.612 mW and 306.922 mW. Before any tree is built we budget
each means of getting there on the databases of clean run 3, which are release
1.1's layout (record "Release 1.2 from one clean checkout"). Nothing was built
or routed. One OpenROAD session of ``scripts/clock_budget.tcl`` reads the final
lane, the lane's sign-off folder (``TT.spef``, the workload's
``activity.tcl``, ``instances.tsv``, ``ports.sdc``, the SRAM view and
``report.json``), the top's ``report.json`` and the hierarchy check's report,
and writes one plain text report. The command ran from the repository's root in
the clone of clean run 3 (its ``build/``), with ``OUT`` a scratch folder:

.. code-block:: sh

   # 18 s, one thread
   BUDGET_ODB=build/harq_lane/final/harq_lane.odb BUDGET_SIGNOFF_DIR=build/signoff/harq_lane \
     BUDGET_TOP_SIGNOFF_DIR=build/signoff/harq BUDGET_HIERARCHY=build/hierarchy/check_hierarchy.rpt \
     BUDGET_OUT=$OUT/budget.txt openroad -no_splash -no_init -threads 1 -exit scripts/clock_budget.tcl

The script stops before it reads anything when an input is missing. It was
seen to do so once, with ``BUDGET_ODB`` naming a database that did not exist
(``clock_budget: cannot read .../harq_lane_missing.odb``, exit status 1). The
report is kept, with its tap and gate listings cut, in
``runs/excerpts/clock_budget_1_1.txt``.

Model
-----

A net's switching power is half C V squared at 0.7 V times its transition
density, with C the net's pins and its extracted wire. A cell's internal power
scales with the transition density of its input. For a cell that stays as it
is, the energy a transition is the sign-off's ``internal_w`` over that density.
For a buffer that changes size or load it comes from the kit's Liberty at TT,
and for a clock gate from a least-squares fit over every gate of its master in
``instances.tsv``, one energy per CLK transition and one per GCLK transition
(ICGx5: 0.206 and 1.165 fJ). A gated net toggles at the enable's duty times the
clock's 2.1254e9 transitions a second. Two checks hold the model to the
sign-off:

- Release 1.1's clock cells come to 6.177 mW, the sign-off's
  ``clock_power_mw``, part by part. The modelled switching equals the
  sign-off's in each part (3.067 mW in all).
- Liberty's energy at each cell's own slew and load equals the sign-off's for
  the 263 BUFx16f, 151 BUFx5 and 8 BUFx8 of the clock (ratio 1.000).

Slew and delay come from the Liberty tables at SS, with each net lumped
(pins and extracted wire, no resistance) and a driver's output slew passed to
its loads unchanged. Delay is the cell's rising delay, slew the worse of rise
and fall. On this model the built trunk's slews end at 35.3 ps at the taps, and
the leaves' outputs at 150.0 to 261.7 ps, against 52.7 ps of routed slew and
317.3 ps of insertion. So only the changes are used, and the slew rule of
50 ps at SS is applied on the model. Wire for a net that does not exist yet is
its half perimeter at 0.153 fF a micron (up to three loads) or 0.194 fF
(more), the ratio of extracted wire to half perimeter on the built trunk.

What the trunk feeds
--------------------

The 128 taps feed 1,146 leaves, about nine each: 987 gate parts, 151 ungated
leaf buffers and 8 bank feeds. A tap's leaves belong to 1 to 10 netlist gates,
and only 5 taps carry parts of a single gate, one of them nothing else. The gates' parts are spread
across the lane, so a tap carries parts of many gates and no tap could be gated
as it stands. The parts' enables are mostly idle: 570 of the 987 parts have a
duty below 1%, and the mean is 5.6%. Of the 198 netlist gates, 72 have two or
more parts (861 parts, 6,713 registers, mean duty 5.9% weighted by registers),
and 126 have one. The repair stage buffered some enables, so parts of one gate
can take their enable from different nets of one signal (``net4320`` and
``u_combine.c3_valid`` for ``u_combine.u_gate_c4``). The report counts gates,
and lists the nets too.

Bank clocks
-----------

A bank is accessed in 6.39% to 6.56% of cycles (``ce_in``). The fakeram view
charges 1.345 pJ on its clock pin at every clock transition, enabled or not, so
the eight pins draw 22.869 mW. With a gate before each bank its clock toggles
only in accessed cycles, and the pins draw 1.476 mW, a saving of 21.393 mW.
That figure rests on the SRAM view, a typical-only model, and is an estimate.

Measures
--------

.. list-table:: Clock cells of the lane at TT on the workload, and the insertion at SS, on the model
   :header-rows: 1

   * - Measure
     - Clock cells saved (mW)
     - Insertion (ps, latest)
     - Worst slew at SS (ps)
   * - (i) 8 ICGx8DC in place of the BUFx8 at the bank pins, feeds kept
     - 0.102 (and 21.393 at the bank pins)
     - banks -7.3 to -7.6, registers unchanged
     - 41.4
   * - (ii) trunk sized by load: levels 0 to 6 BUFx8, taps BUFx10
     - 1.049
     - +82.7
     - 49.4
   * - (iii) 6 levels, 64 taps of 17.8 leaves, BUFx16f
     - 1.176
     - -9.6
     - 59.6
   * - (iii) 6 levels, sized
     - 1.474
     - +56.5
     - 59.9
   * - (iii) 5 levels, 32 taps of 35.6 leaves, BUFx16f
     - 1.767
     - -4.0
     - 113.7
   * - (iv) gates above the taps, 5 trunk levels of BUFx16f
     - 2.658
     - -10.2
     - 48.9
   * - (iv) with the trunk and ungated taps sized
     - 3.104
     - +52.9
     - 49.0

The room is 32.6 ps in a lane (317.4 ps in ``u_lane1`` against 350 ps) and
98.1 ps from ``clk`` (501.9 ps against 600 ps). Sizing adds a BUFx8's extra
delay at each of eight levels, so (ii) costs 2.5 times the room. Fewer levels
give back a level's delay, but a BUFx16f tap with 18 leaves and their wire
reaches 59.6 ps of slew, and with 36 leaves 113.7 ps.

For (iv), each of the 72 gates with two or more parts gets one copy per cluster
of at most 12 parts within 60 um, placed at the cluster's centroid, and each of
its 861 parts becomes a BUFx5 under it. The 126 single-part gates, the 151
leaf buffers and the 8 bank feeds go on ungated taps by the same rule. A trunk
of five levels is built above by halving, each buffer at its half's centroid
and at most 70 um from its parent. That gives 168 gate copies (all ICGx5, up to
17.9 fF and 48.9 ps), 39 ungated taps and 63 trunk buffers.

.. list-table:: Clock cells by part at TT, release 1.1 against (i) with (iv) (mW)
   :header-rows: 1

   * - Part
     - Release 1.1
     - (i) with (iv)
   * - Trunk and taps
     - 255 BUFx16f, 4.101
     - 63 trunk and 39 ungated taps, BUFx16f, 1.661
   * - Gate copies above the taps
     -
     - 168 ICGx5, 0.162
   * - Gate parts
     - 987 ICGx5 and ICGx8DC, 0.773
     - 126 single-part gates kept, 0.077
   * - Part buffers
     -
     - 861 BUFx5, 0.315
   * - Leaf buffers
     - 151 BUFx5, 1.052
     - 151 BUFx5 kept, 1.052
   * - Bank feeds and bank clock cells
     - 8 BUFx16f and 8 BUFx8, 0.251
     - 8 BUFx16f and 8 ICGx8DC, 0.127
   * - Clock cells
     - 6.177
     - 3.395

The saving is in the trunk. Its 255 BUFx16f toggle in every cycle to reach 987
gate clock pins, and with the gates above the taps the ungated trunk reaches 168
gate copies and 39 taps through 102 cells. Below the copies everything toggles
at the enables' duty.

Sums
----

The lane's figure is the sign-off's 75.612 mW less the bank pins' saving and
the clock cells' saving. The top's is its 306.922 mW less four times the lane's
saving, since the top counts each lane at the lane's power.

.. list-table:: Against the goals of 4.5 mW, 60.0 mW and 250.0 mW
   :header-rows: 1

   * - Combination
     - Clock cells (mW)
     - Lane (mW)
     - Top (mW)
     - Insertion (ps)
     - Meets every goal, the room and 50 ps
   * - (i)
     - 6.075
     - 54.117
     - 220.942
     - 0
     - no, clock cells
   * - (i) and (ii)
     - 5.026
     - 53.068
     - 216.744
     - +82.7
     - no
   * - (i) and (iii), 6 levels
     - 4.900
     - 52.942
     - 216.240
     - -9.6
     - no, clock cells and slew
   * - (i) and (iii), 5 levels
     - 4.308
     - 52.350
     - 213.872
     - -4.0
     - no, slew
   * - (i) and (iv)
     - 3.395
     - 51.437
     - 210.220
     - -10.2
     - yes
   * - (i), (ii) and (iv)
     - 2.949
     - 50.991
     - 208.438
     - +52.9
     - no, insertion

The bank gates alone take the lane and the top under their goals. Only the
gates above the taps bring the clock cells under 4.5 mW within the room and the
slew rule. The combination for release 1.3 is therefore (i) with (iv) and a
trunk of BUFx16f: 3.395 mW of clock cells, 51.4 mW a lane and 210.2 mW at the
top, with 1.1 mW of margin on the clock goal and the insertion 10.2 ps shorter
on the model. Sizing the trunk is left out. Its saving does not pay for its
delay.

On the model the gate copies end 176.3 to 209.6 ps from the root and the
ungated taps 179.1 to 196.6 ps, because an ICGx5 copy takes 36.0 ps where a
BUFx16f tap takes 27.9 ps. The tree builder must balance the two.

Not run and not checked
-----------------------

- No tree was built, placed, routed or signed off. Every figure for a measure
  is an estimate on clean run 3's data.
- The timing model has no wire resistance and no wire delay, so its arrivals
  sit about 55 ps below the routed ones. Only its changes are used, and they
  were not compared with a timed tree.
- The wire of new nets comes from their half perimeter, and the clusters, taps
  and trunk of (iv) are points, not legal placements.
- The gate copies' energy comes from the gates as built, which drive registers
  and not BUFx5 inputs. The part buffers take their input slew as the part's
  slew at TT today.
- The enables' own power is not counted. With 168 copies in place of 861
  parts, each enable drives fewer ENA pins. Nor are the copies' scan enable
  nets.
- Leakage of new cells is left out (all of release 1.1's clock cells leak
  0.006 mW).
- The bank saving rests on the fakeram view. The 5 mW a bank that sign-off adds
  does not change.
- The top's figure assumes four equal lanes and an unchanged spine.
- Hold cells and the lane's late spread under the new tree were not estimated.
