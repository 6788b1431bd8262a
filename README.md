# newbridge-harq

newbridge-harq is the uplink HARQ soft combiner of a 5G distributed-unit
baseband SoC, between the demapper and four LDPC decoders. It takes codeblocks
of 6-bit LLRs with erasure flags, adds each retransmission into the circular
buffer of its HARQ process in SRAM (saturating 8-bit sums), and streams the
combined buffer to the codeblock's decoder at 16 LLRs a cycle. It is built in
ASAP7 at 1.0625 GHz as a top level `harq` that holds a spine and four mirrored
placements of one hardened partition, `harq_lane`, with eight 256x128 SRAM
banks in each lane (32 SRAMs, 1 Mbit).

![Routed ECO top level](doc/harq_layout.png)

The picture shows the routed top of the ECO design (590.5 x 280.3 um) with the
routed ECO lane drawn into each of its four placements: SRAM banks in blue
along the die edges, flip-flops red, logic green, buffers blue, clock gates
orange, and the spine's cells in the middle. `make picture` drew it with
`scripts/layout_picture.py` from the databases of clean ECO run 2.

## Status

Release 1.3, which takes back the lane's power and area in the same outline,
is in work on this branch and is not signed off. Release 1.2 is the last
signed-off release. The limits of release 1.3 add four goals: at `harq_lane`
(and so at `harq_lane_eco`) power at most 60.0 mW, clock cells at most 4.5 mW
and cell area at most 7,300 um2, and at `harq` power at most 250.0 mW. The
earlier releases' copies of the limits and bench predate them, so their `lock`
check fails against the release 1.3 limits.

What is done:

- Each bank's clock passes a clock gate enabled by the bank's access (see RTL
  freeze below), placed at the bank's clock pin in place of the bank feed's
  last buffer.
- The lane's clock tree stands the RTL's clock gates above their parts, so the
  ungated trunk reaches 159 cluster gates and 37 taps instead of 987 gate parts
  and 151 leaves, on five trunk levels instead of seven
  (`runs/harq_lane_clock_budget_1.rst`, `runs/harq_lane_cts_4.rst`).
- The clock tree and route stages repair hold to 13 ps instead of 15 ps, from a
  comparison of each stage's estimate with the routed wires
  (`runs/harq_lane_hold_margin_1.rst`).
- `make check-hierarchy` judges each lane's late arrivals against its budget
  (`runs/harq_check_hierarchy_late_1.rst`).

The lane of build 4 (commit a29b6de, `runs/harq_lane_route_6.rst`) passes
every check of the sign-off command but the two kept open by `signoff/pending`
(its goal rows, now met, and the recorded figures), and meets all three lane
goals: 51.6 mW on the workload at TT (release 1.1: 75.6 mW), 3.78 mW of clock
cells (6.18 mW) and 7,179.6 um2 of cells (7,478.5 um2). The eight banks' clock
pins draw 1.48 mW against 22.87 mW; that saving rests on the SRAM view, which
charges the clock pin on every edge that reaches it, and a compiled SRAM that
draws power with its clock running and the bank deselected would make it
smaller. The top on build 4's lane reads 211.0 mW against its 250.0 mW goal
(release 1.1: 306.9 mW). This branch's head builds the lane of build 5 (commit
529c73d; the commits after it change documents, and one of them two flow
scripts without changing the tree at the clock tree stage). It moves the
cluster gates up the bank channels among their parts, and its lane misses hold
by 1.8 ps at one scan input in sign-off. Commit 21a7628 changes only the
top's route stage: the root net and the clock trunk's long nets go on a
non-default rule of three times the width (`runs/harq_clock_trunk_1.rst`).
The top's figures under Open items come from that commit's build, on the lane
of build 5. The figures in the tables below are still release 1.1's. Open items are listed at the end of this README and in
`signoff/pending`.

Release 1.2 is commit d7f5d23 (tagged `v1.2`). It is signed off. It keeps
release 1.1's layout and answers the four findings of a review of release 1.1 (`doc/design_review.rst`,
rows V1 to V4): the surviving mutants have a bench case or a proof
(`runs/harq_mutants_1.rst`), `make signoff` and `make signoff-eco` write the
sign-off stamps that `make handoff` needs, CI's top floorplan check measures
each lane's channels, and a study of the lane's hold cells, clock power and
late spread is recorded (`runs/harq_lane_clock_study_1.rst`).

