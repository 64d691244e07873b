Quillota-PAU integration notes
==============================

Quillota-PAU (block ``pau``) is delivered to the chip as one flat hard block
in ASAP7. The coherent agent abuts its south edge. The link controllers of
links 0 and 1 face its west edge across a channel, those of links 2 and 3 its
east edge, and APB and the test controls enter on the north edge. The block
keeps its northeast corner free for the die's process and thermal monitor,
which you place there.

The figures below come from run r12, the ``make signoff`` build and
sign-off of a clean checkout of commit 09d6d6b, the release commit of
release 1.1 (RTL frozen at commit 16fa83a), or from run r10, a clean
checkout of commit acb6536. Both runs built the same final DEF, byte for
byte, so the layout, timing and clock figures of r10 hold for r12. The power
and drop figures differ, because r12 loads the register files with their
Liberty power alone. Each table title names the run and the file that its
figures were read from, in the run's build folder, and figures outside tables
are marked the same way. What the ports do is specified in
``interface.rst``, and this document does not repeat it.

Outline
-------

Place the block in R0. Its origin is the lower-left corner of the die box.

.. table:: Outline (r12, ``build/pnr/final.def``)

   ======================  ==========================================================
   Item                    Figure
   ======================  ==========================================================
   Die                     (0, 0) to (175.770, 146.880) um, 25,817.1 um2, aspect 1.197
   Core                    (1.080, 1.080) to (174.690, 145.800) um
   Rows                    site ``asap7sc7p5t``, 0.270 um high, 536 rows
   Monitor keep-out        (150.770, 121.880) to (175.770, 146.880) um, 25 x 25 um
   Keep-out layers         placement, M1, M2, M3, M4, M5
   Signal routing          M2 to M7
   Supply straps and pins  M8 and M9
   ======================  ==========================================================

The keep-out holds no cell and no shape of the block on M1 to M5, so the
monitor and its sense lines can use those layers there. It lies against the
block's north and east edges, and the nearest signal pins stop at least 2 um
short of it, so the sense lines can leave the corner on M1 to M5 without
crossing the block. Above M5 the corner is not free. The M6 to M9 supply
straps pass over it, and in r12 18 signal nets of the block cross it on M6
and M7 (``build/pnr/final.def``).

The LEF abstract leaves the corner open on M1 to M5 and on the six
threshold-voltage implant layers (``LVTN`` to ``SLVTP``), which are
obstructed over the rest of the outline. M6 to M9 are obstructed over the
whole outline. A router that reads the LEF as written can therefore place the
monitor and route its sense lines into the corner. ``flow/views.tcl`` stops
with an error if it cannot cut back all eleven layers, and in r12 it reported
``keep-out open on 11 layers`` (``build/pnr/logs/views_func_SS.log``).

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds the hand-off views into ``build/views/``: the GDS, the
LEF abstract, the netlist, a SPEF for each corner, the constraints of each
mode and a timing model for each mode and corner (see `Timing models`_). The
LEF and the six timing models are also committed in ``views/``, copied there
by ``make views-commit``, and the sign-off compares them with the views that
it rebuilds. Take the LEF and the models from ``views/``, and the GDS,
netlist, SPEF and constraints from a build of the same commit. In r12 the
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

.. table:: South edge, M5 (r12, ``build/pnr/final.def``)

   ==============  =====  ========================
   Group           Pins   Span along the edge (um)
   ==============  =====  ========================
   ``wb_*``        258    2.124 to 67.644
   ``req_*``       62     67.884 to 83.436
   ``core_rst_n``  1      83.676
   ``core_clk``    1      83.964
   ``scan_clk``    1      84.204
   ``snp_rsp_*``   10     84.444 to 86.748
   ``snp_*``       56     86.988 to 101.004
   ``cpl_*``       14     101.292 to 104.604
   ``rsp_*``       271    104.844 to 173.676
   Edge            674    pitch 0.240 to 0.288
   ==============  =====  ========================

.. table:: West and east edges, M4 (r12, ``build/pnr/final.def``)

   ================  ================  ======  ==================  ==================
   West group        East group        Pins    West span (um)      East span (um)
   ================  ================  ======  ==================  ==================
   ``l0_rx_*``       ``l2_rx_*``       138     2.076 to 26.460     2.076 to 22.188
   ``l0_snp_rsp_*``  ``l2_snp_rsp_*``  15      26.604 to 29.100    22.332 to 24.348
   ``l0_snp_*``      ``l2_snp_*``      59      29.292 to 39.612    24.492 to 33.036
   ``l0_tx_*``       ``l2_tx_*``       57      39.756 to 49.740    33.180 to 41.388
   ``l0_txd_*``      ``l2_txd_*``      131     49.884 to 73.020    41.532 to 60.588
   ``lnk01_*``       ``lnk23_*``       4       73.164 to 73.692    60.732 to 61.164
   ``l1_txd_*``      ``l3_txd_*``      131     73.884 to 96.972    61.308 to 80.364
   ``l1_tx_*``       ``l3_tx_*``       57      97.164 to 107.148   80.508 to 88.716
   ``l1_snp_rsp_*``  ``l3_snp_rsp_*``  15      107.292 to 109.788  88.860 to 90.924
   ``l1_snp_*``      ``l3_snp_*``      59      109.980 to 120.252  91.068 to 99.564
   ``l1_rx_*``       ``l3_rx_*``       138     120.444 to 144.780  99.708 to 119.820
   Edge              Edge              804     pitch 0.144 to      pitch 0.144 to
                                       each    0.192               0.192
   ================  ================  ======  ==================  ==================

