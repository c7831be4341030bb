Oshun-OBB integration
=====================

``obb_top`` is delivered as one hard block of 486.00 x 656.64 um that holds
four placements of the hardened slice ``obb_slice``. Every signal pin of the
top is on its south edge, where the feed decoders abut and the trading engine
and the AXI4-Lite master connect. The slice is closed once, against one
constraint set, and the top is closed on the slice's abstract and timing
models.

Hand-off views
--------------

``make handoff`` builds the hand-off views from the routed layouts of both
levels into ``build/handoff/``. It depends on the layout targets, so on a
clean checkout it runs the whole flow first.

=================== ============================================ ================================
view                files                                        made from
=================== ============================================ ================================
slice GDS           ``obb_slice/obb_slice.gds``                  final slice layout
slice abstract      ``obb_slice/obb_slice.lef``                  final slice database
slice timing models ``obb_slice/obb_slice_{ss,tt,ff}.lib``       final slice database and its
                                                                 extraction, one corner each
slice netlist       ``obb_slice/obb_slice.v``                    final slice database, without
                                                                 fillers and taps
slice parasitics    ``obb_slice/obb_slice_{ss,tt,ff}.spef``      the final stage's extraction
slice constraints   ``obb_slice/obb_slice.{func,shift}.sdc``     mode files with the port budgets
                                                                 inlined
top GDS             ``obb_top/obb_top.gds``                      final top layout with the slice
                                                                 GDS merged in all four places
top netlist         ``obb_top/obb_top.v``                        final top database
top parasitics      ``obb_top/obb_top_{ss,tt,ff}.spef``          the final stage's extraction
top constraints     ``obb_top/obb_top.{func,shift}.sdc``         mode files
pin order           ``pin_order.rst``                            both final DEF files
=================== ============================================ ================================

The kit has one set of extraction rules, so the SPEF files of the three
corners of one level are the same extraction under three names. The
project's mode files reach the mean clock arrival through a procedure of the
sign-off command. The hand-off copies name instead the register clock pin
that has the mean arrival in the routed layout, so they read without that
procedure and hold only for the layouts they were made from.
``MANIFEST.txt`` lists every view with its checksum, its sources, their
modification times and the commit of the checkout. ``README.txt`` in the
same folder repeats the two rules above.

``make handoff`` was run on r73's layouts in a clean checkout of commit
1fd431a whose flow had rebuilt both levels file for file, on 2026-12-27 from
03:40 to 03:44 UTC. It extracted the slice's DEF again with the kit's via resistance
and wrote 19 views, listed with their checksums in
``build/handoff/MANIFEST.txt`` ("uncommitted changes: none"). The top's
sign-off of r73 reads the slice's abstract, timing models and GDS from the
same flow, which is their use test.

Placements
----------

The slices stand in two columns beside the central spine, the south pair
above the south band and the north pair above a channel. The slice has its
pins on its own west edge, so the west pair is placed mirrored to face the
spine. The figures are from ``build/obb_top/logs/1_floorplan.log`` of
r69, commit 74e4c2c (2026-12-26 11:59).

============== ====== ==================== =========== ===================
instance       number origin (um)          orientation pin edge at x (um)
============== ====== ==================== =========== ===================
``u_slice_sw`` 0      (0.000, 41.040)      MY          203.04, east side
``u_slice_se`` 1      (282.960, 41.040)    R0          282.96, west side
``u_slice_nw`` 2      (0.000, 352.080)     MY          203.04, east side
``u_slice_ne`` 3      (282.960, 352.080)   R0          282.96, west side
============== ====== ==================== =========== ===================

The spine is 79.92 um wide, from x = 203.04 to 282.96 um, and the south band
is 41.04 um high. The channel between the south and north slices is 6.48 um,
against at most 12 um. Slice origins lie on a 2.16 um grid in y, the least
multiple of the 0.27 um row and the 0.048 um M4 pitch, so the slice rows and
M4 pins fall on the top's rows and tracks. In x they lie on a 0.432 um grid,
the least multiple of the site and the M3 and M5 pitches. Mirrored or not,
every placement keeps the south to north order of the slice pins. *Pin
order* tabulates both edges bus by bus and explains where the slice leaves
the frozen bit order.

