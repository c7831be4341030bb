r21: top clock tree
===================

The top's clock is built in two parts. The tree builder makes the register
tree from ``clk`` with LVT buffers (BUFx12, BUFx16f, BUFx24) and balances the
1,881 gated branches and the divider's gate against the free ones. The slice
and SRAM clock pins are taken off the clock net before, since the builder
would put them on a macro tree of their own. The trunk is then placed by the
stage itself: a BUFx24 at the ``clk`` pin, one halfway up the spine
(y = 174 um), two at the branch point halfway between the south and north
slice pins (y = 349 um), one for each pair, and a leaf BUFx24 beside each
slice pin (past the directory column for the south pair). Each SRAM clock pin
gets a twin of the nearest register leaf buffer.

The slices carry their own tree, whose insertion is read from the slow view's
``min_clock_tree_path`` and ``max_clock_tree_path`` tables at the slew of the
slice pin. The middle of that range is balanced against the mean arrival of
the top's ``core_clk`` registers by BUFx12 delay stages ahead of the register
tree (or on the trunk, where the slices come early), within 15 ps, which is
half a stage. ``axi_clk_out`` left the divider's gate about 100 ps ahead of
the ``axi_clk`` registers, so four BUFx12 before the port bring it to their
mean arrival.

Views of the placed slice could not be used. The placed slice has no tree,
so its view has a 2.18 pF clock pin and an insertion of 0. The leaf buffer
then took over 1 ns into that pin, and the balance was still 922 ps apart
after 24 delay stages. The runs below use views of the routed slice written
with propagated clocks (``::clock_tree_built`` set before its constraints are
read), which give a 2.5 fF pin and an insertion of 266 to 327 ps at SS.

Results at SS, with estimated wires after the tree and extracted wires at the
end (r22):

=========================================== ============== ==============
figure (ps)                                 after the tree final
=========================================== ============== ==============
``clk`` to the NE / NW slice pin            306.5 / 306.9  310.9 / 311.3
``clk`` to the SE / SW slice pin            291.7 / 292.0  309.8 / 310.5
slice registers through the views           563.5 to 636.9 581.1 to 640.8
top ``core_clk`` registers                  564.0 to 612.4 554.2 to 609.9
top ``core_clk`` registers, mean            586.2          582.1
``axi_clk`` registers                       564.0 to 570.8 554.2 to 561.7
``axi_clk_out`` port                        570.2          560.8
insertion (limit 650)                       636.9          640.8
skew across both levels (limit 120)         73.4           86.6
=========================================== ============== ==============

Two attempts to bring the trunk closer to its estimate failed and were taken
out. The trunk is routed on M7, and extraction gave it 13.6 ohm and 0.19 fF a
micron against the platform's 12.5 and 0.147, so in one routing the slice
pins came 330 to 341 ps after ``clk`` against 292 to 307 estimated, with the
insertion at 672 ps and the skew at 110 ps. A double width and spacing rule
on the trunk nets was routed as tapered default wire everywhere, left the
extracted pins where they were, and only moved the estimate (slice pins at
235 ps), which unbalanced the tree (skew 115 ps, setup -12.4 ps after the
ECO). Setting the extracted M7 values with set_layer_rc made the estimated
slews at the slice pins 1.6 to 4.8 ns, for a reason not found. The same
scripts routed the trunk at 310 ps to every pin in the final run, so the
trunk's routed delay varies by about 30 ps between routings, and the 0.30 ns
share from ``clk`` to a slice pin is exceeded by 10 to 40 ps.

Open points. The share from ``clk`` to a slice pin is missed. The slice
views of the flow are written with ideal clocks, which gives an insertion of
0 and would balance the slice pins with the top's registers, about 330 ps
early. Clock slew was not measured at FF or TT, and the tree was not judged
in the shift mode.
