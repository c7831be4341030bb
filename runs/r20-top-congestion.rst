r20: top congestion at global route
===================================

The lookup channel between the directory columns is 34.9 um wide and 333 um
long, and it holds most of the top's cells at a placement density of 0.9. It
was the expected routing risk of the r05 placement, so the placed top was
routed globally on M2 to M7 before any floorplan change was considered.

The first routes overflowed by about 129,000 tracks, nearly all of them in
the channel. The router's congestion rounds removed all of it in four
rounds::

  Overflow of the first routes: 129240 tracks on 25165 gcell edges
  Overflow: 691 tracks on 675 gcell edges
  Overflow: 146 tracks on 144 gcell edges
  Overflow: 16 tracks on 16 gcell edges
  Overflow: 1 tracks on 1 gcell edges
  Tightest area (238.3, 202.9) (240.5, 205.2) um: 119% of what detailed
  routing can fill; 2.9% of the die is above 100%.

The crowded places of a routability check, binned in 20 x 40 um windows,
lie along the whole channel from y = 40 to 373 um, with 100 to 235 markers a
window and no window far above the rest. The address pins of the four ways
near y = 200 um are not a hot spot of their own. The only other crowded
strip is the row of output port registers along the south edge. The check
foresaw about 3,900 violations after the first detailed routing pass, which
is a normal start for a die of 72,000 nets.

The channel was therefore left as placed: no lower density, blockage or move
of logic to the empty spine north of the directory. Detailed routing of the
placement after the clock tree (r22) confirmed it, going from 35,128
violations in the first pass to none.

============================== ============ =====================
figure                         r05 placed   r22 after the tree
============================== ============ =====================
overflow of the first routes   129,240      107,495
overflow after the rounds      0            0
rounds to no overflow          4            5
die above 100% of DR capacity  2.9%         2.9%
wire length (um)               1,478,248    1,497,979
============================== ============ =====================

The congestion figures come from the router's own estimate of what detailed
routing can fill. No picture of the congestion map was made: the layout
viewer cannot read the router's database, and the binned marker counts above
stand in for it.
