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
orange, and the spine's cells in the middle. `make picture` draws it with
`scripts/layout_picture.py`.

## Status

This is the closure pass with the late change added as an ECO. The frozen
design's figures come from one `make signoff` in a fresh clone of commit
b131b29 with an empty build folder, on 8 threads, which rebuilt both levels
from their sources to GDS, ran the sign-off command at both and our own checks
in 5 h 16 min, with `SIGNOFF PASS harq_lane` and `SIGNOFF PASS harq` under
`--record` (`runs/harq_signoff_clean_1.rst`). Every stage's output matched the earlier
stage-by-stage build byte for byte, apart from dates, so the frozen figures are
those of lane run 5 and top run 6. The ECO design's figures come from that
earlier build, made with the scripts of commit 68659a6 (`runs/harq_lane_eco_1.rst`);
`make signoff-eco` has not yet run as one command from a clean checkout.
`signoff run --release` passes at all four levels in the earlier build and at
the lane in the clean one. The hand-off folder has not been built whole by `make handoff`, and release 1.0 is
therefore not marked.

The frozen design is signed off at both levels, with DRC, LVS, timing in both
modes at SS, TT and FF, clocks, electrical, equivalence, power, IR drop,
`levels`, bench, coverage and mutants (`runs/excerpts/harq_lane_signoff_6.txt`,
`runs/excerpts/harq_signoff_4.txt`). Flat timing of the top with its four lanes
passes in `func` and `shift` at SS, TT and FF, after the top put a driver
beside every lane pin that a north-edge port buffer serves
(`runs/excerpts/check_hierarchy.txt`).

The ECO design is signed off at both levels, with `SIGNOFF PASS harq_lane_eco`
and `SIGNOFF PASS harq_eco` (`runs/excerpts/harq_lane_eco_signoff_1.txt`,
`runs/excerpts/harq_eco_signoff_1.txt`). The patch changes 2.20% of the lane's
cells, sign-off's [frozen] check finds the lane's ports, pins, pin order,
outline, placement and clock tree unchanged, the top's database is the frozen
one, and flat timing passes again in both modes at SS, TT and FF
(`runs/excerpts/check_hierarchy_eco.txt`). `signoff run --release` passes at
the four levels (`runs/excerpts/harq_lane_release_1.txt`,
`runs/excerpts/harq_release_1.txt`, `runs/excerpts/harq_lane_eco_release_1.txt`,
`runs/excerpts/harq_eco_release_1.txt`).