Slice abstract
--------------

The figures are read from ``build/obb_slice/views/obb_slice.lef`` of r69,
commit 74e4c2c (2026-12-26 10:56).

============= ===============================================================
item          abstract
============= ===============================================================
size          203.04 x 304.56 um, class BLOCK, origin at the south west corner
signal pins   454 on the west edge (x = 0), on M4, 0.084 x 0.024 um each,
              from y = 1.98 um (``in_data[0]``) to y = 302.56 um
              (``scan_out[7]``), with ``clk`` at y = 152.27 um
supply pins   ``VDD`` and ``VSS``, 57 straps each on M6, 0.288 um wide and
              as long as the slice is wide, at a 5.4 um pitch, the first
              ``VSS`` strap centred at y = 0.513 um and the first ``VDD``
              strap at y = 0.897 um
blockages     M1 to M6 and the threshold implant layers over the whole outline
============= ===============================================================

The abstract also gives the supplies as M1 and M2 pin shapes of 0.018 um
where the cell rails meet the east and west edges. The top joins the slice on
the M6 straps only.

Layers
------

============= ============ ============ ====== ==============================
level         signals      clock        pins   supply
============= ============ ============ ====== ==============================
``obb_slice`` M2 to M6     M4 to M6     M4     M1 and M2 rails, M5 and M6
                                               straps
``obb_top``   M2 to M7     M4 to M7     M5     M1 and M2 rails, M5 to M9
                                               straps
============= ============ ============ ====== ==============================

These are the routing layers of each level's flow settings, and M6 and M7 are
the top routing layers of the two levels' sign-off limits. The top routes
over a slice on M7 only, since the abstract blocks M1 to M6. M8 and M9 carry
the top's supply mesh over the whole die, so no chip signal routes over the
block.

Power
-----

The top's grid has M7 straps of 0.544 um at a 10.8 um pitch over the spine
and the channels, and M8 and M9 straps of 1.6 um at a 21.6 um pitch over the
whole die. Over each slice the M7 straps are the slice's own: twenty
``VSS``/``VDD`` pairs at a 10.608 um pitch, the first ``VSS`` strap 0.35 um
inside one side edge and the last ``VDD`` strap 0.35 um inside the other, so
that both nets run within 1.2 um of both side edges. They meet the slice's M6
straps and join them to the M8 and M9 mesh, so they are the slice's only
supply path. The slice's abstract gives each M6 strap a pin shape at both
side edges as well as along its length, and the static drop analysis feeds
the slice's current in at those shapes; with the die-wide 10.8 um pitch the
nearest ``VSS`` strap lay 9.6 um inside the east slices' spine edge, and the
top's drop on ``VSS`` read 2.85% (r56). With the slice straps it reads 1.70%
on ``VDD`` and 1.50% on ``VSS`` (r58). The top's supply pins are its M9
straps, as the slice's are its M6 straps, and the chip's grid lands on them.
In ``build/obb_top/6_final.def`` of r69, commit 74e4c2c
(2026-12-26 12:13), ``VDD`` and ``VSS`` have 23 M9 straps each, 1.6 um wide
and as high as the die, at a 21.6 um pitch. The first ``VSS`` strap is
centred at x = 2.0 um and the first ``VDD`` strap at x = 5.2 um. The same
pins also have short shapes on M1, M2, M6, M7 and M8 where the rails and
straps meet the die edge.

The static IR drop limit is split between the levels because their drops
add. The shares are the limits of each level's sign-off configuration.

============= ================ ==========================================
level         static IR drop   macro power assumed
============= ================ ==========================================
``obb_slice`` 0.8%             5 mW per ``fakeram_256x128``, 24 per slice
``obb_top``   2.2%             4 mW per ``fakeram7_2048x39``, 4 in the top
together      3%
============= ================ ==========================================

The drop in the chip's own grid, up to the top's M9 straps, is not part of
these shares.

Clock
-----

