# newbridge-harq

newbridge-harq is the uplink HARQ soft combiner of a 5G distributed-unit
baseband SoC, between the demapper and four LDPC decoders. It takes codeblocks
of 6-bit LLRs with erasure flags, adds each retransmission into the circular
buffer of its HARQ process in SRAM (saturating 8-bit sums), and streams the
combined buffer to the codeblock's decoder at 16 LLRs a cycle. It is built in
ASAP7 at 1.0625 GHz as a top level `harq` that holds a spine and four mirrored
placements of one hardened partition, `harq_lane`, with eight 256x128 SRAM
banks in each lane (32 SRAMs, 1 Mbit).

![Placed top level](doc/harq_placed.png)

The picture shows the placed top (573.9 x 280.3 um) with the placed lane drawn
into each of its four placements: SRAM banks in blue along the die edges, flip-flops
red, logic green, buffers blue, clock gates orange, and the spine's cells in
the middle. It is drawn by `scripts/layout_picture.py`.

## Status

The trial netlist is placed at both levels at the full 941 ps clock. The clock
tree, routing, GDS and a whole sign-off run are not built yet, so nothing is
signed off. Figures below come from commit aadbc7a (CI run in a clean clone) unless a row says
otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | lane placed WNS +24.5 ps, top placed WNS +56.7 ps (estimated parasitics, ideal clocks) | `make place-lane`, `make place-top` |
| LLR input rate | at least 98% of cycles | 99 (`FIGURE llr_rate_pct`) | `signoff run signoff/harq.toml --only bench`, run `test=workload` |
| Readout rate | at least 95% of cycles | 99 (`FIGURE readout_rate_pct`) | same run |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs pass in about 29 s; coverage passes; mutants 29 of 30 and 19 of 20 at the top (commit bea1ce9) | `signoff run signoff/harq.toml --only bench,coverage,mutants` |
| Cells a lane | about 23,000 planned | 42,081 after synthesis (9,475 flip-flops) | `make synth-lane`, `runs/harq_lane_first_synthesis.rst` |
| Cells at the top | about 15,000 planned | 13,470 (6,377 without taps and fill) in the spine after placement | `make place-top` |
| Lane utilization | 54% | 52.5% at placement, before the clock tree | `make check-lane` |
| Channels | at most 12 um | 6.0 to 6.2 um | `make check-top` |
| SLVT share | at most 32% of cells | 0% (SLVT is left to repair after the clock tree) | `scripts/cell_report.tcl` |
| Scan | full scan, chains of about 1,000 | lane 8 chains of about 1,180, spine 7 chains of about 455 on `clk` and one of 52 on `pclk` | `make check-lane`, `make check-top` |
| Insertion, skew, clock slew | 350 ps a lane, 600 ps from `clk`, 100 ps skew | lane tree trial only: mean register arrival 331 ps at SS, latest 418 ps; top not built | `make cts-lane`, `runs/harq_lane_cts_1.rst` |
| Static IR drop | 1.5% top, 0.5% lane | not run | |
| DRC, LVS, antennas | clean | not run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `harq.sv` is the top, `harq_lane.sv` the partition |
| `tb/` | reference model (`harq_model.sv`), top-level bench (`harq_tb.sv`), four-state reset bench, behavioural SRAM and clock gate models for our own simulations |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | our own Yosys and OpenROAD scripts, one a stage, and the make fragments |
| `scripts/` | own checks (floorplan and scan targets, constraints, cell report, reset check) and the CI steps |
| `signoff/` | sign-off configuration of each level, the specification's locked limits, and `pending` |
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
| `make synth-lane`, `make place-lane` | lane synthesis, floorplan with grid, global placement with scan stitching and placed timing |
| `make check-lane` | floorplan, scan and constraint checks on the placed lane |
| `make synth-top`, `make lane-views`, `make place-top`, `make check-top` | the same for the top, on the lane's abstract and Liberty views |
| `make ci` | the test command: everything that CI runs, ending with a pass and fail count |

Each stage reruns when the content of its inputs or settings changes, not their
dates. `THREADS` (default 4) is pinned so that runs repeat exactly.

## Testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the four-state reset simulation (`scripts/reset_xcheck.sh`), the lane
and the top through global placement (each stage stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply pin), our floorplan and scan checks, and `signoff run --early` on both
placed databases. In a clean clone of commit cb85d8d it took 20 minutes and
ended with ``9 passed, 0 failed``.

## Known weaknesses

Two of the top level's drawn mutants survive the bench. One sets bit 12 of the
upper half of ``CB_COUNT``'s increment, which shows only after 65,536 status
words, far beyond a short run. The other recomputes the setup unit's N' in every
cycle instead of only in its check state; its inputs change only when a
descriptor is taken, and every descriptor passes the check state before N' is
read, so it differs only with ``scan_en`` at 1. The lane's own draw leaves two
more. One keeps the readout's ``active`` flag at 1 after the last word, when
every reorder-queue entry is already idle, so nothing can be fetched or sent
until the next readout or reset sets it again. The other sticks a slot bit of
row 1's step limit at 0 where that bit can't be 1, because a row of Qm = 2 or
more places at most four LLRs a beat. Scan shift and ``test_mode``
capture are not simulated yet.

## Open items

What is not met or not yet run is listed in `signoff/pending`, each with its
figure. The lane's clock tree, routing, GDS and view stages (`make cts-lane
route-lane gds-lane views-lane`) are written, but no routed run had finished at
this commit, and none of them is in CI. The first full pass (clock trees, routing, GDS, hand-off views and a
whole sign-off run at both levels) is the next milestone.