A lane's insertion (425.5 ps flat against 350 ps, 427.4 ps in the ECO design),
the skew across the hierarchy (108.1 ps and 108.6 ps against 100 ps) and the
SDC's 60 ps at the lane's leaf buffer inputs (about 100 ps) stay open with their
attempts in `signoff/pending`, so `make signoff` ends with our hierarchy and
clock-slew checks failing on them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty; hold at FF | setup +11.4 ps at SS; hold +10.5 ps at SS, +10.3 ps at FF | `signoff run signoff/harq_lane.toml` (lane run 5, equal in clean run 1) |
| Core clock, top | same | setup +13.5 ps at SS, hold +8.5 ps at FF, on the lane's Liberty views | `signoff run signoff/harq.toml` (top run 6, equal in clean run 1) |
| Flat timing, four placements | no negative slack in either mode at SS, TT or FF | frozen: setup +11.2 ps at SS in `func`, hold +8.5 ps at FF; all six sessions pass. ECO: setup +11.9 ps at SS, hold +8.5 ps at FF; all six sessions pass | `make check-hierarchy` |
| ECO lane | the frozen lane's limits; fewer than 3% of instances changed; outline, pins and budgets frozen | `SIGNOFF PASS harq_lane_eco`: setup +12.0 ps at SS, hold +9.2 ps at FF; 641 cells added, 362 removed and 40 swapped in flavour, 2.20% of 47,364; ports, pins, pin order, outline, placement and clock tree unchanged by sign-off's [frozen] check | `signoff run signoff/harq_lane_eco.toml` (ECO run 1) |
| ECO top | the frozen top's limits, layout unchanged | `SIGNOFF PASS harq_eco` on the frozen top's database with the ECO lane's views: setup +13.5 ps at SS, hold +8.5 ps at FF; static drop 1.18% on VDD and 1.36% on VSS with 291.6 mW | `signoff run signoff/harq_eco.toml` (ECO run 1) |
| LLR input rate | at least 98% of cycles | 99 (`FIGURE llr_rate_pct`) | bench `test=workload` in the lane's sign-off run |
| Readout rate | at least 95% of cycles | 99 (`FIGURE readout_rate_pct`) | same run |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | lane: 15 of 15 runs, 100% lines and branches, 30 of 30 mutants, 18 of 20 control mutants; top: 16 of 16 runs, coverage and mutants pass | both sign-off runs |
| Insertion a lane | at most 350 ps from the lane's clock pin at SS | 270.5 to 420.3 ps, mean 347.9 ps (lane alone); 425.1 to 425.5 ps flat from the top's trunk buffer, latest at the front's gated registers | `build/harq_lane/final/final.rpt`, `make check-hierarchy` |
| Insertion from `clk` | at most 600 ps at SS | 568.2 ps latest, flat | `make check-hierarchy` |
| Skew across the hierarchy | at most 100 ps at SS | 108.1 ps (latest minus earliest late arrival over every `clk` sink) | `make check-hierarchy` |
| Clock pin slew | at most 60 ps at TT (sign-off); 60 ps at every clock-path pin and corner (SDC) | lane 55.7 ps at TT, top 43.9 ps; every clock-path pin: top passes at every corner (59.4 ps at SS), lane 101.6 ps at SS at the input of bank 5's clock feed, 63 pins over | sign-off `clocks`, `make check-clock-slew` |
| Port skew | port registers within 5% of the period of the mean arrival | lane 32.6 ps at SS against 47.05 ps; top 33.3 ps | sign-off `clocks` |
| Static IR drop | 0.5% a lane, 1.5% at the top | lane 0.29% on VDD; top 1.20% on VDD and 1.38% on VSS with the four lanes' 295.4 mW | sign-off `ir` |
| Power | none given | lane 72.8 mW at TT on the workload; top 295.4 mW with the four lanes | sign-off `power` |
| Cells | about 23,000 a lane and 15,000 at the top planned | lane 42,343 after synthesis, 47,364 routed (4,336 hold buffers and 17 delay cells); top 15,690 (2,403 um2) | sign-off `size`, `scripts/cell_report.tcl` |
| Die area | at most 37,000 um2 a lane and 171,000 um2 at the top | lane 35,940 um2 (274.320 x 131.016 um); top 165,506 um2 (590.544 x 280.260 um) | sign-off `goals` |
| Utilization | 54% a partition | lane 53.8% (cells, taps and banks over the core) | `make check-hierarchy` |
| Channels | at most 12 um | 6.0 to 6.2 um | `make check-hierarchy` |
| SLVT share | at most 32% of cells | lane 0.6%, top 0.0% | `make check-hierarchy` |
| Scan | full scan, chains of about 1,000 | lane 8 chains of 1,186 or 1,187 in clock-tree order; top 40 chains; the shift simulation passes on all 48 chains of both designs, and the four-state reset simulation on both designs' final netlists | `make scan-shift` |
| DRC, LVS | no class of error beyond a stock block's | pass at both levels of both designs | the four sign-off runs |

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
| `make signoff` | every level from its sources to GDS, `signoff run` at each level, and our own checks; 5 h 16 min on 8 threads from an empty build folder |
| `make signoff-eco` | the ECO's bench check, the ECO lane and its views, the ECO top, `signoff run` at both ECO levels, and our own checks on them; about two and a half hours once the frozen design is built |
| `make handoff` | the hand-off folder `build/handoff/` (see below), with the sign-off runs that it needs |
| `make check-hierarchy`, `make check-clock-slew`, `make scan-shift`, `make reset-xcheck-netlist` | our own checks on the sign-off layouts and final netlists |
| `make eco-src`, `make eco-bench-check` | the ECO design's patched sources, and its directed test, which must fail on the frozen RTL and pass on the ECO's |
| `make eco-synth`, `make eco-patch`, `make eco-patch-check`, `make eco-lane` | the ECO lane's synthesis, the netlist patch on the frozen lane (changed registers found by proof, their cones, the patch proved against the ECO netlist), its check without routing, and the ECO lane placed and routed by the change stage |
| `make eco-lane-views`, `make eco-top` | the ECO lane's GDS, views and [frozen] table, and the frozen top streamed with the ECO lane |
| `make ci` | the test command: everything that CI runs, ending with a pass and fail count |