The ``lnkXX_*`` group of each side holds, in this order, the pair's clock,
``lnkXX_flush_ack``, ``lnkXX_flush_req`` and ``lnkXX_rst_n``. The east pins
stay below the keep-out.

.. table:: North edge, M5 (r12, ``build/pnr/final.def``)

   ===============  =====  ========================
   Group            Pins   Span along the edge (um)
   ===============  =====  ========================
   ``scan_in*``     16     2.652 to 21.468
   ``scan_mode``    1      22.716
   ``scan_en``      1      23.964
   ``pclk``         1      25.212
   ``apb_*``        82     26.460 to 128.076
   ``scan_out*``    16     129.324 to 148.140
   Edge             117    pitch 1.248 to 1.296
   ===============  =====  ========================

Power
-----

The supply pins are the block's M8 and M9 straps, 1.6 um wide. The LEF
obstructs M8 and M9 over the whole outline. Connect the chip grid to the M9
straps from the Pad layer above them. The block draws its supply through
these straps alone.

.. table:: Supply pins (r12, ``build/pnr/final.def``)

   =====  ==============  ======  ============================  ====================
   Net    Layer           Straps  Centres (um)                  Extent (um)
   =====  ==============  ======  ============================  ====================
   VDD    M9, vertical    17      x = 7.08 to 167.08, 10 apart  y = 1.071 to 145.809
   VSS    M9, vertical    18      x = 3.08 to 173.08, 10 apart  y = 1.071 to 145.809
   VDD    M8, horizontal  14      y = 7.08 to 137.08, 10 apart  x = 1.080 to 174.690
   VSS    M8, horizontal  15      y = 3.08 to 143.08, 10 apart  x = 1.080 to 174.690
   =====  ==============  ======  ============================  ====================

The static drop below was computed with ideal supplies at points 40 um apart
along each M9 strap: 68 points on VDD and 72 on VSS, at y = 13.44, 53.44,
93.44 and 133.44 um on both rails. They are listed in
``signoff/pau.sources.toml``, which ``scripts/power_sources.py`` derives from
the final DEF. The committed file equals the one that the script writes from
the r12 DEF (``build/pnr/final.def``), and the sign-off's drop analysis
reported the same 68 and 72 points (``build/signoff/full/report.json``).
Your grid must feed each M9 strap at least this densely. A sparser feed
raises the block's drop above these figures, and the drop of your grid up to
the feed points adds to them.

.. table:: Static IR drop (r12, ``build/signoff/full/report.json``, check ``ir``)

   ====  ===============  =====  ================  =============================================================
   Rail  Worst drop       Limit  Left of the 3%    Worst place
   ====  ===============  =====  ================  =============================================================
   VDD   13.4 mV, 1.91%   3%     1.09% (7.6 mV)    clock buffer of register file ``u_wbb_l2_lo`` at (163.92, 29.97) um
   VSS   10.1 mV, 1.44%   3%     1.56% (10.9 mV)   clock buffer of register file ``u_olt_way0`` at (83.43, 81.54) um
   ====  ===============  =====  ================  =============================================================

The analysis took the 119.4 mW of the sustained workload run at TT as its
load and judged the drop against a 0.7 V supply, of which 3% is 21.0 mV. Both
figures are estimates, because the register files' share rests on their
typical-only views (see `Register file power`_). The drops of the two levels
add, so if each rail as a whole is held to 3%, your grid may drop no more
than the remainder in the table up to the feed points.

Register file power
~~~~~~~~~~~~~~~~~~~

The sign-off computes the block's power at TT on the sustained workload of
the testbench (``test=workload,seed=1``, 11,268 ns in mode func). Its
activity comes from a simulation without cell delays, so glitch power is
left out.

.. table:: Power at TT on the workload (r12, ``build/signoff/full/report.json``, check ``power``)

   ======================================  ========  ===========
   Part                                    Power     Share of
                                           (mW)      the total
   ======================================  ========  ===========
   Register files (``macro_power_mw``)     103.9     87.0%
   Standard cells                          15.5      13.0%
   Standard cells, clock network           7.1       6.0%
   Standard cells, registers               5.9       5.0%
   Standard cells, logic                   2.5       2.1%
   Total (``power_mw``)                    119.4     100%
   ======================================  ========  ===========

The standard-cell figure is ``power_mw`` less ``macro_power_mw``. In r08 it
was 27.0 mW, so with the bank clock gates of release 1.1 it is 42.6% lower.

The register-file figure is that of the kit's Liberty views
(``fakeregfile_128x64.lib`` and ``fakeregfile_64x64.lib`` under
``$FLOW_HOME/platforms/asap7/lib/NLDM``), read by the power check
(``build/signoff/full/power/instances.tsv``). Both views give each clock pin
(``rclk`` and ``wclk``) an internal energy of 1.345 pJ on every rising and
every falling edge, whether or not the port is enabled, and each macro
128.9 uW of leakage. The views' figure is therefore set by the clocks and
not by the traffic, and it lies above the specification's full-rate figure
for every macro:

