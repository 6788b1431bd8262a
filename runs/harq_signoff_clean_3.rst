Release 1.2 from one clean checkout
===================================

Release 1.1 was built by two clean runs in two clones, each with a build folder
of its own, and the hand-off needed the ECO design copied into one of them and
the sign-off stamps written by hand (``harq_signoff_clean_2.rst``). For release
1.2 we built it as a new user would: one fresh clone of commit 0ea52bb with an
empty build folder, and the three commands of the README's section Building a
release in that checkout, on 8 threads. Commit 0ea52bb changes nothing that a
layout stage reads. Its sign-off script writes each configuration's stamp just
before the run, and its bench has the case that catches the ECO lane's mutant
21 (``harq_mutants_1.rst``).

make signoff
------------

``make signoff`` started at 19:25:52 UTC and ended at 21:42:47 with ``signoff
frozen: 8 passed, 0 failed`` after 136 min 55 s. Other runs shared the machine
for part of it (a rebuild of release 1.0's lane on 8 threads and studies on up
to 4), and none ran beside it in the way that clean run 2's two clones did.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
     - Result
   * - lane to GDS and views (``make kit gds-lane views-lane``)
     - 19:25
     - 20:18
     - pass
   * - lane sign-off, stamp then ``signoff run signoff/harq_lane.toml -j 4 --record``
     - 20:18
     - 20:44
     - ``SIGNOFF PASS harq_lane``, 27 passed
   * - top to GDS on the lane's views (``make gds-top``)
     - 20:18
     - 20:35
     - pass
   * - top sign-off, stamp then ``signoff run signoff/harq.toml -j 4 --record``
     - 20:44
     - 21:26
     - ``SIGNOFF PASS harq``, 29 passed
   * - scan shift simulation, 8 lane and 40 top chains
     - 20:44
     - 20:50
     - pass
   * - four-state reset simulation on the final netlists
     - 20:44
     - 20:45
     - pass
   * - hierarchy checks (``make check-hierarchy``)
     - 21:26
     - 21:39
     - pass, 51 items
   * - clock-path slew (``make check-clock-slew``)
     - 21:39
     - 21:42
     - pass

The stamps were written at 20:18:04 and 20:44:56, before their runs, and a
second ``make build/signoff/stamp/harq_lane build/signoff/stamp/harq`` during
the top's run left both files as they were.

The layouts are release 1.1's. The final lane database, the lane's Liberty at
SS and its LEF, and the final top database are byte for byte those of clean run
2. The two GDS files differ from clean run 2's only in the dates of their
library and structure records: read record by record with those dates left out,
both levels give the same 8,600,835 and 11,795,174 records with the same
checksum. Every figure of both sign-off reports equals clean run 2's apart from
the run times and the control mutants of the lane (95% against 90%), where the
sign-off command's analysis set mutant 96 aside, as it did once before
(``harq_mutants_1.rst``). The hierarchy report is clean run 2's line for line,
apart from the count of the top check's other floorplan items (53 against 49),
since the top check now measures channels lane by lane.

.. list-table:: Mutants at the two levels
   :header-rows: 1

   * - Level
     - All drawn
     - Control
     - Not caught
   * - ``harq_lane``
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - 13 equivalent, 24 set aside, 92 survives (proved), 96 set aside (proved); 21 caught by ``test=readout_bank``
   * - ``harq``
     - 30 of 30
     - 19 of 20
     - 17 equivalent, 99 survives (proved)

The clone sits in the cache folder, where no locked copy of the limits lies
beside the checkout, so both runs report ``lock`` and ``record`` as not
applicable, as in clean run 2. The ``--release`` runs are made from a checkout
beside the locked copy, on this build folder, as for release 1.1.

make signoff-eco and make handoff
---------------------------------

``make signoff-eco`` started in the same checkout at 21:43:01 UTC, as soon as
``make signoff`` had ended, and ended at 23:37:16 with ``signoff eco: 8
passed, 0 failed`` after 114 min 15 s. It found the frozen lane and top built
and rebuilt neither.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
     - Result
   * - directed run of the late change (``make eco-bench-check``)
     - 21:43
     - 21:44
     - pass: fails on the frozen RTL, passes on the ECO RTL
   * - ECO lane and its views, ECO top (``make kit eco-lane eco-top``)
     - 21:43
     - 22:07
     - pass
   * - ECO lane sign-off, stamp then ``signoff run signoff/harq_lane_eco.toml -j 4 --record``
     - 22:07
     - 22:33
     - ``SIGNOFF PASS harq_lane_eco``, 29 passed
   * - ECO top sign-off, stamp then ``signoff run signoff/harq_eco.toml -j 4 --record``
     - 22:33
     - 23:15
     - ``SIGNOFF PASS harq_eco``, 28 passed
   * - hierarchy checks
     - 23:15
     - 23:28
     - pass
   * - clock-path slew
     - 23:28
     - 23:31
     - pass
   * - four-state reset simulation and scan shift simulation on the ECO netlists
     - 23:31
     - 23:37
     - pass

