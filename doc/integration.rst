Quillota-PAU integration notes
==============================

Quillota-PAU (block ``pau``) is delivered to the chip as one flat hard block
in ASAP7. The coherent agent abuts its south edge. The link controllers of
links 0 and 1 face its west edge across a channel, those of links 2 and 3 its
east edge, and APB and the test controls enter on the north edge. The block
keeps its northeast corner free for the die's process and thermal monitor,
which you place there.

The figures below come from run r08, the ``make signoff`` build and sign-off
of a clean checkout of commit f05a692, recorded in ``runs/r08_release.rst``.
Each table title names the run and the file that its figures were read from,
and figures outside tables are marked the same way. What the ports do is specified in
``interface.rst``, and this document does not repeat it.

Outline
-------

Place the block in R0. Its origin is the lower-left corner of the die box.

.. table:: Outline (r08, ``build/pnr/final.def``)

   ======================  ==========================================================
   Item                    Figure
   ======================  ==========================================================
   Die                     (0, 0) to (184.842, 154.440) um, 28,547.0 um2, aspect 1.197
   Core                    (1.080, 1.080) to (183.762, 153.360) um
   Rows                    site ``asap7sc7p5t``, 0.270 um high
   Monitor keep-out        (159.842, 129.440) to (184.842, 154.440) um, 25 x 25 um
   Keep-out layers         placement, M1, M2, M3, M4, M5
   Signal routing          M2 to M7
   Supply straps and pins  M8 and M9
   ======================  ==========================================================

The keep-out holds no cell and no shape of the block on M1 to M5, so the
monitor and its sense lines can use those layers there. It lies against the
block's north and east edges, and the nearest signal pins stop at least 2 um
short of it, so the sense lines can leave the corner on M1 to M5 without
crossing the block. Above M5 the corner is not free. The M6 to M9 supply
straps pass over it, and in r08 five signal nets of the block cross it on M6
and M7 (``build/pnr/final.def``).

The LEF abstract leaves the corner open on M1 to M5 and on the six
threshold-voltage implant layers (``LVTN`` to ``SLVTP``), which are
obstructed over the rest of the outline. M6 to M9 are obstructed over the
whole outline. A router that reads the LEF as written can therefore place the
monitor and route its sense lines into the corner. ``flow/views.tcl`` stops
with an error if it cannot cut back all eleven layers, and in r08 it reported
``keep-out open on 11 layers`` (``build/pnr/logs/views_func_SS.log``).

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds the hand-off views into ``build/views/``: the GDS, the
LEF abstract, the netlist, a SPEF for each corner, the constraints of each
mode and a timing model for each mode and corner (see `Timing models`_). The
LEF and the six timing models are also committed in ``views/``, copied there
by ``make views-commit``, and the sign-off compares them with the views that
it rebuilds. Take the LEF and the models from ``views/``, and the GDS,
netlist, SPEF and constraints from a build of the same commit. In r08 the
rebuilt LEF and models were identical to the committed ones
(``build/signoff/full/report.json``, check ``rebuilt``).

Signal pins
-----------

Signal pins are rectangles at the die edge, 0.024 um wide and 0.084 um deep,
on M5 on the south and north edges and on M4 on the west and east edges.
Each edge holds its port groups in the order below, from west to east on the
south and north edges and from south to north on the west and east edges.
Within a group the pins follow the dictionary order of their names, with bus
bits ascending along the edge. The spans give the first and the last pin
centre of each group along its edge.

.. table:: South edge, M5 (r08, ``build/pnr/final.def``)

   ==============  =====  ========================
   Group           Pins   Span along the edge (um)
   ==============  =====  ========================
   ``wb_*``        258    2.124 to 71.100
   ``req_*``       62     71.388 to 87.756
   ``core_rst_n``  1      87.996
   ``core_clk``    1      88.284
   ``scan_clk``    1      88.524
   ``snp_rsp_*``   10     88.812 to 91.212
   ``snp_*``       56     91.500 to 106.236
   ``cpl_*``       14     106.524 to 110.028
   ``rsp_*``       271    110.268 to 182.700
   Edge            674    pitch 0.240 to 0.288
   ==============  =====  ========================

