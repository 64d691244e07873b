r05: whole sign-off with the crossing list, recorded
====================================================

The layout of r04 was judged again, whole, with the configuration of
commit b951e4d (the crossing entries and the constant read-data bits) and
the bench of commit 0805c9c, and its main figures were written to
``runs/signoff.csv`` with ``--record``.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 31 s
  PASS  structure    7 of 7 items passed, 34 s
  PASS  placement    4 of 4 items passed, 52 s
  PASS  design       14 of 14 items passed, 64 s
  PASS  bench        19 of 19 items passed, 92 s
  PASS  grid         7 of 7 items passed, 124 s
  PASS  macros       11 of 11 items passed, 157 s
  PASS  crossings    12 of 12 items passed, 176 s
  PASS  coverage     3 of 3 items passed, 206 s
  PASS  parasitics   3 of 3 items passed, 313 s
  PASS  electrical   13 of 13 items passed, 315 s
  PASS  corners      11 of 11 items passed, 320 s
  PASS  slack        42 of 42 items passed, 321 s
  PASS  equiv        6 of 6 items passed, 333 s
  PASS  lvs          7 of 7 items passed, 438 s
  PASS  gatesim      24 of 24 items passed, 490 s
  PASS  routing      6 of 6 items passed, 531 s
  PASS  rtl          6 of 6 items passed, 553 s
  PASS  power        6 of 6 items passed, 570 s
  PASS  drc          3 of 3 items passed, 620 s
  PASS  ir           2 of 2 items passed, 702 s
  PASS  mutants      2 of 2 items passed, 874 s
  PASS  clocks       19 of 19 items passed, 1987 s
  PASS  exceptions   3 of 3 items passed, 1988 s
  PASS  constrained  19 of 19 items passed, 1988 s
  PASS  sdc          26 of 26 items passed, 1990 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +44.4 ps (func, SS) and hold slack +10.5 ps (FF), as in r04.
The command's verdict is SIGNOFF PASS. The design is still not signed off:
the project's own clock check misses the shift-mode skew and insertion
(r04, ``signoff/pending``), and this layout was built stage by stage in
the working tree, not by ``make signoff`` from a clean checkout.
