Routed lanes of release 1.3
===========================

The tree chosen on estimates (trial 11 of ``harq_lane_cts_4.rst``) was taken
through routing three times, each from the placement of commit 845e1a2 on 8
threads. The first build lost its route database, the second changed only the
hold repair and was stopped after its clock tree stage, and the third went to
GDS and through sign-off. A fourth build changed only the fix stage.

Build 1: one hold margin of 13 ps
---------------------------------

Commit af1f791. The clock tree stage inserted 1,390 hold buffers, against 3,162
in release 1.2, and the route stage 175 more::

   cts.log:   [INFO RSZ-0032] Inserted 1390 hold buffers.
   route.log: [INFO RSZ-0032] Inserted 175 hold buffers.

The route stage then stopped in its last lines with ``invalid command name
"_ports"``, and make removed its database. The route script had been changed in
the checkout while the stage ran, and OpenROAD reads a script as it goes, so the
stage read the rest of the new file from the old file's offset. Its report on
the extracted wires was already written: late arrivals 241.0 to 305.8 ps at SS
against a mean of 248.8 ps (-7.8 to +57.0 ps), 75.0 ps of clock-path slew at a
part buffer under the c5 gate's cluster, setup -13.6 ps and hold -11.4 ps at SS
before the repair stage. Since then no stage's script is edited in a checkout
whose build is running, and each build below ran in a worktree of its own.

Build 2: separate margins for functional and shift paths
---------------------------------------------------------

Commit b0dffb7 repaired hold in two passes, functional paths with ``scan_en`` at
0 to 16 ps and shift paths to 12 ps, each margin 10 ps less the 1% point of its
own kind in ``harq_lane_hold_margin_1.rst`` (5.6 ps on D pins, 1.9 ps on SI
pins). Under 16 ps the estimate held 5,380 endpoints where one 13 ps pass saw
1,373, and the clock tree stage inserted 4,910 hold buffers. The build was
stopped in its route stage, and commit ee174e7 went back to one pass of 13 ps.
A run of the clock tree stage alone with 13 and 12 ps (the same two passes)
inserted 1,386, so splitting by kind does not lower the count at all. Where the
hold buffers of build 1 sit was read on the tree before its repair (trial 11),
with OpenSTA's ``find_timing_paths`` for every endpoint under 13 ps of hold at
SS, TT and FF with ``scan_en`` free. That query and the listing of the fix
stage's buffers below were typed in an OpenROAD session and are not kept as
scripts.

.. list-table:: Endpoints under 13 ps of hold on the estimate, by kind and source
   :header-rows: 1

   * - Endpoints
     - Path
   * - 268 and 38
     - front gather slots (``g_slot[].value``, ``.erased``) to the staged words
   * - 200 and 56
     - lane inputs ``cmd_data`` and ``beat_data`` to their input registers
   * - 131
     - shift steps within the readout's entry data
   * - 83, 50, 32, 28
     - staged words to ``c0_request``, and the combine pipeline's stage pairs
   * - 48
     - ``cmd_data_q`` to the command buffer

The gather slots hang on single gates under taps and the staged words on part
buffers under cluster gates, and the slots' clocks come about 8 ps later. Two
runs of the clock tree stage tried to close that gap: every cluster gate an
ICGx8DC (1,547 hold buffers) and every single gate an ICGx8DC (1,369 hold
buffers, but up to 94 ps of slew at the taps and a late side of +119 ps). Neither
was taken.

Build 3: the tree to GDS
------------------------

Commit ee174e7, in the build folder of its own worktree. The clock tree stage
inserted 1,387 hold buffers and the route stage 164. The fix stage added 8
clock slew buffers (15 pins over 55 ps at SS, the c5 cluster's part buffers
among them) and 19 delay cells, 16 of them HB1xp67 at bank pins whose hold was
4.8 to 9.9 ps against its 10 ps margin. The lane's cells take 7,179.7 um2.

Sign-off (``signoff run signoff/harq_lane.toml -j 4 --record``) passed 25
checks and failed three:

- ``goals``: power 51.644 mW, clock cells 3.780 mW and cell area 7,179.7 um2
  all meet their goals, so the three pending rows fail as rows under which
  nothing fails.