.. table:: West and east edges, M4 (r08, ``build/pnr/final.def``)

   ================  ================  ======  ==================  ==================
   West group        East group        Pins    West span (um)      East span (um)
   ================  ================  ======  ==================  ==================
   ``l0_rx_*``       ``l2_rx_*``       138     2.124 to 27.756     2.076 to 23.484
   ``l0_snp_rsp_*``  ``l2_snp_rsp_*``  15      27.948 to 30.540    23.628 to 25.788
   ``l0_snp_*``      ``l2_snp_*``      59      30.732 to 41.580    25.980 to 35.004
   ``l0_tx_*``       ``l2_tx_*``       57      41.772 to 52.236    35.148 to 43.884
   ``l0_txd_*``      ``l2_txd_*``      131     52.428 to 76.764    44.076 to 64.332
   ``lnk01_*``       ``lnk23_*``       4       76.956 to 77.532    64.476 to 64.956
   ``l1_txd_*``      ``l3_txd_*``      131     77.676 to 102.012   65.100 to 85.404
   ``l1_tx_*``       ``l3_tx_*``       57      102.204 to 112.668  85.548 to 94.284
   ``l1_snp_rsp_*``  ``l3_snp_rsp_*``  15      112.860 to 115.500  94.428 to 96.636
   ``l1_snp_*``      ``l3_snp_*``      59      115.692 to 126.540  96.780 to 105.852
   ``l1_rx_*``       ``l3_rx_*``       138     126.732 to 152.364  105.996 to 127.356
   Edge              Edge              804     pitch 0.144 to      pitch 0.144 to
                                       each    0.192               0.192
   ================  ================  ======  ==================  ==================

The ``lnkXX_*`` group of each side holds, in this order, the pair's clock,
``lnkXX_flush_ack``, ``lnkXX_flush_req`` and ``lnkXX_rst_n``. The east pins
stay below the keep-out.

.. table:: North edge, M5 (r08, ``build/pnr/final.def``)

   ===============  =====  ========================
   Group            Pins   Span along the edge (um)
   ===============  =====  ========================
   ``scan_in*``     16     2.700 to 22.668
   ``scan_mode``    1      24.012
   ``scan_en``      1      25.308
   ``pclk``         1      26.652
   ``apb_*``        82     27.996 to 135.900
   ``scan_out*``    16     137.196 to 157.212
   Edge             117    pitch 1.296 to 1.344
   ===============  =====  ========================

Power
-----

The supply pins are the block's M8 and M9 straps, 1.6 um wide. The LEF
obstructs M8 and M9 over the whole outline. Connect the chip grid to the M9
straps from the Pad layer above them. The block draws its supply through
these straps alone.

.. table:: Supply pins (r08, ``build/pnr/final.def``)

   =====  ==============  ======  ============================  ====================
   Net    Layer           Straps  Centres (um)                  Extent (um)
   =====  ==============  ======  ============================  ====================
   VDD    M9, vertical    18      x = 7.08 to 177.08, 10 apart  y = 1.071 to 153.369
   VSS    M9, vertical    19      x = 3.08 to 183.08, 10 apart  y = 1.071 to 153.880
   VDD    M8, horizontal  15      y = 7.08 to 147.08, 10 apart  x = 1.080 to 183.762
   VSS    M8, horizontal  16      y = 3.08 to 153.08, 10 apart  x = 1.080 to 183.880
   =====  ==============  ======  ============================  ====================

The static drop below was computed with ideal supplies at points 40 um apart
along each M9 strap: 72 points on VDD (y = 17.22, 57.22, 97.22 and 137.22 um)
and 76 on VSS (y = 17.48, 57.48, 97.48 and 137.48 um). They are listed in
``signoff/pau.sources.toml``, which ``scripts/power_sources.py`` derives from
the final DEF. Your grid must feed each M9 strap at least this densely. A
sparser feed raises the block's drop above these figures, and the drop of your
grid up to the feed points adds to them.

.. table:: Static IR drop (r08, ``build/signoff/full/report.json``, check ``ir``)

   ====  ===============  =====  ================  ==========================================
   Rail  Worst drop       Limit  Left of the 3%    Worst place
   ====  ===============  =====  ================  ==========================================
   VDD   15.1 mV, 2.15%   3%     0.85% (5.9 mV)    register file ``u_wbb_l0_lo`` at (17.356, 33.360) um
   VSS   17.3 mV, 2.47%   3%     0.53% (3.7 mV)    register file ``u_wbb_l2_hi`` at (167.422, 50.640) um
   ====  ===============  =====  ================  ==========================================

