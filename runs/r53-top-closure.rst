r53: closing the top after the rebudget
=======================================

The first whole sign-off of the top (r41) missed hold at FF by 42.4 ps at
the slices' lane inputs, setup at SS by 33.5 ps from ``u_slice_sw/clear_busy``
to ``u_directory_control.slice_clear``, the slew limit on 17 scan-enable pins
by 0.7 ps, the port buffers on 82 inputs, and static IR drop on VDD (3.34%).
This record follows the top through the runs that answered each miss, on the
slice closed against the rebudgeted constraints (slice sign-off slack, clocks
and electrical checks pass, setup +36.3 ps and hold +10.6 ps).

Causes and fixes
----------------

Hold at the lane inputs had two causes. The trunk scaled less than the
registers' tree between the corners (r50, r52), and the flow's extraction
read the trunk up to 60 ps earlier than the sign-off's. On the same DEF,
OpenROAD's extraction, which the sign-off uses, keeps each long wire as one
resistor with its coupling capacitance at the far end, and the layout tool's
extraction spreads it along the wire. The ECO and final stages now time on
OpenROAD's extraction of the written DEF, and the trunk was rebuilt (r52).
The balance between the levels is struck again on the extracted layout in the
ECO. The sign-off of the layout of commit d006052 then read hold at the lane
inputs as met, and the worst hold at FF was -1.5 ps on the quote inputs.

The ``clear_busy`` path ran from the south slices' pins, about 331 um up the
spine, down to the book clear's logic in the south band and back up to the
pulse register. A fence that held the clear registers at the pins' height
moved the miss to two other round trips of about 560 um, so the busy bits are
now registered where they enter the directory control (review row A6). The
path no longer appears among the misses.

The scan enable is held by case analysis in the functional constraints, so
the last repair left its net on an estimate. The placement stage now lifts
the case analysis for one repair with a slew margin of 10 ps. Every input
that switches gets a buffer at its pin, and an output driven by logic gets
one too (the AXI readies). The top's supply pins are now its M9 straps, on
which the chip's grid lands, as the slice's are its M6 straps. The sign-off
then read 1.56% of static drop on VDD (10.9 mV) against 2.2%.

Runs
----

Setup is at SS and hold over SS and FF, from the final stage, on the layout
tool's extraction for runs A to I and on OpenROAD's for K. The sign-off
figures are from ``signoff run --only slack,electrical`` on the same layout.

===== =========================================== ========== ======== ==================
run   change                                      setup      hold     sign-off
===== =========================================== ========== ======== ==================
A     wide trunk, M9 supply pins, port buffers    -0.0 ps    +15.1 ps setup -4.8, hold
                                                                      +13.7 (FF)
B     ECO targets 5 ps setup, 3 ps hold           +10.5 ps   +9.8 ps  not run
C-F   output buffers where logic drives, route    -30.6 ps   +10.3 ps not run
      stage's limit at -150 ps                    to stop
G     fence for the clear registers               -35.1 ps   +7.1 ps  not run; skew
                                                                      159.6 ps
H     ``clear_busy`` registered, non-leaf clock   -4.6 ps    -8.9 ps  not run
      nets on M6 and M7, ECO balance
I     wide rule on M4 to M7 as well               -9.3 ps    +5.1 ps  setup -33.0, hold
                                                                      -27.8 (FF)
J     minimum-width trunk, repeaters 90 um apart  -118.2 ps  +1.4 ps  not run
K     repeaters 130 um apart, ECO and final on    +8.3 ps    +5.4 ps  setup -7.8, hold
      OpenROAD's extraction                                           -1.5 (FF), slew
                                                                      0.338 ns
L     ECO targets 20 ps setup, 10 ps hold         +3.1 ps    +3.4 ps  not run
===== =========================================== ========== ======== ==================

Run K is kept (commit d006052), and L was undone: the larger targets padded
the quote inputs for hold and took their setup back, and the ECO stopped one
round earlier. Runs C to F differed from A and B in the placement of the
directory address path (``u_ingress.head_data*`` to the directory SRAMs),
which reached -98 to -118 ps at global route in some placements and was
taken back by the ECO's sizing. Run J is also in r52.

What is still open
------------------

On run K's layout the sign-off still finds three small misses.

- Setup at SS, -7.8 ps, from the directory SRAMs' read data to three lookup
  result registers. On the same parasitics the layout tool's timer reads the
  clock path to the SRAM 24 ps earlier than the sign-off's (699.6 against
  723.5 ps at ``u_lookup1.u_way1.u_ram/clk``), stage by stage on the same
  cells, so the ECO saw +10.2 ps on this path.
- Hold at FF, -1.5 ps, on five quote inputs into the ingress buffer, read
  7 ps better by the layout tool.
- Slew of 0.338 ns against 0.32 ns at the south slices' ``scan_out[2]``. The
  pins face the directory SRAM columns, so the first buffer of the top stands
  past the column, and the slice's last scan flop drives that wire. A port
  buffer in the slice for its scan outputs would answer it, and was not run.

They stand in the pending list with these figures. The whole sign-off of
this layout is the release run, r54.
