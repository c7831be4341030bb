r63: the quote input setup closed in the top's ECO
==================================================

Runs of 2026-12-25, from the top's routed layout of r58 (``6_1_route`` of
f189eb4, unchanged since) through the ECO and the final stage, on the slice
layout of r56 and r57. The kept flow is commit a7b11f0. Figures marked
"ECO" are the ECO's own, which since r62 read the layout as the sign-off
does to about 1 ps.

Cause
-----

On c0969aa's layout (r62) the sign-off read 8 quote input paths short of
setup at SS by up to 7.5 ps. Three things held them there, read from the
ECO's log and from its kept layout with the ECO's extraction:

- The setup repair stopped while it could still gain. Its log said why::

    [INFO RSZ-9933] Room was not short (35286 um^2 free, 219.4 % of the cells):
    further steps gained less than they cost (rows marked x). At this slack 1 %
    of the period is worth 2.7 % of area.

  The layout tool prices 1% of the period at 1.2% of cell area by default;
  the top has over twice its cells' area free.
- Hold buffers of 34 to 49 ps at SS stood in front of the D pins of four of
  the five worst registers (``hold24334`` into ``u_ingress.tail_data1[217]``,
  ``hold47491``, ``hold44282``, ``hold50046``), each on a path that the setup
  repair had just closed. Their short paths come from the same quote inputs
  with a minimum delay of 0 ps, and need 2 to 15 ps of delay at FF.
- The capture registers are the flops' first threshold, RVT. An RVT scan
  flop ``SDFHx1_ASAP7_75t_R`` needs 37.1 ps of setup at SS, its SLVT twin
  20.9 ps. Swapped one at a time on the kept layout, the four RVT registers
  among the ends under 5 ps gained 5.8 to 15.0 ps of setup, and their own
  hold at FF moved by -0.8 to +1.7 ps.

Fix
---

The ECO (``flow/obb_top/eco.tcl``) now sources the layout tool's price of
speed from the tools' settings (20% of area for 1% of the period), tells the
hold repair to keep 10 ps of setup, and after the setup repair and again
after the hold repair moves each quote input register with under 10 ps of
setup to the SLVT scan flop of its drive, with a second hold repair when the
latter moved any. The later clocks of the registers behind the quote inputs
are now kept within 31 ps of the mean arrival as the ECO reads it before
extraction, since the extracted wires put one register 39.5 ps above the
mean where the ECO had read 34 ps (trial D below), against the sign-off's
bound of 40 ps on port registers.

Attempts
--------

Each started from the same routed layout. "Round 1" and "kept" are the
ECO's worst setup at SS and hold over SS and FF.