The analysis took the 183.0 mW of the sustained workload run at TT as its
load and judged the drop against a 0.7 V supply, of which 3% is 21.0 mV. Both
figures are estimates, because the register files' share rests on their
typical-only views. The drops of the two levels add, so if each rail as a
whole is held to 3%, your grid may drop no more than the remainder in the
table up to the feed points.

Clocks
------

Each functional clock passes a scan clock mux at the root of its tree, and
``scan_clk`` feeds all four muxes. The four functional clocks are
asynchronous to each other.

.. table:: Clocks as constrained, with their pin centres (r08, ``build/pnr/final.def``)

   =============  ========================  ==================  =======  =====================
   Port           Source                    Edge, pin (um)      Period   Setup / hold
                                                                         uncertainty
   =============  ========================  ==================  =======  =====================
   ``core_clk``   accelerator fabric        south, x = 88.284   1111 ps  27 / 8 ps
   ``lnk01_clk``  PHY PLL of links 0 and 1  west, y = 76.956    1000 ps  30 / 8 ps
   ``lnk23_clk``  PHY PLL of links 2 and 3  east, y = 64.476    1000 ps  30 / 8 ps
   ``pclk``       APB                       north, x = 26.652   10 ns    30 / 8 ps
   ``scan_clk``   test controller           south, x = 88.524   10 ns    30 / 8 ps
   =============  ========================  ==================  =======  =====================

The block was closed with these uncertainties, 5% derates on cell and net
delays early and late, and 10% on the register files. Hold repair aimed at
10 ps beyond the hold uncertainty and padded only the endpoints that missed
that margin. After routing, an ECO stage (``flow/eco.tcl``) repairs setup,
hold and the electrical limits where a mode and corner falls short on the
extracted layout. In r08 every mode and corner met its margins, and the ECO
stage passed the routed layout on unchanged (``build/pnr/reports/eco.rpt``).

The insertion delay is the latest clock arrival at a register or
register-file clock pin, counted from the clock port. It was measured on the
routed layout without derates, with extracted parasitics. The final stage
adds only fill cells, so the tree is that of the final layout. Every
register-file clock pin is driven by a clock buffer of its own.

.. table:: Insertion delay and skew (r08, ``build/checks/clocks/clock_table.txt``)

   =============  =====  ======  ============================  =====================
   Clock          Mode   Sinks   Insertion SS / TT / FF (ps)   Skew SS / TT / FF (ps)
   =============  =====  ======  ============================  =====================
   ``core_clk``   func   12,799  312.5 / 224.7 / 176.0         49.3 / 33.4 / 24.7
   ``lnk01_clk``  func   1,395   279.8 / 200.5 / 156.0         36.3 / 23.3 / 16.5
   ``lnk23_clk``  func   1,395   294.5 / 218.2 / 174.5         21.1 / 16.5 / 13.7
   ``pclk``       func   39      164.9 / 121.7 / 97.3          2.2 / 1.5 / 1.2
   ``scan_clk``   shift  15,628  326.0 / 239.5 / 191.7         49.3 / 36.1 / 29.8
   =============  =====  ======  ============================  =====================

Port budgets
~~~~~~~~~~~~

The port budgets (400 ps on the south edge, 450 ps on the link edges, 5 ns on
APB and 2 ns for all ports in shift, each with a minimum of 0) count from the
mean clock arrival at the block's port registers, not from the clock port.
The sign-off takes the arrival of each register midway between its early and
late arrival.

.. table:: Mean clock arrival at the port registers (r08, ``build/signoff/full/report.json``, check ``clocks``)

   =====================  ==========  ===========================  ======================
   Clock                  Port        Mean arrival                 Largest distance from
                          registers   SS / TT / FF (ps)            the mean SS / TT / FF
                                                                   (ps)
   =====================  ==========  ===========================  ======================
   ``core_clk``           923         271.2 / 197.3 / 156.2        15.3 / 11.3 / 9.6
   ``lnk01_clk``          873         238.8 / 174.1 / 137.8        7.2 / 4.8 / 4.5
   ``lnk23_clk``          873         269.1 / 200.7 / 161.7        8.8 / 6.6 / 5.3
   ``pclk``               17          161.3 / 119.3 / 95.9         1.0 / 0.6 / 0.5
   ``scan_clk`` (shift)   15,571      284.7 / 209.9 / 167.5        32.7 / 26.4 / 22.6
   =====================  ==========  ===========================  ======================