It was built as the section Building a release says, in one fresh clone of
commit 0ea52bb with an empty build folder (clean run 3,
`runs/harq_signoff_clean_3.rst`). `make signoff` took 2 h 17 min on 8 threads,
`make signoff-eco` 1 h 54 min and `make handoff` 31 min, with nothing done by
hand. Both sign-off commands ended `8 passed, 0 failed`, with `SIGNOFF PASS`
under `--record` at all four levels and every own check passing, and `make
handoff` reran no sign-off run and passed every item. Every database is byte
for byte release 1.1's (the GDS apart from their date records), and every
sign-off figure is release 1.1's apart from the mutants: mutant 21 is caught at
`harq_lane_eco`, and the three survivors left are proved. The commits after
0ea52bb add proofs, CI steps, run records and documents, and change nothing
that a layout stage or a sign-off run reads. From a checkout of d7f5d23 on the
build folder of clean run 3, `signoff run --release` passed at all four
levels (`runs/excerpts/*_release_clean_3.txt`), and `make handoff`, in the clone of clean run 3 fast-forwarded to
d7f5d23, reran no sign-off run and passed every item with a manifest naming
d7f5d23. `make ci` passed in a clean clone of d7f5d23 with an empty home
folder. The commits after d7f5d23 change only the README, run records and
excerpts.