``core_clk`` enters on ``clk`` at the south edge (x = 241.50 um). The trunk
runs up the middle of the spine on minimum-width wire, with repeaters at most
130 um apart. Three stages take it up the spine to a branch point at
y = 348.8 um, and on each branch a branch buffer and one repeater carry it to
a pair of slices. A leaf buffer beside each slice drives the slice's ``clk``
pin, which sits at the middle of its spine edge (y = 193.31 um for the south
pair and 504.35 um for the north pair). Inside each slice a tree of its own
runs from its ``clk`` pin to its registers and SRAMs. ``axi_clk`` is made in
the south band by the divider's clock gate and leaves on ``axi_clk_out``,
which clocks the AXI4-Lite master. The clocks, their modes and the divider
are given in *Oshun-OBB specification*, section Clocks.

The top's own registers are balanced against the middle of the slices'
register arrivals by buffers at the root of the top's register tree. The
clock tree stage strikes this balance on estimated wires. The ECO measures it
again on the extracted layout and adds buffers at the root of whichever side
is early, before any repair. In r69, commit 74e4c2c, the clock tree stage
placed seven of these buffers (``build/obb_top/logs/5_cts.log`` of
2026-12-26 12:01). The ECO then found the two sides 60.8 ps apart and added
two more, which left the mean of the top's registers 13.6 ps ahead of the
middle of the slices' registers (``build/obb_top/logs/6_2_eco.log`` of
2026-12-26 12:13). The ECO also gives the registers of the ingress buffer
behind the quote inputs that have setup to spare at their outputs and hold
to spare at their inputs one more clock buffer each clock net, and keeps
each within 31 ps of the mean arrival: in r69, all 3 such registers behind
2 buffers. These registers are
internal to the top and change none of its ports.

The router puts parts of the trunk's long vertical runs on M5 where the
spine's M7 is crowded, which brings the slice pins later than the clock tree
stage built for. After the ECO and the budget stage, the trunk stage
(``flow/obb_top/trunk.tcl``) therefore gives a buffer that every slice pin
passes and a buffer that every register of the top passes their SLVT cells,
as a pair whose moves of the balance cancel within 1 ps. In r73, commit
1fd431a, the pair is ``clock_trunk_2`` and ``clkbuf_1_0_0_clk``: the slice
pins come 9.3 ps earlier at SS and the top's registers 9.1 ps
(``build/obb_top/logs/6_4_trunk.log`` of 2026-12-27 02:15).

The figures below change with every rebuild of either level's clock tree.
They are those of r73, commit 1fd431a (the top of r69 with the cells of the
budget and trunk stages), read from the files
named at the dates given, and must be read again from the same files after
each rebuild. Arrivals are late arrivals at SS with the 5% derate and
extracted wires, counted from ``clk`` at the top and from the slice's ``clk``
pin in the slice. The 650 ps and 765 ps limits and the shares of the core
limit, 0.28 ns for the top's trunk up to a slice ``clk`` pin and 0.36 ns for
the slice's tree, are those of *Oshun-OBB specification*, section Clocks.

===================================== ============== ======== =============================================
figure                                value          limit    source
===================================== ============== ======== =============================================
trunk and branches                    x = 241.5 um,           ``build/obb_top/logs/5_cts.log`` of
                                      3 stages,               2026-12-26 21:05
                                      branch at
                                      y = 348.8 um,
                                      2 stages to
                                      each pair
``clk`` to a slice ``clk`` pin        357.9 to       280 ps   ``build/obb_top/reports/final_insertion.rpt``
                                      378.2 ps                of 2026-12-27 02:09
slice ``clk`` pin to its registers    299.8 to       360 ps   ``build/obb_slice/logs/6_final.log`` of
                                      348.7 ps,               2026-12-26 21:01
                                      mean 315.8 ps
slice ``clk`` pin to its SRAMs        290.7 to       360 ps   the same slice log
                                      333.3 ps
``clk`` to the top's ``core_clk``     604.7 to       650 ps   ``final_insertion.rpt`` as above
registers                             669.7 ps,
                                      mean 647.4 ps
``clk`` to the slice registers,       617.8 to       650 ps   ``final_insertion.rpt`` as above
through the slice timing models       704.5 ps
``clk`` to the ``axi_clk`` registers  604.7 to       765 ps   ``final_insertion.rpt`` as above
                                      607.8 ps
