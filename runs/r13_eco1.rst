r13: release 1.2, the 2 MB page fold as an ECO on the 1.1 layout
=================================================================

A fresh clone of commit 8ecea53 ran ``make signoff`` with eight threads on
2026-12-25, beside the project's own folder so that the lock check had its
locked copy to compare. The run built release 1.1 from its RTL to GDS and
signed it off, then built the ECO of release 1.2 on that layout in
``build/eco`` and signed it off with ``signoff/pau_eco1.toml``, and ran the
project's checks on both layouts.

Both sign-offs passed, and every project check passed on both layouts with
each bad case failing as it must. The run took about 72 minutes:

::

  SIGNOFF PASS pau: 30 passed; not applicable: frozen, antenna, levels, faults
  ...
  PASS  rebuilt      7 of 7 items passed, 57 s
  PASS  parasitics   3 of 3 items passed, 262 s
  PASS  bench        19 of 19 items passed, 263 s
  PASS  slack        42 of 42 items passed, 276 s
  PASS  frozen       7 of 7 items passed, 285 s
  PASS  coverage     3 of 3 items passed, 327 s
  PASS  routing      6 of 6 items passed, 425 s
  PASS  lvs          7 of 7 items passed, 447 s
  PASS  mutants      2 of 2 items passed, 706 s
  PASS  drc          3 of 3 items passed, 715 s
  PASS  equiv        6 of 6 items passed, 723 s
  PASS  rtl          7 of 7 items passed, 821 s
  PASS  ir           2 of 2 items passed, 872 s
  PASS  clocks       19 of 19 items passed, 1577 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pau_eco1: 31 passed; not applicable: antenna, levels, faults
  signoff: pass

The lines of ``pau_eco1``'s other passing checks are left out. Its frozen
check found no change of ports, pins, pin order, outline, clock tree or
placement beyond those that ``[frozen]`` names, and its goals passed with 51
cells added (at most 80) and none moved (at most 0). Its ``equiv`` check
proved all 15,595 registers and 1,185 outputs of the edited netlist equal to
the resynthesized patch, and ``rtl`` proved 15,610 of 15,615 register next
states equal to the patched RTL, the other five (``c2_down``, both bits of
``c2_link`` and two more) resting on 64 random runs of 20,000 cycles without
a difference.

The 1.1 layout is unchanged: its final DEF is byte for byte that of r12
(and r10 and r11). The edited layout of r13 is byte for byte that of the
build before it on the r12 layout (see below).

The release bars were then run on the same build,
``signoff run signoff/pau_eco1.toml --release --out build/signoff/eco1_release``
(about 30 minutes). Every check passed again. The mutants, which count the
design's own bench alone at a release, caught 27 of 30 and 19 of 20 in
control logic:

::

  PASS  mutants      2 of 2 items passed, 677 s
  SIGNOFF PASS pau_eco1: 31 passed; not applicable: antenna, levels, faults

The ECO stage
-------------

The patched RTL (``eco/rtl.patch`` on a copy of ``rtl/``) was synthesized as
the 1.1 RTL was. ``make eco-equiv``, which ``make signoff`` does not run,
proved the same netlist (45,018 cells) equal to the patched RTL in a build
before this run. ``eco/derive_edit.py`` then derived the edit from it and from
the 1.1 layout netlist:

::

  derive: new registers: u_conflict.kept_hash[2] u_regs.control_hash[2] u_regs.hash_sel[2] u_regs.send_hash[2]
  derive: outputs whose function changed: apb_prdata[2]
  derive: old link choice cut at: _026477_(bit 0, inverted) _043616_(bit 0, inverted) _026456_(bit 1) _026457_(bit 1)
  derive: 37 new logic cells, 40 inputs taken from the base (40 by proof over their whole support, 0 wide ones by 2560 random words)
  derive: 49 cells in build/eco/edit.txt.new

The layout stage put the 49 cells and a port buffer for ``apb_pwdata[2]``
in place of 265 fillers, clocked and stitched the four flops, and rerouted
107 touched nets (``build/eco/pnr/logs/layout.log``). The repair then found
setup at 1.4 ps in func at SS, below the stage's 10 ps margin, and moved 29
cells of the three failing paths to a faster threshold flavour of the same
footprint, and it added one hold buffer on the new path from
``apb_pwdata[2]`` (``build/eco/pnr/logs/finish.log``):

::

  eco: edited  func_slow  setup      1.4 ps  hold     29.3 ps
  eco: edited  shift_fast setup    806.6 ps  hold      6.2 ps
  eco: swap round 1, 3 paths below 10.0 ps, 29 cells swapped, worst setup now 15.7 ps
  eco: 1 cells added by the repair in place of 3 fillers
  eco: final worst setup 15.7 ps, worst hold 10.1 ps