Release 1.1 is commit 183f618 (tagged `v1.1` where the tag was kept). It is
signed off, and its layout is release 1.2's. One `make signoff` and one `make
signoff-eco`, each in a fresh clone of commit 16b9a60 with an empty build
folder on 8 threads, ended in `SIGNOFF PASS` at `harq_lane` and `harq` and at `harq_lane_eco` and `harq_eco`
under `--record`, and our own checks passed in both designs, the three clock
targets that release 1.0 left open included (`runs/harq_signoff_clean_2.rst`).
`signoff run --release` then passed at all four levels, and `make handoff`
built the hand-off folder with every item passing. The commits after 16b9a60
change only documents, run records, excerpts, the recorded figures, the layout
picture and `signoff/pending`, which is now empty. The figures in this README
and in `doc/integration.rst` come from those two runs unless a row names
another. Clean run 3 of release 1.2 gave the same figures apart from the
mutants, whose row below is clean run 3's.

Release 1.0 is commit 5892f51 (tagged `v1.0` where the tag was kept). To build
it, check out 5892f51 and run `make signoff`, then `make signoff-eco` and
`make handoff` in the same checkout. It passes the sign-off command at every
level of both designs but leaves a lane's insertion, the skew across the
hierarchy and the clock-path slew open, so it is not signed off.

Release 1.1 changes the clock and nothing in the RTL's function:

- Each lane's clock pin is on its south edge at the x of its clock sinks'
  centroid, as two M5 strips of one track joined by an M4 bar with a cut under
  each, all shapes of the one pin, so that one strip is on a top track in every
  placement (`runs/harq_clock_pin_1.rst`, `runs/harq_clock_pin_2.rst`,
  `runs/harq_lane_route_5.rst`). The floorplan and pin checks follow it.
- Both levels build their clock trees by script: clock gates split into parts
  at their registers' centroids, ungated registers on leaf buffers, and a trunk
  that halves the leaves by load and keeps out of the bank channels
  (`flow/clock_gates.tcl`, `flow/clock_trunk.tcl`). The top feeds each mirrored
  pair of lanes from one buffer in the middle channel and balances the spine on
  late arrivals.
- The ECO folds the gate parts onto their gates before its proofs by name
  (`eco/fold_gates.py`), and gives new loads far from a frozen driver a buffer
  of their own.
- The top bench's `errors` run carries every counter past 2^16.

| Figure (lane, SS unless named) | Release 1.0 | Release 1.1 |
|---|---|---|
| Late clock arrivals at the registers | 270.5 to 420.3 ps | 249.1 to 320.5 ps |
| Worst clock-path slew | 101.6 ps | 52.7 ps |
| Hold buffers (clock tree and global routing stages) | 4,336 and 17 delay cells | 3,292 and 2 delay cells |
| Cells, cell area | 47,364, 7,627.7 um2 | 45,956, 7,478.5 um2 |
| Setup, hold at FF | +11.4 ps, +10.3 ps | +12.3 ps, +10.5 ps |
| Power on the workload at TT | 72.8 mW (clock 3.4 mW) | 75.6 mW (clock 6.2 mW) |
| Static drop | 0.29% | 0.23% |
| Run and commit | clean run 1, b131b29 | clean run 2, 16b9a60 |

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty; hold at FF | frozen: setup +12.3 ps at SS, hold +17.1 ps at SS and +10.5 ps at FF. ECO: setup +10.0 ps at SS, hold +10.5 ps at FF | `signoff run` at `harq_lane` and `harq_lane_eco` |
| Core clock, top | same | frozen: setup +18.5 ps at SS, hold +11.3 ps at FF on the lane's Liberty views. ECO: setup +18.5 ps, hold +11.3 ps | `signoff run` at `harq` and `harq_eco` |
| Modes | `func`; `shift` at 100 MHz; `pclk` 250 MHz asynchronous | both modes pass setup and hold at SS, TT and FF at both levels of both designs; every crossing passes sign-off's `crossings` | the four sign-off runs |
| Port budgets | LLR 425 ps, descriptor 515 ps, decoder 375 ps, status 470 ps, APB 2.0 ns | in both levels' SDCs as given, counted from the mean register arrival; the lane's own budgets hold in all four placements | sign-off `sdc`, `make check-hierarchy` |
| Flat timing, four placements | no negative slack in either mode at SS, TT or FF | frozen: setup +12.3 ps at SS in `func`, hold +8.2 ps at FF. ECO: setup +10.0 ps at SS in `func`, hold +7.8 ps at FF. All six sessions pass in each design | `make check-hierarchy` |
| Late change | new data without repetition writes erased positions as zero | the directed run `erased_new_data` fails on the frozen RTL and passes on the ECO RTL; the ECO bench, coverage and mutants pass at both levels | `make eco-bench-check` and the ECO sign-off runs |
| ECO lane | the frozen lane's limits; fewer than 3% of instances changed; outline, pins and budgets frozen | 707 cells added (66 of them buffers for far new loads), 372 removed and 17 swapped to SLVT, 2.38% of 45,956; ports, pins, pin order, outline, placement and clock tree unchanged by sign-off's [frozen] check | `make eco-patch-check`, `signoff run signoff/harq_lane_eco.toml` |
| ECO top | the frozen top's limits, layout unchanged | the frozen top's database with the ECO lane's views and GDS; static drop 1.23% on VDD and 1.42% on VSS with 303.5 mW | `signoff run signoff/harq_eco.toml` |
| LLR input rate | at least 98% of cycles | 99 (`FIGURE llr_rate_pct`) in both designs | bench `test=workload` in each sign-off run |
| Readout rate | at least 95% of cycles | 99 (`FIGURE readout_rate_pct`) in both designs | same runs |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | bench items pass (lane 15 of 15, top 16 of 16); lane: 100% of lines and branches, 30 of 30 mutants, 19 of 20 control mutants; top: 99.8% of lines and 99.6% of branches, 30 of 30 mutants, 19 of 20 control mutants; ECO lane 30 of 30 and 18 of 20, ECO top 30 of 30 and 19 of 20. The control mutants left (lane 92 and 96, top 99) are proved, see Known weaknesses | the four sign-off runs of clean run 3 |
| Insertion a lane | at most 350 ps from the lane's clock pin at SS | 317.3 ps flat in all four placements, from the top's buffer at each pair of lane pins (317.4 ps in `u_lane1`); ECO 317.9 ps | `make check-hierarchy` |
| Insertion from `clk` | at most 600 ps at SS | 501.9 ps latest, flat (ECO 501.9 ps) | `make check-hierarchy` |
| Skew across the hierarchy | at most 100 ps at SS | 78.5 ps (ECO 78.8 ps), latest minus earliest late arrival over every `clk` sink | `make check-hierarchy` |
| Clock pin slew | at most 60 ps at TT (sign-off); 60 ps at every clock-path pin and corner (SDC) | registers at TT: lane 32.3 ps, top 26.5 ps. Every clock-path pin, flat: 56.9 ps at SS at the top's `clkbuf_trunk_2_0/A` (ECO 56.9 ps at the same pin); the lane alone 52.7 ps | sign-off `clocks`, `make check-hierarchy`, `make check-clock-slew` |
| Port skew | port registers within 5% of the period of the mean arrival | lane 22.6 ps at SS against 47.05 ps; top 23.2 ps | sign-off `clocks` |
| Static IR drop | 0.5% a lane, 1.5% at the top | lane 0.22% on VDD and 0.23% on VSS; top 1.25% on VDD and 1.44% on VSS with the four lanes' 306.9 mW (ECO 1.23% and 1.42% with 303.5 mW) | sign-off `ir` |
| Power | none given | lane 75.6 mW at TT on the workload (ECO 74.8 mW); top 306.9 mW with the four lanes (ECO 303.5 mW) | sign-off `power` |
| Cells | about 23,000 a lane and 15,000 at the top planned | lane 42,343 after synthesis, 45,956 routed (3,292 hold buffers and 2 delay cells); top 15,565 (2,395 um2) | sign-off `size`, `scripts/cell_report.tcl` |
| Die area | at most 37,000 um2 a lane and 171,000 um2 at the top | lane 35,940 um2 (274.320 x 131.016 um); top 165,506 um2 (590.544 x 280.260 um) | sign-off `goals` |
| Utilization | 54% a partition | lane 53.3% (cells, taps and banks over the core) | `make check-hierarchy` |
| Channels | at most 12 um | 6.0 to 6.2 um | `make check-hierarchy` |
| SLVT share | at most 32% of cells | lane 0.1% (ECO 0.1%), top 0.0% | `make check-hierarchy` |
| Scan | full scan, chains of about 1,000 | lane 8 chains of 1,186 or 1,187; top 40 chains; the shift simulation passes on all 48 chains, and the four-state reset simulation on the final netlists, in both designs | `make scan-shift`, `make reset-xcheck-netlist` |
| DRC, LVS | no class of error beyond a stock block's | pass at both levels of both designs | the four sign-off runs |

The runs are clean run 2 for the frozen design and clean ECO run 2 for the ECO
design, both from commit 16b9a60, apart from the mutants row. The final lane of clean run 2 is byte for
byte that of build 13 in `runs/harq_lane_route_5.rst`, its top that of build 12,
and its ECO lane that of build 13.

## RTL freeze

The RTL is frozen from commit 52a53b8. The first full pass changed nothing in
it; the review of that pass then asked for one change with a report behind it
(row F2 of `doc/design_review.rst`): the bank selects of C1 and C4 now come from
registers decoded a stage earlier. Function and interface are unchanged, and the
bench and the equivalence and RTL checks of sign-off pass on it. Outline, pins
and port budgets are frozen from this pass on. The late change of the
requirements lands as an ECO: its RTL and bench changes are patches in `eco/`
that `make eco-src` applies to a copy, so that `rtl/` keeps building the frozen
design.

Release 1.3 changes the frozen RTL once, in commit a8c403a: each SRAM bank's
clock now passes its own clock gate (`u_banks.u_gate_bank0` to `u_gate_bank7`),
enabled by the bank's access and forced open by `scan_en`. The SRAM view charges
its clock pin on every edge, which cost 22.869 mW over the eight banks of the
release 1.1 lane (`runs/harq_lane_clock_study_1.rst`), while a bank is accessed
in only about 6.5% of the workload's cycles. Function and interface are
unchanged: bench, coverage and mutants give release 1.2's figures at all four
levels, and with the eight gates bypassed the lane's synthesis equals release
1.2's at every register and bank input (`runs/harq_lane_bank_gates_rtl_1.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `harq.sv` is the top, `harq_lane.sv` the partition |
| `tb/` | reference model (`harq_model.sv`), top-level bench (`harq_tb.sv`), four-state reset bench, scan shift bench, and own models of the SRAM, the clock gate and the kit's flip-flops for our own simulations |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | our own Yosys and OpenROAD scripts, one a stage, and the make fragments |
| `scripts/` | own checks (floorplan and scan targets, constraints, cell report, reset and scan simulations, flat timing, hierarchy targets) and the CI and sign-off drivers |
| `signoff/` | sign-off configuration of each level, the specification's locked limits, the generated bump feed points, and `pending` |
| `designs/` | design files of both levels for the sign-off command |
| `doc/` | specification, interface, integration notes, design review |
| `eco/` | the late change as patches to a copy of the RTL and bench, the netlist patch scripts, and their make fragment |
| `tests/cases/` | inputs that our own checks and stages use in their tests |
| `runs/` | table of runs and a record of each run that decided something |

