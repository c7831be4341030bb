r52: the top's clock trunk, three structures
============================================

The trunk carries ``core_clk`` from the ``clk`` pin at the south edge up the
spine to a branch point at mid-height (y = 348.8 um) and on to the four slice
clock pins. In the first full pass (r22, r41) it had two BUFx24 stages up the
spine, one on each branch and a leaf buffer beside each slice pin, all on
minimum-width wire. Run r50 traced it stage by stage: 330 to 344 ps to the
slice pins at SS, 43% of it wire, and only 1.34 times faster at FF, against
1.56 for the top's register tree. A balance struck at SS therefore opened at
FF, which was the cause of the -42.4 ps of hold at the slices' lane inputs in
r41. The sign-off also read the trunk 60 ps later at FF than the flow did
(305.6 against 245.6 ps at ``u_slice_ne/clk``), because its extraction keeps
each long wire as one resistor with the coupling capacitance at its far end.

Three structures were tried, each routed and judged on extracted wires.

Wide rule on the trunk
----------------------

The trunk and branch nets took a non-default rule of 0.16 um on M6 and M7
(the next width of the layers' width table) and later 0.12 um on M4 and M5.
The flow's own extraction then gave 219 to 225 ps to the slice pins, and the
trunk scaled 1.54 times between the corners. It failed for two reasons.

- The router put 36 to 114 um of the vertical runs on M5 where the spine's M7
  was crowded, at the minimum width until M5 was widened too, and once jogged
  the wide M7 wire into a spacing fault that the ECO could not clear.
- OpenROAD's extraction, which the sign-off uses, reads every wire at its
  layer's own width whatever rule routed it. On one DEF the branch
  ``clock_branch_north_clock`` had 842 ohm in the layout tool's extraction and
  2,891 ohm in OpenROAD's. The sign-off of that layout read the slice pins at
  295.8 ps where the flow had balanced them at 221 ps, and found -33.0 ps of
  setup from ``u_slice_nw`` into ``u_station_nw`` and -27.8 ps of hold at FF.

A wide trunk would be faster in silicon than the sign-off's model of it, so a
layout balanced on either reading would be off on the other.

Non-leaf clock nets on M6 and M7
--------------------------------

With the wide rule kept, the routing layers of every clock net that reaches
no register were limited to M6 and M7. The router still took 62 to 114 um of
the branches on M5, and the slice pins came at 282 to 297 ps. The limit was
dropped.

Repeaters at the minimum width
------------------------------

Without any rule, repeaters stand at most a set distance apart up the trunk
and along each branch. At 90 um (four stages up the spine, seven buffers to a
pin) the slice pins came at 352 to 359 ps, with the buffers' input
capacitance now setting the delay. At 130 um (three stages up the spine, six
buffers to a pin) the clock tree stage estimated 304 to 314 ps and the
extraction that the sign-off makes gave 370 to 380 ps. Both extractions now
agree on the wire widths, and the trunk scales 1.39 times between the
corners, closer to the registers' trees (1.58 and 1.59) than the 1.34 of r50.
This is the structure kept.

Balance and insertion
---------------------

The clock tree stage balances the middle of the slices' register arrivals
against the mean of the top's registers on estimated wires. On the extracted
layout the two came out 23 to 96 ps apart in these runs, so the ECO stage
now measures the balance again and adds buffers at the root of the early
side. In the kept layout it added three on the register side (66.2 ps apart
before, -4.1 ps after).

The flat run on that layout (``make flat-timing``, 2026-12-24 06:33 UTC,
inputs of commit d006052):

======================================== =========== ======== ==========
figure                                   r30         now      limit
======================================== =========== ======== ==========
``clk`` to the latest slice pin          342.0 ps    378.4 ps 280 ps
latest ``core_clk`` sink                 678.9 ps    713.4 ps 650 ps
skew across both levels                  105.9 ps    62.2 ps  120 ps
latest ``axi_clk`` register              566.1 ps    655.6 ps 765 ps
hold, ``func``, FF                       -18.9 ps    +2.6 ps  0
setup, ``func``, SS                      -32.5 ps    -3.8 ps  0
======================================== =========== ======== ==========

The insertion limit is missed. The slice's own tree takes 339.3 ps to its
latest register (limit 360 ps) and the trunk 378.4 ps to the slice pin, so
the 650 ps need a trunk of about 310 ps as the sign-off reads it, which none
of the three structures reached on minimum-width wire. The miss stays in the
pending list with this figure. Skew, the axi_clk insertion and hold across
the levels are met. The setup miss is on the quote inputs, whose delays count
from the mean arrival over both levels (677.5 ps), 10 ps later than the top's
own mean, because the balance is struck against the middle of the slices'
earliest and latest registers rather than their mean.

The clock tree reports of each level are ``build/reports/clock_stages_*.txt``
(``make clock-stages``). Only the latest sinks were traced there.

Stage by stage after the rework
-------------------------------

``make clock-stages`` was run on 2026-12-24 at 07:14 UTC on copies of the
layouts of the release run r54, commit 851fd50, through its variables
``REPORT_SLICE``, ``REPORT_TOP``, ``REPORT_SLICE_VIEWS`` and ``REPORT_DIR``.
The inputs were the slice's ``6_final.odb`` and ``reports/6_final.spef`` of
06:54, the top's of 07:03 and 07:04, and the slice views of 06:55. The
figures are from its reports ``clock_stages_obb_top.txt`` and
``clock_stages_obb_slice.txt`` of 07:14. Times are in ps, with the late
derate of 1.05 at both corners, as in r50.

From ``clk`` to ``u_slice_sw/clk``, the latest of the four slice pins:

===== ========================== ======= ======= ======= ======= ======= ======= =====
stage driver                     wire um SS cell SS wire SS at   FF cell FF wire SS/FF
===== ========================== ======= ======= ======= ======= ======= ======= =====
0     ``clk`` port               7.9     0.0     9.6     9.6     0.0     5.1     1.88
1     ``clock_trunk_0``          118.1   31.2    24.8    65.6    17.3    24.5    1.34
2     ``clock_trunk_1``          114.5   44.9    26.1    136.6   26.8    25.5    1.36
3     ``clock_trunk_2``          115.3   44.3    34.4    215.4   26.5    34.1    1.30
4     ``clock_branch_south``     78.4    47.7    16.0    279.2   28.3    15.6    1.45
5     ``clock_branch_south_1``   109.4   39.4    19.9    338.4   23.6    19.8    1.37
6     ``clock_u_slice_sw``       27.1    40.0    1.8     380.3   24.5    2.0     1.58
===== ========================== ======= ======= ======= ======= ======= ======= =====

Every buffer is a BUFx24 (LVT). The path has 570.7 um of wire, mostly on M7,
and takes 247.6 ps in cells and 132.7 ps in wires at SS (35% wire), against
147.1 ps and 126.5 ps at FF. It arrives at 273.6 ps at FF, so it scales 1.39
in all, with 1.68 for the cells and 1.05 for the wires. In r50 the two-stage
trunk had 565 um of wire, 44% of its delay in wire, and scaled 1.34. Each of
the three trunk stages now drives 114 to 118 um and takes 25 to 34 ps of
wire, against 172 to 231 um and 41 to 50 ps for the long stages of r50. The
two extra repeaters cost more cell delay than the shorter wires save, so the
trunk is 36 ps later at SS than in r50 (380.3 against 343.9 ps). The north
pins come at 370.4 and 370.9 ps.

======================================================== ======== ========
figure (ps)                                              SS       FF
======================================================== ======== ========
``clk`` to ``u_slice_sw/clk`` (top), share 0.28 ns       380.3    273.6
slice ``clk`` pin to its latest register, share 0.36 ns  333.6    211.0
sum, to the latest slice register                        713.9    484.6
latest top register (``u_merge.merge_valid[1]``)         683.8    429.3
latest slice register after the latest top register      30.1     55.3
======================================================== ======== ========

The slice's figure is its latest register
(``g_group[1].u_group.u_bid.take_upper_q[3]``), less the 5.7 ps (SS) and
3.1 ps (FF) of the driving cell at its ``clk`` port. The sum pairs the two
levels' layouts and is not a flat measurement. The flat timing of the
release run (``build/flat/summary.txt`` of 2026-12-24 07:11) read 713.4 ps
at the same register. The top's register path now begins with eleven BUFx12
delay buffers at its root, eight from the clock tree stage and three from
the ECO, which take 263.0 ps at SS and 156.7 ps at FF (1.68). The register
tree behind them takes 411.3 ps at SS and 267.5 ps at FF (1.54).

The gap between the latest slice register and the latest top register still
opens at FF, by 25.2 ps against 18.8 ps in r50. The trunk scales better than
before, but the root of the top's register path is now longer and made only
of cell delay. Flat hold at FF is met (+2.6 ps) after the ECO's hold repair
on the extracted layout.

The sentence on the trunk's scaling in section Repeaters at the minimum width
was corrected from this report. It said that the trunk scaled between the
corners like the registers' tree, and the report gives 1.39 for the trunk
against 1.58 for the slice's register path and 1.59 for the top's.