To give the agent the whole 400 ps on the south ports, your tree must clock
the agent's registers on those ports later than the block's ``core_clk`` pin
by the mean arrival in the table, at each corner (271.2 ps at SS, 197.3 ps at
TT and 156.2 ps at FF). A difference comes out of the budgets. If the agent's
clock is later by D, the agent's outputs to the block have 400 ps minus D, and
the agent's inputs need D more hold, because the block's outputs may change
from 0 ps after its mean arrival. If the agent's clock is earlier by D, the
agent's capture of the block's outputs has 400 ps minus D, and the agent's
outputs must not change until D after their edge. The same holds for the link
controllers against the link clocks with 450 ps.

If you time the chip with the timing models, their arcs already carry the
block's insertion delay, and the table tells you where to balance the
agent's tree.

Resets
------

Each domain has an active-low reset port, asserted asynchronously and
released through a two-flop synchronizer in each domain it reaches. The reset
ports are asynchronous inputs without a port budget. Inside the block each is
bounded to 1 ns up to its synchronizers. The worst recovery slack in r08 was
+378.2 ps at SS, from ``core_rst_n`` to the ``core_clk`` synchronizer of the
link 0-1 pair reset (``build/signoff/full/report.json``, check ``slack``).

.. table:: Reset lengths and effects

   ==================================  ============================  ==========================================
   Reset                               Minimum length                Alone, it
   ==================================  ============================  ==========================================
   ``core_rst_n``                      16 ``core_clk`` cycles and    clears the core side and both link pairs.
                                       16 cycles of each link        The registers keep their values.
                                       clock (17.8 ns)
   ``lnk01_rst_n``, ``lnk23_rst_n``    16 cycles of the link clock   clears the pair. Its outstanding requests
                                       and 16 ``core_clk`` cycles    are released with LINK_DOWN, and the
                                       (17.8 ns)                     other pair goes on.
   ``apb_rst_n``                       4 ``pclk`` cycles (40 ns)     sets the registers to their reset values.
                                                                     Traffic goes on.
   ==================================  ============================  ==========================================

The lengths count cycles of running clocks, so a reset held only while its
clocks are stopped does not count. The behaviour of each reset is specified
in ``interface.rst``, section Resets. After a pair's reset or a core reset,
the pair opens for traffic only after the flush handshake of section Flush
handshake. One ``lnkXX_flush_ack`` serves both links of a pair, so drive it
from the AND of the two controllers' acknowledgments. The flush ports are
timed on the pair's link clock with the 450 ps budget of the link edges.

Use this order at power-up:

#. Hold ``scan_mode``, ``scan_en`` and ``scan_in`` at 0.
#. Assert all four resets and start all four functional clocks.
#. Hold ``core_rst_n``, ``lnk01_rst_n`` and ``lnk23_rst_n`` for at least 16
   cycles of ``core_clk`` and of each link clock, and ``apb_rst_n`` for at
   least 4 ``pclk`` cycles.
#. Release the three core-side resets together, and ``apb_rst_n`` when its
   length has passed.
#. Let the link controllers answer both flush requests once they are out of
   their reset.
#. Write CONTROL if its reset value (all links enabled, ``hash_sel`` 0) is
   not wanted. Requests are taken once ``req_ready`` rises. STATUS reads 0xF
   once the intake and both pairs are open and CONTROL has reached the core
   side.

Any other order is legal, because resets may be asserted alone or together in
any phase of any clock. The project's reset check runs this order from an
unknown state, then each reset alone at its minimum length, on the RTL and
the synthesized netlist. In r08 it reported ``RESET X PASS: 51 control
outputs known on 900 judged edges`` (``build/checks/reset/``).

Scan
----

Scan is controlled by three ports. ``scan_mode`` switches the four clock
muxes to ``scan_clk`` and holds the internal resets released, ``scan_en``
selects the scan inputs of the flops and opens the clock gates, and
``scan_clk`` shifts at up to 100 MHz.

.. table:: Test controls

   ======================  ==========  =====================================
   Port                    Functional  Shift
   ======================  ==========  =====================================
   ``scan_mode``           0           1
   ``scan_en``             0           1
   ``scan_in[15:0]``       0           shift data, 2 ns budget on ``scan_clk``
   ``scan_out[15:0]``      0           shift data, 2 ns budget on ``scan_clk``
   Reset ports             as needed   1 (released)
   Functional clocks       running     any level, not used
   ======================  ==========  =====================================