## Building

The flow needs the machine's tools: Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout and the installed `signoff` command, which is
the project's sign-off. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
`build/` holds every result and may be a link to a cache folder.

| Command | Result |
|---|---|
| `make place-lane`, `make cts-lane`, `make route-lane`, `make repair-lane`, `make fix-lane` | lane synthesis, floorplan with grid, placement with scan chains, clock tree, routing, repair on the extracted wires, and the last fixes placed and routed by the change stage with fill (the final lane) |
| `make gds-lane`, `make views-lane` | the lane's GDS, abstract LEF, and Liberty of each corner written in a session of its own |
| `make check-lane`, `make check-top` | floorplan, scan and constraint checks on the placed designs |
| `make gds-top` | the top on the routed lane's views, to GDS (`make ci-top` places it on the lane's early abstract instead) |
| `make signoff` | every level from its sources to GDS, `signoff run` at each level, and our own checks; 2 h 17 min on 8 threads from an empty build folder (clean run 3) |
| `make signoff-eco` | the ECO's bench check, the ECO lane and its views, the ECO top, `signoff run` at both ECO levels, and our own checks on them, building the frozen design first where it is missing; 1 h 54 min on 8 threads after `make signoff` in the same checkout (clean run 3) |
| `make handoff` | the hand-off folder `build/handoff/` (see below), with any sign-off run whose inputs changed since its stamp; 31 min after the two commands above in the same checkout, with no sign-off run (clean run 3) |
| `make check-hierarchy`, `make check-clock-slew`, `make scan-shift`, `make reset-xcheck-netlist` | our own checks on the sign-off layouts and final netlists |
| `make eco-src`, `make eco-bench-check` | the ECO design's patched sources, and its directed test, which must fail on the frozen RTL and pass on the ECO's |
| `make eco-synth`, `make eco-patch`, `make eco-patch-check`, `make eco-lane` | the ECO lane's synthesis, the netlist patch on the frozen lane (changed registers found by proof, their cones, the patch proved against the ECO netlist), its check without routing, and the ECO lane placed and routed by the change stage |
| `make eco-lane-views`, `make eco-top` | the ECO lane's GDS, views and [frozen] table, and the frozen top streamed with the ECO lane |
| `make ci` | the test command: everything that CI runs, ending with a pass and fail count |