.. table:: Register-file power per macro kind (r12, ``build/signoff/full/power/instances.tsv``)

   ======================  ======  ====================  ===============  =============
   Macro                   Count   Views, each (mW)      Specification    Views, total
   ======================  ======  ====================  ===============  =============
   128x64, OLT and copy    4       4.97                  3 mW             19.9 mW
   128x64, ROB             8       5.25 to 5.27          3 mW             42.1 mW
   64x64, WB               8       5.24                  2 mW             41.9 mW
   All                     20      4.97 to 5.27          52 mW together   103.9 mW
   ======================  ======  ====================  ===============  =============

The OLT and snoop-copy macros have both ports on ``core_clk`` and draw
2.42 mW a clock pin. The ROB and WB macros have one port on a link clock,
whose pin draws 2.69 mW. The drop analysis loads each register file with
its figure in this table and each standard cell with its own, 119.4 mW in
all. If you budget the register files at the specification's 52 mW, the
block draws 67.5 mW at TT on this workload.

Clocks
------

Each functional clock passes a scan clock mux at the root of its tree, and
``scan_clk`` feeds all four muxes. The four functional clocks are
asynchronous to each other.

.. table:: Clocks as constrained, with their pin centres (r12, ``build/pnr/final.def``)

   =============  ========================  ==================  =======  =====================
   Port           Source                    Edge, pin (um)      Period   Setup / hold
                                                                         uncertainty
   =============  ========================  ==================  =======  =====================
   ``core_clk``   accelerator fabric        south, x = 83.964   1111 ps  27 / 8 ps
   ``lnk01_clk``  PHY PLL of links 0 and 1  west, y = 73.164    1000 ps  30 / 8 ps
   ``lnk23_clk``  PHY PLL of links 2 and 3  east, y = 60.732    1000 ps  30 / 8 ps
   ``pclk``       APB                       north, x = 25.212   10 ns    30 / 8 ps
   ``scan_clk``   test controller           south, x = 84.204   10 ns    30 / 8 ps
   =============  ========================  ==================  =======  =====================

