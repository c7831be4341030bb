r10: slice clock tree, routing and first whole sign-off
=======================================================

The placed slice of r03 was taken through the clock tree, routing, an ECO on
the extracted wires and the final stage, then through the whole sign-off.

The tree starts at ``clk`` in the middle of the spine edge with an LVT
BUFx24, uses BUFx12 to BUFx24 LVT buffers with clock wires estimated on M5,
and hangs each SRAM clock pin on a leaf buffer of its own one level above the
nearest register leaf. The stage stops if a clock gate's test enable does not
trace back to ``scan_en``, and was seen to stop once on a gate moved to a
loose net.

Global routing ended without overflow on every layer and detailed routing
with no violation, in the route and in the ECO. Timing after extraction:

========================= ============= =================================
figure                    value         worst path
========================= ============= =================================
setup at SS               +35.8 ps      ``u_bid.ladder_q[496]`` to
                                        ``ladder_q[560]`` (group 1)
hold over SS and FF       +12.2 ps      ``u_ask.ladder_q[207]`` to
                                        ``ladder_q[153]`` (group 0)
insertion at SS, derated  339.5 ps      an SRAM clock pin, limit 330
skew                      45.6 ps       limit 120
========================= ============= =================================

About twenty variants of the tree (cluster sizes, slew and skew limits,
inverters, a trunk of its own) did not bring the derated insertion under
about 340 ps, so the slice misses its 330 ps share by 10 ps. The chip-level
insertion limit of 650 ps still holds while the top's share stays under
about 310 ps.

The first whole sign-off run failed on two faults of the layout, both fixed in
the flow before the second run: shift-mode hold at FF missed by 3.15 ps on
``scan_in[5]`` (the ECO now makes a second pass with the shift constraints),
and the ``scan_en`` tree had slews up to 515 ps on 155 pins with an input port
meeting logic unbuffered (the tree is now repaired with its case analysis
lifted, and ports that meet logic get a buffer).

Hold buffers (7,550, mostly on the SRAM inputs, which need 50 ps of hold)
took the slice from 33,652 synthesized cells to 48,885, at 67% utilization
and 10.8% SLVT. The macro ``fakeram_256x128`` has no GDS in the kit and is a
black box in the GDS, DRC and LVS.
