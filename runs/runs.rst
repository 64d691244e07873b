Layout runs
===========

Each row is one layout run of the full design. Slack is the worst of all
clocks at SS (setup) and FF (hold) unless the row says otherwise, in ps.
Overflow is the global router's count of gcell edges over capacity. DRC is
the router's violation count after detailed routing. Area is the standard-cell
area without the 20 macros (5,243 um2), fill and taps. A record of each run
is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, flow
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area um2
   * - ``r01_first_placement``
     - depth 4, commit 03337b8 flow
     - placement
     - +57.9 (flow, SS)
     - 0
     - +24 (flow, SS)
     - 104
     - not routed
     - 75,107
     - not recorded
   * - ``r02_route_trial``
     - depth 3, flow of 03337b8 with trial trees
     - routing
     - +65.6 (flow)
     - 0
     - +17.8 (flow)
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - ``r03_hold_scenes``
     - RTL of 0e51289, flow before 5c57e78
     - GDS, sign-off subset
     - +21.8 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 205 (placement estimate)
     - 0
     - 85,326
     - 11,967
   * - ``r04_full_signoff``
     - RTL of 7b48c1c, flow of 5c57e78
     - GDS, whole sign-off
     - +44.4 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 205 (placement estimate)
     - 0
     - 82,843
     - 11,849
   * - ``r05_signoff_record``
     - layout of r04, configuration of b951e4d
     - whole sign-off, SIGNOFF PASS
     - +44.4 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 205 (placement estimate)
     - 0
     - 82,843
     - 11,849
   * - ``r06_clean_checkout``
     - RTL of ad91d96, flow of ea54652 (balanced scan_clk feed)
     - GDS, ``make signoff`` from a clean clone; SIGNOFF FAIL on a name clash
     - +20.4 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 168 (placement estimate)
     - 0
     - 81,325
     - 11,725
   * - ``r07_clean_signoff``
     - RTL of ad91d96, flow of 7b997c9, bench of 9fa069e
     - GDS, ``make signoff`` from a clean clone; SIGNOFF PASS
     - +20.4 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 168 (placement estimate)
     - 0
     - 81,325
     - 11,725
   * - ``r08_release``
     - RTL of b6c7642, flow and views of f05a692
     - GDS, ``make signoff`` and ``--release`` from a clean clone; SIGNOFF
       PASS, release 1.0
     - +48.8 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 326 (placement estimate)
     - 0
     - 79,546
     - 11,535
   * - ``r09_first_gated_layout``
     - RTL of 16fa83a (release 1.1 freeze), flow and views of 3c4d88e
     - GDS, ``make signoff`` from a clean clone; SIGNOFF FAIL on the
       routing check at one register-file pin and on the record
     - +77.9 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 250 (placement estimate)
     - 0 (router), 3 (sign-off check)
     - 60,736
     - 10,648
   * - ``r11_release_candidate`` (r10)
     - RTL of 16fa83a, flow and views of acb6536 (gates split per 12,
       sized and kept single-height; rule check in the ECO stage)
     - GDS, ``make signoff`` from a clean clone; r10 SIGNOFF FAIL on the
       record alone (r08's figures in ``runs/signoff.csv``)
     - +57.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 250 (placement estimate)
     - 0
     - 58,993
     - 10,221
   * - ``r11_release_candidate``
     - the same design and flow, commit 56eacd2 with r10's figures recorded
     - GDS, ``make signoff`` from a clean clone; SIGNOFF OPEN, only the die-area goal open
     - +57.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 250 (placement estimate)
     - 0
     - 58,993
     - 10,221
   * - ``r12_release``
     - release 1.1: the design and flow of r11, commit 09d6d6b, under the
       renewed limits (die-area window, register files at their views' power)
     - GDS, ``make signoff`` from a clean clone; SIGNOFF PASS; final DEF
       identical to r11's
     - +57.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 250 (placement estimate)
     - 0
     - 58,993
     - 10,221
   * - ``r13_eco1``
     - release 1.2: commit 8ecea53, the 1.1 layout of r12 and the ECO of the
       2 MB page fold on it (``eco/``)
     - GDS of both, ``make signoff`` from a clean clone; SIGNOFF PASS on
       ``pau`` and ``pau_eco1``; 1.1 DEF identical to r12's
     - +26.8 (sign-off, ECO)
     - 0
     - +6.8 (sign-off, ECO)
     - not rerun (ECO)
     - 0
     - 59,043
     - 10,228
   * - ``r14_grade_timing``
     - the r13 layouts of 1.1 and 1.2 timed with ``core_clk`` at 1.000 ns
     - timing only, on the sign-off parasitics of r13
     - -54.9 (1.1), -85.1 (1.2), sign-off timer
     - -9,943 (1.1), -10,136 (1.2) over 470 endpoints each
     - not timed
     - as r13
     - as r13
     - as r13
     - as r13
   * - ``r15_grade_release``
     - release 1.3: commit 34c0d1a, 1.1, the 1.2 ECO and the 1.0 GHz grade
       (``grade/``, synthesis at 1.0 ns)
     - GDS of all three, ``make signoff`` from a clean clone; SIGNOFF PASS
       on ``pau``, ``pau_eco1`` and ``pau_1ghz``; 1.1 and 1.2 DEF identical
       to r13's
     - +30.0 (sign-off, grade, 1.0 GHz)
     - 0
     - +6.9 (sign-off, grade)
     - 208 (placement estimate, grade)
     - 0
     - 56,676
     - 10,146
   * - ``r16_bench_release``
     - release 1.4: commit 88223e7, the layouts of 1.1, 1.2 and 1.3 with the
       stronger bench
     - GDS of all three, ``make signoff`` with the release bars from a clean
       clone; DEF files identical to r13's and r15's
     - as r13 and r15
     - 0
     - as r13 and r15
     - as r13 and r15
     - 0
     - as r13 and r15
     - as r13 and r15
   * - ``r17_rebind_release``
     - release 1.5: commit 85f2d6c, the rebind fix as an ECO on the routed
       1.2 layout (``pau_eco2``) and on the routed grade
       (``pau_1ghz_eco2``)
     - GDS of all five configurations, ``make signoff`` from a clean clone
       with the release bars on the two of 1.5; parents' DEF files identical
       to r13's and r15's
     - +26.9 (``pau_eco2``), +30.1 (``pau_1ghz_eco2``), sign-off
     - 0
     - +7.1, +6.9 (sign-off, func FF)
     - as the parents (no global route of the whole)
     - 0
     - 59,044 and 56,676 placed
     - 10,227.8 and 10,145.6
   * - ``r18_reset_release``
     - release 1.6: commit a708bd7, the reset fixes as ECOs on the routed
       1.5 layouts at 900 MHz (``pau_eco3``) and of the grade
       (``pau_1ghz_eco3``)
     - final DEF of all seven configurations and GDS of the two of 1.6,
       ``make signoff`` from a clean clone
       with the release bars on the two of 1.6; the five parents' DEF files
       identical to r13's, r15's and r17's
     - +26.9 (``pau_eco3``), +28.2 (``pau_1ghz_eco3``), sign-off
     - 0
     - +7.0, +8.2 (sign-off, func FF)
     - as the parents (no global route of the whole)
     - 0
     - 59,155 and 56,802 placed
     - 10,240.9 and 10,159.8
   * - ``r19_control_release``
     - release 1.7: commit 926b562, the CONTROL handshake fix as ECOs on the
       routed 1.6 layouts at 900 MHz (``pau_eco4``) and of the grade
       (``pau_1ghz_eco4``)
     - final DEF of all nine configurations and GDS of the two of 1.7,
       built from an empty folder in a clean clone, then ``make signoff``
       with the release bars on the two of 1.7; the seven parents' DEF files
       identical to the record
     - +26.8 (``pau_eco4``), +28.2 (``pau_1ghz_eco4``), sign-off
     - 0
     - +7.0, +8.2 (sign-off, func FF)
     - as the parents (no global route of the whole)
     - 0
     - 59,152 and 56,793 placed
     - 10,241.6 and 10,159.9
   * - ``r20_release_targets``
     - release 1.7 rebuilt at commit b3b48d0, whose make rules keep the 1.7
       finish settings to the 1.7 layouts
     - final DEF of all nine configurations built from an empty folder in a
       clean clone by ``make eco4-final``, ``grade-final`` and
       ``grade_eco4-final``, all identical to the record; then ``make
       signoff`` with the release bars on the two of 1.7
     - +26.8 (``pau_eco4``), +28.2 (``pau_1ghz_eco4``), sign-off
     - 0
     - +7.0, +8.2 (sign-off, func FF)
     - as the parents (no global route of the whole)
     - 0
     - 59,152 and 56,793 placed
     - 10,241.6 and 10,159.9