The block was closed with these uncertainties, 5% derates on cell and net
delays early and late, and 10% on the register files. Hold repair aimed at
10 ps beyond the hold uncertainty and padded only the endpoints that missed
that margin. After routing, an ECO stage (``flow/eco.tcl``) repairs setup,
hold and the electrical limits where a mode and corner falls short on the
extracted layout. It also runs the layout rule check on the routed layout
and reroutes every signal net that a marker names, because the router's own
count can miss spacing faults beside a register-file pin. In r10 every mode
and corner met its margins (setup 0 ps, hold 5 ps, worst hold +10.1 ps at FF
on the stage's own extraction), the rule check marked no signal net
(``build/pnr/logs/eco.log``), and the ECO stage passed the routed layout on
unchanged (``build/pnr/reports/eco.rpt``).

The insertion delay is the latest clock arrival at a register or
register-file clock pin, counted from the clock port. It was measured on the
routed layout without derates, with extracted parasitics. The final stage
adds only fill cells, so the tree is that of the final layout. The 275 bank
clock gates of the RTL are leaf drivers of the trees. The clock tree stage
copies each gate, with the same enable, for every cluster of at most 12 of
its registers, and sizes every gate for its cluster, from ICGx1 to ICGx4 by
register count. The tree builder may size the gates further but makes no
copies of its own. Every gate that it enlarges to a double-height cell is
taken back to the single-height ICGx5, because the double-height gates cost
over twice the area. In r10 the stage made 1,197 copies, 1,472 gates in all,
and took 557 of them back to ICGx5, with a worst gate output slew of 48.3 ps
on placement parasitics (``build/pnr/logs/cts.log``). Every register-file
clock pin is driven by a clock buffer of its own, balanced to the mean
arrival at the registers of its tree.

.. table:: Insertion delay and skew (r10, ``build/checks/clocks/clock_table.txt``)

   =============  =====  ======  ============================  =====================
   Clock          Mode   Sinks   Insertion SS / TT / FF (ps)   Skew SS / TT / FF (ps)
   =============  =====  ======  ============================  =====================
   ``core_clk``   func   12,799  293.8 / 213.8 / 169.2         36.3 / 25.7 / 20.6
   ``lnk01_clk``  func   1,395   249.5 / 179.7 / 143.0         29.1 / 20.4 / 18.1
   ``lnk23_clk``  func   1,395   260.5 / 193.0 / 154.3         21.9 / 16.8 / 14.5
   ``pclk``       func   39      164.3 / 121.2 / 97.0          1.5 / 0.8 / 0.8
   ``scan_clk``   shift  15,628  302.3 / 221.1 / 175.5         36.3 / 25.7 / 20.6
   =============  =====  ======  ============================  =====================

Port budgets
~~~~~~~~~~~~

The port budgets (400 ps on the south edge, 450 ps on the link edges, 5 ns on
APB and 2 ns for all ports in shift, each with a minimum of 0) count from the
mean clock arrival at the block's port registers, not from the clock port.
The sign-off takes the arrival of each register midway between its early and
late arrival.

.. table:: Mean clock arrival at the port registers (r10, ``build/signoff/full/report.json``, check ``clocks``)

   =====================  ==========  ===========================  ======================
   Clock                  Port        Mean arrival                 Largest distance from
                          registers   SS / TT / FF (ps)            the mean SS / TT / FF
                                                                   (ps)
   =====================  ==========  ===========================  ======================
   ``core_clk``           874         265.7 / 194.3 / 154.7        15.6 / 11.4 / 9.5
   ``lnk01_clk``          873         226.0 / 164.1 / 130.0        13.0 / 10.0 / 8.7
   ``lnk23_clk``          873         241.2 / 178.4 / 142.8        11.2 / 9.2 / 7.9
   ``pclk``               17          161.2 / 119.4 / 95.9         0.4 / 0.6 / 0.6
   ``scan_clk`` (shift)   15,571      272.5 / 199.8 / 159.3        18.7 / 13.9 / 11.3
   =====================  ==========  ===========================  ======================

To give the agent the whole 400 ps on the south ports, your tree must clock
the agent's registers on those ports later than the block's ``core_clk`` pin
by the mean arrival in the table, at each corner (265.7 ps at SS, 194.3 ps at
TT and 154.7 ps at FF). A difference comes out of the budgets. If the agent's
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
bounded to 1 ns up to its synchronizers. The worst recovery slack in r10 was
+614.6 ps at SS, from ``core_rst_n`` to the second stage of the
``lnk23_clk`` synchronizer that resets the link 2-3 ports
(``u_reset_sync_lnk23_port``) (``build/signoff/full/report.json``, check
``slack``).

.. table:: Reset lengths and effects

   ==================================  ============================  ==========================================
   Reset                               Minimum length                Alone, it
   ==================================  ============================  ==========================================
   ``core_rst_n``                      17.8 ns in both grades, at    clears the core side and both link pairs.
                                       least 16 ``core_clk`` cycles  The registers keep their values.
                                       and 16 of each link clock
   ``lnk01_rst_n``, ``lnk23_rst_n``    17.8 ns in both grades, at    clears the pair. Its outstanding requests
                                       least 16 cycles of the link   are released with LINK_DOWN, and the
                                       clock and 16 ``core_clk``     other pair goes on.
                                       cycles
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

A reset of one pair does not reach the egress of the other pair. A snoop
response that was queued at a link of the other pair before the reset of its
origin pair is therefore sent on that link when the link takes it. The
12 ns rule of ``interface.rst``, section Reset of a link pair, covers only
the responses that were not yet queued. Every release from 1.1 to 1.5
behaves so. The unit cannot take such a response back, because under the
handshake rules a valid that has been offered stays 1 until the transfer
unless the logic on either side of the channel is reset. Dropping a response
still in the queue would need the other pair's reset in every egress, which
no release has. The link controller of that link holds ``lN_snp_rsp_ready``,
so it decides how long the response waits. If it holds ready at 0 across the
reset, expect the response, with the origin link and id of a snoop that the
reset closed, when it raises ready again, which can be after the flush.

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
the synthesized netlist. In r10 it reported ``RESET X PASS: 51 control
outputs known on 900 judged edges`` on both (``build/checks/reset/``).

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

.. table:: Scan chains (r10, ``build/pnr/scan_chains.txt``)

   ==============================  ======================  ================  ===================
   Chain                           Domain                  Flops             Data at ``scan_out``
   ==============================  ======================  ================  ===================
   0, 1, 2, 8                      ``core_clk``            903 each          inverted
   3, 12                           ``core_clk``            911 each          inverted
   4                               ``core_clk``            906               as shifted in
   5                               ``core_clk``, lockup    924 + 37 = 961    inverted
                                   latch, ``pclk``
   6                               ``core_clk``            907               inverted
   7                               ``core_clk``            952               as shifted in
   9                               ``core_clk``            916               as shifted in
   10                              ``core_clk``            920               as shifted in
   11                              ``core_clk``            904               as shifted in
   13                              ``core_clk``            905               inverted
   14                              ``lnk01_clk``           1,383             inverted
   15                              ``lnk23_clk``           1,383             inverted
   ==============================  ======================  ================  ===================

The chains hold 15,571 flops. A full load takes 1,383 shift cycles, 13.8 us
at 100 MHz. In r10 the scan shift simulation of the routed netlist reported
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
The crossing list of the r10 sign-off shows no path between the two link
clocks or between a link clock and ``pclk``
(``build/signoff/full/crossings/crossings.tsv``).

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
paths, with 2,772 excepted endpoints (r10, ``build/signoff/full/report.json``,
check ``exceptions``). The shift constraints leave ``scan_en`` free rather
than holding it at 1, because a clock gate whose test enable is held would
pass no edge in the timer.

All inputs, clock ports included, were timed as driven by
``BUFx4_ASAP7_75t_R``. Outputs were loaded with 2 fF on the south and north
edges and 5 fF on the link edges. Drive the inputs at least as strongly and
keep the output loads within these figures, or time the block again with
yours.

.. table:: Worst slack at sign-off (r10, ``build/signoff/full/report.json``, check ``slack``)

   ==============  ==========  =========  =================  ================
   Mode, corner    Setup (ps)  Hold (ps)  Output setup (ps)  Output hold (ps)
   ==============  ==========  =========  =================  ================
   func, SS        +57.0       +28.5      +184.4             +115.8
   func, TT        +217.8      +18.4      +300.3             +73.2
   func, FF        +290.1      +7.1       +363.4             +47.8
   shift, SS       +4834.8     +21.6      +7591.7            +115.3
   shift, TT       +4879.5     +14.2      +7721.7            +72.6
   shift, FF       +4904.8     +6.4       +7792.6            +47.3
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

.. table:: Timing models (r10, ``views/`` and ``build/pnr/logs/views_*.log``)

   ======================  =====  ==================  ==================================
   File                    Mode   Corner              Worst setup / hold of the model
                                                      session (ps)
   ======================  =====  ==================  ==================================
   ``pau_func_SS.lib``     func   SS, 0.63 V, 100 C   +42.3 / +29.2
   ``pau_func_TT.lib``     func   TT, 0.70 V, 25 C    +220.9 / +11.8
   ``pau_func_FF.lib``     func   FF, 0.77 V, 0 C     +292.5 / +5.4
   ``pau_shift_SS.lib``    shift  SS, 0.63 V, 100 C   +613.8 / +14.2
   ``pau_shift_TT.lib``    shift  TT, 0.70 V, 25 C    +739.3 / +10.2
   ``pau_shift_FF.lib``    shift  FF, 0.77 V, 0 C     +810.7 / +5.5
   ======================  =====  ==================  ==================================

The model sessions time without input drivers and with their own extraction,
so their slack differs from the sign-off's in the table above. Use the
sign-off figures for the block's margins. The func models leave out the
exceptions between clocks, and whether a port arc changes because of that
was checked neither for r08 (``runs/r08_release.rst``, section Views) nor
for r10.

In r10 every model session ended with positive setup and hold slack. The
lowest is +5.4 ps of hold in func at FF, against +7.1 ps in the sign-off.
Which paths set the model sessions' worst figures was not read in r10.

The 20 register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``) have
a typical Liberty view only, and that view is used at all three corners. The
constraints of both modes derate their cell delays by 10% early and late,
against 5% for the standard cells, to cover this. Every figure on a path
through a register file, in the sign-off, in the models and in the drop
analysis, is an estimate.

