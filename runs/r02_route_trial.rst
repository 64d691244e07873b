r02: first routed trial and the clock-target miss
=================================================

The depth-3 RTL was taken through clock trees and routing with the flow of
commit 03337b8. The router finished with no violations.

=========================  ===========================
Item                       Result
=========================  ===========================
Routed WNS, func           core +65.6, lnk01 +162.8, lnk23 +113.7 ps
Hold                       at least +17.8 ps in both modes
Hold buffers               2,612
Router violations          0
=========================  ===========================

The project's clock check (``make check-clocks``) failed on this layout:

::

  func SS core_clk   skew  93.4 ps  insertion 372.7 ps   FAIL
  func SS lnk23_clk  skew  87.5 ps  insertion 354.8 ps   FAIL
  shift SS scan_clk  skew 184.9 ps  insertion 412.2 ps   FAIL

The cause was in the clock script: after the tree was built, each 25 fF
register-file clock pin was hung on the nearest register leaf net, so one
leaf BUFx4 took its flops from 245 to 371 ps with 209 ps of slew. The tree
builder's own skew report left these pins out. The clock script was changed
to give the macro clock pins their own leaves; run r03 shows the result.
