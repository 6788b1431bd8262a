Design review
=============

Before any design work the plan was given, with the block owner's requirements
alone, to reviewers who had no part in it. They worked concrete cases through it
and reported each fault with a case that fails. A second set of cases came from
a later reading of the plan and the requirements. The table keeps every fault
that held for the plan, the fix that the specification and interface documents
now carry, and the bench run or flow check that covers it. Bench runs are named
by their plusargs (``+test=NAME``) in the testbench ``harq_tb``. The outcome
is that of the sign-off runs of the frozen design (lane run 5, top run 6) and
of the ECO design (ECO run 1), where every bench run passes on the RTL, on the
synthesized netlist and on the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 26 18 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R1
     - New data with repetition (BG2, Zc = 64, Ncb = 3,200, Qm = 2, E = 6,400) writes instead of adding, so one of two copies of every bit is lost. Splitting first copies from repeats by e-index fails too, since rows reach a position out of e-order (Qm = 4, E = 8,000).
     - serious
     - New data with E above Ncb - F clears the region first and then adds every copy. The late change applies only to new data without repetition.
     - ``directed``: both descriptors, checked word by word against the model.
     - Passes in every sign-off run. The ECO's ``erased_new_data`` adds both cases with erasures: it fails on the frozen RTL and passes on the ECO's (``make eco-bench-check``).
   * - R2
     - A new-data codeblock (E = 10,240) in a reused region of Ncb = 25,344 leaves the old process's LLRs in positions 10,240 onwards, and readout sends them to the decoder.
     - serious
     - A clear kind (both flags set) zeroes a region without beats. The interface states that new data leaves unreached positions unchanged and that the manager clears a region first.
     - ``directed``: clear then new data into a dirty region.
     - Passes.
   * - R3
     - In-order readout locks behind the combine's bank walk and falls to 2.4 LLRs a cycle for Qm = 4 with all rows in one bank.
     - serious
     - Readout fetches out of order from a window of its next words whose banks are free, into a reorder queue. The window is 24 words after case S4 below.
     - ``workload``: ``FIGURE readout_rate_pct``, goal at least 95.
     - ``FIGURE readout_rate_pct`` 99.
   * - R4
     - A restore was read out and held up the next retransmission, and it wrote 6-bit values, so a saved +45 came back as +31.
     - serious
     - A restore carries seven 8-bit values a beat, is written from position 0 with Qm = 1, and starts no readout.
     - ``restore``: +45 and -127 read back exactly; restore then retransmission at once.
     - Passes.
   * - R5
     - With both toggles of the register crossing at 1, a core reset alone clears the acknowledge, so an APB write completes without being done. An APB reset alone makes the core repeat the previous access.
     - serious
     - Either reset clears both ends of the handshake, each side taking the other's reset through a synchronizer. Accesses while the core is in reset end with ``pslverr``.
     - ``reset_core``, ``reset_apb``, ``reset_both``: each reset alone mid-access and at every ``pclk`` cycle of a crossing transfer.
     - All three pass.
   * - R6
     - ``rst_n`` falls just before an edge during a transfer. The source counts a beat that the synchronously reset skid register drops.
     - serious
     - Every ready and valid output is a register on the synchronized reset, which now also asserts synchronously (case S3), so a transfer either completes before the reset takes effect or is not offered. The synchronizers stay out of the scan chains and are bypassed in ``test_mode``.
     - ``reset_core``: reset just before an edge in mid-transfer; the four-state reset simulation.
     - Passes; the four-state reset simulation passes on the final netlists of both designs, and the top's scan insertion keeps its 9 synchronizer flops out of the chains.
   * - R7
     - Ncb = 16 with 16 fillers leaves nothing to walk. Ncb = 38, fillers at 4 to 19, E = 72 puts a wrap and a jump into one beat.
     - moderate
     - Descriptor rules: Ncb - F at least 16, and at least 8 non-filler positions before and after a filler range.
     - ``errors`` and ``directed``: both descriptors rejected, memory unchanged.
     - Both pass.
   * - R8
     - M4 tracks repeat every 0.048 um and M6 every 0.064 um, so in the MX and R180 copies one pin layer lands off track whatever the lane height.
     - moderate
     - Lane signal pins on M4 only. The MX and R180 copies are placed with Y + H = 0.024 um modulo 0.048 um.
     - Floorplan check in CI: pin layer and track alignment in all four placements.
     - Passes in CI; the hierarchy check finds every lane pin on an M4 track in all four placements.
   * - S1
     - A HARQ process's second transport block (new data, E = 600 in a region of Ncb - F = 1,024) leaves positions 600 to 1,023 holding the first block's LLRs, because the plan asks for a clear only when a region changes process.
     - serious
     - The interface requires a clear before the first transmission of every transport block whose E is below Ncb - F.
     - ``directed``: two transport blocks on one process, with the clear.
     - Passes.
   * - S2
     - A combines into words 0 to 999 and starts its readout. B clears other words. C, new data for words 0 to 999, compares only with B and overwrites A while it is read out.
     - serious
     - A command waits for every readout of its lane that is running or pending and overlaps its region, not only the previous codeblock's.
     - ``directed``: A, B and C with a stalling decoder.
     - Passes.
   * - S3
     - The core alone is reset while the neighbours run. Asynchronous assertion gates ``llr_ready`` and ``decN_valid`` low inside the neighbours' setup window, on an untimed path.
     - serious
     - The reset synchronizer takes ``rst_n`` on its data input, so assertion is synchronous as well as release, and the registered reset drives both the port registers and the internal synchronous resets. The minimum reset length allows for the added cycles.
     - ``reset_core``; port paths timed from registers in ``func``.
     - ``reset_core`` passes, and the port paths meet setup in ``func`` at both levels.
   * - S4
     - While a lane reads out 900 words it combines Qm = 8, E = 16,384, Ncb = 16,896 with all rows in one bank, which stays busy for 14 of every 16 cycles. An eight-word window gains 9 words per 16 cycles.
     - serious
     - The readout window and reorder queue hold 24 words. Each pause at the busy bank puts the readout as many words ahead, up to 20, so its pauses add up to no more than one busy run of 14 cycles, and the 900 words take 913 or 914 cycles.
     - ``readout_bank``: its own readout rate check, at least 95.
     - Passes, readout rate above 95.
   * - S5
     - A clear of 1,024 words takes all eight banks for 128 cycles after the earlier writes, which stalls the input at 94% for that codeblock and idles the previous readout for about 120 cycles.
     - moderate
     - The clear engine starts when the command starts, while the previous codeblock's beats may still flow, and uses only bank cycles that the combine and the readout leave free.
     - ``clear_overlap``: input rate at least 98 and readout rate at least 95 over that stretch.
     - Passes.
   * - S6
     - Qm = 2, Ncb - F = 1,024, E = 2,048. Both rows start at one position and their words for one address stage in the same cycle. With +120 stored and copies +31 and -31 the result is 96 or 120 depending on order.
     - moderate
     - Words flushed in the same step issue in ascending row order, and each add saturates. The reference model adds in that order.
     - ``directed``: stored +120, result 96.
     - Passes.