Change ``scan_mode`` only while ``scan_clk`` and the functional clocks are
low, and reset the block after leaving scan mode (``interface.rst``, section
Clocks). In shift every port is timed against ``scan_clk`` from the mean
arrival in the table of port budgets. ``scan_out`` is the last chain element
ANDed with ``scan_mode``, so it is 0 in functional operation.

Every flop is a scan flop except the 16 flops of the reset synchronizers,
which have no scan form. Chain ``N`` runs from ``scan_in[N]`` to
``scan_out[N]`` and holds the flops of one domain, apart from chain 5. The
``pclk`` flops ride at the end of chain 5 behind a lockup latch
(``scan_lockup_5``), which holds the last core bit for half a cycle, because
the ``pclk`` and core trees are not balanced against each other. Each flop
passes its scan input inverted and the lockup latch passes it as is, so a
chain with an odd number of flops inverts the shifted data.

.. table:: Scan chains (r08, ``build/pnr/scan_chains.txt``)

   ==============================  ======================  ================  ===================
   Chain                           Domain                  Flops             Data at ``scan_out``
   ==============================  ======================  ================  ===================
   0, 1, 2, 4, 6, 7, 8, 9, 12      ``core_clk``            907 each          inverted
   3                               ``core_clk``            915               inverted
   5                               ``core_clk``, lockup    933 + 37 = 970    as shifted in
                                   latch, ``pclk``
   10                              ``core_clk``            913               inverted
   11                              ``core_clk``            935               inverted
   13                              ``core_clk``            909               inverted
   14                              ``lnk01_clk``           1,383             inverted
   15                              ``lnk23_clk``           1,383             inverted
   ==============================  ======================  ================  ===================

The chains hold 15,571 flops. A full load takes 1,383 shift cycles, 13.8 us
at 100 MHz. In r08 the scan shift simulation of the routed netlist reported
``SCAN SHIFT PASS: 16 chains`` (``build/checks/scan/sim.log``).

Constraints
-----------

Use ``flow/pau_func.sdc`` in functional operation and ``flow/pau_shift.sdc``
in scan shift. Both source a Tcl file of the sign-off command that places the
port budgets at the mean arrival of the port registers. Outside this project,
use the hand-off copies ``build/views/pau_func.sdc`` and
``build/views/pau_shift.sdc``, which are written from the final layout with
the reference pins resolved.

There are no clock groups, no multicycle paths and no false paths within one
clock. The crossings run between ``core_clk`` and each link clock and between
``core_clk`` and ``pclk``. Each crossing is a Johnson-coded FIFO pointer, a
Gray-coded write-back buffer pointer, a handshake toggle or a status level
through a two-flop synchronizer, or a word held stable by one of them.
The crossing list of the r08 sign-off shows no path between the two link
clocks or between a link clock and ``pclk``.

.. table:: Timing exceptions

   ===========  ================================================  ==================================================
   Mode         Exception                                         Reason
   ===========  ================================================  ==================================================
   func         ``set_case_analysis 0`` on ``scan_mode``,         keeps the clock muxes on their functional clocks,
                ``scan_en`` and ``scan_in*``                      the internal resets live and the scan flops on
                                                                  their functional inputs, so no functional path
                                                                  starts at ``scan_in``
   func         ``set_max_delay 1000 -ignore_clock_latency``      bounds each crossing to one link period
                each way between ``core_clk`` and each of
                ``lnk01_clk``, ``lnk23_clk`` and ``pclk`` (6)
   func         ``set_false_path -hold`` on the same six pairs    each receiving first stage is a synchronizer or a
                                                                  word held by its pointer or toggle
   func, shift  ``set_max_delay 1000 -ignore_clock_latency``      the resets reach only the set and clear pins of
                from the four reset ports                         the reset synchronizers
   func, shift  ``set_false_path -hold`` from the four reset      the release is resynchronized in each domain, and
                ports                                             in shift ``scan_mode`` holds the resets released
   shift        ``set_case_analysis 1`` on ``scan_mode``          switches the clock muxes to ``scan_clk`` and
                                                                  holds the internal resets released
   ===========  ================================================  ==================================================

The sign-off counted 20 exceptions, each with its reason and each matching
paths (r08, ``build/signoff/full/report.json``, check ``exceptions``). The shift constraints leave ``scan_en`` free rather
than holding it at 1, because a clock gate whose test enable is held would
pass no edge in the timer.

