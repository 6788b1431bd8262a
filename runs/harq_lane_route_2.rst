Second routed lane
==================

The lane was built again from synthesis with the fixes of its second sign-off
record: state encodings kept, M5 straps every 2.7 um, leaf clock buffers moved
to their loads, large clock buffers kept apart, and a repair stage after
routing. All runs used 8 threads.

The tree builder's leaf buffers moved to their loads in 119 cases
(``leaf clock buffers moved to their loads: 119``). After the tree the
registers' mean arrival at SS was 344.3 ps (latest 417.0 ps), setup -36.3 ps
before the route's repair, and the worst clock pin slew 45.3 ps at TT in the
estimate. Global routing ended without overflow at 23.5% of the resources, and
detailed routing took 82 minutes to 0 violations::

    [INFO DRT-0199]   Number of violations = 18607.
    [INFO DRT-0199]   Number of violations = 2681.
    ...
    [INFO DRT-0199]   Number of violations = 0.

An earlier start of this route was killed by the kernel's out-of-memory
handler (``Out of memory: Killed process 17730 (openroad.bin)``, 23.8 GB) while
a test of the repair stage ran beside it with 22 GB. Detailed routing of the
lane needs about 24 GB, so nothing that large runs beside it now.

Repair after routing
--------------------

The repair stage first repaired setup, hold and clock slew on the extracted
wires and routed the changed nets again (83 nets for 20 hold buffers and two
clock buffers). The router stopped three times on pins next to the changes,
each time on a scan-enable pin whose net had not changed::

    [ERROR DRT-1231] Pin u_readout.entry_data\[2405\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_front.g_row\[4\].u_row.staged_raw\[3\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_front.g_row\[2\].u_row.plan_stop\[2\]$_DFF_P_/SE does not have access point

Each retry, with that net's wires removed, routed most of the lane again with
about 3,000 violations and took 25 minutes or more. We then tried swapping
threshold flavours only, which changes no footprint: two cells went to a faster
flavour and setup came back from -63.3 ps to +6.7 ps in our report. Sign-off
then found the swapped cells' five nets open in the database's wiring, and
their parasitics missing::

    fail opens: 5 of 52810 nets open: net3834 (place3834/Y on M1 at 109.683 35.334 um does not reach place3833/A), ...
    fail SS: 5 of 52791 loaded nets have no or partial parasitics (unrouted or open?): _06740_, net3834, _16113_, fetch_bank\[0\], net12733

The kit's flavours have the same pin shapes, so the wires still cover the pins,
but the swap leaves the wires without their connection to the new cells' pins.
The lane therefore takes no repair after routing in this pass. It keeps its
routed netlist, fill is added and its misses stand as routed. The top's repair,
on far fewer cells, routes its changes as planned.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (final)
     - With two flavour swaps (not kept)
   * - Setup WNS at SS (ps)
     - -63.3 (4 endpoints)
     - +6.7
   * - Hold WNS at FF (ps)
     - -3.6
     - -5.1
   * - Registers' mean arrival at SS (ps)
     - 314.9, latest 408.3
     - 314.6
   * - Worst clock pin slew at TT (ps)
     - 68.3 at ``u_combine.c0_request[141]``
     - 68.3
   * - Nets open
     - 0 expected
     - 5

The figures are from our own reports on the extracted wires; the sign-off run
of this lane has its own record.
