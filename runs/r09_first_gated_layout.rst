r09: first sign-off of the gated RTL at the 1.1 outline
=======================================================

A fresh clone of commit 3c4d88e ran ``make signoff`` with eight threads in
40 minutes on 2026-12-24. It carries the frozen RTL of release 1.1
(commit 16fa83a, 275 bank clock gates), the outline derived from it
(175.77 x 146.88 um), the gate split per 16 registers with the tree
builder's own gate copies, the balanced register-file clock buffers and the
first 1.1 views.

::

  FAIL  routing      5 of 7 items passed, 669 s
          fail rules/Lef58SpacingEndOfLine/M4: 1 ... inst:u_rob_l1_lo.u_regfile and net3595 at 33.572 88.380 um
          fail rules/Metal_Spacing/M4: 2 ... VDD and net3595 at 33.546 88.404 um, inst:u_rob_l1_lo.u_regfile and net3595 ...
  OPEN  goals        3 of 4 items passed, 0 s
  FAIL  record       9 of 18 items passed, 0 s
  SIGNOFF FAIL pau (not signed off): 27 passed; failed: routing, record; open: goals; not applicable: frozen, antenna, levels, faults
  check: supplies FAIL (32 supply pins unconnected input_buffer_1/VDD input_buffer_1/VSS ...)

Every other check of the command passed, among them slack, clocks,
electrical, equiv, gatesim, lvs, drc, ir, coverage and mutants. The goals
item is the die area, open in ``signoff/pending``. The record check failed
because ``runs/signoff.csv`` still held the figures of r08. The project's
scan, reset, clock and cell checks passed and their bad cases failed as they
must.

Three faults and one missed target
----------------------------------

Routing check
  The router reported no violation, but the sign-off's rule check found
  ``net3595`` too close to the M4 pin of ``u_rob_l1_lo`` and to a VDD shape
  beside it. The same rule check run on ``route.odb`` marked the same three
  places on that one net. The ECO stage now runs the check, reroutes every
  signal net that a marker names and stops if a marker remains (commit
  ac6882f). On this layout it rerouted the one net, the check after it was
  clean, and slack moved by at most 0.1 ps.

Floorplan check
  The port buffers that placement had just added to the scan inputs (commit
  4385501, after an earlier layout failed the electrical check's
  ``port_buffers`` item on ``scan_in[15]``) had no supply connections in the
  placed layout. Placement now joins them (commit fa089db); the final DEF
  was byte for byte the same.

Record check
  Expected at the first run of a new netlist. ``runs/signoff.csv`` takes the
  figures of the run that closes the release candidate.

Standard-cell area
  The routed standard cells took 10,647.8 um2, 7.7% below r08's
  11,535.1 um2, short of the release's 10%. The clock tree part had grown
  from 126.3 to 797.9 um2: 1,282 gates of 649.9 um2, of which the tree
  builder had made 380 copies and sized 697 gates to double-height cells
  (0.70 um2 each, against 0.32 um2 for ``ICGx5``). Placed trials on this
  placement compared the ways out (area of the clock tree stage's database,
  before routing):

  =====  ==============  =============  =====  =============  ============
  Split  Builder copies  Double height  Gates  With a buffer  Area um2
  =====  ==============  =============  =====  =============  ============
  16     yes             allowed        1,282  1              10,616.0
  16     no              allowed          896  91             10,475.5
  12     no              allowed        1,472  2              10,487.1
  12     no              barred         1,472  129            10,298.3
  12     no              taken back     1,472  2              10,222.3
  =====  ==============  =============  =====  =============  ============

  Barring the double-height cells made the tree builder put buffers under
  the gates instead. The last row (commit 97d2280) keeps the gates as leaf
  drivers and the area within the target; its worst gate output slew is
  48.3 ps at SS.

Figures
-------

From ``build/signoff/full/report.json`` and the project's checks:

==========================================  ===================  ===================
Figure                                      r08                  r09
==========================================  ===================  ===================
Func setup SS / TT / FF (ps)                +48.8/+237.6/+302.4  +77.9/+251.2/+310.3
Func hold SS / TT / FF (ps)                 +36.8/+20.8/+7.9     +31.5/+19.3/+8.0
Shift hold FF (ps)                          +7.9                 +7.6
core_clk insertion and skew, func SS (ps)   312.5, 49.3          287.4, 27.3
scan_clk insertion and skew, shift SS (ps)  326.0, 49.3          299.2, 29.5
Standard cells placed, area (um2)           79,546, 11,535.1     60,736, 10,647.8
Hold buffers                                4,113 (2.95%)        4,529 (3.35%)
Power at TT, total / register files (mW)    183.0 / 155.9        173.6 / 155.9
IR drop, worst rail                         2.47%                2.35%
==========================================  ===================  ===================
