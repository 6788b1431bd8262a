Runs
====

One row a run of the flow that decided something, newest last. Slack is at the
SS corner with 5% OCV and 30 ps setup uncertainty, from estimated parasitics
up to global route and from extracted parasitics after routing. Area is the
standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