Release 1.2
-----------

Release 1.2 adds the 2 MB page fold to the steering hash (``interface.rst``,
Steering and the CONTROL register). It is an ECO on the 1.1 layout, so
everything that you build against stays as this document gives it for 1.1:
the outline, the pins with their shapes, layers and order, the supply straps
and the LEF abstract. The sign-off of ``signoff/pau_eco1.toml`` holds the
ports, pins, pin order and outline of the edited layout to those of the 1.1
layout (check ``frozen``). Software that writes CONTROL must write bit 2 as
0 to keep a 1.1 fold, because bit 2 now reads back as written.

Take the views of 1.2 from ``views/eco1/`` and the GDS, netlist, SPEF and
constraints from ``build/eco/views/`` of a build of the release commit. The
LEF of 1.2 equals that of 1.1 apart from its first comment line. The edit
added 51 cells, 4 of them flops clocked from existing leaves of the ``pclk``
and ``core_clk`` trees, so every tree keeps the insertion and skew of 1.1
within 1.1 ps (``make check-clocks`` in r13). The figures of the edited
layout are in ``runs/r13_eco1.rst``. In func at SS setup is +26.8 ps
(+57.0 ps in 1.1), and at FF hold is +7.1 ps in func and +6.8 ps in shift.
Power at TT on the workload is 119.4 mW, 103.9 mW of it the register files,
and the static drop is 1.91% on VDD and 1.44% on VSS, as in 1.1.

Release 1.3: the 1.0 GHz grade
------------------------------

The 1.0 GHz grade (``signoff/pau_1ghz.toml``) is a second layout of the
release 1.2 function for the accelerator's faster part, with ``core_clk`` at
1.000 ns. Every other clock, every port budget in ns, the uncertainties and
the derates are those of the 900 MHz block. It takes the same slot. The
outline, the pins with their shapes, layers and order, and the supply straps
are those of 1.1, and the sign-off holds the ports, pins, pin order and
outline to the 1.1 layout (check ``frozen``). The placement, the clock trees
and therefore the clock arrival at the port registers are the grade's own,
so balance the agent's tree and the link controllers to the table below, not
to the 900 MHz table of `Port budgets`_. The figures are from run r15, the
``make signoff`` of a clean clone that builds and signs off 1.1, 1.2 and the
grade (``build/signoff/grade/report.json``).