Before and after
----------------

The sign-off's figures of the two layouts of r13
(``build/signoff/full/report.json`` and ``build/signoff/eco1/report.json``):

========================  ==========  ==========
Figure                    1.1 (r13)   1.2 (r13)
========================  ==========  ==========
Setup, func at SS (ps)    +57.0       +26.8
Hold, func at SS (ps)     +28.5       +28.4
Setup, func at TT (ps)    +217.8      +217.8
Hold, func at TT (ps)     +18.4       +18.4
Setup, func at FF (ps)    +290.1      +290.1
Hold, func at FF (ps)     +7.1        +7.1
Setup, shift at SS (ps)   +614.6      +614.5
Hold, shift at SS (ps)    +21.6       +23.0
Setup, shift at TT (ps)   +739.5      +739.5
Hold, shift at TT (ps)    +14.2       +14.8
Setup, shift at FF (ps)   +810.7      +810.7
Hold, shift at FF (ps)    +6.4        +6.8
power_mw (TT, workload)   119.4       119.4
macro_power_mw            103.9       103.9
Standard-cell power (mW)  15.50       15.52
IR drop, VDD (%)          1.91        1.91
IR drop, VSS (%)          1.44        1.44
Standard-cell area (um2)  10,220.6    10,227.8
Wire length (um)          565,369.2   566,267.4
Synthesized cells         46,230      44,998
Timed endpoints           87,684      87,704
========================  ==========  ==========

The edit's own figures from the frozen check: ``cells_added`` 51 (the 49
cells of the edit, the port buffer of ``apb_pwdata[2]`` and one hold
buffer), ``cells_removed`` 1 (``_046468_``, which drove the port buffer of
``apb_prdata[2]``), ``cells_resized`` 29 (the threshold swaps),
``cells_moved`` 0 and ``nets_rerouted`` 117. The synthesized cell count is
that of the patched netlist, which the sign-off compares and which the
layout does not contain.

The project's checks on the edited layout (``make eco-checks``):

::

  scan-shift: chain 5 ok, 963 flops, 517 bits out as predicted (inverted)
  scan-shift: chain 6 ok, 909 flops, 571 bits out as predicted (inverted)
  SCAN SHIFT PASS: 16 chains
  RESET X PASS: 51 control outputs known on 900 judged edges
  clocks: func   SS  core_clk    12801     257.5     293.9    36.4      293.9   ok
  clocks: func   SS  pclk           41     163.3     165.4     2.1      165.4   ok
  clocks: shift  SS  scan_clk    15632     266.0     302.4    36.4      302.4   ok
  cells: slvt_share ok (331 of 59043 cells SLVT, 0.6%, limit 28% (LVT 3.3%))
  cells: hold_buffer_area ok (3494 hold buffers, 287.2 um2, 2.81% of standard-cell area, ...)

Chains 5 and 6 grew from 961 and 907 flops by the two new flops of each.
The reset check ran the patched RTL and the edited layout netlist. The
``core_clk`` tree's insertion rose 0.1 ps and ``pclk``'s skew 0.6 ps.

The picture shows the edited region (``doc/images/pau_eco1_region.png``,
from ``make eco-picture``): the 50 cells of the edit in red among the
unchanged cells in grey. The register and CONTROL cells stand near the APB
pins at the north edge, and the fold trees and the selection level east of
the outline table's way-0 macro, beside the conflict check's logic.

.. image:: ../doc/images/pau_eco1_region.png
   :width: 240

Timing through the link choice
------------------------------

``make eco-timing`` times the 1.1 layout and the edited layout at SS in func
on the stage's own extraction. Each leg row takes a net that carries that
leg's function in the layout (found by ``eco/derive_edit.py``), and gives
the worst slack through it to each endpoint group. The 1.1 netlist builds the
line, granule and page folds in shared logic, so their rows agree. The last
row takes every path to the endpoints:

::

  1.1 layout (build/pnr/final.odb)
  leg            bit net                          c2_link   c2_down  wb_push_link  wb_push_down
  fold_line      0   _026471_                        59.1      65.7          59.4         131.4
  fold_granule   0   _026469_                        59.1      65.7          59.4         131.4
  fold_page      0   _026467_                        59.1      65.7          59.4         131.4
  address        0   _021276_                       294.0     302.3         294.2         366.9
  fold_line      1   _026438_                        84.6      82.2          84.8         143.4
  fold_granule   1   _026437_                        84.6      82.2          84.8         143.4
  fold_page      1   _026435_                        84.6      82.2          84.8         143.4
  address        1   _021292_                       313.4     310.5         314.0         371.7
  fold_2m_page   0   eco_027188                 not in this layout
  fold_2m_page   1   eco_027227                 not in this layout
  every path     -   -                               59.1      65.7          59.4         131.4
  
  table read address   worst setup 416.6 ps
  c2_line              worst setup 730.7 ps
  c2_set               worst setup 443.2 ps

  edited layout (build/eco/pnr/final.odb)
  leg            bit net                          c2_link   c2_down  wb_push_link  wb_push_down
  fold_line      0   _026471_                       109.0     138.1         110.0         178.4
  fold_granule   0   _026469_                        89.0     138.1          89.9         178.4
  fold_page      0   _026467_                        89.0     138.1          89.9         178.4
  address        0   _021276_                       298.3     348.5         299.3         388.8
  fold_line      1   _026438_                        15.7      78.5          16.5         118.9
  fold_granule   1   _026437_                        15.7      78.5          16.5         118.9
  fold_page      1   _026435_                        15.7      78.5          16.5         118.9
  address        1   _021292_                       264.2     327.0         264.9         367.4
  fold_2m_page   0   eco_027188                     124.1     152.6         125.0         193.0
  fold_2m_page   1   eco_027227                     216.3     204.3         217.0         244.7
  every path     -   -                               15.7      78.5          16.5         118.9
  
  table read address   worst setup 394.9 ps
  c2_line              worst setup 748.6 ps
  c2_set               worst setup 428.1 ps

The worst path to ``c2_link`` loses 43.4 ps, from +59.1 to +15.7 ps, and
that to ``wb_push_link`` 42.9 ps, through the AO22 of the selection level
that follows the old link choice of bit 1. ``wb_push_down`` loses 12.5 ps.
``c2_down`` gains 12.8 ps, because cells of its paths were among those moved
to a faster flavour. The new fold legs have 124 ps or more to spare. The
head address nets that the fold trees load cost the table read address
21.7 ps and the C2 set 15.1 ps, which keep 395 ps and more, and the C2 line
registers gain 17.9 ps. The sign-off's worst setup in func at SS, +26.8 ps
at ``c2_link[1]``, lies 11 ps above the stage's own reading.

Tests
-----

The patched bench (``eco/tb.patch``, ``eco/tb_notes.rst``) passed its
twelve runs on the patched RTL in the sign-off of ``pau_eco1``. Each of the
three cases that must fail was shown once:

* The locked bench on the ECO design: the sign-off of ``pau_eco1`` with
  ``--only lock,design,bench``, before ``eco/tb.patch`` existed, failed only
  the steering run, at the read-back of CONTROL after writing ones:
  ``APB read of CONTROL after writing ones (004) gave 00000f07, pslverr 0;
  expected 00000f03, pslverr 0``. The other eleven runs passed.
* The patched bench on the 1.1 RTL failed the steering run with 13 errors,
  the first the same read-back (0x0F03 against 0x0F07) and then headers on
  links that the 2 MB fold does not allow (``eco/tb_notes.rst``).
* The patched bench on an RTL patch with ``A[51]`` left out of link bit 0
  failed the steering run (``link 0: header for line 20000000345c opcode 1
  matches no request``), as did patches without ``A[21]`` or ``A[50]``, one
  that takes the fold for value 4 alone, and one whose fold starts at
  ``A[20]`` (``eco/tb_notes.rst``).

The sign-off's mutants of the patched RTL caught 28 of 30 and 19 of 20 in
control logic. The survivors are the three of release 1.0, and none lies in
the logic of the patch.

What failed on the way
----------------------

Three builds of the ECO on the r12 layout came before this run, each in a
clone whose ``build/pnr`` was r12's. In the first,
the sign-off's extraction left 17 nets with partial parasitics, and power
and drop could not run (``instance u_regs.control_hash\[2\]$_DFFE_PP_:SI not
found``). The layout stores register names with escaped brackets, and the
stage had made the new flops without them. With the names escaped, the
second build passed the parasitics check, but its hold in shift at FF was
+1.0 ps on the new path from ``apb_pwdata[2]`` to ``control_hash[2]``, where
the stage had read +6.2 ps. The stage now pads hold to 10 ps, which adds one
buffer there and leaves every other endpoint alone. The third build, with
the committed stage at eight threads, signed off ``pau_eco1`` with SIGNOFF
PASS, and the record option wrote its figures into ``runs/signoff.csv``
(commit 8ecea53). Its final DEF equals that of r13.

Not checked
-----------

* Only seed 5 of the steering run exercises the new cases, at the nominal
  period. No reset meets CONTROL with bit 2 set, and values 5 to 7 run only
  with one link disabled (``eco/tb_notes.rst``).
* The timing of the legs is the stage's extraction, not the sign-off's; the
  sign-off's own worst setup is given above.
* The fillers that gave way (268) are not named in ``[frozen]``. The frozen
  check passed without them, so it does not count fill as placement, and
  it does not show which fillers went.