The reviewers found these parts sound after working them: the forwarding window
(requests to one word one and two cycles apart are forwarded, three apart are
kept off the bank), input at 8 LLRs a cycle for Qm from 1 to 8 with all rows in
one bank, the outlines against 54% utilization and the 2:1 aspect, the C2 path
and C3 loop at 941 ps, pin channels and edge pin counts, and the split of the
IR-drop limit. Fillers, wraps and the setup unit's latency were not in their
cycle models.

Review of the first full pass
-----------------------------

The routed design of the first full pass was reviewed in the same way, against
its reports. Each finding is answered by a run or a test, and the outcome
column gives what that run measured.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Row
     - Finding
     - Severity
     - Fix
     - Outcome
   * - F1
     - Changes after routing could not be routed. The incremental route stopped on DRT-1231 at unchanged SE pins three times, and flavour swaps left five nets open in the database. This blocks closure and the late-change ECO alike.
     - serious
     - One scripted stage (``flow/change_route.tcl``) places and routes a change on the routed database with every unchanged cell locked, destroys the wires of every net whose pins changed or whose cells moved, and routes again with a bounded retry.
     - Closed at the lane. The change stage (``flow/change_route.tcl``) now lands the lane's last fixes after its repair (``make fix-lane``): 17 delay cells and 104 cells swapped in flavour, 33 changed nets and 22 tile-edge nets routed again, 0 router violations, no moved cell, no open net, 78 minutes and 26 GB on 8 threads (``runs/harq_lane_fix_1.rst``). Sign-off's routing, LVS and parasitics checks pass on its result. DRT-1231 came from old wires that met an SE pin exactly on a router tile edge; the stage removes such wires too. The top's repair now swaps flavours in the database only, and its ``clk`` open is gone (``runs/harq_route_4.rst``); the change stage has not run at the top. The same stage placed and routed the late change's patch on the frozen lane: 641 cells added and 362 removed, 1,184 nets routed again, 0 router violations, no moved cell, 70 minutes (``runs/harq_lane_eco_1.rst``).
   * - F2
     - The worst setup path (-63.3 ps) decoded the bank from the C4 word address and then gated all 128 write-data bits of a bank through buffer trees of fan-out 42 and 63, behind three hold buffers.
     - serious
     - C1 and C4 take one-hot bank selects registered with their requests, so every bank enable, address select and write-data gate starts from a flop. Function and interface are unchanged.
     - Closed at the lane: the write-data path left the worst list and setup at SS passes sign-off (+1.0 ps, lane run 4). The bench, equivalence and RTL checks pass on the new RTL. The worst routed paths were then the readout's fetch choice into the bank enables and the readout mux (-16.3 ps before the swaps), which stay combinational.
   * - F3
     - Bank clock pins arrived up to 408 ps while the registers that drive and read them arrived from 250 ps, the feed of each bank's clock buffer had 222 ps of slew, and the first route needed 8,432 hold buffers. No SDC limited clock-path slew.
     - serious
     - Each bank's clock buffer is fed from a buffer at its channel's mouth, chosen in timed passes to land on the registers' mean. The SDC of both levels limits clock-path slew to 60 ps, derived in the specification, and an own check reads every clock-path pin. Chains are stitched again in the order of the clock tree.
     - Partly closed. Banks within 18 ps of the registers' mean on the estimate; 4,336 hold buffers in the flow and 17 delay cells in the last fixes (was 8,432); clock pin slew 55.7 ps at TT; hold passes at every corner with 10.3 ps at FF inside the lane, and the command registers' port skew is 32.6 ps after their gate's tree went to RVT (``runs/harq_lane_fix_1.rst``). Open: register insertion 270.5 to 420.3 ps at SS against 350 ps, and the 60 ps clock-path limit at SS at the leaf buffers' inputs (own check). Trials of gate copies and of a slew repair over every clock-path pin made insertion worse (``runs/harq_lane_cts_2.rst``).
   * - F4
     - The scan-enable net had no designed distribution; repair_design built a chain 26 buffers deep, and 20 to 34 pins broke 320 ps after routing.
     - moderate
     - A buffer tree by region (``flow/scan_enable_tree.tcl``) at both levels, placed before routing, with its nets kept out of later repairs.
     - Closed at the lane: sign-off finds no scan_en pin over 320 ps at any corner after routing (the 18 pins over the limit are on one data net). The tree has 315 buffers (268 leaves of at most 40 loads). Shift-mode timing is part of sign-off's run, and the scan shift simulation passes on the final netlists.
   * - F5
     - Lane utilization was 56.6% against 54%, with an empty area beside the outer bank at the decoder end while the logic strip was dense.
     - moderate
     - The hold buffers on chain steps are gone (F3), the lane is 274.32 um wide (35,940 um2 of die against the 37,000 um2 goal), and the bank row starts at the west end, so the scatter takes the column at the spine edge.
     - Closed at the lane: 53.75% after routing (47,347 cells, 7,627 um2) in a die of 35,940 um2, which sign-off's goal check passes.
   * - F6
     - The top's M7 supply straps were 1.088 um wide against the deck's 0.64 um (102 markers), and its clock tree and routing read lane views written before the lane's last stage.
     - moderate
     - M7 straps of 0.544 um every 5.4 um, the same metal as before. The top is built only from the final lane's views.
     - Closed. The top is built only from the final lane's views, and sign-off's DRC passes on the 0.544 um straps, in the first closure run and again on the new grid (top run 5, a run of the decks alone). The drop of 3.3% came from sign-off's model of a lane, which joins its current to each M6 pin on the lane's centre line, 2.4 um from the nearest VDD strap. M7 straps now stand in VDD and VSS pairs on every lane's centre line, with a dense M8 layer and five M9 straps a bump; sign-off's IR check passes (1.20% and 1.38%, ``runs/harq_route_4.rst``). In top run 6 the top passes one whole sign-off run with ``--record``, ``levels`` and the decks included, after the lane's passing run (``runs/excerpts/harq_signoff_4.txt``).

