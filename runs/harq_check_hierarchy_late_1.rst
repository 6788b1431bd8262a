Lane late arrivals in the hierarchy check
=========================================

The specification (section Clocking, Clock trees) asks that a lane's registers
have their late arrivals at SS within 30 ps before and 60 ps after the lane's
mean. The hierarchy check printed the late arrivals of each placement but never
compared them with that mean, so release 1.2 passed it with its lane at
+64.2 ps. Commit de742c6 adds the missing item.

The item times the lane alone, as the lane's SDC sees it:
``scripts/lane_arrivals.tcl`` is an OpenROAD session on the lane's final
database, the sign-off run's ``SS.spef``, the SS Liberty views and
``constraints/harq_lane_func.sdc``, which ``check_hierarchy.tcl`` starts after
the flat sessions. The mean is ``mean_clock_arrival clk``, the mean over the
registers of the midpoint between early and late arrival, from which the port
budgets count. Under OpenROAD the SDC's procedure leaves macros out of it, so the
9,489 register clock pins are judged and the eight bank clock pins are not.
Their late arrivals and the earliest early arrival are printed as info lines.
The check fails the item when the session writes no figures (a missing input
or a warning while reading the SPEF), when a register has no arrival, or when
one is missing from the mean. Without its SPEF it failed as expected::

    FAIL  harq_lane late arrivals at SS: not measured (Error: lane_arrivals.tcl, 14 lane_arrivals: cannot read .../missing/SS.spef, log ...)

Run
---

We ran ``make check-hierarchy THREADS=2`` at de742c6 in a build folder of its
own. That folder links the final lane and top databases, the sign-off netlists
and the SPEF files of clean run 3 (release 1.2) file by file, with a copy of
the lane pin order (``make -o`` keeps make from rebuilding it). All six flat
sessions ran again, and the whole check took 14 min 44 s. Every other item
read the same as in clean run 3's report, and the new item failed alone
(``runs/excerpts/check_hierarchy_late_clean_3.txt``)::

    FAIL  harq_lane late arrivals at SS 255.0 to 320.5 ps against the mean 256.3 ps: -1.3 ps at u_front.g_row[2].u_row.staged_raw[21]$_DFF_P_/CLK, +64.2 ps at readout_mux_bank[0]$_DFF_P_/CLK; 0 before -30 ps and 36 after +60 ps of 9489 registers (0 left out of the mean), limits -30 and +60 ps
    info  harq_lane earliest early arrival at SS 218.3 ps (-38.0 ps) at u_front.g_row[2].u_row.staged_raw[21]$_DFF_P_/CLK, not judged
    info  harq_lane bank clock pins at SS, outside the mean: late 249.1 to 269.0 ps (-7.2 to +12.8 ps), u_banks.u_bank7.u_ram/clk to u_banks.u_bank3.u_ram/clk
    hierarchy checks: FAIL (check_hierarchy)

The late side and the 36 registers after +60 ps match the clock study of
release 1.1 on the same lane. The study's earliest arrival, 249.1 ps (-7.2
ps), is bank 7's clock pin, which it counted among its sinks. Over the
registers alone the earliest late arrival is 255.0 ps.

We also ran ``check_hierarchy.tcl`` alone on the ECO lane and top of clean run
3, with ``FLAT_LANE_RUN`` on ``harq_lane_eco`` and copies of that run's ECO
flat figures. The ECO lane fails the same way::

    FAIL  harq_lane late arrivals at SS 254.3 to 321.0 ps against the mean 256.1 ps: -1.8 ps at u_front.g_row[2].u_row.staged_raw[21]$_DFF_P_/CLK, +64.9 ps at readout_mux_bank[0]$_DFF_P_/CLK; 0 before -30 ps and 54 after +60 ps of 9489 registers (0 left out of the mean), limits -30 and +60 ps

.. list-table::
   :header-rows: 1

   * - Figure (lane at SS)
     - Check of clean run 3
     - Check of de742c6, same databases
   * - Lane late arrivals judged
     - no (info lines of the flat session only)
     - every register against the SDC's mean
   * - Latest late arrival after the mean
     - +64.2 ps, not reported
     - +64.2 ps (ECO +64.9 ps), FAIL
   * - Earliest late arrival before the mean
     - not reported
     - -1.3 ps (ECO -1.8 ps)
   * - Registers after +60 ps
     - not reported
     - 36 (ECO 54)
   * - Verdict of the hierarchy check
     - PASS
     - FAIL, this item alone

Not checked
-----------

No lane has yet passed the item, since both lanes of clean run 3 end past
+60 ps, and its early side has not been seen to fail, since no register of
either lane arrives 30 ps before the mean. The item
judges the lane alone, so all four placements share its figure, and their flat
arrivals stay in the info lines. The ECO figures come from the check's Tcl
alone on clean run 3's flat figures, not from ``make signoff-eco``. The early
arrivals are not judged, because the specification's budget is on late
arrivals. Note also that the check's log, unlike its report, repeats 12 bytes
at its 4,096th byte, as the log of clean run 3 does.