- ``slack``: setup -253.4 ps at SS from ``u_readout.base_bank[0]`` to
  ``u_banks.u_bank1.u_ram/addr_in[5]``, 11 endpoints in all, every one behind a
  delay cell at a bank pin.
- ``electrical``: 16 pins over the 320 ps slew limit at SS, the worst 507.4 ps
  at ``fix_hold_7/Y``.

The fix stage had placed each delay cell at its instance's origin, which for a
bank is its south-west corner, up to 84 um from the pin on the bank's west
edge. Judged before routing, the cells kept 64 ps of setup. Commit b8ef5bb puts
a bank pin's delay cell at the pin, and takes a delay cell out again when even
the smallest leaves setup under the stage's 10 ps.

.. list-table:: Clock power at TT on the workload, build 3 against release 1.1 (``scripts/clock_study_power.tcl``, mW)
   :header-rows: 1

   * - Part
     - Release 1.1
     - Build 3
   * - Clock gates
     - 987, 0.773
     - 283, 0.326
   * - Trunk and taps
     - 255, 4.101
     - 100, 1.837
   * - Leaf buffers of the ungated registers
     - 151, 1.052
     - 153, 1.066
   * - Part buffers under the gates
     - none
     - 867, 0.433
   * - Bank feeds and bank gates
     - 16, 0.251
     - 16, 0.117
   * - Clock cells, the sign-off's ``clock_power_mw``
     - 1,409, 6.177
     - 1,439, 3.780
   * - Registers' clock pins
     - 2.816
     - 2.817
   * - Banks' clock pins (SRAM view)
     - 22.869
     - 1.476
   * - Lane
     - 75.612
     - 51.644

The clock nets load 7.03 pF of pins and 6.65 pF of wire, and switch 1.423 and
0.709 mW. The bank clock saving rests on the SRAM view, which charges the clock
pin's energy on every edge that reaches it; a compiled SRAM that draws power
with its clock running and the bank deselected would make it smaller.

Build 4: the fix stage's delay cells
------------------------------------

Commit a29b6de, from build 3's repair stage. The fix stage puts a bank pin's
delay cell at the pin, takes a cell out again when even the smallest leaves
setup under 10 ps, and gives the wire ahead of a candidate back to the timer as
a load of its extracted capacitance. A first run of this stage without the load
(commit b8ef5bb) still ended at -14.9 ps of setup at SS, behind an HB3 at
``u_readout.entry_data[281]/SI`` that took 231 ps from ``scan_in[6]``'s port
buffer where 146 ps of setup had been judged. With the load the stage put 17
delay cells, one HB3 at that pin and 16 HB1 at bank pins, and left
``u_banks.u_bank2.u_ram/addr_in[3]`` at 2.6 ps as judged, since its cell broke
setup.

Sign-off of build 4 (``signoff run signoff/harq_lane.toml -j 4``) passes 27
checks. It fails ``goals`` only because its three pending rows now have nothing
under them, and ``record`` because the recorded figures are release 1.2's.

.. list-table:: Lane at sign-off, release 1.1 (clean run 2) against build 4
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Build 4
   * - Power at TT on the workload
     - 75.612 mW
     - 51.634 mW
   * - Clock cells (``clock_power_mw``)
     - 6.177 mW
     - 3.778 mW
   * - Cell area
     - 7,478.5 um2
     - 7,179.6 um2
   * - Hold buffers and delay cells
     - 3,294
     - 1,568 (1,387 at the clock tree stage, 164 at the route stage, 17 in the fix stage)
   * - Setup at SS, hold at FF
     - +12.3 ps, +10.5 ps
     - +20.4 ps, +2.8 ps
   * - Late arrivals at SS about the mean
     - -7.2 to +64.2 ps
     - -8.6 to +83.6 ps
   * - Wire
     - 430,770 um
     - 455,680 um

The late side is the fix stage's doing: it put 8 slew buffers on clock-path
pins over 55 ps at SS, four of them on the nets of two clusters of the c5 gate
up the channel between banks 3 and 2, one on the walk gate of front row 7 and
three behind one tap over the gather slots of rows 6 and 7. The 50 registers
past +60 ps are the c5 registers behind them, the latest
``u_combine.c5_data[20]`` at 333.3 ps against a mean of 249.6 ps. The
late arrivals are read by ``scripts/lane_arrivals.tcl`` on the final lane and
sign-off's SS parasitics, as ``make check-hierarchy`` reads them.

