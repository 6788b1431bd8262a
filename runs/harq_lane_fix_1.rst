Last fixes on the routed lane
============================

Sign-off of the closure pass's lane (lane run 4) failed on three classes, each
a handful of pins: hold from two scan inputs to the first flop of their chains,
the skew of the port registers, and slew on one net from placement's repair.
They were fixed by a scripted stage after the repair, on the routed database:
``flow/lane_fix.tcl`` holds the edits, and the change stage
(``flow/change_route.tcl``) places and routes them with every unchanged cell
locked. The stage's output is the final lane (``make fix-lane``). Both runs
used 8 threads.

Causes
------

Hold. ``scan_in[5]`` and ``scan_in[7]`` reach their chains' first flops
(``u_combine.c5_data[32]`` and ``u_readout.entry_data[3001]``) over 290 um of
wire from a BUFx4 beside the port, while those flops sit on late clock leaves
(about 400 ps at SS against the lane's mean of 347 ps)::

    scan_in[5] to u_combine.c5_data[32]$_DFF_P_/SI   -13.2 ps at SS, -10.1 ps at FF (sign-off)

Port skew. The 200 ``cmd_data_q`` registers hang on the command gate's own
tree, three buffer stages below the gate against five stages on the free tree.
Sign-off measures each port register against the register nearest the lane's
mean arrival (``u_control.entry_retired[2]`` at 346.7 ps at SS) and allows 5%
of the period::

    port_skew/func/SS/clk  61.2 ps (at most 47.05), cmd_data_q[168] at 285.5, mean 346.7

Slew. ``place2713``, an RVT BUFx5 from placement's repair, drives 66 loads with
62 fF; its far pins read 335 ps at SS.

Fixes
-----

* The command gate and all 25 buffers of its tree go to RVT in place (same
  footprint, no wire changed): about +30 ps at SS and +10 ps at FF at
  ``cmd_data_q``. The leaves drive about 12 registers each at 12 ps of slew.
* Cells on setup paths within 10 ps at SS go to SLVT in place (74 cells), so
  that the rerouted nets have some margin.
* Drivers of pins within 5% of the 320 ps limit at SS go to SLVT in place
  (4 cells, ``place2713`` among them).
* Every endpoint under 10 ps of hold at SS, TT or FF gets a delay cell at its
  own pin: 15 endpoints, 17 cells.

The delay cells are judged in the timer with the new nets unwired, since a net
that an edit changes loses its extracted parasitics. The first run let that
judgement pick an HB4 plus an HB1 at ``u_combine.c5_data[32]/SI``. Once routed,
the HB4 sat behind the 290 um wire's 82 ps edge and took 200 ps at SS, 113 ps
more than judged, and the flow's extraction read func-mode setup on that scan
input at -13.4 ps (sign-off's own extraction read +11.4 ps for the lane's worst
path, and passed). The second run keeps the cells to HB3 and keeps 120 ps of
setup at SS as judged: it chose an HB3 and an HB1 there, and an HB3 at
``u_readout.entry_data[3001]/SI``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane run 4 (repair)
     - Fix, first run
     - Fix, second run (final)
   * - Cells added, swapped in flavour
     - (75 SLVT, 1 RVT)
     - 17, 104
     - 17, 104
   * - Unchanged cells moved, router violations, open nets
     - none routed
     - 0, 0, 0
     - 0, 0, 0
   * - Nets routed again (changed, tile edges)
     - none
     - 33, 22
     - 33, 22
   * - Detailed route
     -
     - 70.8 min, 26 GB
     - 77.5 min, 26 GB
   * - Setup at SS, flow extraction
     - +1.0 ps
     - -13.4 ps (scan input path)
     - +11.4 ps
   * - Hold at FF, flow extraction
     - -11.3 ps
     - +10.3 ps
     - +10.3 ps
   * - Sign-off setup at SS, hold (worst corner)
     - +1.0, -13.2 ps
     - +11.4, +10.3 ps
     - +11.4, +10.3 ps
   * - Sign-off port skew at SS
     - 61.2 ps
     - 32.6 ps
     - 32.6 ps
   * - Sign-off slew at SS, worst pin
     - 335 ps
     - 301.7 ps
     - 301.7 ps

The first run's database passed every check of ``signoff run`` at the lane
(DRC and LVS among them) except the rows of ``signoff/pending`` that it had made
stale. Its figures are in the table; the second run replaced it as the final
lane.

Not checked
-----------

The 120 ps setup allowance for delay cells rests on the one case above. The
RVT command tree was judged on the flow's extraction; insertion at the lane's
sinks is unchanged (270.5 to 420.3 ps at SS), since the command registers were
the earliest group.
