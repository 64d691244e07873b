r14: the 900 MHz layouts timed at 1.0 GHz
==========================================

The routed layouts of release 1.1 and release 1.2, as r13 built them, were
timed against the 1.0 GHz grade's constraints (``grade/pau_func.sdc``:
core_clk at 1,000 ps, every other clock, budget, uncertainty and exception as
in ``flow/pau_func.sdc``). Each was read with the sign-off parasitics of r13 at
SS, in the functional mode, so the figures are those of the sign-off timer
with a shorter core period. Every endpoint below +111 ps was reported
(``scripts/path_table.tcl`` with ``PATHS_SLACK_MAX=111``), one path an
endpoint, and classed by ``scripts/path_classes.py``. The full list of classes
by register bank is ``runs/r14_classes.txt``.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst setup at 1.0 GHz (ps)
     - Total negative slack (ps)
     - Endpoints below +111 ps
     - Below 0 ps
     - Classes (banks)
     - Classes (units)
   * - 1.1 (r13, ``build/pnr``)
     - -54.9
     - -9,943
     - 1,111
     - 470
     - 123
     - 26
   * - 1.2 (r13, ``build/eco/pnr``)
     - -85.1
     - -10,136
     - 1,133
     - 470
     - 131
     - 32

The misses match the plan's estimate from the 900 MHz slack (+57.0 and
+26.8 ps less 111 ps). Both layouts launch from clock arrivals of 245 to
302 ps and spend 930 to 980 ps in 19 to 27 cells on the worst path of each
main class, so the misses are logic depth at the block's flavour mix and not
wire or clock.

Classes by unit
---------------

Each row is one pair of units (start -> end) on the 1.2 layout. The worst
path's cell count and its RVT, LVT and SLVT cells are given. Rows with no
endpoint below 0 ps are left out (18 classes, 109 endpoints).

.. list-table::
   :header-rows: 1

   * - Class (start -> end)
     - Endpoints
     - Below 0
     - Worst (ps)
     - Cells R/L/SL
     - Path
   * - ``u_intake`` -> ``u_conflict``
     - 8
     - 7
     - -85.1
     - 19: 12/6/1
     - link choice behind the 2 MB fold (``c2_link``, ``wb_push_link``)
   * - ``u_rsp_path`` -> ``u_rsp_path``
     - 375
     - 133
     - -54.9
     - 25: 5/12/8
     - sequence compare from ``present_seq`` and ``read_row``
   * - ``u_reqq_l*`` -> ``u_snoop``
     - 179
     - 142
     - -49.4
     - 27: 7/14/6
     - snoop queue entry choice behind a request FIFO pointer
   * - ``u_snoop`` -> ``u_snoop``
     - 242
     - 109
     - -47.8
     - 20: 14/6/0
     - context state to the T1 stage and ``snp_addr``
   * - port ``wb_valid`` -> ``u_wb_path``
     - 13
     - 5
     - -40.3
     - 13: 7/5/1
     - write-back input to ``line_room``
   * - ``u_snpq_l*`` -> ``u_snoop``
     - 142
     - 35
     - -38.1
     - 22: 7/14/1
     - snoop FIFO read pointer to ``l0_line``
   * - ``u_order`` -> ``u_intake``
     - 4
     - 3
     - -33.6
     - 20: 10/9/1
     - C3 line to the intake read pointer
   * - ``u_rsp_path`` -> ``u_snoop``
     - 26
     - 11
     - -31.7
     - 21: 16/5/0
     - release line to the context state
   * - ``u_reqq_l*`` -> ``u_srspq_l*``
     - 24
     - 16
     - -28.5
     - 18: 5/8/5
     - clock-gate enables of the snoop response FIFO words
   * - ``u_srspq_l*`` -> ``u_snoop``
     - 3
     - 3
     - -27.3
     - 15: 11/4/0
     - snoop response FIFO to the snoop pipeline
   * - ``u_rsp_path`` -> ``u_rob_l*``
     - 6
     - 4
     - -21.8
     - 21: 7/7/7
     - register-file write address and enable
   * - port ``rsp_ready`` -> ``u_rob_l*``
     - 2
     - 2
     - -16.3
     - 9: 4/5/0
     - response ready to the register-file read

