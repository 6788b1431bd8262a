# newbridge-harq

newbridge-harq is the uplink HARQ soft combiner of a 5G distributed-unit
baseband SoC, between the demapper and four LDPC decoders. It takes codeblocks
of 6-bit LLRs with erasure flags, adds each retransmission into the circular
buffer of its HARQ process in SRAM (saturating 8-bit sums), and streams the
combined buffer to the codeblock's decoder at 16 LLRs a cycle. It is built in
ASAP7 at 1.0625 GHz as a top level `harq` that holds a spine and four mirrored
placements of one hardened partition, `harq_lane`, with eight 256x128 SRAM
banks in each lane (32 SRAMs, 1 Mbit).

![Routed top level](doc/harq_layout.png)

The picture shows the routed top (573.9 x 280.3 um) with the routed lane drawn
into each of its four placements: SRAM banks in blue along the die edges,
flip-flops red, logic green, buffers blue, clock gates orange, and the spine's
cells in the middle. It is drawn by `scripts/layout_picture.py`.

## Status

Both levels are routed and streamed to GDS, and `signoff run` has a report at
each level in both modes. Neither level is signed off: the misses below stand
in `signoff/pending` with their figures. The RTL is frozen (see below).
Figures come from the builds of commit 2379c6d (lane) and the top built beside
it on that lane's views, all on 8 threads, and from `signoff run` at each level
on those builds. The top's clock tree and routing ran on lane views written
before the lane's last stage was changed to keep its routed netlist; its repair
stage and sign-off read the final views (see `runs/harq_route_2.rst`).

