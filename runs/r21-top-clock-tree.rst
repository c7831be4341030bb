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
after 24 delay stages. The final run uses the views of the routed slice with
its built tree and extracted wires, which give a 2.4 fF pin and an insertion
of 257 to 319 ps at SS for a sharp edge.

Results at SS, with estimated wires after the tree and extracted wires at the
end (r22):

=========================================== ============== ==============
figure (ps)                                 after the tree final
=========================================== ============== ==============
``clk`` to the NE / NW slice pin            306.4 / 306.9  327.7 / 328.3
``clk`` to the SE / SW slice pin            290.2 / 290.7  339.2 / 339.9
slice registers through the views           553.6 to 625.6 590.0 to 659.0
top ``core_clk`` registers                  568.2 to 617.9 566.2 to 642.1
top ``core_clk`` registers, mean            594.9          597.0
``axi_clk`` registers                       568.2 to 571.3 566.2 to 570.1
``axi_clk_out`` port                        557.9          556.8
insertion (limit 650)                       625.6          659.0
skew across both levels (limit 120)         72.0           92.8
=========================================== ============== ==============

The trunk is routed on M7, and extraction gave it 13.6 ohm and 0.19 fF a
micron against the platform's 12.5 and 0.147, so the routed slice pins come
20 to 50 ps after their estimate, and the south pair, whose leg runs back
down from the branch point, by the most. Over several routings of the same
tree the pins came between 310 and 344 ps. Two attempts to close that gap
failed and were taken out. A double width and spacing rule on the trunk nets
was routed as tapered default wire everywhere, left the extracted pins where
they were, and only moved the estimate (slice pins at 235 ps), which
unbalanced the tree (skew 115 ps, setup -12.4 ps after the ECO). Setting the
extracted M7 values with set_layer_rc made the estimated slews at the slice
pins 1.6 to 4.8 ns, for a reason not found.

Open points. The share of 0.30 ns from ``clk`` to a slice pin is exceeded by
28 to 40 ps, and the insertion to the slices' registers through their views
by 9 ps. The top's own registers stay within the limit (642 ps). Clock slew
was not measured at FF or TT, and the tree was not judged in the shift mode.
