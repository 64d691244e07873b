r20: release 1.7 built by its own targets
=========================================

Commit b3b48d0 keeps the three finish settings of release 1.7
(``ECO_FINISH_HOLD_MARGIN``, ``ECO_FINISH_HOLD_OPTIONS`` and
``ECO_FINISH_KEEP_CELLS``) private to the 1.7 final files in
``eco/control.mk``. Until then they were exported target-specific variables
of those files, which make also hands to every prerequisite that it builds
for them, so a 1.7 target that had to build the 1.2, 1.5 and 1.6 layouts
laid them out with the 1.7 settings. ``make signoff`` builds each parent by
its own target first and was not affected; r19 built the parents by their
own targets too. The database that make prints (``make -pq``) holds no other
target-specific variable, in the top ``Makefile`` with the files it
includes and in ``model/Makefile``. No layout, RTL, constraint,
configuration, limit or view changes.

Both builds below were made on 2026-12-27 in fresh clones beside the
project's own folder, so that the lock check had its locked copy to compare,
each with ``build`` linked to a folder of its own: empty for the first, and
holding only a copy of the first one's 1.1 synthesis and layout for the
second.

Building the layouts by the 1.7 targets
---------------------------------------

A clean clone of b3b48d0, from an empty build folder:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
   * - ``make eco4-final THREADS=8``
     - 987 s (the 1.1 layout and the 1.2, 1.5, 1.6 and 1.7 ECOs on it)
   * - ``make grade-final THREADS=8``
     - 362 s
   * - ``make grade_eco4-final THREADS=8``
     - 489 s (the 1.5, 1.6 and 1.7 ECOs on the grade)
   * - ``make check-release-defs``
     - 1 s

30 minutes 39 seconds in all. All nine final DEF files match
``runs/release_defs.sha256``::

  check: the released final layouts against runs/release_defs.sha256
  build/pnr/final.def: OK
  build/eco/pnr/final.def: OK
  build/grade/pnr/final.def: OK
  build/eco2/pnr/final.def: OK
  build/grade_eco2/pnr/final.def: OK
  build/eco3/pnr/final.def: OK
  build/grade_eco3/pnr/final.def: OK
  build/eco4/pnr/final.def: OK
  build/grade_eco4/pnr/final.def: OK

The finish stage of the 1.2 ECO adds its one hold buffer and ends as in the
release::

  eco: 1 cells added by the repair in place of 3 fillers
  eco: repaired shift_fast setup    806.6 ps  hold     10.1 ps
  eco: final worst setup 15.7 ps, worst hold 10.1 ps

The same chain before the change
--------------------------------

A clean clone of 2f62d2c, the commit before b3b48d0, with the 1.1 layout
of the run above copied into its build folder (final DEF ead56479...; the
clone's tracked files dated back so that make took the copy as up to date)
and ``make eco4-final THREADS=4`` (380 s), gave four final DEF files that are
not the released ones:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 at 2f62d2c by ``make eco4-final``
     - Released
   * - ``build/eco/pnr/final.def`` (1.2)
     - 87ae1be1...
     - 735cdd68...
   * - ``build/eco2/pnr/final.def`` (1.5)
     - dc067dac...
     - 85aa2afe...
   * - ``build/eco3/pnr/final.def`` (1.6)
     - cdfeec33...
     - 00fcfd4e...
   * - ``build/eco4/pnr/final.def`` (1.7)
     - f2b2effe...
     - 4f7daa57...

There the finish stage of the 1.2 ECO ran with the hold margin of 1.7 (0)
and added no hold buffer, so the layout kept its worst hold of the edit::

  eco: repaired shift_fast setup    806.6 ps  hold      6.2 ps
  eco: final worst setup 15.7 ps, worst hold 6.2 ps

The 1.6 finish ended at 8.9 ps worst hold instead of 10.1 ps, and every
later layout was built on a parent that differs. The grade's chain was not
run at 2f62d2c.

The release sign-off on the rebuilt layouts
-------------------------------------------

The clone of b3b48d0 then ran ``make signoff THREADS=8
CONTROL_SIGNOFF_FLAGS=--release``. It found every layout up to date (no
layout stage ran; it wrote the GDS, views and timing records of the two 1.7
layouts, which the 1.7 final targets do not build), signed off both
configurations of 1.7 with the release bars, ran the project's checks on
both layouts and compared all nine final DEF files. A CI run went beside
it, so the run took 5,491 s (92 minutes), against 76 in r19, and ended
with ``signoff: pass``::

  signoff: release 1.7 eco4
  signoff: signoff run signoff/pau_eco4.toml --release --out build/signoff/eco4
  SIGNOFF PASS pau_eco4: 31 passed; not applicable: antenna, levels, faults
  signoff: make eco4-checks
  signoff: release 1.7 grade_eco4
  signoff: signoff run signoff/pau_1ghz_eco4.toml --release --out build/signoff/grade_eco4
  SIGNOFF PASS pau_1ghz_eco4: 31 passed; not applicable: antenna, levels, faults
  signoff: make grade_eco4-checks
  signoff: make check-release-defs (after every layout is built)
  build/pnr/final.def: OK
  build/eco/pnr/final.def: OK
  build/grade/pnr/final.def: OK
  build/eco2/pnr/final.def: OK
  build/grade_eco2/pnr/final.def: OK
  build/eco3/pnr/final.def: OK
  build/grade_eco3/pnr/final.def: OK
  build/eco4/pnr/final.def: OK
  build/grade_eco4/pnr/final.def: OK
  signoff: pass

Both reports give the release verdict with nothing unrun, the record check
passing 18 of 18 figures. Their worst slacks are those of r19:

.. list-table::
   :header-rows: 1

   * - Sign-off slack, ps
     - ``pau_eco4``
     - ``pau_1ghz_eco4``
   * - setup, func, SS
     - +26.8
     - +28.2
   * - hold, func, FF
     - +7.0
     - +8.2
   * - hold, shift, FF
     - +1.0
     - +2.0

The project's checks passed on both layouts (``SCAN SHIFT PASS: 16
chains``, ``RESET X PASS: 51 control outputs known`` on 12,420 and 12,834
judged edges, ``clocks: every mode and corner met the targets``,
``cells: every check passed``), and each bad case failed as it must::

  check: the cut chain failed as it must
  check: the tied-off synchronizer failed as it must
  check: the bad clock tree failed as it must
  check: the bad layout failed as it must, on hold_buffer_area slvt_share start_utilization

CI (``.ci/run`` with an empty HOME) on a clean clone of b3b48d0 passed 15
of 15 steps in 3,178 s (53 minutes), and on a clean clone of a17445c, which
adds this record and the README's account of it, in 3,103 s (52 minutes).

Not checked
-----------

* The seven earlier configurations were not signed off again
  (``SIGNOFF_PARENTS`` at 0); their final DEF files are byte for byte those
  of the earlier release runs.
* The fault of the old rule at 2f62d2c was run for the 900 MHz chain only,
  at 4 threads; the released layouts come out the same at 4 threads (r19)
  and at 8 (this run).
