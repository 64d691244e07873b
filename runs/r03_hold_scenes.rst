r03: repair at the fast corner and the first sign-off subset
============================================================

The flow was given the fast corner as a hold scene in both modes, the port
buffers and the clock and reset cells were kept from repair, and the scan
enable and scan mode nets were buffered. The layout was taken to GDS and
the sign-off command was run on its layout and timing checks.

=========================  ===========================
Item                       Result
=========================  ===========================
Final cells                85,326
Hold buffers               10,177 (7.04% of cell area)
Flow's routed WNS          +18.3 ps, hold +10.6 ps
Sign-off setup, SS         +21.8 ps (func), +522.8 ps (shift)
Sign-off hold              +10.0 ps (FF), +18.1 ps (TT), +29.7 ps (SS)
placement, macros, grid    pass
routing, slack, electrical pass
drc, lvs, corners          pass
parasitics                 fail: 17 nets named as instances
clocks                     fail: TT slew 138 ps on 224 pins, core port skew 75.6 ps
sdc                        fail: scan_in had a functional input delay
=========================  ===========================

The parasitics fault came from the scan stitch, which gave the scan enable
root and the scan output gates nets of their own instance names; they were
renamed. The clock slew came from a leaf BUFx4 that still drove the clock
pins of a snoop-copy macro. The clock script now drives the leaves that
carry macro clock pins from the root buffer, after which no clock pin was
over 60 ps at TT. The locked limits give scan_in no functional budget, so
the functional constraints now hold it at 0, with scan_en at 0 deselecting
every scan input. Power and IR drop with the feed points on the M9 straps
passed at 2.47%.