What is closed: both levels are routed (0 router violations), filled and
streamed. At the lane, 25 sign-off checks pass, among them DRC, LVS,
equivalence with the RTL, crossings, the grid and the static IR drop. At the
top, every check whose row in `signoff/pending` is not stale passes except DRC
(102 markers of the M7 maximum width, from our widened M7 supply straps),
`levels` and `record`; its `SIGNOFF FAIL` also counts the pending rows of the
earlier pass that no longer fail, which are now removed. Scan shift through all 48 chains and the four-state reset
simulation pass on the final netlists. What is open: the lane misses setup at
SS by 63.3 ps and hold at FF by 3.6 ps, its clock pin slew is 68.3 ps against
60 ps at TT, and the scan enable tree breaks the 320 ps slew limit at 20 to 34
pins; the lane's utilization is 56.6% against 54%. Flat timing carries the
lane's misses into all four placements, a lane's insertion reaches 399 ps at
bank 7's clock pin against 350 ps, and skew across the hierarchy is 119.3 ps
against 100 ps. The top is therefore not signed off either (`levels`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty; hold at FF | setup -63.3 ps (3 endpoints), hold -3.6 ps at FF (2 endpoints) | `signoff run signoff/harq_lane.toml` |
| Core clock, top | same | setup +2.6 ps at SS, hold +8.5 ps at FF (own report after repair) | `make repair-top`, `signoff run signoff/harq.toml` |
| Flat timing, four placements | no negative slack in either mode at SS or FF | setup -62.3 ps at SS (func), hold -3.7 ps at FF (func and shift), both inside each lane; shift at SS passes | `make check-hierarchy` |
| LLR input rate | at least 98% of cycles | 99 (`FIGURE llr_rate_pct`) | bench `test=workload` in both sign-off runs |
| Readout rate | at least 95% of cycles | 99 (`FIGURE readout_rate_pct`) | same run |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | lane: 15 of 15 runs, 100% lines and branches, mutants 30 of 30 and 18 of 20; top: 16 of 16 runs, coverage and mutants pass | both sign-off runs |
| Insertion a lane | at most 350 ps from the lane's clock pin at SS | 250 to 408 ps, mean 314.9 ps (lane alone); 399 ps flat, latest at bank 7's clock pin | lane repair report, `make check-hierarchy` |
| Insertion from `clk` | at most 600 ps at SS | 555.5 ps latest, flat; spine mean 459.9 ps | `make check-hierarchy`, top repair report |
| Skew across the hierarchy | at most 100 ps at SS | 119.3 ps (latest minus earliest late arrival over every `clk` sink) | `make check-hierarchy` |
| Clock pin slew | at most 60 ps at TT | lane 68.3 ps, top 46.4 ps | sign-off `clocks`, own reports |
| Static IR drop | 0.5% a lane, 1.5% at the top | lane 0.35% (2.43 mV); top 0.48% on VDD and 0.52% on VSS at the bumps' feed points | sign-off `ir` |
| Power | none given | lane 72.8 mW at TT on the workload; the top's own cells 4.0 mW | sign-off `power` |
| Cells | about 23,000 a lane and 15,000 at the top planned | lane 42,271 after synthesis, 51,496 placed and routed; top 15,604 (2,399 um2) | sign-off `size`, `scripts/cell_report.tcl` |
| Utilization | 54% a partition | lane 56.6% (cells and banks over the core) | sign-off `placement`, `make check-hierarchy` |
| Channels | at most 12 um | 6.0 to 6.2 um | `make check-top`, `make check-hierarchy` |
| SLVT share | at most 32% of cells | lane 0.1%, top 0.1% | `scripts/cell_report.tcl` |
| Scan | full scan, chains of about 1,000 | lane 8 chains of 1,184 or 1,185; top 40 chains, spine 7 of 453 or 454 on `clk` and one of 52 on `pclk`; shift simulation passes on all | `make scan-shift` |
| DRC, LVS | no class of error beyond a stock block's | lane: 0 violations, LVS passes; top: LVS passes, 102 M7.W.2 markers (M7 straps of 1.088 um against 0.64 um) | both sign-off runs |

## RTL freeze

The RTL is frozen from commit ef8146b. The first full pass called for no RTL
change: the one mismatch between RTL and netlist that sign-off found came from
synthesis recoding a state register, and synthesis now keeps state encodings.
Later RTL changes need a reason from a report, a review or a failing test, and
the ECO of the requirements lands as a patch on a copy, not in `rtl/`.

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
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building

The flow needs the machine's tools: Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout and the installed `signoff` command, which is
the project's sign-off. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
`build/` holds every result and may be a link to a cache folder.

| Command | Result |
|---|---|
| `make place-lane`, `make cts-lane`, `make route-lane`, `make repair-lane` | lane synthesis, floorplan with grid, placement with scan chains, clock tree, routing, repair on the extracted wires with fill |
| `make gds-lane`, `make views-lane` | the lane's GDS, abstract LEF, and Liberty of each corner written in a session of its own |
| `make check-lane`, `make check-top` | floorplan, scan and constraint checks on the placed designs |
| `make gds-top LANE_LEF=build/harq_lane/views/harq_lane.lef LANE_LIB_SLOW=build/harq_lane/views/harq_lane_SS.lib` | the top on the routed lane, to GDS |
| `make signoff` | every level from its sources to GDS, `signoff run` at each level, and our own checks; it takes about three hours on 8 threads |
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
At commit 177315b (before the top's final sign-off entries) the function checks
of both levels passed in the sign-off runs above; the whole of `make ci` was
last run in a clean clone of commit cb85d8d, where it took 20 minutes and ended
with `9 passed, 0 failed`.

`make signoff` (`scripts/signoff.sh`) runs outside CI. Besides the sign-off
command at both levels it runs our own checks, each of which was seen to fail
on a broken input: a scan shift simulation through all 8 lane chains and all 40
top chains (`scripts/scan_shift.sh`), the four-state reset simulation on the
final netlists (`scripts/reset_xcheck_netlist.sh`), flat timing of the top with
its four lanes in both modes at SS and FF, and the targets that the sign-off
command does not measure: insertion, skew, utilization, channels, SLVT share
and the lane pins in all four placements (`scripts/check_hierarchy.sh`).

## Known weaknesses

Two of the top level's drawn mutants survive the bench. One sets bit 12 of the
upper half of `CB_COUNT`'s increment, which shows only after 65,536 status
words, far beyond a short run. The other recomputes the setup unit's N' in every
cycle instead of only in its check state; its inputs change only when a
descriptor is taken, and every descriptor passes the check state before N' is
read, so it differs only with `scan_en` at 1. The lane's own draw leaves two
more. One keeps the readout's `active` flag at 1 after the last word, when
every reorder-queue entry is already idle, so nothing can be fetched or sent
until the next readout or reset sets it again. The other sticks a slot bit of
row 1's step limit at 0 where that bit can't be 1, because a row of Qm = 2 or
more places at most four LLRs a beat.

Our gate-level simulations are zero-delay and use our own models of the kit's
flip-flops, which were checked on a small bench only. The scan shift
simulation shifts but does not capture, and the four-state reset simulation
runs one power-up with both resets at their minimum length. Flat timing in
OpenSTA takes the SRAM clock pins into the mean clock arrival that the port
budgets count from, where sign-off under OpenROAD leaves macros out, so its
reference register can differ slightly. `scripts/check_floorplan_top.tcl` in CI
reads the narrower of the two lanes on an edge as the edge channel, so it would
pass a lane moved away from the edge; the hierarchy check of `make signoff`
measures every channel lane by lane. The flat run also shows 222 ps of slew at
the input of each bank's clock buffer at SS, whose feed runs far from the
bank; no SDC limits clock-path slew, so nothing judges it, and it stays with the
lane's clock work of the next pass.

## Open items

Every miss stands in `signoff/pending` with its figure. The lane's setup and
hold misses and its clock slew need a repair after routing that routes its
changes. Here the incremental route stopped on DRT-1231 at unchanged
scan-enable pins, and flavour swaps without routing left nets open in the
database (`runs/harq_lane_route_2.rst`), so the closure milestone starts there,
together with the scan enable tree's slew and the lane's utilization. `make
signoff` has not been run from a clean checkout as one command; its stages were
run one by one as described in `runs/`.