Each stage reruns when the content of its inputs or settings changes, not their
dates. `THREADS` is part of every stage's settings, so that runs repeat
exactly; the runs in `runs/` used 8.

### Building a release

A release is built in a fresh clone of its commit with an empty build folder,
by three commands in one checkout and in this order:

```
make signoff
make signoff-eco
make handoff
```

`make signoff` builds and signs off the frozen design, `make signoff-eco` the
ECO design on the frozen one, and `make handoff` writes `build/handoff/` from
both. From release 1.2 on, `scripts/signoff.sh` writes each sign-off
configuration's stamp just before its run. The stamp covers the configuration,
the files that it includes and names, and the RTL, bench and constraints of its
design file (`scripts/signoff_inputs.py`), so `make handoff` reruns a sign-off
run only when one of those has changed since. The hand-off folder itself is
made again whenever the commit or the tree's cleanliness changes, since its
manifest names both.

| Release | Commit | Before `make handoff` |
|---|---|---|
| 1.2 | d7f5d23 | nothing |
| 1.1 | 183f618 | `make build/signoff/stamp/harq_lane build/signoff/stamp/harq build/signoff/stamp/harq_lane_eco build/signoff/stamp/harq_eco`, then `touch -r build/harq_lane/final/harq_lane.gds build/signoff/stamp/*` |
| 1.0 | 5892f51 | the same as for 1.1 |

Releases 1.0 and 1.1 write no stamps in their sign-off script, so the two
commands in their row write the stamps and date them before the sign-off runs.
Without them, their `make handoff` runs all four sign-off runs again, about
four hours on 8 threads, and then builds the same folder.

## Testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels (coverage at 90% of lines and branches is part of it), the four-state
reset simulation on the RTL, the lane and the top through global placement
(each stage stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply pin), our floorplan and scan
checks, the top's floorplan check on a case with one lane moved off its edge
(`tests/cases/top_lane_off_edge.tcl`), where it must fail on that lane's channel
alone, the proofs of the surviving control mutants (`make mutant-proofs`), and
`signoff run --early` on both placed databases.
The whole of `make ci` last ran in a clean clone of commit f23f6f5 (release 1.3
in work), with an empty home folder, where it took 11 minutes beside a sign-off
run and ended with `11 passed, 0 failed` (`runs/excerpts/ci_1_3_work.txt`). On
release 1.2 it took 11 min 28 s (`runs/excerpts/ci_release_1_2.txt`).

`make signoff` (`scripts/signoff.sh`) runs outside CI. Besides the sign-off
command at both levels it runs our own checks, each of which was seen to fail
on a broken input: a scan shift simulation through all 8 lane chains and all 40
top chains (`scripts/scan_shift.sh`), the four-state reset simulation on the
final netlists (`scripts/reset_xcheck_netlist.sh`), flat timing of the top with
its four lanes in both modes at SS, TT and FF, the targets that the sign-off
command does not measure: insertion, skew, the lane's late arrivals at SS
against its mean, utilization, channels, SLVT share and the lane pins in all
four placements (`scripts/check_hierarchy.sh`), and the
slew at every clock-path pin of each level against the SDC's limit
(`scripts/check_clock_slew.sh`).

## Known weaknesses

Three control mutants of the sign-off draws survive the bench, and we hold
that no input the specification allows shows them. `make mutant-proofs`
(`scripts/mutant_proofs.sh`, in CI) proves each on its module with
SymbiYosys, as a miter of the RTL against the mutated copy with every output
compared in every cycle, and each proof also has a second case that shows at
an output and must fail (`runs/harq_mutants_1.rst`).

| Mutant | Module and assumptions | Proof and the case that must fail |
|---|---|---|
| lane 92 (also ECO lane): the readout's `active` set to 1 instead of 0 after the last word | `harq_readout`, `scan_en` at 0, a readout starts only after the previous one's `done` or a reset | proved by k-induction; fails without the start rule |
| lane 96 (also ECO lane): bit 3 of `below_stop` held at 0 in row 1's next-word slots | `harq_row_walk` with `ROW` = 1, `scan_en` at 0, Qm one of its five codes, the front's order of start, setup, plan and step | proved by PDR; `below_stop[2]` held at 0 fails |
| top 99 (also ECO top): the setup unit's rule terms, N' among them, recomputed in every cycle | `harq_setup`, `scan_en` at 0 | proved by k-induction; fails with `scan_en` free |

The proofs cover each module alone. Their assumptions were read from the RTL
of the lane control and the front and from the specification, and no proof
checks that those modules keep them. The readout mutant was not checked in
scan shift.

The ECO lane's mutant 21, which survived every ECO lane sign-off up to release
1.1, is caught since release 1.2. It clears bit 10 of completion-list entry
3's erased count whenever another command starts, so it shows in the status
word of any codeblock in that entry with 1,024 or more erased LLRs when the
next codeblock starts during its readout. Release 1.1's README said wrongly
that only a clear could show it. The `readout_bank` run now ends with five such
codeblocks in a row on lane 2, and the mutant is caught at `harq_lane_eco` and
`harq_lane` (`runs/harq_mutants_1.rst`). The sign-off command's own analysis,
which is bounded in time, set lane mutant 96 aside at `harq_lane` in one run of
that record, in clean run 3 and in the release run, and left it a survivor in
every other run, so we count it as a survivor.

A second top-level mutant sets bit 12 of the upper half of `CB_COUNT`'s
increment. It shows only after 65,536 status words and survived every run up
to commit 7ef4310. Since commit 1712001 the top level's `errors` run
(`+counter_carry=1` in `designs/harq.json` and `designs/harq_eco.json`) ends
with 65,536 rejected descriptors of two beats each, which the setup unit takes
at three cycles apiece, and 17 combines in which every unerased add saturates
and half of the LLRs are erased. It then reads all five counters over APB and
compares each with the value that exactly these status words and beats give.
Every counter passes 2^16 on the way, and the mutant is caught when `CB_COUNT`
reads 0x1001_0075 where 0x0001_0075 is expected. The carry adds about 217,000
cycles to the run. The lane level leaves it out, because the counters are in
the spine.