Top on build 4's lane
---------------------

``make gds-top`` in build 4's worktree rebuilt the top from its synthesis on
build 4's lane views (15 minutes), with the top's scripts as in release 1.2.
Its sign-off (``signoff run signoff/harq.toml -j 4``) passes 28 checks and fails
three: ``levels``, because the lane's run ends in FAIL on its pending rows,
``goals``, because the top's power row now has nothing under it, and ``record``.

.. list-table:: Top at sign-off, release 1.1 (clean run 2) against the top on build 4's lane
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Build 4
   * - Power at TT on the workload, four lanes
     - 306.9 mW
     - 211.0 mW
   * - Static drop, VDD and VSS
     - 1.25%, 1.44%
     - 0.85%, 0.98%
   * - Setup at SS, hold
     - +18.5 ps, +11.3 ps at FF
     - +15.3 ps, +6.1 ps
   * - Spine cell area
     - 2,395 um2
     - 2,393.4 um2

The flat checks of ``make check-hierarchy`` did not run on this top.

Build 5: cluster gates among their parts up a channel
-----------------------------------------------------

Commit 529c73d, from the placement again. A cluster gate whose parts all lie up
a bank channel now stands among them, and a tap whose loads pass 45 ps on the
estimate becomes a BUFx16f (none did). On estimates the late side fell from
+52.0 to +44.6 ps and the worst clock-path slew from 64.4 to 53.8 ps
(``harq_lane_cts_4.rst``, trial 13). The clock tree stage inserted 1,470 hold
buffers and the route stage 118. Once routed the c5 cluster's part buffers
still read 65.1 ps, and the fix stage put 3 slew buffers and 10 delay cells.

.. list-table:: Lane at sign-off, build 4 against build 5
   :header-rows: 1

   * - Figure
     - Build 4
     - Build 5
   * - Late arrivals at SS about the mean
     - -8.6 to +83.6 ps, 50 registers past +60 ps
     - -10.6 to +78.2 ps, 19 registers past +60 ps
   * - Latest register
     - ``u_combine.c5_data[20]``
     - ``u_combine.c3_bank[2]``
   * - Hold buffers and delay cells
     - 1,568
     - 1,594
   * - Cell area
     - 7,179.6 um2
     - 7,178.5 um2
   * - Power at TT, clock cells
     - 51.634 mW, 3.778 mW
     - 51.586 mW, 3.745 mW
   * - Sign-off's ``slack``
     - passes (setup +20.4 ps at SS, hold +2.8 ps at FF)
     - setup +10.9 ps at SS; hold -1.8 ps at SS, ``scan_in[5]`` to ``u_readout.entry_data[2308]/SI``

Sign-off of build 5 passes 26 checks and fails ``slack``, ``goals`` (its
pending rows) and ``record``. Its hold miss is at a scan input's port path, whose input delay counts
from the register nearest the lane's mean. Sign-off picks that register on the
extracted wires (``combine_write_data[118]``, 233.5 ps early arrival at SS) and
the path misses by 1.8 ps. The fix stage judged the pin at 10 ps or more, since
it is not among the pins it repaired. The change stage reads the SDC, and with
it picks the reference register, before the fix stage reads the repair stage's
extracted parasitics (``flow/change_route.tcl`` and ``flow/lane_fix.tcl`` as
read, not traced in a run). Build 4 met the same check.

Not run and not checked
-----------------------

- The top was built and signed off only on build 4's lane, and the hierarchy
  check's flat timing in all four placements has not run on a release 1.3 lane
  with its top.
- The ECO ran only on build 3's lane.
- No build reaches the hold cell target of 1,200 or the late side of +60 ps.
  Build 1's route stage read +57.0 ps before the fix stage, build 4 and build 5
  end at +83.6 and +78.2 ps. In both, the latest registers sit behind the fix
  stage's slew buffers or on cluster nets up the channel between banks 3 and 2.