``clk`` to ``axi_clk_out``            603.2 ps                ``final_insertion.rpt`` as above
insertion and skew across both levels 704.5 ps,      650 ps,  ``final_insertion.rpt`` as above
                                      99.7 ps        120 ps
flat, ``clk`` to the latest slice     376.1 ps       280 ps   ``build/flat/summary.txt`` of
``clk`` pin (``u_slice_sw``)                                  2026-12-27 02:38
flat, latest ``core_clk`` register    719.1 ps       650 ps   the same flat summary
flat, ``core_clk`` skew over 57,759   102.9 ps       120 ps   the same flat summary
registers of both levels
flat, ``axi_clk`` insertion and skew  607.8 ps,      765 ps,  the same flat summary
                                      3.0 ps         120 ps
===================================== ============== ======== =============================================

The core insertion misses its limit. Flat timing of both levels puts the
latest ``core_clk`` register, a register of ``u_slice_sw``, 719.1 ps after
``clk``, 69.1 ps over the 650 ps limit. The trunk brings ``clk`` to the
latest slice ``clk`` pin at 376.1 ps, 96.1 ps over its share of 280 ps,
while the slice's tree stays within its share of 360 ps. The top's own
registers, which are balanced against the slices, reach 669.7 ps in the
top's final report and miss the limit too. The skew across both levels and
the ``axi_clk`` insertion are met. The flat insertion and the slice pin
arrival stand in the pending list of the sign-off configuration with these
figures.

The slice's own tree was timed with the slice's constraints and the top's
tree with the slice's timing models, so the two sources differ on where the
slice registers lie. ``cts_insertion.rpt`` in the same folder and the
slice's ``build/obb_slice/logs/5_cts.log`` (2026-12-26 21:04 and 20:54) give
each level's figures on the wires estimated at the clock tree stage. They
put the slice pins at 304.4 to 314.2 ps and the insertion at 639.8 ps at the
top, and the slice's registers at 314.3 to 353.2 ps. On the extracted layout,
before the trunk stage, the trunk reaches the north slices' pins 53.4 to
53.5 ps and the south slices' pins 82.6 to 82.8 ps later than it was
estimated, the most where the router put its long runs on M5 (r73).
``make figures-clock`` measures insertion and skew on the flat clock network
of both routed levels (*Own checks*). On the layouts of r73 it read
720.7 ps of insertion and 116.0 ps of skew over every register and SRAM
clock pin of both levels, and failed on the insertion
(``build/checks/figures/clock_top.log`` of 2026-12-27 02:35).

Port timing reference
~~~~~~~~~~~~~~~~~~~~~

Every port delay, at both levels, counts from the mean clock arrival at the
registers of its level. A slice port budget counts from the mean arrival at
that slice's registers, and a top port budget from the mean arrival at the
top's registers. The skew limit of 120 ps across both levels keeps every
slice's mean arrival close to that of the top registers that talk to it, so
one set of slice budgets holds in all four placements. Where the block is
timed with ideal clocks, the mean arrival must be added to every port delay.
The hand-off constraints carry it as a reference pin.

Port budgets
------------

The slice budgets were set once from the first flat timing with extracted
parasitics (*Slice port budgets*, section Rebudget) and are the same in all
four placements. A budget is the part of the 800 ps cycle that the top takes
outside the slice pin.

============================================================ ===== ================= =================
slice ports                                                  dir   ``func``          ``shift``
============================================================ ===== ================= =================
``rst_n``, ``in_valid``, ``in_clear``, ``in_marker``,        in    0 to 420 ps       0 to 420 ps
``in_row``, ``in_data``, ``out_hold``, ``clear``
``in_credit``, ``out_valid``, ``out_marker``, ``out_data``,  out   0 to 600 ps       0 to 600 ps
``clear_busy``
``scan_in``                                                  in    0 to 420 ps, no   0 to 2,000 ps
                                                                   setup check
``scan_out``                                                 out   0 to 600 ps, no   0 to 2,000 ps
                                                                   setup check
============================================================ ===== ================= =================

