r51: cells that the flow adds to each level
============================================

``make netlist-census`` compares each level's synthesized netlist with its
final layout, cell by cell, by instance name. The final DEF gives every placed
cell with the taps and fillers, the final netlist gives the connections behind
each hold buffer, and the kit's LEF gives each cell's outline for the areas.
A synthesized cell is found again under its own name, with the same cell, a
scan flop in place of its flop, another size or Vt of the same function, or
not at all. A new cell is classed by the name prefix that the flow's stages
give their cells, which the census takes from this table:

=================================== ========================================= ==========================
class                               prefix or cell                            stage
=================================== ========================================= ==========================
tap cells, row end cells            ``TAP_TAPCELL_ROW_``, ``PHY_EDGE_ROW_``   floorplan
fillers (decaps are never placed)   ``FILLER_``                               final
tie cells                           ``TIEHI``, ``TIELO`` cells                placement
clock tree, tree builder            ``clkbuf_``                               clock tree
clock tree, scripted buffers        ``sram_clock_``, ``clock_``               clock tree scripts
hold buffers                        ``hold``                                  clock tree, routing, ECO
setup repair buffers                ``rebuffer``, ``split``                   placement to ECO
setup repair, rebuilt logic         ``remap``                                 placement to ECO
design repair buffers               ``load_slew``, ``max_length``,            placement to routing
                                    ``wire``, ``input``, ``output``
port buffers                        ``port_buffer``                           slice clock tree
=================================== ========================================= ==========================

A new cell that fits no class stops the census, so a new kind of repair gets
a class of its own before it can be counted.

Both levels were being rebuilt during this run, so the inputs were copied
first and the target was run on the copies, through its variables
``REPORT_SLICE``, ``REPORT_TOP`` and ``REPORT_DIR``. The reports
(``build/reports/netlist_census_obb_slice.txt`` and ``_obb_top.txt``) name
each input with its date and checksum:

======= ================================================== =================
level   build file                                         date (UTC)
======= ================================================== =================
slice   ``obb_slice/synth/obb_slice.v``                    2026-12-24 03:57
slice   ``obb_slice/6_final.def``, ``obb_slice/6_final.v`` 2026-12-24 03:59
top     ``obb_top/synth/obb_top.v``                        2026-12-24 00:39
top     ``obb_top/6_final.def``, ``obb_top/6_final.v``     2026-12-24 01:27
======= ================================================== =================

Census
------

Standard cells only. The 24 SRAMs of the slice and the 4 SRAMs and 4 slices
of the top are in both netlists unchanged. Areas are cell outlines in um2.

======================================== ======== ========== ========= ==========
class                                    slice    slice area top       top area
======================================== ======== ========== ========= ==========
synthesized cells                        34,193   5,207.95   58,918    11,131.10
unchanged                                18,616   0          20,489    0
scan flop swaps                          8,591    +647.64    23,586    +1,764.30
resized or other Vt                      5,872    +41.29     13,758    +59.69
removed, buffers and inverters           -498     -23.26     -218      -37.34
removed, other logic                     -615     -70.38     -867      -106.99
removed, tie cells                       -1       -0.04      0         0
added, hold buffers                      7,244    586.41     9,286     727.63
added, setup repair buffers              5,988    423.94     7,955     875.76
added, setup repair, rebuilt logic       745      83.92      1,417     172.10
added, clock tree, tree builder          1,025    392.06     2,323     943.73
added, clock tree, scripted buffers      24       5.60       24        7.23
added, design repair buffers             291      29.00      3,031     313.00
added, port buffers                      2        0.20       0         0
added, tie cells                         0        0          27        1.18
final, without physical cells            48,398   7,324.34   81,896    15,851.41
net change                               +14,205  +2,116.39  +22,978   +4,720.30
tap cells                                704      20.53      3,620     105.56
row end cells                            9,936    289.73     4,880     142.30
fillers                                  589,415  16,957.78  1,247,247 36,159.80
======================================== ======== ========== ========= ==========

The registers and clock gates come from synthesis at both levels (8,591 and
718 in the slice, 23,594 and 1,882 in the top) and the flow adds no clock
gate. Every flop of the slice becomes a scan flop. In the top, the 8
asynchronous flops of the reset synchronizers stay as they are.

Slice growth
------------

Run r10 recorded the slice growing from 33,652 synthesized cells to 48,885
and put it down to hold buffers. The current build grows from 34,193 to
48,398 cells, by 42%, and its area by 41%. The flow adds 15,319 cells and
removes 1,114:

* Hold buffers are the largest class, 7,244 cells (47% of those added) and
  586 um2.
* Setup repair adds 5,988 buffers and inverters and rebuilds 745 gates, in
  place of 615 synthesized gates and 498 buffers and inverters that it takes
  out. Together that is 44% of the added cells.
* The clock tree adds 1,025 buffers from the tree builder and 24 SRAM leaf
  buffers, 7% of the added cells but 398 um2, since they are BUFx12 to BUFx24.
* Design repair adds 291 buffers for slew and capacitance, and the clock tree
  stage 2 port buffers.
* The one tie cell of the synthesized slice held the clock gates' test
  enables low and is removed once they take ``scan_en``.