Review of the clock plan for release 1.1
----------------------------------------

Release 1.0 left a lane's insertion, the skew across the hierarchy and the
clock-path slew open. The plan for release 1.1 moves each lane's clock pin
toward its registers and gives the lane a designed trunk. It was given, with the
requirements and the design as built, to one reviewer who had no part in it and
who worked its budgets, the four placements and what it could break.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Row
     - Finding
     - Severity
     - Fix
     - Outcome
   * - C1
     - Gates copied in the netlist exist only in the frozen final netlist. The ECO's proof pairs clock gates of two netlists by instance name, so every register moved onto a copy compares its clock against an unmatched input, and the ECO stops before sign-off.
     - serious
     - Copies of a gate NAME are named NAME_partN, and ``eco/fold_gates.py`` folds them onto NAME before the ECO's proof by name.
     - Closed. On a clock tree trial's netlist the fold took 785 parts onto 74 gates, and the ECO's compare then proved all 20,850 points against the lane's synthesis netlist, where without the fold it stopped on an unmatched gate output (``runs/harq_lane_cts_3.rst``). On the final 1.1 lane the patch check passes with 2.38% of cells changed, and the ECO lane signs off in clean ECO run 2 (``runs/harq_signoff_clean_2.rst``).
   * - C2
     - A pin on the lane's long inner edge is on a vertical layer. With the lane 274.320 um wide and the east lanes at x = 310.176 um, an M5 pin on a lane track lands half a pitch off the top's M5 tracks in MY and R180, and no shift of the east lanes keeps the M7 strap rule.
     - serious
     - The clock pin was first 0.120 um of M5, which covers a whole top track in both mirror phases, but the router found no access point on it. It is now two M5 strips of one track, 1.5 pitches apart, joined by an M4 bar with a V4 cut under each strip, all shapes of the one pin, so one strip is on a top track in every copy. The lane, top and hierarchy pin checks hold it to that rule, and the lane's GDS draws the bar and cuts as metal.
     - Closed in a full build. Each check passes on the pin and fails on a pin with one strip or without the bar (``runs/harq_clock_pin_1.rst``, ``runs/harq_clock_pin_2.rst``, ``runs/harq_lane_route_5.rst``). The top routed to a strip of every lane's pin, and lvs and drc pass at the lane (once its GDS draws the bar and cuts) and at the top.
   * - C3
     - The spine's own registers arrive from 466.5 to 560.7 ps, 94 ps apart, and the spine is balanced to the lanes on means only in steps of about 26 ps. A lane with a symmetric 60 ps spread then gives about 106 ps of skew, whatever the lane's insertion.
     - serious
     - The spine gets the lane's tree by script (split gates, leaf buffers, a trunk of halves), and is balanced on the earliest and latest late arrivals of spine and lanes, with a last delay cell chosen among finer steps. The specification gives a lane's spread budget.
     - Closed. With the trunk kept out of the bank channels the routed lane spreads 71.4 ps, the spine was balanced to 72.4 ps on the estimate, and the hierarchy check reads 78.5 ps of skew, with every lane 317.3 ps deep and 501.9 ps from ``clk`` at the latest (``runs/harq_lane_route_5.rst``). Clean run 2 rebuilt the same lane and top and reads the same figures (``runs/harq_signoff_clean_2.rst``). The lane's late side stays 4.2 ps past its own budget.
   * - C4
     - A counter test as a thirteenth bench run fails sign-off, which allows twelve, and a change to the run-selection block breaks the ECO's bench patch. 65,536 status words need about 197,000 cycles.
     - serious
     - The stress goes inside an existing run, the ECO's bench patch keeps applying, and the bench time is measured on RTL, netlists and mutants.
     - Closed at the top. The ``errors`` run sends 65,536 rejected descriptors and 17 saturating combines with the plusarg ``counter_carry``, and checks all five counters past 2^16. The mutant is caught, top mutants 30 of 30. The twelve RTL runs take 37.5 s against sign-off's 40 s, the ``errors`` run 24.0 s on the final netlist. ``eco/tb.patch`` was regenerated, and ``make eco-src`` and ``make eco-bench-check`` pass.
   * - C5
     - Strong gates that drive registers directly draw as much as a BUFx12, and copies land on nearly the same point. The lane's worst static drop is already at a clock buffer.
     - moderate
     - Gate parts are sized by load, with ICGx8DC only where a part needs it. The trunk's BUFx16f keep 20 sites clear each side, and each part stands at the centroid of its own registers. The static drop is recorded for each trial.
     - Closed on the routed lane of build 12. The static drop on placement estimates fell from 0.77% to 0.57 to 0.64% over the trials (``runs/harq_lane_cts_3.rst``). Sign-off's IR check on the routed lane reads 0.22% on VDD at a tap (``clkbuf_trunk_7_52``) and 0.23% on VSS at a bank's clock buffer, against 0.29% in release 1.0 and the lane's 0.5% (``runs/harq_lane_route_5.rst``).