Each stage reruns when the content of its inputs or settings changes, not their
dates. `THREADS` is part of every stage's settings, so that runs repeat
exactly; the runs in `runs/` used 8.

## Testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels (coverage at 90% of lines and branches is part of it), the four-state
reset simulation on the RTL, the lane and the top through global placement
(each stage stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply pin), our floorplan and scan
checks, and `signoff run --early` on both placed databases.
The whole of `make ci` last ran in a clean clone of commit 16d0a52, with an
empty home folder, where it took 13 minutes and ended with `9 passed, 0 failed`.

`make signoff` (`scripts/signoff.sh`) runs outside CI. Besides the sign-off
command at both levels it runs our own checks, each of which was seen to fail
on a broken input: a scan shift simulation through all 8 lane chains and all 40
top chains (`scripts/scan_shift.sh`), the four-state reset simulation on the
final netlists (`scripts/reset_xcheck_netlist.sh`), flat timing of the top with
its four lanes in both modes at SS, TT and FF, the targets that the sign-off
command does not measure: insertion, skew, utilization, channels, SLVT share
and the lane pins in all four placements (`scripts/check_hierarchy.sh`), and the
slew at every clock-path pin of each level against the SDC's limit
(`scripts/check_clock_slew.sh`).

## Known weaknesses

Two of the top level's drawn mutants survive the bench. One sets bit 12 of the
upper half of `CB_COUNT`'s increment, which shows only after 65,536 status
words, far beyond a short run. The other recomputes the setup unit's N' in every
cycle instead of only in its check state; its inputs change only when a
descriptor is taken, and every descriptor passes the check state before N' is
read, so it differs only with `scan_en` at 1. The lane's own draw leaves one in
this pass: it keeps the readout's `active` flag at 1 after the last word, when
every reorder-queue entry is already idle, so nothing can be fetched or sent
until the next readout or reset sets it again.

Our gate-level simulations are zero-delay and use our own models of the kit's
flip-flops, which were checked on a small bench only. The scan shift
simulation shifts but does not capture, and the four-state reset simulation
runs one power-up with both resets at their minimum length. Flat timing in
OpenSTA takes the SRAM clock pins into the mean clock arrival that the port
budgets count from, where sign-off under OpenROAD leaves macros out, so its
reference register can differ slightly. In our own flow's view of `shift`,
OpenSTA passes no clock edge through a clock gate whose SE pin is held at 1, so
the flow's reports leave the gated registers untimed in that mode; sign-off
times them. `scripts/check_floorplan_top.tcl` in CI reads the narrower of the
two lanes on an edge as the edge channel, so it would pass a lane moved away
from the edge; the hierarchy check of `make signoff` measures every channel lane
by lane. The picture shows an empty stretch of the lane's logic strip between
the readout at the west end and the combine logic in the middle; the lane's
utilization is at its limit, so it stays until the next outline review.

The ECO top has no [frozen] table, because sign-off refuses a start database
equal to the final one; that its layout is the frozen top's rests on `make
eco-top` copying the database unchanged. The sign-off runs write one
extraction for SS, TT and FF (one set of RC rules serves every corner), so the
hand-off's three flat SPEF files differ only in their date line. The top's
setup margin at SS is 13.5 ps, on `desc_data` inputs behind two hold buffers,
and its worst electrical slew is 318.8 ps against 320 ps.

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

## Open items

Every miss stands in `signoff/pending` with its figure and reason. For the next
pass:

- One `make signoff-eco` in the clean build folder of the frozen run, with
  `--record`, then `make handoff` there, then `signoff run --release` at each
  level of both designs on that build and whatever it finds open. A change to
  any input of a frozen stage would rebuild it, so until then the flow scripts
  stay as they are at commit b131b29.
- The lane's register insertion (425.5 ps flat against 350 ps), the skew across
  the hierarchy (108.1 ps) and the 60 ps clock-path slew at SS at the inputs of
  the lane's leaf buffers, which three attempts have not met
  (`runs/harq_lane_cts_2.rst`).
- `flow/report_final.tcl` repeats the eight lines with which `flow/repair.tcl`
  reads a database and the lane's views. Changing `flow/repair.tcl` reruns the
  lane's repair and last fixes, so it waits for the next rebuild.
- Release 1.0, once the runs above have passed.
