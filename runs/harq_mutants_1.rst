Surviving mutants of release 1.1
================================

Release 1.1's sign-off runs left four mutants that no bench run caught: three
control mutants (lane draw 92 in the readout, lane draw 96 in row 1 of the
deinterleaver, top draw 99 in the setup unit) and, in the ECO lane's draw,
mutant 21 in the completion list. The ECO draws hold the same three control
mutants, since ``eco/rtl.patch`` changes only ``harq_combine.sv``. We answered
mutant 21 with a bench case and the other three with proofs that no input the
specification allows shows them. The design and the draw are unchanged.

Completion-list erased count
----------------------------

The mutant sits in the keep mask of the completion list's write at a command's
start (``entry_erased[list_tail] <= '0`` in ``rtl/harq_lane_control.sv``). In
the mutated netlist that sign-off builds, bit 52 of the mask is
``(list_tail == 3) | on[21]``, so with the mutant on every start clears bit 10
of entry 3's erased count, whatever the tail. The retire write comes later in
the same block and still wins in its own cycle. The mutant therefore shows when
the codeblock in entry 3 has retired with an erased count that has bit 10 set,
and another command of the lane starts before entry 3's status word leaves.
That is the normal case of a codeblock starting while the one before it reads
out. The README of release 1.1 said that only a clear's status word could show
it, which was wrong.

In the frozen lane's runs the ``apb`` run's random traffic met that case
(``codeblock 40: status 00c40001, expected 10c40001``), and in the ECO lane's
it did not. ``eco/tb.patch`` adds ``$urandom_range`` calls to the model's
self-test, which runs before every test, so all random traffic of the ECO bench
differs from the frozen bench. We reasoned this from the code and did not test
it.

The ``readout_bank`` run now ends with five combines to lane 2
(``start_during_readout`` in ``tb/harq_tb.sv``), each with Ncb 7,500 (469
words to read out), E 1,536 and 6 of every 8 LLRs erased, so each status word
carries an erased count of 1,152. Qm runs 2, 4, 6, 8, 2, and the regions
alternate between words 0 and 512. Each codeblock is sent once the decoder has
seen the previous one's first word, so it starts after that one has retired and
before its status word leaves, and five in a row put such a start on every
entry of the list. The bench's status check compares every word. Two checks
guard the case itself: the model's erased count must be 1,152, and each status
word must leave after the next codeblock's last beat was taken. Both failed
once on a bad input (Ncb 256 and five erasures a beat, which gave 5 and 4
errors and ``BENCH FAIL``). A scratch copy of the RTL with the fault written by
hand failed the case with ``codeblock 13: status 02000002, expected
12000002``.

``eco/tb.patch`` was regenerated with ``diff -u`` from a patched copy. Only
four hunk headers moved, and it applies without offsets. ``make eco-src`` and
``make eco-bench-check`` pass (the frozen RTL fails the ECO's directed run with
20 word errors, the ECO RTL passes).

The runs below were ``signoff run CONFIG --only bench,mutants -j 4`` with an
output folder of their own, on the sources of commit 0ea52bb, plus ``--only
bench`` at the two top levels and ``--only gatesim`` at ``harq_lane`` and
``harq`` (24 of 24 items each).

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 (clean run 2)
     - Commit 0ea52bb
   * - ``harq_lane_eco``
     - bench 15 of 15; mutants 29 of 30 and 18 of 20, 21 survives
     - bench 15 of 15; mutants 30 of 30 and 18 of 20, 21 caught by ``test=readout_bank,clear_overlap``
   * - ``harq_lane``
     - bench 15 of 15; mutants 30 of 30 and 18 of 20, 21 caught by ``test=apb``
     - bench 15 of 15; mutants 30 of 30 and 19 of 20, 21 caught by ``test=readout_bank``
   * - ``harq``, ``harq_eco``
     - bench 16 of 16 each
     - bench 16 of 16 each

In the ``harq_lane`` run above, the sign-off command's own analysis set mutant
96 aside and drew mutant 110 in its place, which ``clear_overlap`` catches. In
every other run so far 96 has stayed a survivor. The analysis is bounded in
time (``signoff help function``), so we count 96 as a survivor and rely on its
proof below.

The case adds 2,666 cycles to each level's bench. The seconds depend on the
machine's load, which was much lighter than in the release's runs.

.. list-table::
   :header-rows: 1

   * - Runs on RTL
     - Before: cycles, s
     - After: cycles, s
   * - ``readout_bank`` (``harq_lane``, ``harq``)
     - 11,480, 0.78 and 0.89
     - 14,146, 0.59 and 0.54
   * - ``readout_bank,clear_overlap`` (ECO levels)
     - 21,763, 1.80 and 2.02
     - 24,428, 0.94 and 0.94
   * - all runs, ``harq_lane``
     - 519,086, 35.6
     - 521,752, 21.2
   * - all runs, ``harq``
     - 735,907, 52.5
     - 738,573, 30.5

Proofs of the control mutants
-----------------------------

``make mutant-proofs`` (``scripts/mutant_proofs.sh``, ``formal/``) builds a
miter of each RTL module against a copy with the mutation, made at run time in
``build/formal`` by one exact text substitution that must match exactly once.
Both copies get the same inputs and start in the same arbitrary state with the
first cycle in reset, and every output is compared in every cycle, valid or
not. Inputs are free but for the assumptions below, each written with its
reason in the miter. Clock gates use a latch model of the kit cell, which Yosys
turns into clock enables, and out-of-range selects read as zero in both copies.
The readout and setup proofs carry lemmas, proved with the rest, so that
k-induction closes.

Every proof has a second case that must fail at the output comparison: the
survivor with one assumption dropped, or another mutation of the same line that
does show. The script fails unless the survivor proves and the second case
fails there, and a time-out (600 s), an undecided result, a crash or a missing
tool fails too. With sby off the path it printed ``MUTANT PROOFS FAIL: sby is
not installed``, and in a copy where the row walk's text occurs twice it failed
that proof.

.. list-table::
   :header-rows: 1
   :widths: 20 14 34 16 16

   * - Mutant
     - Module
     - Assumptions
     - Case, engine
     - Result, time
   * - lane 92: ``active <= 1'b0`` after the last word made ``1'b1`` (``harq_readout.sv`` line 206)
     - ``harq_readout``
     - ``scan_en`` at 0. A readout starts only after the previous one's ``done`` or a reset, because the lane control reads out only the oldest completion-list entry, which leaves only after ``done`` (specification, section Order between codeblocks in a lane).
     - survivor, smtbmc Yices, k-induction depth 4
     - proved, 155 s
   * - the same without the start rule
     - ``harq_readout``
     - ``scan_en`` at 0
     - showing, abc pdr
     - fails at the output comparison in step 11, 146 s
   * - lane 96: ``below_stop[3]`` held at 0 in the next-word arm of ``write_slot`` (``harq_row_walk.sv`` line 331)
     - ``harq_row_walk``, ``ROW`` = 1
     - ``scan_en`` at 0. ``qm_select`` is one of the five codes from the cycle after the first start, and ``count_llrs`` is at most 8, as the front's Qm decode gives them. The front's order of start, setup, plan and step.
     - survivor, abc pdr
     - proved, 9 s
   * - ``below_stop[2]`` held at 0 in the same arm
     - ``harq_row_walk``, ``ROW`` = 1
     - as above
     - showing, abc pdr
     - fails at the output comparison in step 6, 9 s
   * - top 99: ``if (state == S_CHECK)`` made ``if (1'b1)`` (``harq_setup.sv`` line 190)
     - ``harq_setup``, ``LANES`` = 4
     - ``scan_en`` at 0 (``test_mode`` does not reach the unit)
     - survivor, smtbmc Yices, k-induction depth 3
     - proved, 8 s
   * - the same with ``scan_en`` free
     - ``harq_setup``, ``LANES`` = 4
     - none
     - showing, abc pdr
     - fails at the output comparison in step 15, 76 s

Row 1 takes LLRs only for Qm of 2 or more, and then at most four of a beat, so
a step ends at most three slots into the next word and the next-word arm never
needs ``below_stop[3]``. With ``below_stop[2]`` held at 0 the same step loses
slot 2 of the next word, which shows in ``staged_slot_valid``. The readout
mutant leaves ``active`` at 1 when every queue entry is already idle and no
fetch is in flight. Without the start rule, a restart in the middle of a
readout lets an old fetch fill an entry of the new one, and the mutant then
sends a word after the end. The setup mutant recomputes the rule terms from
the descriptor registers, which change only when a descriptor is taken, so it
shows only when ``scan_en`` opens their clock gate.

The whole script took 6 min 43 s, and a second run through make 5 min 55 s,
with every case within 25 s of the times above, on a machine shared with other
runs.

Not checked
-----------

- The proofs cover each module alone. Their assumptions were read from the RTL
  of the lane control and the front and from the specification, and no proof
  checks that those modules keep them.
- The readout proof needs ``scan_en`` at 0 as well as the start rule, since
  ``scan_en`` at 1 loads the skid register in every cycle. Whether the survivor
  shows in scan shift was not checked.
- The showing cases of the readout and the setup unit leave the lemmas out
  along with the dropped assumption, so each differs from its survivor case in
  more than one assumption. No cover run shows that all assumptions can hold
  together; the row walk's showing case, which fails under the same
  assumptions, is the only such evidence.
- The text substitutions are the RTL forms of the sign-off command's netlist
  mutants. That they match exactly was not checked.
- Gate-level runs and coverage with the new case ran only at ``harq_lane`` and
  ``harq`` (gatesim) before the full sign-off runs of release 1.2.