The ECO lane's database, its Liberty at SS and its [frozen] table, and the ECO
top's database, are byte for byte those of clean ECO run 2, and the two GDS
files equal it apart from their dates (8,684,357 and 11,878,696 records). Both
reports give clean ECO run 2's figures apart from run times and the ECO lane's
mutants, now 30 of 30 (100%) where mutant 21 had survived (96.7%). The ECO
hierarchy report is clean ECO run 2's apart from the same count of the top
check's other floorplan items.

.. list-table:: Mutants at the ECO levels
   :header-rows: 1

   * - Level
     - All drawn
     - Control
     - Not caught
   * - ``harq_lane_eco``
     - 30 of 30
     - 18 of 20
     - 13 equivalent, 24 set aside, 92 and 96 survive (both proved); 21 caught by ``test=readout_bank,clear_overlap``
   * - ``harq_eco``
     - 30 of 30
     - 19 of 20
     - 17 equivalent, 99 survives (proved)

``make handoff`` started in the same checkout at 23:37:35. It made the ECO
lane's final clock report, which nothing had needed before, and went on to
the hand-off script with all four sign-off runs taken as they were::

  handoff.stamp: inputs changed
  == frozen
  pass  frozen: sign-off run harq_lane (PASS) on the current inputs
  pass  frozen: sign-off run harq (PASS) on the current inputs

It ended at 00:08:17 after 30 min 42 s with ``handoff: PASS, 48 files in
build/handoff`` (``runs/excerpts/handoff_clean_3.txt``). Its manifest names
commit 0ea52bb with a clean working tree
(``runs/excerpts/handoff_manifest_clean_3.txt``), and the folder holds 1.5 GB
in ``frozen/`` and 1.7 GB in ``eco/``. Of its 48 files, 36 are byte for byte
those of release 1.1's folder. The other 12 are the four GDS files, which
differ in their dates, the six flat SPEF files, which differ in their date line
alone, and the two flat-view reports, which give run times.

The three commands took 4 h 42 min from the empty build folder, and nothing was
done by hand between them. Release 1.1's two clean runs took 3 h 46 min and
4 h 47 min side by side in two clones, and its hand-off needed the ECO design
copied into one build folder and the stamps written by hand.

Release runs, hand-off and CI of the release commit
----------------------------------------------------

The release commit is d7f5d23 (tag ``v1.2``). Against 0ea52bb it changes
proofs, CI steps, run records and documents, and ``make handoff`` found every
stamp of the four sign-off runs unchanged. ``signoff run --release`` ran at
each level, each with ``-j 4`` and its own ``--out``, from a checkout of
d7f5d23 beside the locked copy of the limits, on the build folder of clean run
3. Three runs started together and the fourth once the two lane runs had
ended. All four pass ``lock``, and ``record`` finds every figure within its
band of ``runs/signoff.csv``. The mutant draws gave the figures of clean run
3, with lane mutant 96 again set aside by the command's analysis at
``harq_lane`` and a survivor at ``harq_lane_eco``.

.. list-table::
   :header-rows: 1

   * - Level
     - Start and end (UTC)
     - Verdict
     - Excerpt
   * - ``harq_lane``
     - 00:23 to 00:49
     - ``SIGNOFF PASS``, 29 passed
     - ``runs/excerpts/harq_lane_release_clean_3.txt``
   * - ``harq``
     - 00:23 to 01:07
     - ``SIGNOFF PASS``, 31 passed
     - ``runs/excerpts/harq_release_clean_3.txt``
   * - ``harq_lane_eco``
     - 00:23 to 00:50
     - ``SIGNOFF PASS``, 31 passed
     - ``runs/excerpts/harq_lane_eco_release_clean_3.txt``
   * - ``harq_eco``
     - 00:50 to 01:33
     - ``SIGNOFF PASS``, 30 passed
     - ``runs/excerpts/harq_eco_release_clean_3.txt``

The clone of clean run 3 was then fast-forwarded to d7f5d23, and ``make
handoff`` ran there from 00:50 to 01:20 beside the ECO top's release run. It
made the folder again because the commit had changed, ran no sign-off run, and
ended with ``handoff: PASS, 48 files in build/handoff``. Its manifest is headed
``commit d7f5d233e427c6dc65973e70f4d16851926d3544 (working tree clean)``
(``runs/excerpts/handoff_release_1_2.txt``,
``runs/excerpts/handoff_manifest_release_1_2.txt``). Against release 1.1's
folder, 36 files are byte for byte the same, and the other 12 are the same
four GDS files, six flat SPEF files and two flat-view reports as in the folder
of 0ea52bb.

``.ci/run`` ran in a fresh clone of d7f5d23, under ``env -i`` with only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set and ``HOME`` a new
empty folder. It ran from 01:20 to 01:31 beside the ECO top's release run and
ended with ``11 passed, 0 failed`` in 11 min 28 s
(``runs/excerpts/ci_release_1_2.txt``).

Not run here
------------

- No layout stage or ``--record`` run was made from d7f5d23 itself. Its
  hand-off folder holds the layouts and sign-off runs of 0ea52bb, whose inputs
  to those steps d7f5d23 leaves unchanged, as the stamps show.
- The release runs, the hand-off of d7f5d23 and CI shared the machine with
  each other, so their times are not those of a run alone.