The 1.1 layout has the same classes and counts but for the first, which is
8 endpoints, 7 below 0, worst -46.6 ps (20 cells, 10/10/0) without the
fold, and the port ``rsp_ready`` rows at -14.0 and -10.2 ps.

Worst port path of each edge
----------------------------

From ``scripts/port_paths.tcl`` on the same timing (clock and reset ports
left out; the resets reach only the synchronizers under their own bound).

.. list-table::
   :header-rows: 1

   * - Edge
     - Direction
     - 1.1 layout (ps)
     - 1.2 layout (ps)
     - Path (1.2)
   * - south, core_clk
     - input
     - -38.0
     - -40.3
     - ``wb_valid`` -> ``u_wb_path.line_room[0]``
   * - south, core_clk
     - output
     - +84.6
     - +3.6
     - ``u_reset_sync_core`` second stage -> ``snp_valid``
   * - west, lnk01_clk
     - input
     - +101.2
     - +101.2
     - ``l1_txd_ready`` -> ``u_egress_l1.headers_waiting[5]``
   * - west, lnk01_clk
     - output
     - +212.7
     - +212.7
     - ``u_reset_sync_lnk01_port`` second stage -> ``l0_rx_ready``
   * - east, lnk23_clk
     - input
     - +82.1
     - +82.1
     - ``l2_txd_ready`` -> ``u_egress_l2.headers_waiting[3]``
   * - east, lnk23_clk
     - output
     - +165.0
     - +165.0
     - ``u_reset_sync_lnk23_port`` second stage -> ``l2_snp_rsp_valid``
   * - north, pclk
     - input
     - +4,423.4
     - +4,366.5
     - ``apb_paddr[3]`` -> ``u_regs.control_hash``
   * - north, pclk
     - output
     - +4,581.2
     - +4,509.3
     - ``u_reset_sync_apb`` second stage -> ``apb_pready``

Only the core edge loses time: its budget of 400 ps now leaves 600 ps inside
the block instead of 711. The link edges keep their own clocks and do not
change.

Fixes read from the paths
-------------------------

* Logic depth. Every main class runs 19 to 27 cells, of which 40 to 70% are
  RVT, and synthesis mapped them for 1,111 ps. The fix is a synthesis at
  1,000 ps, which rebuilds the fold, the compares and the entry choice for the
  shorter period, and the repair of the layout stages at 1,000 ps, which
  swaps the rest to LVT and SLVT within the 28% SLVT bar.
* The fold. The fold was edited into the 1.1 layout as a separate level in
  front of the old link choice, which is why 1.2 loses 38 ps against 1.1 on
  that class. A synthesis of the patched RTL merges it into the choice.
* Registers. Launch flops are RVT scan flops with 105 ps from clock to QN at
  SS. LVT registers are the next step for a class that the two fixes above
  leave short.
* Useful skew is not used. The classes start and end in banks of one tree
  (``present_seq`` launches and captures in one bank), and the core tree
  already spreads 36 to 40 ps of the 80 ps skew target.
* Ports. ``wb_valid`` to ``line_room`` is 13 cells behind the 400 ps budget.
  Synthesis at 1,000 ps and the repair serve it as they serve the register
  classes; placement keeps the write-back logic at the south edge.

What was not done
-----------------

Hold was not classed: the grade's hold paths are those of a new layout, and
r14 times only the old ones. Shift mode was not timed at 1.0 GHz, because its
clock (scan_clk, 10 ns) does not change.

Commands
--------

::

    FUNC_SDC=grade/pau_func.sdc PATHS_ODB=<r13>/pnr/final.odb \
      PATHS_SPEF=<r13>/signoff/full/parasitics/SS.spef PATHS_REPORT=base_setup.rpt \
      PATHS_COUNT=100000 PATHS_SLACK_MAX=111 <router> scripts/path_table.tcl
    python3 scripts/path_classes.py base_setup.rpt --units
    FUNC_SDC=grade/pau_func.sdc PORTS_ODB=<r13>/pnr/final.odb \
      PORTS_SPEF=<r13>/signoff/full/parasitics/SS.spef PORTS_REPORT=base_ports.txt \
      <router> scripts/port_paths.tcl

and the same on ``<r13>/eco/pnr/final.odb`` with ``<r13>/signoff/eco1``.
