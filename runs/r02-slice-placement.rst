r02 and r03: slice placement
============================

The slice floorplan derived its outline from the synthesized area: 5,172 um2
of cells and 24 macros of 1,404.5 um2 at 63% give 203.04 x 304.56 um at 2:3.
Eight macro columns in four engine pairs leave four channels of 12.31 um and
a front strip of 20 um. Placement reached 65.4% utilization with the scan
flops and the eight stitched chains of 1,073 or 1,074 flops.

r02 placed without timing repair: WNS +25.7 ps, all of the worst paths in the
compare cycle (``ladder_q`` to ``keep_q`` and ``take_upper_q``). An earlier
netlist had missed the same cycle by 85 ps, partly because the scan flop's
69 ps setup replaces the plain flop's after synthesis.

r03 added setup repair on the placed wires before the clock tree. The worst
path is still in the compare cycle::

  g_group[0].u_group.u_bid.ladder_q[263] -> take_new_q[7]    slack 49.5 ps
  g_group[0].u_group.u_bid.price_q[2][5] -> take_new_q[9]    slack 53.2 ps

============ ======= =======
figure       r02     r03
============ ======= =======
WNS (ps)     +25.7   +49.5
TNS (ns)     0.0     0.0
hold (ps)    +13.0   +13.1
============ ======= =======

The layout picture of r03 is doc/images/obb_slice_placed.png, made by the
placement stage's picture step.