.. table:: Mean clock arrival at the port registers of the grade (r15, ``build/signoff/grade/report.json``, check ``clocks``)

   =====================  ==========  ===========================  ======================  ======================
   Clock                  Port        Mean arrival                 Largest distance from   Change from 1.2
                          registers   SS / TT / FF (ps)            the mean SS / TT / FF   SS / TT / FF (ps)
                                                                   (ps)
   =====================  ==========  ===========================  ======================  ======================
   ``core_clk``           874         270.6 / 197.5 / 157.1        15.2 / 11.6 / 10.4      +4.9 / +3.2 / +2.4
   ``lnk01_clk``          873         199.0 / 143.6 / 113.0        11.7 / 7.7 / 5.9        -27.0 / -20.5 / -17.0
   ``lnk23_clk``          873         262.1 / 195.8 / 158.1        15.9 / 10.1 / 8.2       +20.9 / +17.4 / +15.3
   ``pclk``               18          164.5 / 121.8 / 98.0         0.6 / 0.4 / 0.3         +1.7 / +1.2 / +1.1
   ``scan_clk`` (shift)   15,575      289.5 / 213.0 / 169.9        20.0 / 17.0 / 15.3      +16.9 / +13.1 / +10.6
   =====================  ==========  ===========================  ======================  ======================

The link trees moved most: ``lnk01_clk`` arrives 27.0 ps earlier and
``lnk23_clk`` 20.9 ps later at SS than in 1.2. The grade's own trees differ
in insertion by about as much (216.0 against 249.5 ps for ``lnk01_clk`` and
284.1 against 260.5 ps for ``lnk23_clk`` at SS, ``make check-clocks`` in r15
and r13). A chip built against the 1.2 table loses
that difference from the 450 ps link budget, or from the hold of the other
side, as `Port budgets`_ describes. The ``scan_clk`` arrival sets the shift
budgets of every port in the same way.

Take the grade's LEF and timing models from ``views/1ghz/`` and its GDS,
netlist, SPEF and constraints from ``build/grade/views/`` of a build of the
release commit. The LEF has the pins, obstructions and keep-out opening of
1.1. The functional constraints are ``grade/pau_func.sdc``, which sets the
core period and reads ``flow/pau_func.sdc``, so the grade has exactly the
900 MHz block's exceptions. The minimum length of every reset stays 17.8 ns,
which at 1.0 GHz is more than 16 cycles of every clock.

.. table:: Power and static drop of the grade against 1.2 (r15 and r13, check ``power`` and ``ir``)

   ===============================  ==============  ==============
   Figure (TT, workload run)        1.2 at 900 MHz  Grade, 1.0 GHz
   ===============================  ==============  ==============
   Total power                      119.4 mW        127.9 mW
   Register files (Liberty views)   103.9 mW        110.4 mW
   Standard cells                   15.5 mW         17.5 mW
   Static drop, VDD                 1.91%           1.78%
   Static drop, VSS                 1.44%           1.54%
   ===============================  ==============  ==============

The workload run takes 10,151 ns at 1.0 GHz against 11,268 ns at 900 MHz,
so power rises with the rate while the energy of the run stays about the
same. The worst VDD drop is 12.5 mV at register file ``u_wbb_l3_lo`` and
the worst VSS drop 10.8 mV at the clock buffer of ``u_wbb_l1_lo``. The drop
analysis used the same 68 and 72 feed points as 1.1, so feed the M9 straps
as for 1.1. Like the 900 MHz figures, these rest on the register files'
typical-only views.

Known fault of releases 1.1 to 1.4
----------------------------------

Releases 1.1 to 1.4 can send a snoop response on a link of a pair that was
reset instead of on its origin link (``design_review.rst``, row 38). It
needs a reset of a link pair, with all of the following around it:

#. A request of line L for link ``k`` is held in the unit's admission
   stage, for example behind a full set, when the pair of link ``k`` is
   reset.
#. The request is admitted only after that pair has been flushed and
   reopened, when its hold ends. Behind a full set the hold ends when a
   release frees a way, which can be a LINK_DOWN release of the reset.
#. A snoop of L from a link other than ``k`` is open at the unit when the
   request is admitted, and you answer it before the request's LINK_DOWN
   completion. Typically you answered it while the request waited, and the
   unit held your answer for the request.

The unit admits the request as dropped. It completes with LINK_DOWN and no
header of L leaves on link ``k``. The unit still binds the snoop to it and
sends the response on ``lN_snp_rsp_*`` of link ``k``, at about the time of
that LINK_DOWN completion. The response carries the snoop's own id and origin
link and your opcode, so the controller of link ``k`` receives a response to
a snoop of another link, for a line that it has had no header of since the
flush, while the origin link receives none. ``interface.rst`` requires the
origin link (sections Snoops and Reset of a link pair). Without a pair reset
the fault cannot occur. The 1.2 testbench met it in its ``mixed`` run at
seeds outside its run list, and the grade in a gate simulation of its
``reset_link`` run (``eco/tb_notes.rst``). Release 1.5 removes it.

Release 1.5: the dropped-request rebind fix
-------------------------------------------

Release 1.5 removes the fault above. The snoop unit rebinds an open context
only to a request that was not admitted as dropped (``plan.rst``, Request
pipeline). Nothing else in the function changes. It is an ECO on both
routed layouts of the release 1.2 function, and each has its own sign-off
configuration:

.. table:: Configurations of release 1.5

   =================  ===================================  ==========  =====================  ==========================
   Configuration      Parent layout                        Period of   LEF and timing models  GDS, netlist, SPEF and
                                                           core_clk                           constraints
   =================  ===================================  ==========  =====================  ==========================
   ``pau_eco2``       routed 1.2 (the fold ECO on 1.1),    1.111 ns    ``views/eco2/``        ``build/eco2/views/``
                      900 MHz
   ``pau_1ghz_eco2``  routed 1.0 GHz grade of 1.3          1.000 ns    ``views/1ghz_eco2/``   ``build/grade_eco2/views/``
   =================  ===================================  ==========  =====================  ==========================