In ``shift`` the lane ports keep their functional budgets at the 5 ns shift
period. ``scan_en`` is held by case analysis, at 0 in ``func`` and at 1 in
``shift``. The budgets of the top's ports are those of *Oshun-OBB
specification*, section Top ports.

Resets
------

Both top resets are active low, asserted asynchronously and released
through two-stage synchronizers in their own domains. The south slices take
their ``rst_n`` from a register in the top, and the north slices through one
more register at their spine station, so the slice's ``rst_n`` is a
synchronous input with the lane budget and is driven only by the top. The
north slices enter and leave reset one edge after the south slices.

``qin*_ready`` falls asynchronously when ``rst_n`` asserts, so the feed
decoders must be reset by the same ``rst_n`` or take the ready through a
synchronizer.

============= ===================== ==================================================
reset         minimum length        effect
============= ===================== ==================================================
``rst_n``     8 ``core_clk``        Resets the core and the slices. The directory
              cycles                sweep (2,048 cycles) and the ladder clear follow
                                    before ``qin*_ready`` rises.
``aresetn``   4 ``axi_clk`` cycles  Resets the AXI slave only. Quotes keep flowing.
both          8 ``core_clk``        Both of the above. ``axi_clk`` stops briefly at
              cycles                the start and restarts in phase.
============= ===================== ==================================================

The behaviour of each reset and the first access after it are given in
*Oshun-OBB interface*, section Resets, the reset edge of each level in
*Oshun-OBB specification*, section Core reset, and the derivation of the
lengths in *Oshun-OBB specification*, section Minimum lengths.
``test_mode`` bypasses both synchronizers during scan.

Scan
----

Scan shifts at 200 MHz (``core_clk`` of 5.0 ns) with ``scan_en`` and
``test_mode`` high. The top's 36 chains run from ``scan_in[i]`` to
``scan_out[i]``. The slice chains pass straight from the top's pins to the
slice pins, with no top register on them.

========== ======================== ==========================================
top chains slice pins               length in flops
========== ======================== ==========================================
0 to 7     ``u_slice_sw`` 0 to 7    1,073 on slice chain 0, 1,074 on the rest
8 to 15    ``u_slice_se`` 0 to 7    as for ``u_slice_sw``
16 to 23   ``u_slice_nw`` 0 to 7    as for ``u_slice_sw``
24 to 31   ``u_slice_ne`` 0 to 7    as for ``u_slice_sw``
32 to 35   top registers            5,897 on each
========== ======================== ==========================================

The lengths are those that the scan stitching printed in r69, commit
74e4c2c, in ``build/obb_slice/logs/4_place.log`` of 2026-12-26 10:52 and
``build/obb_top/logs/4_place.log`` of 2026-12-26 12:00. The chains
are stitched by location in the layout flow after a first global placement.
In the slice, each ``scan_out`` pin is driven by a BUFx4 port buffer
(``scan_out_buffer_0`` to ``scan_out_buffer_7``) fixed on the row beside the
pin. The kit's scan flops have only an inverting output, so a chain with an
odd number of flops shifts out the complement of what it shifted in. The
SRAM macros are not on the chains.

Keep-outs
---------

============================== =================================================================
rule                           value
============================== =================================================================
channel between the south and  6.48 um as built, at most 12 um, with no rows and no cells in it,
north slices                   since row pieces under 10 um high are dropped
placement blockage             over each column of slices and its channel, reaching 0.54 um past
                               the slice edges into the spine and the south band
rows around slices and         cut back by 1.08 um
directory SRAMs
top signals over a slice       M7 only
M7 over a slice                the top's supply straps to the slice's M6 straps must stay
slice origin                   y on the 2.16 um grid, x on the 0.432 um grid
slice orientation              R0 or MY only, so that the pin edge faces the spine
============================== =================================================================

The values are those of the top's floorplan settings and floorplan script.
The layout figures in this document rest on the layouts of r69, commit
74e4c2c, and for the clock on r73, commit 1fd431a, whose top is r69's with
the cells of the budget and trunk stages; each section names its run. They
are not sign-off results. The hand-off
run and the drop figures name their own runs. Whether each level is
signed off is recorded in the README and in the run records.
