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
agree on the wire widths, and the trunk scales between corners like the
registers' tree. This is the structure kept.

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