The times below come from the bench run on commit 7ef4310 (before) and the
bench run on commit 1712001 (after), each by `signoff run signoff/harq.toml
--only bench,gatesim,coverage,mutants -j 3`. The checks run side by side and
their times include the builds, so only the run times compare closely. The
twelve runs now take 37.5 s together on RTL, near the 40 s that the sign-off
command asks for, so a longer run elsewhere must come with a shorter one.
Release 1.2's five combines at the end of `readout_bank` take it from 11 to
13 us simulated, and no run was shortened for them. In clean run 3 the twelve
runs took 30.0 s together on RTL at `harq` and 20.9 s at `harq_lane` (the
sign-off command's `rtl_simulation_s`; clean run 2 read 51.7 s and 34.4 s with
a second clean run beside it).

| Item | Before (7ef4310) | After (1712001) |
|---|---|---|
| `errors` run on RTL | 2.0 s (33 us simulated) | 12.1 s (237 us simulated) |
| All twelve runs on RTL | 28.9 s | 37.5 s |
| `errors` run on the synthesized netlist, mean of four starts | 2.3 s | 14.3 s |
| `errors` run on the final netlist, mean of four starts | 3.5 s | 24.0 s |
| All 48 runs on the final netlist | 217.7 s | 309.3 s |
| Checks `bench`, `gatesim`, `coverage`, `mutants` | 345 s, 483 s, 348 s, 1,133 s | 285 s, 571 s, 360 s, 1,191 s |
| Whole run, wall time | 18 min 55 s | 19 min 53 s |
| Mutants caught, all and control | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 |

The mutated design's `errors` run that catches it takes 29.8 s. On commit
1712001 the ECO top passes bench, coverage, mutants and gatesim with the same
carry (30 of 30 and 19 of 20 mutants, the twelve runs 34.3 s together on RTL,
its `errors` run 25.6 to 30.9 s on the final netlist), `make eco-src` applies
the re-based `eco/tb.patch` without offsets, and `make eco-bench-check`
passes. The lane passes bench, coverage and mutants (30 of 30, 18 of 20) and
the ECO lane its bench, with their runs unchanged.

Our gate-level simulations are zero-delay and use our own models of the kit's
flip-flops, which were checked on a small bench only. The scan shift
simulation shifts but does not capture, and the four-state reset simulation
runs one power-up with both resets at their minimum length. Flat timing in
OpenSTA takes the SRAM clock pins into the mean clock arrival that the port
budgets count from, where sign-off under OpenROAD leaves macros out, so its
reference register can differ slightly. In our own flow's view of `shift`,
OpenSTA passes no clock edge through a clock gate whose SE pin is held at 1, so
the flow's reports leave the gated registers untimed in that mode; sign-off
times them. The picture shows an empty stretch of the lane's logic strip between
the readout at the west end and the combine logic in the middle; the lane's
utilization is at its limit, so it stays until the next outline review.