Review of release 1.1
---------------------

Release 1.1 was read as an integrator reads a delivered block, from its README,
run records and reports, and four things were found open. Release 1.2 answers
them without changing the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Row
     - Finding
     - Severity
     - Fix
     - Outcome
   * - V1
     - Mutants survive with no test. The lane's draw leaves two control mutants (the readout's ``active`` flag and bit 3 of row 1's ``below_stop``), the ECO lane's draw leaves mutant 21 in the completion list's erased count, and the top's survivor (the setup unit's rule terms recomputed in every cycle) is argued only in prose.
     - moderate
     - Mutant 21 shows whenever a codeblock starts while the one in list entry 3 reads out with 1,024 or more erased LLRs, which release 1.1's README had wrongly limited to a clear. The ``readout_bank`` run now sends five such codeblocks in a row. The three control mutants are proved with SymbiYosys to change no output under the specification's inputs, each proof beside a case that shows and must fail (``make mutant-proofs``, in CI).
     - Mutant 21 is caught at ``harq_lane_eco`` (30 of 30) and at ``harq_lane``, and the three proofs pass with their failing cases failing (``runs/harq_mutants_1.rst``). The proofs cover each module alone, with assumptions read from the modules around it.
   * - V2
     - ``make signoff`` and ``make signoff-eco`` write no stamps of the sign-off configurations, so ``make handoff`` runs all four sign-off runs again unless the stamps are written by hand, as they were for releases 1.0 and 1.1.
     - moderate
     - ``scripts/signoff.sh`` writes each configuration's stamp just before its run, and the stamp covers the configuration, its includes and named files and its design file's RTL, bench and constraints. The README gives the three commands for each release, with the two stamp commands that 1.0 and 1.1 need.
     - Closed. In one fresh clone of commit 0ea52bb with an empty build folder, ``make signoff`` (2 h 17 min), ``make signoff-eco`` (1 h 54 min) and ``make handoff`` (31 min) ran in turn with nothing done by hand. Each sign-off run's stamp was written before it, ``make handoff`` reran none of the four runs, and every hand-off item passed with 48 files and a manifest naming 0ea52bb. At the release commit d7f5d23 the same checkout made the folder again in 30 min, with no sign-off run and a manifest naming d7f5d23 (``runs/harq_signoff_clean_3.rst``).
   * - V3
     - CI's top floorplan check reads the narrower of two lanes on an edge as the edge channel, so it passes a lane moved away from its edge while its partner stays.
     - moderate
     - The check measures each lane to its own edges and each middle channel on its own, as the hierarchy check does, and CI runs it on ``tests/cases/top_lane_off_edge.tcl``, which moves ``u_lane0`` 5.808 um off the north edge, where it must fail on that lane's line alone.
     - Closed. The old check passed the case, the new one fails it on ``u_lane0 north edge channel 12.012 um`` alone and passes the real placement with all ten channel lines (``runs/excerpts/check_floorplan_top_case.txt``). ``make ci`` passes with the step. A move of a west lane off its edge also narrows the spine, which the pin-side item refused even before.
   * - V4
     - The lane carries 3,162 hold buffers (6.9% of its cells), its clock power went from 3.4 to 6.2 mW at TT, and its late spread is 4.2 ps past its own budget, with no record of where these come from.
     - moderate
     - A study on the databases of clean run 2, with no layout change (``runs/harq_lane_clock_study_1.rst``).
     - Studied on clean run 2 (``runs/harq_lane_clock_study_1.rst``), with nothing changed. The lane holds 3,292 hold buffers, not 3,162 (global routing added 130), in 336 um2 (4.5% of cell area) drawing 0.035 mW, so they are an area matter. Three quarters are on scan steps, 1,658 of them within one leaf, where they serve the 15 ps repair margin rather than skew; at that margin skew accounts for 816, all 572 on functional D paths among them. The clock cells draw 6.177 mW at TT, 4.101 mW of it in the 255 BUFx16f of the trunk and taps, against 0.773 mW in the 987 gates and parts, and the registers' clock pins 2.816 mW. Against release 1.0's 3.359 mW, the gates moved down to their registers leave the trunk ungated down to 987 gate clock pins, so the clock nets behave as 5.9 pF toggling in every cycle against 3.4 pF. Every register beyond +60 ps is under ``clkbuf_trunk_5_13`` in the channel between banks 3 and 2, and without the 8.2 ps excess of ``clkbuf_trunk_4_6``, which also drives bank 3's feed, the late side would be +56.5 ps. None of these estimates was confirmed by a rebuild.

Review of the power and area plan for release 1.3
--------------------------------------------------

Release 1.3 takes back the lane's power and area in the same outline: each
bank's clock is gated by its access, the clock trunk is made lighter, and hold
cells are removed at their cause. The plan was given, with the requirements, the
design as built and the clock study of release 1.1, to a reviewer who worked its
function, its mode changes and its budgets. These rows are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Row
     - Finding
     - Severity
     - Fix
     - Outcome
   * - P1
     - Hold margins sized from the study's check of chains on the final parasitics say nothing about how far a stage's estimate lies from the routed wires. Applied to the repair and fix stages they cut 10 ps to about 1.6 ps, and the top's flat hold, 2.3 ps below the lane alone, would land near -0.7 ps.
     - serious
     - The repair and fix stages keep 10 ps. The clock tree and route stages' margins come from each endpoint's hold slack on the stage's estimate against the sign-off extraction of the same build.
     - On clean run 3, 99% of the endpoints within 20 ps of hold slack read at most 2.6 ps (clock tree stage) and 2.2 ps (route stage) less once routed, so both stages repair to 13 ps (``runs/harq_lane_hold_margin_1.rst``). Separate margins for D and SI pins by the same rule (16 and 12 ps) took 4,910 hold buffers at the clock tree stage and were dropped. The lane of build 4 ends with 1,568 hold cells against 3,294 and +2.8 ps of hold at FF in sign-off (``runs/harq_lane_route_6.rst``). Flat hold in all four placements has not yet run on a release 1.3 lane.
   * - P2
     - Resizing the trunk alone cannot reach 4.5 mW of clock cells: the smaller buffers that save enough add about 46 ps against 32.7 ps of insertion room.
     - serious
     - A budget by means before any layout run, with the enable duties under each tap, the banks' access duties, fewer levels and gates above the taps.
     - The budget (``runs/harq_lane_clock_budget_1.rst``) finds bank gates and gates above the taps the only combination that meets every goal (3.40 mW estimated, with insertion 10.2 ps shorter); resizing costs 82.7 ps and fewer levels alone break the slew. The tree built on it reads 3.81 mW at the clock tree stage (``runs/harq_lane_cts_4.rst``), against 6.26 mW for release 1.2's tree on the same measure.
   * - P3
     - A trunk sized to the 60 ps limit gives away the fix stage's trigger: branches reach 71 ps once routed, and the fix stage's buffers then land 42 to 48 ps late on one branch.
     - serious
     - The trunk is built to 50 ps at SS on estimates.
     - The trunk is BUFx16f and every clock pin reads at most 49.4 ps at SS at the clock tree stage. Cluster nets up the channel between banks 3 and 2 still reached 74 ps once routed, and the fix stage's 8 slew buffers on them and on one tap put the c5 registers at +83.6 ps after the lane's mean (build 4). With those cluster gates among their parts the estimate reads 53.8 ps and the fix stage put 3 buffers, but the late side still ends at +78.2 ps (build 5, ``runs/harq_lane_route_6.rst``). Open.
   * - P4
     - Nothing checks the late side of a lane's spread: the hierarchy check printed +64.2 ps and passed.
     - serious
     - An item of ``make check-hierarchy`` for each lane's late arrivals within 30 ps before and 60 ps after its mean, seen to fail on release 1.2's lane.
     - Closed. The item fails on clean run 3's lane alone, 255.0 to 320.5 ps against a mean of 256.3 ps (+64.2 ps, 36 registers past +60 ps), and on its ECO lane at +64.9 ps (``runs/harq_check_hierarchy_late_1.rst``).
   * - P5
     - The study's scripts need a finished sign-off run keyed by final instance names, so they cannot judge a tree at the clock tree stage, and every trial would cost a route and a sign-off power run.
     - serious
     - Trees are judged at the clock tree stage on estimates (late arrivals against the mean, insertion, slew and a clock power estimate from the propagated clock with the budget's enable duties), with at most three routed trees.
     - ``scripts/tree_power.tcl`` gives the clock power of a tree at the clock tree stage with the workload's enable duties, and reads 6.26 mW on release 1.2's tree against the sign-off's 6.18 mW once routed. Thirteen trees were judged that way (``runs/harq_lane_cts_4.rst``) and three were routed; the sign-off of build 4 reads 3.78 mW of clock cells where trial 11, its tree on estimates, read 3.81 mW (``runs/harq_lane_route_6.rst``).
