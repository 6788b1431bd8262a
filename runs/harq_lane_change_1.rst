First routed change on the lane
===============================

The lane's repair after routing could not be landed: its detailed route stopped
three times with DRT-1231 at scan-enable pins that the repair had not touched
(see the second routed lane's record). We wrote a change stage,
``flow/change_route.tcl``, that places and routes a netlist change on the
routed, filled lane, and tried it on 20 hold buffers (HB1xp67) at the D pins of
20 combine-path flops (``tests/cases/change_20_buffers.tcl``). The database was
the final lane of commit 2379c6d's flow, rebuilt on this machine, copied from
``build/harq_lane/final/harq_lane.odb`` (sha256 ``6d21d06ac1690cfa``) to
``build/change_trial/input``. Every run used 4 threads.

Cause
-----

We first suspected the legalizer. Left free, it moved four unchanged inverters
beside the new buffers by 3 to 7 sites. With every unchanged cell locked around
``detailed_placement`` none moved, but the router stopped on the same pin as the
earlier repair, about 80 um from the nearest new buffer, and, once that net was
routed again, on the earlier repair's second pin::

    [ERROR DRT-1231] Pin u_readout.entry_data\[2405\]$_DFF_P_/SE does not have access point
    detailed route, attempt 1: net4526 is routed again, since u_readout.entry_data\[2405\]$_DFF_P_/SE had no access point
    [ERROR DRT-1231] Pin u_front.g_row\[4\].u_row.staged_raw\[3\]$_DFF_P_/SE does not have access point

The stops therefore come from the routed database, not from the change. The
SE pin of SDFHx1 is an M2 bar over most of the flop, with its access point on
an M1 bar at the right end. At all three pins of the earlier repair, the first
route joined the bar on M2 from the left, and its wire has a point exactly on a
gcell line (27.930, 167.580 and 204.630 um, with 0.57 um gcells). The detailed
router works in tiles of 7 gcells and shifts them by whole gcells from pass to
pass. On a routed database the tile left of such a line holds 9 nm of the pin
where the wire meets it, and no access point, and the router stops. Each stop
cost a pass over the whole lane, and a retry in the same session keeps the
router's state (the second attempt began its first pass at 475 violations).

Fix
---

The stage locks every unchanged cell, removes the wires of the changed nets,
and also removes the wires of every net that meets a pin exactly on a gcell
line more than 250 nm from the pin's access point. On this lane that is 22
nets: 19 scan-enable nets, two clock nets and one buffer net, among them all
three nets of the earlier repair. They are routed again from their guides. The
retry on DRT-1231 stays as a fallback. With this the route finished in one
attempt, without DRT-1231::

    change: 22 nets routed again for their pins on tile edges
    [INFO DRT-0199]   Number of violations = 1898.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    change: routed clean, build/change_trial/run_5/harq_lane.odb

The stage fails on a router violation, on a moved unchanged cell and on an open
net. Open nets are checked two ways: every signal net with a driver and a load
must have a ``dbWire``, and after extraction OpenSTA's
``report_parasitic_annotation -report_unannotated`` must list no driver of a
loaded net, either unannotated or partially annotated. The 17 unloaded
``cmd_data`` inputs are listed there and are skipped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier repair (second routed lane)
     - Change stage, cells locked only
     - Change stage
   * - Unchanged cells moved
     - not counted
     - 0
     - 0
   * - DRT-1231 stops
     - 3
     - 2, then stopped by us
     - 0
   * - Nets routed again
     - 83, then one more a stop
     - 40, then one more a stop
     - 40 changed, 22 for tile edges
   * - Router violations at the end
     - not reached
     - not reached
     - 0
   * - Nets without wiring, drivers not reaching loads
     - 5 open after flavour swaps
     - not reached
     - 0, 0
   * - Detailed route
     - 25 min or more an attempt (8 threads)
     - about 60 min in two attempts
     - 98.6 min (pin access 3.8, passes of 29.6, 29.0, 15.8 and 15.7 min)
   * - Whole stage, peak memory
     - about 22 GB
     - 22.5 GB
     - 99.9 min, 22.9 GB

The stage's own report (``change.rpt``) gives the step times: reading 25 s,
edits and legalization 6 s, the net scans 9 s, fill 2 s, writing 2 s and the
open net checks 29 s. Detailed routing is the whole run. The router passed
over the whole lane in each of its first four iterations, so 20 buffers took
longer on 4 threads than the lane's first route on 8 threads (82 minutes). Three earlier starts were stopped by our own memory
watch, at under 6 GB available, when other large runs on the machine (among
them the main flow's lane and top routes) started beside them.

The check for moved cells was seen to fail with
``tests/cases/change_moved_cell.tcl``, which shifts one unchanged cell by a
site::

    Error: change_route.tcl, 121 change: 1 unchanged cells moved: _70493_ from 141480 540 to 141534 540

The open net checks were seen to fail only outside a full run: their lines
from the stage, run on the routed result with one new net's wire removed,
reported ``change_hold_net_0`` without wiring and ``change_hold_0/Y`` as an
unannotated driver.

Not checked
-----------

The first pass found 1,898 violations, most of them M1 and M2 spacing (392 and
761), which took three more passes to clear. We did not find where they were.
Timing was not read after the change, although two clock nets were routed
again, and sign-off did not run on the result. The tile-edge rule rests on the
router's tile size and has been tried on this lane only. The check on router
violations has not been seen to fail, and the stage was not run at the top
level.