The ECO top has no [frozen] table, because sign-off refuses a start database
equal to the final one; that its layout is the frozen top's rests on `make
eco-top` copying the database unchanged. The sign-off runs write one
extraction for SS, TT and FF (one set of RC rules serves every corner), so the
hand-off's three flat SPEF files differ only in their date line. The top's
static drop on VSS is 1.44% against its 1.5% share, so about 4% more current
than the workload's 306.9 mW would reach the share. A lane's late arrivals
reach 64.2 ps after its mean, 4.2 ps past the 60 ps that the specification
budgets for the late side of a lane's spread. The skew across the hierarchy
still passes at 78.5 ps. Every register beyond +60 ps hangs under one trunk
branch into the channel between banks 3 and 2, whose level-4 buffer also drives
bank 3's feed (`runs/harq_lane_clock_study_1.rst`).

No bench run or proof shows that a bank's clock gate closes between accesses.
A gate held open changes no output, so only the sign-off power check on the
workload would see it.

## Hand-off

`make handoff` writes `build/handoff/` with two subfolders of the same layout,
`frozen/` and `eco/`, and `manifest.txt` (the commit and whether the tree was
clean, then every file with its size and SHA-256). Each subfolder holds the
GDS of both levels, the level netlists from sign-off, the flat netlist of the
top with its four lanes and its SPEF at SS, TT and FF (checked against our
hierarchical flat timing within 0.5 ps), the lane's LEF and its Liberty at SS,
TT and FF (each written in a session of its own corner, which the script checks
in the views' logs), the SDC of each level by mode with the port budgets'
reference register written out, the lane's port budgets and the clock latency
that they count from, the pin order file, and the sign-off verdicts. `eco/` also
holds the routed ECO lane and the top on it (odb and DEF) with the list of
changed instances. The folder is replaced only when every item passes.
`doc/integration.rst` describes how the block is integrated.

In clean run 3, `make handoff` built the folder from commit 0ea52bb in the
checkout of the two sign-off commands, with every item passing, 48 files,
1.5 GB in `frozen/` and 1.7 GB in `eco/` (`runs/excerpts/handoff_clean_3.txt`,
`runs/excerpts/handoff_manifest_clean_3.txt`). 36 of its files are byte for
byte those of release 1.1's folder, and the other 12 differ only in dates and
run times (`runs/harq_signoff_clean_3.rst`). The release's folder was then
made again in the same checkout at commit d7f5d23, in 30 min with no sign-off
run, with every item passing, the same 48 files and a manifest headed `commit
d7f5d233e427c6dc65973e70f4d16851926d3544 (working tree clean)`
(`runs/excerpts/handoff_release_1_2.txt`,
`runs/excerpts/handoff_manifest_release_1_2.txt`).

## Open items

Release 1.2 has nothing open. For release 1.3, `signoff/pending` lists what is
still open on this branch:

- The top on build 4's lane (`runs/harq_lane_route_6.rst`) passes its sign-off
  checks at 211.0 mW against the 250 mW goal (release 1.1: 306.9 mW), with a
  static drop of 0.85% on VDD and 0.98% on VSS (release 1.1: 1.25% and 1.44%),
  setup +15.3 ps and hold +6.1 ps, but for `levels`, which needs a lane run
  that ends in a pass, and the recorded figures. The flat checks of `make
  check-hierarchy` in all four placements have not run on it.
- The ECO has been applied to the release 1.3 lane once (build 3 of
  `runs/harq_lane_route_6.rst`): the patch changed 1,131 cells, 2.5% of the
  lane's, and the ECO lane meets the three goals (50.4 mW, 7,196 um2), but its
  [frozen] table is release 1.2's and new ECO cells drive pins at up to 0.93 ns
  of slew.
- The lane's hold cells (best 1,568 on build 4, against 1,200) and its late
  arrivals (best +78.2 ps after the mean on build 5, against +60 ps). Three
  routed trees have missed both, and the run record gives what limits them.
- The head's lane (build 5) misses hold by 1.8 ps at SS on the path from
  `scan_in[5]`, because the fix stage picks the port budgets' reference
  register before it reads the extracted wires.
- The top of commit 21a7628, built on the head's lane, misses setup by 3.0 ps
  at SS on 4 of 7,695 endpoints, from `desc_data[57]` to
  `desc_buffered_data[57]`, and so does the frozen top of the ECO
  (`runs/excerpts/harq_signoff_21a7628.txt`,
  `runs/excerpts/harq_eco_signoff_21a7628.txt`). Its other sign-off checks
  pass but for `levels`, drc included. The worst clock-path slew at the top
  is 41.3 ps at SS at `clkbuf_trunk_2_0/A`, against 60 ps, in both designs
  (`runs/excerpts/check_clock_slew_21a7628.txt`,
  `runs/excerpts/check_clock_slew_eco_21a7628.txt`). Its flat timing meets
  setup by 10.9 ps at SS and hold by 1.6 ps at FF (ECO: 15.4 ps and 0.9 ps);
  `make check-hierarchy` fails only on the lane's late arrivals, in both
  designs (`runs/excerpts/check_hierarchy_21a7628.txt`,
  `runs/excerpts/check_hierarchy_eco_21a7628.txt`).
- The figures recorded in `runs/signoff.csv` are release 1.2's until the
  release run records release 1.3's.