All inputs, clock ports included, were timed as driven by
``BUFx4_ASAP7_75t_R``. Outputs were loaded with 2 fF on the south and north
edges and 5 fF on the link edges. Drive the inputs at least as strongly and
keep the output loads within these figures, or time the block again with
yours.

.. table:: Worst slack at sign-off (r08, ``build/signoff/full/report.json``, check ``slack``)

   ==============  ==========  =========  =================  ================
   Mode, corner    Setup (ps)  Hold (ps)  Output setup (ps)  Output hold (ps)
   ==============  ==========  =========  =================  ================
   func, SS        +48.8       +36.8      +173.5             +109.5
   func, TT        +237.6      +20.8      +300.4             +71.4
   func, FF        +302.4      +7.9       +351.8             +47.1
   shift, SS       +4830.9     +32.3      +7575.1            +114.1
   shift, TT       +4879.5     +20.8      +7708.9            +73.0
   shift, FF       +4906.0     +7.9       +7783.3            +49.5
   ==============  ==========  =========  =================  ================

Timing models
~~~~~~~~~~~~~

Each mode has a timing model at each corner. ``flow/views.tcl`` writes each
one from the final routed database in a session that loads only that
corner's standard-cell libraries, so that no other corner lends its delays to
the model. The session reads the mode's constraints without the
``set_driving_cell`` lines, because a model written with them would count the
block's assumed driver into each input arc, and reads the parasitics
extracted in the functional session of the same corner. The kit has one set
of extraction rules, and all three SPEF files were extracted with it.

.. table:: Timing models (r08, ``views/`` and ``build/pnr/logs/views_*.log``)

   ======================  =====  ==================  ==================================
   File                    Mode   Corner              Worst setup / hold of the model
                                                      session (ps)
   ======================  =====  ==================  ==================================
   ``pau_func_SS.lib``     func   SS, 0.63 V, 100 C   +31.2 / +23.0
   ``pau_func_TT.lib``     func   TT, 0.70 V, 25 C    +239.2 / +13.4
   ``pau_func_FF.lib``     func   FF, 0.77 V, 0 C     +302.6 / +6.1
   ``pau_shift_SS.lib``    shift  SS, 0.63 V, 100 C   +373.8 / +7.4
   ``pau_shift_TT.lib``    shift  TT, 0.70 V, 25 C    +585.2 / +4.8
   ``pau_shift_FF.lib``    shift  FF, 0.77 V, 0 C     +701.4 / -1.6
   ======================  =====  ==================  ==================================

The model sessions time without input drivers and with their own extraction,
so their slack differs from the sign-off's in the table above. Use the
sign-off figures for the block's margins. The func models leave out the
exceptions between clocks, and whether a port arc changes because of that
was not checked (``runs/r08_release.rst``, section Views).

Note that the shift session at FF ended with a hold slack of -1.6 ps. A
timing session set up in the same way on the r08 layout reports the paths
below 0 ps from the inputs ``l2_snp_addr[18]``, ``[33]``, ``[34]`` and
``[39]`` to their port registers, which the session drives with ideal edges.
The sign-off drives them with ``BUFx4_ASAP7_75t_R`` and finds at least
+7.9 ps of hold in shift at FF. In scan mode these inputs are captured only
in a cycle with ``scan_en`` at 0. If your test setup drives them faster than
that buffer in such a cycle, give them 2 ps more hold than the shift
constraints ask, or time them with the model.

The 20 register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``) have
a typical Liberty view only, and that view is used at all three corners. The
constraints of both modes derate their cell delays by 10% early and late,
against 5% for the standard cells, to cover this. Every figure on a path
through a register file, in the sign-off, in the models and in the drop
analysis, is an estimate.

Rules for the agent and the link controllers
---------------------------------------------

The block keeps its ordering and snoop guarantees only if the agent and the
link controllers keep the rules that ``interface.rst`` states for them. Build
both against these sections:

* Requests and Write-back data, for the agent's unique tags and for the
  write-back beats that it must send even after a LINK_DOWN completion.
* Request headers, for the single answer to each header with its slot.
* Write-back data flits, for the bound on the gaps in ``lN_txd_valid`` while
  a write-back line is due.
* Snoops, for the bound on how many snoops can be offered to the agent ahead
  of one that is ready, for the three rules that the link controllers and the
  agent keep, and for the paragraph after them. That paragraph says when a
  link controller that grants a line while its own snoop of the line is open
  can take the snoop response as covering the grant.
* Flush handshake, for what the link controllers drop after a pair's reset.