Each views folder holds the LEF and a timing model for each mode and corner,
func and shift at SS, TT and FF, as for 1.1. Take the other views from the
build folder of a build of the release commit.

The edit, derived from the patched RTL, replaces the gate ahead of the
``r1_valid`` flop by one AND3 (and, in ``pau_eco2``, one inverter). It
changes no port, pin, flop, clock buffer or macro. Everything that you build against is therefore that of the
parent: the outline, the pins with their shapes, layers and order, the
supply straps, the LEF abstract, and the clock arrival at the port registers.
Balance ``pau_eco2`` to the table of `Port budgets`_ and ``pau_1ghz_eco2`` to
the grade's table under `Release 1.3: the 1.0 GHz grade`_. The sign-off of
each configuration holds the ports, pins, pin order, outline, clock tree and
placement to its parent's final DEF, apart from the cells that the edit
replaces and the fillers that give way to it (check ``frozen``).

.. table:: Figures of release 1.5 (sign-off and ECO stage of run r17)

   ==========================================  ======================  ======================
   Figure                                      ``pau_eco2``            ``pau_1ghz_eco2``
   ==========================================  ======================  ======================
   Cells added / removed                       2 / 1                   1 / 1
   Worst setup, func at SS (ps)                +26.9                   +30.1
   Worst hold at FF, func / shift (ps)         +7.1 / +7.1             +6.9 / +7.6
   Setup at SS / hold at FF at ``r1_valid``,   +588.0 / +56.3          +594.7 / +68.8
   func, on the parent (ps)
   The same on the edited layout (ps)          +683.2 / +74.3          +601.4 / +64.6
   Power at TT on the workload (mW)            119.4                   127.9
   Static drop, VDD / VSS                      1.91% / 1.44%           1.78% / 1.54%
   ==========================================  ======================  ======================

The slack at ``r1_valid`` is the ECO stage's own extraction
(``make eco2-timing``, ``make grade_eco2-timing``); the other figures are
the sign-off's.

Known faults of releases 1.1 to 1.5
-----------------------------------

Releases 1.1 to 1.5 have three faults around resets, which release 1.6
removes (``plan.rst``, Reset fixes).

#. **A pair reset taken two ways by the core side.** The core side's copy of
   a pair's reset falls at once when ``lnk01_rst_n`` or ``lnk23_rst_n``
   falls, and registers that only the core reset clears read it as data.
   When the reset falls within a few tens of ps before a ``core_clk`` edge,
   one decision can be captured two ways. You would see a snoop from a link
   of the other pair that is never offered on ``snp_*`` and never answered on
   its link, a snoop context lost until the next core reset, or an answered
   snoop whose response never leaves on its live origin link. Only a core
   reset recovers. It needs a pair reset asserted in that window against
   ``core_clk``, so no simulation without delays shows it.
#. **A late snoop response with a reused id.** A response queued at a link of
   the other pair when a pair is reset, and held there because that link's
   controller keeps ``lN_snp_rsp_ready`` at 0, can leave after the reset pair
   has reopened. If a link of that pair has meanwhile sent a new snoop with
   the same id, the host sees a response with that origin and id, for the
   answer to the old snoop, before the agent has answered the new one.
#. **The steering at a register reset.** If the last CONTROL transfer left
   the handshake's toggle at 1, ``apb_rst_n`` makes the core side take the
   reset values at once, so requests are steered by them from a few core
   cycles after the assertion, up to about 180 ns before the reset's
   write-equivalent. And a register reset asserted within one ``pclk``
   period after the end of a CONTROL write's access phase cancels that
   write's transfer, so requests keep the previous setting until the reset's
   own values arrive.

Release 1.6: the reset fixes
----------------------------

Release 1.6 removes the three faults above (``plan.rst``, Reset fixes). You
see three changes at the ports, each stated in ``interface.rst``:

* a pair's reset reaches the core side at the second ``core_clk`` edge after
  its assertion, so ``req_ready`` falls from the fourth edge and a response
  counts as queued at the other pair up to the second edge;
* a pair's ``lnkXX_flush_req`` stays high, and the pair closed, until every
  response of a snoop that its reset closed and that is queued at a link of
  the other pair has left, which that link's ``lN_snp_rsp_ready`` decides;
* a register reset keeps the CONTROL value in use until its own reset values
  arrive on the core side, and a CONTROL write whose access phase has ended
  is carried over even when ``apb_rst_n`` falls right after it.

It is an ECO on both routed 1.5 layouts, and each has its own sign-off
configuration:

.. table:: Configurations of release 1.6

   =================  ===================================  ==========  =====================  ==========================
   Configuration      Parent layout                        Period of   LEF and timing models  GDS, netlist, SPEF and
                                                           core_clk                           constraints
   =================  ===================================  ==========  =====================  ==========================
   ``pau_eco3``       1.5 at 900 MHz (``pau_eco2``)        1.111 ns    ``views/eco3/``        ``build/eco3/views/``
   ``pau_1ghz_eco3``  1.5 grade (``pau_1ghz_eco2``)        1.000 ns    ``views/1ghz_eco3/``   ``build/grade_eco3/views/``
   =================  ===================================  ==========  =====================  ==========================