By area the largest single step is the scan swap, which keeps the count and
adds 648 um2 (31% of the growth), followed by hold buffers (28%), setup repair
(24% with the rebuilt logic, before the 94 um2 of the cells taken out) and the
clock tree (19%). Sizing and Vt swaps touch 5,872 cells but add only 41 um2.

The top grows in the same way, by 39% in cells and 42% in area. It carries
far more design repair (2,921 slew and capacitance buffers, 107 long-wire
buffers and 3 wire buffers), and 27 tie cells appear in the placement stage
at constant pins of the directory SRAMs and the reset synchronizers.

Hold buffers
------------

Each hold buffer is counted by the pins that its chain of buffers ends at,
the first of these kinds where a chain reaches several:

=================================== ======== ========
ends at                             slice    top
=================================== ======== ========
SRAM inputs                         2,181    63
scan inputs of registers            1,753    4,839
data inputs of registers            1,246    700
clock gate enables                  0        2
output ports                        79       113
other logic                         1,985    3,569
=================================== ======== ========

In the slice 30% of the hold buffers end straight at an SRAM input, which
needs 50 ps of hold. A buffer ahead of a gate counts as other logic even
where that gate feeds an SRAM, so the SRAMs' share may be higher, but this
run does not measure it. The scan chains take 24% of the slice's hold buffers
and 52% of the top's. They serve only the shift mode, in which a chain
joins a flop's output straight to the next flop's scan input.

Release layouts
---------------

``make netlist-census`` was run again on 2026-12-24 at 07:14 UTC on copies
of the layouts of the release run r54, commit 851fd50, through its variables
``REPORT_SLICE``, ``REPORT_TOP``, ``REPORT_SLICE_VIEWS`` and ``REPORT_DIR``.
The figures below are from its reports ``netlist_census_obb_slice.txt`` and
``netlist_census_obb_top.txt`` of 07:14. The copies keep the build files'
dates, and the reports list each input with its date and checksum:

======= ================================================== =================
level   build file of run r54                              date (UTC)
======= ================================================== =================
slice   ``obb_slice/synth/obb_slice.v``                    2026-12-24 06:51
slice   ``obb_slice/6_final.def``, ``obb_slice/6_final.v`` 2026-12-24 06:54
top     ``obb_top/synth/obb_top.v``                        2026-12-24 06:55
top     ``obb_top/6_final.def``, ``obb_top/6_final.v``     2026-12-24 07:03
top     ``obb_slice/views/obb_slice.lef``                  2026-12-24 06:55
======= ================================================== =================

======================================== ======== ========== ========= ==========
class                                    slice    slice area top       top area
======================================== ======== ========== ========= ==========
synthesized cells                        34,193   5,207.95   58,991    11,157.90
unchanged                                18,616   0          18,823    0
scan flop swaps                          8,591    +647.64    23,589    +1,764.94
resized or other Vt                      5,872    +41.29     15,603    +40.61
removed, buffers and inverters           -498     -23.26     -293      -49.03
removed, other logic                     -615     -70.38     -683      -84.52
removed, tie cells                       -1       -0.04      0         0
added, hold buffers                      7,244    586.41     9,608     758.60
added, setup repair buffers              5,988    423.94     8,637     888.45
added, setup repair, rebuilt logic       745      83.92      1,264     151.89
added, clock tree, tree builder          1,025    392.06     2,205     915.89
added, clock tree, scripted buffers      24       5.60       31        9.48
added, design repair buffers             291      29.00      2,424     222.37
added, port buffers                      2        0.20       26        2.13
added, tie cells                         0        0          27        1.18
final, without physical cells            48,398   7,324.34   82,237    15,779.88
net change                               +14,205  +2,116.39  +23,246   +4,621.98
tap cells                                704      20.53      3,620     105.56
row end cells                            9,936    289.73     4,880     142.30
fillers                                  589,415  16,957.78  1,249,283 36,231.33
======================================== ======== ========== ========= ==========

The slice's census is the same as in the first census, class by class. The
top has 73 more synthesized cells than in the first census, 3 of them
registers (23,597), and 1,882 clock gates as before. The flow now adds
24,222 cells to it and removes 976. Its 31 scripted clock buffers are the
three trunk stages, two buffers on each branch, the four slice leaf buffers,
the four SRAM leaf buffers, eleven delay buffers at the root of the register
tree (eight from the clock tree stage and three from the ECO) and five ahead
of ``axi_clk_out``. The top's placement stage now puts port buffers at 35
ports, the scan outputs and the AXI readies, and 26 of them keep their names
to the final layout, so port buffers are no longer made by the slice's clock
tree stage alone. Hold buffers grew by 322 to 9,608, of which 4,915 (51%)
end at scan inputs and 120 at SRAM inputs.

What was not checked
--------------------

The census goes by instance name, so a cell that a stage renames counts as
removed and added. The areas are cell outlines and are not the utilization
that the flow reports. The census was seen to fail once on each kind of bad
input::

  netlist census: missing .../obb_slice/synth/obb_slice.v
  netlist census: .../obb_slice/6_final.def: 231150 components read, the section declares 648477
  netlist census: 1 added cells of no class, such as mystery10000 (BUFx2_ASAP7_75t_R)
