Throughput, readout pauses and reset minimums
=============================================

The interface's Throughput and Resets sections, and the matching sentences of
the specification and the integration notes, gave figures that the design does
not keep: three cycles between codeblocks of one lane, one extra cycle for a
beat that meets a filler range or the buffer's end, a readout at one word a
cycle, each reset's minimum in its own clock only, and a 24-word window that
"covers" a bank busy for 16 cycles. The RTL was not changed. We measured what
it does and corrected the documents to it.

Runs
----

Every run was a zero-delay simulation of the whole ``harq`` RTL of commit
48c3db7 under Verilator 5.046 (a few cross-checked under Icarus 13), driven by
a copy of the top-level testbench with extra tests, traces and counters. The
reference model checked every readout and status word, and every run ended
BENCH PASS. The copies lived in a scratch folder outside the repository and
are not committed, since the bench is locked for this release, so these runs
can't be repeated from the repository as they stand.

Codeblock gaps and discontinuities were counted where the lane takes beats,
from a log of every step of lane 0. The step counts equalled the reference
model's in all 3,606 codeblocks checked, so the step rules of the
specification hold. The cycles differ from the steps because a step waits for
the staged words of its flushing rows.

.. list-table:: Cycles from the last beat's step of one codeblock to the next codeblock's first step, same Qm on both sides
   :header-rows: 1

   * - Qm
     - E = N', rv 0, no fillers (every pair of row length residues)
     - Any rv, E, fillers and kind (random and constructed cases)
     - Bound of the rules, 3 + 4 Qm
   * - 1
     - 3
     - 3 to 4
     - 7
   * - 2
     - 3 to 5
     - 3 to 6
     - 11
   * - 4
     - 3 to 13
     - 3 to 15
     - 19
   * - 6
     - 3 to 14
     - 3 to 18
     - 27
   * - 8
     - 3 to 21
     - 3 to 28
     - 35

The 28 cycles came from a Qm = 8 codeblock (rv 1, Zc 17, Ncb 2,200, E 1,024)
whose eight rows flush at its last beat into one bank and whose end words fall
in the next, followed by a Qm = 8 codeblock with E = N' = 968. The bound counts
each row's last flush and end flush, up to 2 Qm staged words, issued at worst
two cycles apart in one bank.

For a filler jump or a wrap, the cost of a row meeting a discontinuity was
summed over its beat and the beats after it. It averaged 1.1 to 1.3 cycles
when the discontinuity fell between two of a row's LLRs and 0.1 to 0.6 when it
fell on a beat boundary. The worst were 4 cycles for Qm = 1 and 2, 8 for 4, 9
for 6 and 14 for 8, with the rows' words in one bank. Every window of up to 64
beats stayed within max(4, 2 Qm) cycles a discontinuity, except one window of
a Qm = 8 codeblock in lockstep just after a codeblock change, which was one
cycle over, where the gap between codeblocks adds its own. The longest single
beats took 5, 7, 14, 14 and 15 cycles for Qm = 1, 2, 4, 6 and 8, and a beat
with no discontinuity can pay for one just before it (Qm = 8, E = N' = 2,048,
filler_start 1,920, F = 15: the jump's beat took 1 cycle and the next 15).
With no jump and no wrap every beat took one cycle over 21,632 codeblocks. A
wrap on a beat boundary costs too: Qm = 1 laps of Ncb = 200 without fillers
took 366 beats in 379 cycles.

Readout pauses
--------------

A readout of 900 words at base 0 (Qm 1, E 16 to 64) beside a combine with all
rows in one bank (Ncb 16,896, E 16,384, base 900 to 992) took 913, 907 and 902
cycles with that combine at Qm 8, 4 and 2, and its longest pause was 14, 7 and
2 cycles. The eight Qm = 8 words of one flush step issue in cycles 0, 1, 2, 6,
7, 8, 12 and 13, so their bank is read or written in every cycle from 2 to 15.
A later codeblock whose positions all lie in one bank keeps that bank busy for
as long as its beats flow, and the readout then waits for the whole codeblock:

.. list-table::
   :header-rows: 1

   * - Later codeblock in the readout's lane
     - Longest pause (cycles)
   * - combine, Ncb 16, Qm 1, E 16,384
     - 2,041
   * - combine, Ncb 16, Qm 1, E 131,064
     - 16,377
   * - combine, Ncb 144 with fillers 16 to 127, Qm 1, E 16,384
     - 2,041
   * - new data with repetition, Ncb 16
     - 2,045
   * - clear of 16,896 positions
     - 0
   * - 600 random pairs, regions of more than one word
     - 14 (least rate 0.925 over a 413-word readout)

On the project's workload (seeds 1 to 4) the longest pause was 0 to 2 cycles.
A second busy bank later in the same readout added its busy time less 20
cycles, which is the lead that 24 queue entries give less the four cycles from
a fetch to ``dec_data``.

Resets
------

We swept each reset's length against the other clock's period, 40 trials a
length (150 on the fine sweeps) at random phase. A trial recovered when a read
of ``ID`` completed and ``CTRL`` was written and read back.

.. list-table::
   :header-rows: 1

   * - Reset, other clock
     - Longest length that hung
     - Shortest length from which every trial recovered
   * - ``rst_n``, ``pclk`` 16 ns
     - 15.2 ns (0.95 periods)
     - 16.0 ns (1.00)
   * - ``rst_n``, ``pclk`` 25 ns
     - 24.75 ns (0.99)
     - 25.0 ns (1.00)
   * - ``rst_n``, ``pclk`` 40 ns
     - 37.2 ns (0.93)
     - 39.2 ns (0.98)
   * - ``presetn``, ``clk`` 20 ns
     - 18.2 ns (0.91)
     - 19.2 ns (0.96)
   * - ``presetn``, ``clk`` 25 ns
     - 27.25 ns (1.09)
     - 27.5 ns (1.10)
   * - ``presetn``, ``clk`` 40 ns
     - 38.4 ns (0.96)
     - 40.4 ns (1.01)

No length of two periods of the other clock ever hung, and nothing hung with
``pclk`` at 4 to 14 ns or ``clk`` at 0.941 to 16 ns. A hung port had the stale
link flag of the end whose reset the other clock missed. Stopping either clock
for 500 ns with no reset held, idle or in the middle of an access, passed 40 of
40 trials. Since metastability is not simulated, the documents take 2 periods
of the other clock, which allows a sample near either edge to resolve either
way.

At the rated clocks the first mapped access after ``rst_n`` rose took at most 6
wait states over about 5,200 accesses (a normal access takes 3). The first
access after ``presetn`` rose waited up to 2 wait states for the APB side's
reset synchronizer, then ended with ``pslverr`` at an unmapped address, or took
8 wait states in all at a mapped one. ``STATUS`` bit 4 read 1 until the last
beat of a set-up codeblock had gone to its lane, and fell while a rejected
descriptor's status word still waited in the dispatcher's register for the
status merger.

Not checked
-----------

The bounds 3 + 4 Qm and 2 Qm are argued from the scatter and issue rules and
were not exceeded in the runs above (the one window noted excepted), but they
are not proven. No gate-level or timed simulation was run.