The edit adds eight flops on each layout (the flush hold of each pair, its
two-flop synchronizer to the pair's link clock, and a two-flop ``pclk`` copy
of the core reset), makes the two synchronizers of the core side's pair
resets sample the assertion too, and changes no port, pin or macro. The outline, the pins with their shapes,
layers and order, the supply straps and the LEF abstract are those of the
parent, and the LEF differs from the parent's only in its title line. The
clock trees keep their buffers, and each new flop takes a leaf of the tree
that clocks its neighbours. Balance ``pau_eco3`` to the table of
`Port budgets`_ and ``pau_1ghz_eco3`` to the grade's table under
`Release 1.3: the 1.0 GHz grade`_.

.. table:: Figures of release 1.6 (sign-off, ECO stage and project checks of run r18)

   ==========================================  ======================  ======================
   Figure                                      ``pau_eco3``            ``pau_1ghz_eco3``
   ==========================================  ======================  ======================
   Cells added / removed by the edit           122 / 34                132 / 21
   Cells added by the ECO stage's repair       23                      15
   Worst setup, func at SS (ps)                +26.9                   +28.2
   Worst hold at FF, func / shift (ps)         +7.0 / +6.5             +8.2 / +7.6
   ``core_clk`` skew, func at SS (ps)          56.8                    40.4
   Power at TT on the workload (mW)            119.5                   127.9
   Static drop, VDD / VSS                      1.91% / 1.44%           1.78% / 1.54%
   ==========================================  ======================  ======================

Known fault of release 1.6
--------------------------

Release 1.6 keeps the CONTROL toggle and send word through a register reset,
but the registers that decide a transfer (the settle count, the pending
send, the acknowledge synchronizer, the ready register and CONTROL) take
the reset at once, at no fixed time against ``pclk``. When ``apb_rst_n``
falls within a few tens of ps before a ``pclk`` edge while no transfer is
running, some of them can take it at that edge and the settle count only at
the next, and the handshake then sends the reset values at the second
``pclk`` edge of the reset. You would see requests steered by the reset
values (every link enabled, ``hash_sel`` 0) from about 20 ns after the
assertion, while the interface allows that only from the reset's
write-equivalent, two ``pclk`` cycles after ``apb_pready`` rises. No
simulation without delays shows it. Release 1.7 removes it.

Release 1.7: the CONTROL handshake fix
--------------------------------------

Release 1.7 gives the register side a copy of the register reset that
asserts at a ``pclk`` edge (``plan.rst``, Resets and Reset fixes). You see
one change at the ports, stated in ``interface.rst``: the registers take a
register reset at the 3rd or 4th ``pclk`` edge after ``apb_rst_n`` falls,
so a CONTROL write that you start at the 1st or 2nd edge after the fall can
still reach the core side before the reset values. ``apb_pready`` still
falls at once, and its rise after the reset is unchanged.

It is an ECO on both routed 1.6 layouts, and each has its own sign-off
configuration:

.. table:: Configurations of release 1.7

   =================  ===================================  ==========  =====================  ==========================
   Configuration      Parent layout                        Period of   LEF and timing models  GDS, netlist, SPEF and
                                                           core_clk                           constraints
   =================  ===================================  ==========  =====================  ==========================
   ``pau_eco4``       1.6 at 900 MHz (``pau_eco3``)        1.111 ns    ``views/eco4/``        ``build/eco4/views/``
   ``pau_1ghz_eco4``  1.6 grade (``pau_1ghz_eco3``)        1.000 ns    ``views/1ghz_eco4/``   ``build/grade_eco4/views/``
   =================  ===================================  ==========  =====================  ==========================

The edit adds two flops on each layout (the sampling synchronizer of the
register reset, clocked from the ``pclk`` net of the register reset's
synchronizer), gives the register side's next-state logic the new reset,
and changes no port, pin or macro. The outline, the pins, the supply straps
and the LEF abstract are those of the parent, the LEF differing only in its
title line, and the clock trees keep their buffers. Balance ``pau_eco4`` to the table of `Port budgets`_ and
``pau_1ghz_eco4`` to the grade's table under `Release 1.3: the 1.0 GHz
grade`_.

.. table:: Figures of release 1.7 (sign-off record runs, ECO stage and project checks; layouts rebuilt in run r19)

   ==========================================  ======================  ======================
   Figure                                      ``pau_eco4``            ``pau_1ghz_eco4``
   ==========================================  ======================  ======================
   Cells added / removed by the edit           42 / 58                 50 / 69
   Cells added by the ECO stage's repair       13                      10
   Worst setup, func at SS (ps)                +26.8                   +28.2
   Worst hold at FF, func / shift (ps)         +7.0 / +1.0             +8.2 / +2.0
   ``pclk`` skew, func at SS (ps)              30.7                    24.5
   Power at TT on the workload (mW)            119.5                   127.9
   Static drop, VDD / VSS                      1.91% / 1.44%           1.78% / 1.54%
   ==========================================  ======================  ======================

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