=== ================================================ ============== ==============
    change (each on c0969aa's ECO)                   round 1        kept
=== ================================================ ============== ==============
\-  c0969aa as it was, rebuilt in the main build     -8.4 / +1.5    round 1
A   price of speed 20, hold repair keeps 10 ps of    -2.0 / +1.7    round 1
    setup                                            (1 endpoint)
B   A with ``set_effort high``                       -2.0 / +1.7    stopped
C   A with the SLVT swap at 20 ps before the later   -15.2 / +1.1   stopped
    clocks (300 registers, and 106 later clocks in
    place of 198)
D   A with the SLVT swap at 10 ps after the setup    -1.6 / +1.0    round 2:
    repair (33 and 7 registers)                                     +1.5 / +1.7
E   D with the swap also after the hold repair, and  +1.4 / +1.0    round 1
    a second hold repair
F   E with later clocks kept within 31 ps            +1.6 / +1.1    round 2:
    (a7b11f0)                                                       +2.4 / +1.2
=== ================================================ ============== ==============

In C the swap came before the later clocks were picked, and left 106
registers on their own clock where 198 had taken a later one; the worst
path (``qin0_data[10]`` into ``u_ingress.head_data0[216]``, a register
without a later clock) ended at -15.2 ps. B gave A's figures to 0.1 ps, so
effort is not set.

D and E ran at the same time in one build folder by mistake, so their logs
are interleaved and E's layout was not used. Each ECO's figures above are
read from its own lines of that log. F was run alone, and a7b11f0 rebuilt
it in the main build folder with the same figures to 0.1 ps.

On D's kept layout the latest register behind the quote inputs,
``u_ingress.head_data0[154]``, read 39.5 ps above the mean clock arrival at
SS (27.1 ps at FF), measured in a separate timing session with the
sign-off's helper on the ECO's extraction. On F's kept layout the latest is
``u_ingress.head_data1[260]`` at 37.3 ps (24.5 ps at FF), one of the 14
registers that kept their own clock.

The kept layout
---------------

``make top-gds`` on a7b11f0 (2026-12-25 12:53 to 13:14 UTC, 8 threads):

=============================================== ============ ============
figure                                          c0969aa      a7b11f0
=============================================== ============ ============
ECO setup at SS, sign-off's references           -8.4 ps      +2.4 ps
ECO endpoints short of setup, TNS                8, 37.1 ps   0, 0.0 ps
ECO hold over SS and FF                          +1.5 ps      +1.2 ps
registers with a later clock                     198          187
quote input registers at SLVT, taken by the ECO  0            46
hold buffers put in by the ECO                   1,202        1,284
final stage setup, its own reference             -5.7 ps      +4.6 ps
final stage hold, its own reference              0.0 ps       -0.0 ps
latest port register above the mean, SS          38.6 ps      37.3 ps
=============================================== ============ ============

The c0969aa column's last row is the sign-off's slack check of r62. The
final stage's hold reads -0.0 ps (under 0.05 ps) on the quote input
``qin1_data[15]`` into ``u_ingress.tail_data1[209]``, counted from the
reference of its own two-corner session, which lies 4.6 ps before the
sign-off's at FF; the flow's gate now counts a rounded -0.0 as a miss.
Commit ed225e4 then had the final stage align the port delays with the
sign-off's references as the ECO does. Rebuilt from the ECO in a second
build folder (13:21 to 13:39 UTC), it read +2.4 ps of setup and +1.2 ps of
hold, the ECO's figures, and wrote the same DEF, netlist and ECO database
byte for byte.

Flat timing
-----------

``make flat-timing`` on the same layout (2026-12-25 13:15, 97 s):

========================= ================== ==================
check                     r62 (c0969aa)      r63 (a7b11f0)
========================= ================== ==================
setup, func, SS           -22.6 ps           -12.4 ps, TNS -337 ps
hold, func and shift, FF  -31.9 ps           -31.3 ps
setup, shift, SS          +105.6 ps          +105.7 ps
insertion, core_clk       723.2 ps           723.2 ps
skew, core_clk            84.8 ps            84.8 ps
slice clock pins          380.0 ps           380.1 ps
========================= ================== ==================

The flat run counts the top's port budgets from the register nearest the
mean over both levels, a slice register 671.0 ps late at SS, where the top's
own reference lies near 656 ps. The quote paths that the ECO closes against
the top's reference therefore still miss there by about as much; the row
``flat_setup_func_ss`` stays open with the new figure.

The hold at the record outputs, which had read between -3.6 and -31.9 ps on
the ECOs of r62, follows the register that the helper picks as the
reference at FF. On another ECO of r62's series it was a top register
(``u_ingress.head_data0[253]``, 387.4 ps) and the outputs read -3.6 ps. On
r62's kept layout and here it is ``u_slice_ne/g_group[1].u_group.u_bid.price_q[0][1]``
(388.5 ps), whose clock path shares only the ``clk`` pin with the merge
registers. The flat report of the worst output path::

  357.8 ^ u_merge.tob1_data[195]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  419.6   data arrival time
  442.9 ^ u_slice_ne/g_group[1].u_group.u_bid.price_q[0][1]$_DFFE_PP_/CLK
    0.0   clock reconvergence pessimism
  -31.3   slack (VIOLATED)

A later clock for all of the top's registers
--------------------------------------------

A trial in a third build folder (2026-12-25 15:59 to 16:16 UTC, 4 threads,
so its figures differ a little from the 8-thread flow) put one more
``BUFx12_ASAP7_75t_L`` at the root of the top's registers in the ECO's first
round, after the balance, which took the slices from 11.0 ps after the top's
registers to 12.5 ps before them by the ECO's measure. The aim was the flat
reference, which sits among the slices' registers.

========================= ================== ==================
figure                    a7b11f0            one more buffer
========================= ================== ==================
ECO setup at SS           +2.4 ps            -6.9 ps, 22.6 ps
hold over SS and FF       +1.2 ps            +1.5 ps
flat setup, func, SS      -12.4 ps           -7.4 ps, TNS -26 ps
flat hold, FF             -31.3 ps           -26.3 ps
flat skew, core_clk       84.8 ps            64.8 ps
flat insertion            723.2 ps           723.2 ps
========================= ================== ==================

The flat figures moved the right way, with a top register
(``g_steer[2].u_steer_queue.entry_q[4][163]``) now the flat reference for
setup, but the top's own quote inputs fell short again at
``u_ingress.head_data1[217]`` and four more, and the insertion stays set by
the slices' latest register. It was not kept.

Not run or not kept
-------------------

- A whole sign-off of c0969aa's layout started at 12:20 in the main build
  and was stopped at 13:01, after 13 checks had passed (lock to macros),
  to give the machine to the new layout. It gave no verdict.
- The first CI dry run of a7b11f0 failed in its function checks because a
  sign-off process was stopped by hand during it; the run was repeated on
  the next commit.
- The whole sign-off of a7b11f0's layout is r64.
