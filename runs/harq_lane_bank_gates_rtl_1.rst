RTL checks of the bank clock gates
==================================

Commit a8c403a puts a clock gate (``u_banks.u_gate_bank0`` to
``u_gate_bank7``) in front of each SRAM bank's clock in ``rtl/harq_banks.sv``.
Each gate is enabled by its bank's ``bank_enable`` and forced open by
``scan_en``, and nothing else in the RTL changes. The reason is the bank row of
the clock study (``runs/harq_lane_clock_study_1.rst``). The SRAM view charges
its clock pin on every edge, which gave 22.869 mW for the eight banks of the
release 1.1 lane, while each bank's ``ce_in`` is 1 for only 6.39% to 6.56% of
the workload in the activity of clean run 3's power check
(``runs/excerpts/bank_enable_duty_clean_3.txt``). The change comes after the
RTL freeze, with the testbench and the limits locked, so we ran every check
that needs only the RTL and the synthesized lane, and compared each with clean
run 3 (release 1.2, built from 0ea52bb, whose RTL and bench are release 1.2's).

Commands
--------

All ran in a checkout of a8c403a whose ``build/`` is a folder of our own. Its
only link is ``build/harq_lane/final/harq_lane.odb``, which points read-only
at clean run 3's final lane so that equiv has a final netlist to compare.
Every sign-off run had its own output folder (``$OUT``). At most four threads
ran at once, on a machine busy with other runs.

.. code-block:: sh

   make synth-lane THREADS=1
   signoff run signoff/harq_lane.toml --only lock,design,bench,coverage,mutants --out $OUT/harq_lane_rtl -j 3
   signoff run signoff/harq_lane.toml --only equiv --out $OUT/harq_lane_equiv -j 1
   signoff run signoff/harq_lane.toml --only size --out $OUT/harq_lane_size -j 1
   signoff run signoff/harq.toml --only lock,design,bench,coverage,mutants --out $OUT/harq_rtl -j 3
   make mutant-proofs
   make eco-src
   make eco-bench-check ECO_JOBS=2
   signoff run signoff/harq_lane_eco.toml --only lock,design,bench,coverage,mutants --out $OUT/harq_lane_eco_rtl -j 3
   signoff run signoff/harq_eco.toml --only lock,design,bench,coverage,mutants --out $OUT/harq_eco_rtl -j 3
   scripts/reset_xcheck.sh

The tool's lines are in ``runs/excerpts/harq_lane_rtl_bank_gates.txt``,
``runs/excerpts/harq_rtl_bank_gates.txt``,
``runs/excerpts/harq_lane_equiv_bank_gates.txt`` and
``runs/excerpts/rtl_checks_bank_gates.txt``.

Results
-------

Bench, coverage and mutants pass at all four levels with the same figures as
in clean run 3, apart from one control mutant of the lane that the sign-off
command's analysis treated differently (see Mutants). Every bench run simulates
exactly as many microseconds as before, and ``bench_cycles`` stays 57,070 at
the frozen levels and 60,381 at the ECO levels, so the gates change no cycle of
the workload.

.. list-table::
   :header-rows: 1

   * - Level and figure
     - Release 1.2 (clean run 3)
     - Commit a8c403a
   * - ``harq_lane`` bench
     - 15 of 15 items, 57,070 cycles, rates 99 and 99
     - 15 of 15 items, 57,070 cycles, rates 99 and 99
   * - ``harq_lane`` coverage
     - lines 660 of 660, branches 261 of 261
     - lines 660 of 660, branches 261 of 261
   * - ``harq_lane`` mutants, all and control
     - 30 of 30, 19 of 20 (92 survives, 96 set aside and 110 drawn)
     - 30 of 30, 18 of 20 (92 and 96 survive)
   * - ``harq_lane`` RTL bench time (``rtl_simulation_s``)
     - 20.9 s
     - 20.9 s
   * - ``harq_lane`` equiv
     - pass, final against its own synthesis
     - fail, release 1.2's final against the new synthesis (see Equivalence)
   * - ``harq_lane`` synthesis
     - 42,343 cells, 198 clock gates, 6,014.9 um2
     - 42,469 cells, 206 clock gates, 6,017.2 um2
   * - ``harq`` bench
     - 16 of 16 items, 57,070 cycles
     - 16 of 16 items, 57,070 cycles
   * - ``harq`` coverage
     - lines 1,070 of 1,072, branches 448 of 450
     - lines 1,070 of 1,072, branches 448 of 450
   * - ``harq`` mutants, all and control
     - 30 of 30, 19 of 20 (99 survives)
     - 30 of 30, 19 of 20 (99 survives)
   * - ``harq`` RTL bench time (``rtl_simulation_s``)
     - 30.0 s
     - 29.0 s
   * - ``harq_lane_eco`` bench, coverage
     - 15 of 15 items, 60,381 cycles, lines and branches 100%
     - 15 of 15 items, 60,381 cycles, lines and branches 100%
   * - ``harq_lane_eco`` mutants, all and control
     - 30 of 30, 18 of 20 (92 and 96 survive)
     - 30 of 30, 18 of 20 (92 and 96 survive)
   * - ``harq_eco`` bench, coverage
     - 16 of 16 items, 60,381 cycles, lines 99.81%, branches 99.56%
     - 16 of 16 items, 60,381 cycles, lines 99.81%, branches 99.56%
   * - ``harq_eco`` mutants, all and control
     - 30 of 30, 19 of 20 (99 survives)
     - 30 of 30, 19 of 20 (99 survives)

The check times (lane bench 559 s against 128 s, lane mutants 1,607 s against
302 s, top mutants 1,878 s against 774 s) follow the machine's load, which was
much heavier in clean run 3, so only the RTL bench times compare. The
synthesis cell counts come from our cell report (``make synth-lane``). The
sign-off's ``size`` passes with 38,655 logic cells (38,501 in clean run 3).

Mutants
-------

The draws at all four levels are clean run 3's,
mutant for mutant, apart from line numbers in ``harq_banks.sv``. No mutant was
drawn in the new lines, so no mutant holds a bank gate's enable at 1, and no
new proof was needed. At ``harq_lane`` the command's bounded analysis left
mutant 96 a survivor, where in clean run 3 it set it aside and drew mutant 110
instead, so the control figure reads 18 of 20 rather than 19 of 20. It is the
same survivor that ``make mutant-proofs`` proves, as in every run before clean
run 3. The survivors are 92 and 96 at the lane and 99 at the top, each proved
by ``make mutant-proofs``, which passed with 3 of 3 and each showing case
failing as it must (7 min 11 s). None of them is in ``harq_banks.sv``.

Equivalence
-----------

The sign-off's equiv compares the final netlist with ``files.synth``. With no
layout of this RTL yet, the final netlist is release 1.2's, so the check
compares the old layout with the new synthesis. It failed, as expected, on two
items::

    fail registers: 1635 of 9493 registers' next states differ from the synthesised netlist: ...
    fail macros: 8 of 1112 macro inputs differ from the synthesised netlist: u_banks.u_bank7.u_ram/clk, ...
    note: 8 registers of the synthesised netlist have no partner: u_banks.u_gate_bank0.u_icg, ...

The eight macro inputs are the banks' clock pins, which now come from the
gates. That is the change itself. The 1,635 registers are three flip-flops
that have only Yosys's numbers for names (``_71155_``, ``_71157_`` and
``_71158_`` in release 1.2's netlists) and the 1,632 gather-word and staged-word
registers of the front that ``_71157_`` and ``_71158_`` feed. The eight new
cells moved Yosys's numbering, so these three flip-flops and their output nets
carry other numbers in the new synthesis. Two of the new ones carry output nets
that two other old ones had (``_02361_``, ``_02362_``). We take it that the
sign-off paired these flip-flops by their numbers, and so wrongly, since our own
comparison below, which pairs them by rank, finds no difference.

To compare the logic itself we ran our own next-state comparison
(``eco/lane_compare.tcl``, which pairs unnamed flip-flops by rank) between
clean run 3's synthesis and a scratch copy of the new synthesis in which each
bank's ICGx1 was replaced by a BUFx2 from ``clk`` to the bank's clock net. All
20,850 points, the next state, clock and enable of every register and every
bank input, were proved equal. With bank 0's buffer fed from its enable
instead, the same comparison failed at exactly one point,
``u_banks.u_bank0.u_ram.clk``. The new RTL is therefore release 1.2's logic
with the eight gates added. The sign-off's equiv on this RTL waits for its own
layout, where the final netlist and ``files.synth`` come from one synthesis.

ECO
---

``make eco-src`` applied ``eco/rtl.patch`` and ``eco/tb.patch`` without offset
or fuzz, since the patches touch only ``harq_combine.sv`` and the bench. The
ECO design reads the patched copy of ``harq_banks.sv``, so it gets the gates
too. ``make eco-bench-check`` passed, with the ECO's directed run failing on
the frozen RTL with 20 word errors and passing on the ECO RTL, as in release
1.2. The four-state reset simulation of the RTL (``scripts/reset_xcheck.sh``)
passed.

Not run or not checked
----------------------

- No layout was built, so gatesim, rtl, structure, crossings, timing, power,
  IR drop and every layout check are not run on this RTL. The power that the
  gates save, and the clock gating check of each gate's enable at the bank
  pin, are therefore not measured.
- The sign-off's equiv was not run against a final netlist of this RTL, and
  the ECO lane's equiv (ECO final against ECO synthesis) was not run. How the
  sign-off pairs the unnamed flip-flops above was not read from the tool.
- The scan shift simulation and the four-state reset simulation on netlists
  need final netlists and were not run. No check shows that a bank gate opens
  in ``shift``.
- No bench run or proof shows that a bank's gate closes in idle cycles. A gate
  held open changes no output, so only the power check on the workload will
  see it.
