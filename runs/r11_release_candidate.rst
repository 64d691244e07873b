r11: release candidate of 1.1, gated banks at the frozen outline
================================================================

A fresh clone of commit 56eacd2 ran ``make signoff`` with eight threads on
2026-12-25: synthesis of the frozen RTL of release 1.1 (commit 16fa83a),
the layout to GDS through the ECO stage, the hand-off views, the sign-off
command and the project's own checks. The clone stood beside the project's
own folder, so the lock check had its locked copy to compare. Its design and
flow are those of run r10 (a clean clone of acb6536), which differed only in
``runs/signoff.csv`` and failed the record check on r08's figures alone;
r11 is the run with that file renewed. r11 took 39 minutes and reproduced
r10's final DEF byte for byte and every figure of the sign-off's report but
the simulation time, so the r10 figures in ``doc/integration.rst`` are
r11's too.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  rebuilt      7 of 7 items passed, 36 s
  PASS  placement    4 of 4 items passed, 46 s
  PASS  size         2 of 2 items passed, 52 s
  PASS  structure    7 of 7 items passed, 56 s
  PASS  grid         7 of 7 items passed, 89 s
  PASS  design       14 of 14 items passed, 108 s
  PASS  crossings    12 of 12 items passed, 196 s
  PASS  parasitics   3 of 3 items passed, 248 s
  PASS  electrical   13 of 13 items passed, 248 s
  PASS  corners      11 of 11 items passed, 250 s
  PASS  slack        42 of 42 items passed, 253 s
  PASS  bench        19 of 19 items passed, 260 s
  PASS  macros       11 of 11 items passed, 264 s
  PASS  equiv        6 of 6 items passed, 285 s
  PASS  coverage     3 of 3 items passed, 320 s
  PASS  lvs          7 of 7 items passed, 376 s
  PASS  routing      6 of 6 items passed, 486 s
  PASS  gatesim      24 of 24 items passed, 665 s
  PASS  rtl          6 of 6 items passed, 689 s
  PASS  mutants      2 of 2 items passed, 701 s
  PASS  drc          3 of 3 items passed, 716 s
  PASS  power        6 of 6 items passed, 770 s
  PASS  ir           2 of 2 items passed, 884 s
  PASS  exceptions   3 of 3 items passed, 1716 s
  PASS  clocks       19 of 19 items passed, 1716 s
  PASS  constrained  19 of 19 items passed, 1716 s
  PASS  sdc          26 of 26 items passed, 1718 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        3 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN pau (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults

The project's checks that ``make signoff`` runs after the command:

::

  check: 0 failures
  SCAN SHIFT PASS: 16 chains
  RESET X PASS: 51 control outputs known on 900 judged edges
  func   SS  core_clk    12799     257.5     293.8    36.3      293.8   ok
  func   SS  lnk01_clk    1395     220.4     249.5    29.1      249.5   ok
  func   SS  lnk23_clk    1395     238.6     260.5    21.9      260.5   ok
  shift  SS  scan_clk    15628     266.0     302.3    36.3      302.3   ok
  clocks: every mode and corner met the targets
  cells: slvt_share ok (307 of 58993 cells SLVT, 0.5%, limit 28% (LVT 3.3%))
  cells: hold_buffer_area ok (3493 hold buffers, 287.1 um2, 2.81% of standard-cell area, limit under 10% (BUFx2_ASAP7_75t_R 2380, BUFx4_ASAP7_75t_R 1113))
  cells: start_utilization ok (synthesized cells 7763.5 um2 and macros 5243.4 um2 over 24552.7 um2 (core 25124.8 less keep-out 572.2), 53.0%, plan 53% within 1 points)
  cells: every check passed
  signoff: pass

Against r10, the gate split per 12 registers, the gate sizing and the taking
back of double-height gates (commit 97d2280) brought the routed
standard-cell area from r09's 10,647.8 to 10,220.6 um2. The ECO stage's rule
check marked no net on this layout and the stage made no edit.

Before and after
----------------

r08 is release 1.0 (``runs/r08_release.rst``). Its power split is the one
that release 1.1 was planned from; its leakage was not recorded on its own.
Slack is from the sign-off's slack check, insertion and skew from
``make check-clocks`` on the extracted routed layout without derates, the
composition from ``make check-cells`` and power from the sign-off's power
check at TT on the workload run. Register-file figures rest on their
typical-only views and are estimates.

=======================================  =================  =================
Figure                                   r08                r11
=======================================  =================  =================
Synthesized cells                        65,584             46,230
Placed standard cells                    79,546             58,993
Routed standard-cell area (um2)          11,535.1           10,220.6
  registers (cells, um2)                 15,588, 5,699.6    15,588, 5,688.4
  inverters (cells, um2)                 20,987, 1,006.5    9,201, 449.3
  logic (cells, um2)                     33,268, 3,949.7    24,460, 2,885.1
  other buffers (cells, um2)             2,308, 243.4       1,852, 186.1
  hold buffers (cells, um2)              4,113, 340.7       3,493, 287.1
  clock tree (cells, um2)                966, 126.3         2,067, 554.6
  port buffers (cells, um2)              2,316, 168.8       2,332, 170.0
Power at TT, workload (mW)               183.0              171.4
  register files                         155.9              155.9
  standard cells                         27.0               15.5
  registers                              16.5               5.9
  clock network                          7.4                7.1
  logic                                  3.1                2.5
  leakage (within the above)             not recorded       2.6
Setup / hold, func SS (ps)               +48.8 / +36.8      +57.0 / +28.5
Setup / hold, func TT (ps)               +237.6 / +20.8     +217.8 / +18.4
Setup / hold, func FF (ps)               +302.4 / +7.9      +290.1 / +7.1
Setup / hold, shift SS (ps)              +378.2 / +32.3     +614.6 / +21.6
Setup / hold, shift TT (ps)              +587.2 / +20.8     +739.5 / +14.2
Setup / hold, shift FF (ps)              +704.2 / +7.9      +810.7 / +6.4
core_clk insertion SS/TT/FF, func (ps)   312.5/224.7/176.0  293.8/213.8/169.2
core_clk skew SS/TT/FF, func (ps)        49.3/33.4/24.7     36.3/25.7/20.6
lnk01_clk insertion SS/TT/FF, func (ps)  279.8/200.5/156.0  249.5/179.7/143.0
lnk01_clk skew SS/TT/FF, func (ps)       36.3/23.3/16.5     29.1/20.4/18.1
lnk23_clk insertion SS/TT/FF, func (ps)  294.5/218.2/174.5  260.5/193.0/154.3
lnk23_clk skew SS/TT/FF, func (ps)       21.1/16.5/13.7     21.9/16.8/14.5
pclk insertion SS/TT/FF, func (ps)       164.9/121.7/97.3   164.3/121.2/97.0
pclk skew SS/TT/FF, func (ps)            2.2/1.5/1.2        1.5/0.8/0.8
scan_clk insertion SS/TT/FF, shift (ps)  326.0/239.5/191.7  302.3/221.1/175.5
scan_clk skew SS/TT/FF, shift (ps)       49.3/36.1/29.8     36.3/25.7/20.6
IR drop, VDD                             2.15%              2.34%
IR drop, VSS                             2.47%              1.82%
Die (um)                                 184.842 x 154.440  175.770 x 146.880
Die area (um2)                           28,547.0           25,817.1
=======================================  =================  =================

Release targets
---------------

=================================  ====================  ============  ===
Target                             Limit                 r11           Met
=================================  ====================  ============  ===
Standard-cell power, TT, workload  at most 20.25 mW      15.5 mW       yes
Routed standard-cell area          at most 10,381.6 um2  10,220.6 um2  yes
``core_clk`` insertion, func, SS   at most 336 ps        293.8 ps      yes
=================================  ====================  ============  ===

The standard cells' power fell most in the registers, whose hold muxes and
per-cycle reloads are gone. The clock network's share rose, because the
tree now ends in 1,472 gates. The register files' 155.9 mW is unchanged:
``doc/integration.rst`` (Register file power) says where it comes from and
why it counts the macros twice.

What was not checked
--------------------

Two of the 1,472 gates drive one buffer that the tree builder put beneath
them; why was not traced. The extra testbench shows ``scan_en`` opening the
tracker gates only. The worst clock-tree slew by the project's clock check
is about 85 ps at SS at a register-file clock buffer, where the constraints
set no limit; the sign-off's slew check at TT on register clock pins passed.
The register files' timing, power and IR drop rest on their typical views.
