Own checks
==========

The sign-off command checks the testbench, equivalence of the synthesized
netlist, timing, the layout and the physical rules of each level. Four checks
of the project's own cover what it does not: equivalence of the last netlist
of the flow, a shift through every scan chain, a four-state run of the top
after reset, and the figures of the layout that no report of the command
gives. Each is a make target in ``mk/checks.mk``, and ``make checks`` runs
them all. A check fails when its tool is missing, an input file is missing, a
report line cannot be read, or a run times out or ends without an answer.

The checks take the last layout that each level has: ``6_final.v`` and
``6_final.def`` once the level is routed, else the netlist written from
``4_place.odb`` and ``4_place.def``. The make variables ``SLICE_LAST``,
``TOP_LAST``, ``SLICE_LAST_DEF`` and ``TOP_LAST_DEF`` name another file. The
checks never start a flow stage, so the flow must have run first. Their
scratch files are in ``build/checks/``.

Results
-------

On the routed layouts of both levels, on the 15-thread machine shared with
other layout and sign-off runs:

==================== ======================= ================================== ========
target               level                   result                             run time
==================== ======================= ================================== ========
``equiv-slice``      ``obb_slice``           equivalent                         10 s
``equiv-top``        ``obb_top``             not equivalent (fails)             149 s
``scan-sim-slice``   ``obb_slice``           8 chains pass                      17 s
``scan-sim-top``     ``obb_top`` with slices 36 chains pass                     88 s
``x-check``          ``obb_top`` RTL         pass, one weakness reported        1 s
``figures-slice``    ``obb_slice``           pass                               13 s
``figures-top``      ``obb_top``             pass                               32 s
``figures-clock``    both                    insertion over its limit (fails)   11 s
==================== ======================= ================================== ========

Each check was seen to fail once on a bad input made in the build folder:

=============== ===================================================== =====================================
check           bad input                                             outcome
=============== ===================================================== =====================================
equivalence     slice netlist with the drivers of ``out_data[0]``     not equivalent (exit 1), 3 min
                and ``out_data[1]`` exchanged
scan shift      slice netlist with the scan enable of one flop of     chain 7: 135 of 256 bits wrong
                chain 7 tied low
four-state run  RTL copy with the reset of the AXI write response     ``s_axi_bvalid`` unknown at 16.8 ns
                valid removed
figures         top DEF with ``u_slice_ne`` moved 10 um north         channel 16.48 um, over 12 um
clock figures   the routed layouts themselves                         insertion over its limit
=============== ===================================================== =====================================

Equivalence
-----------

``make equiv`` proves the last netlist of each level equal to its RTL, the
top with the slice as a black box. The netlist is written from the database
by the router (``scripts/write_netlist.tcl``) without taps, fillers and
decaps, or taken as the final stage wrote it. Scan is held off
(``scan_en`` and ``test_mode`` at 0) and ``scan_out`` is taken off both sides,
since the chains exist only in the netlist. Both resets are applied at the
start, for 2 cycles in the slice and 8 in the top. ``clk`` is the only clock
input, and ``axi_clk`` is made from it by the divider's clock gate, which is
the same cell on both sides.
Macros are compared at their pins. Synthesis is repeated for its inner
stages, which guide the search, and ``tools/equiv.mk`` holds the checker's
settings. Only a proof passes.

The top's run relaxes three rules of the checker, each for a stated reason.
With ``test_mode`` at 0 the reset synchronizers' bypass leaves logic between
the reset inputs and the synchronizer clears that no longer depends on them,
which the checker would otherwise refuse. The merge FIFO's twelve entries are
read through a 4-bit index, so an RTL read past the end is unknown, and such
an unknown may take any value. Registers without a reset may start in any
state that the reset leaves. The glitch rule on clocks and clears is off in
the top because ``axi_clk`` is a gated clock. Glitches and clock crossings
are therefore not checked, and the clock-domain check of the sign-off command
covers the crossings.

The slice's routed netlist is proved in 6 s. The top's routed netlist is
not equivalent. The difference is at the clock pin of the directory SRAM
``u_lookup0.u_way1.u_ram``, which the RTL clocks from ``clk`` and the netlist
from ``sram_clock_1``, a buffer on the output of the inferred clock gate
``clockgate$_67``. The synthesized netlist still clocks that SRAM from
``clk``, so the change is made in the top's clock tree stage, where each
directory SRAM clock pin is moved to a buffer of its own beside the nearest
leaf buffer of the register tree. That leaf can sit behind a clock gate, and
``sram_clock_0`` to ``sram_clock_3`` all do. The placed top, before the
clock tree, is proved in 25 s (``make equiv-top
TOP_LAST=build/obb_top/4_place.odb``).

Scan shift simulation
---------------------

``make scan-sim`` first traces every chain in the netlist
(``scripts/scan_chains.tcl``), from ``scan_in[i]`` through buffers,
inverters and each scan flop's ``SI`` to ``QN`` up to ``scan_out[i]``. It
counts the flops and the inversions. Every scan flop inverts, because the
kit's scan flops have only ``QN``. In the top, a chain that enters a slice
takes that slice chain's figures. The trace fails on a chain that forks,
breaks or loops.

The simulator then runs the netlist with the kit's Verilog cell models (its
RVT models, and LVT and SLVT models made from them by name at run time in the
build folder), without timing, from unknown flop states. ``scan_en`` and
``test_mode`` are high and the shift clock is 5 ns. Every chain takes its own
256 random bits (``tests/scan_shift_tb.sv``). After edge k, chain i must show
the bit driven before edge k - L(i) + 1, inverted when the chain's inversion
count is odd. The top runs with the slice's netlist in all four places.

======= ======== =========================== =============== ======
level   chains   length (flops)              edges simulated run
======= ======== =========================== =============== ======
slice   8        1,073 once, else 1,074      1,330           2 s
top     36       32 through the slices as    6,153           38 s
                 above, 4 of 5,896 or 5,897
======= ======== =========================== =============== ======

The run checks the shift path alone. Capture, the clock gates' behaviour in
capture and timing are not simulated, and the SRAM models see an unknown
address while scan shifts.

Four-state run after reset
--------------------------

``make x-check`` runs the top RTL in the four-state simulator with its own
testbench (``tests/x_check_tb.sv``). ``rst_n`` and ``aresetn`` are asserted
from time 0 for 16 core cycles and released together. After the directory
sweep, both streams offer quotes and AXI reads and writes are made. Then
``rst_n`` alone, ``aresetn`` alone and both together are asserted for 8 core
cycles each, the minimum lengths of *Oshun-OBB interface*, section Resets. At
every falling edge of ``clk`` the testbench samples ``qin*_ready``,
``tob*_valid``, every AXI ready and valid, ``s_axi_bresp``, ``s_axi_rresp``
and ``axi_clk_out``, and samples the high phase of ``axi_clk_out`` a quarter
period after the rising edge. Both resets have acted at the first known
rising edge of ``axi_clk_out`` after the joint release, because the AXI
registers take their synchronous reset there. From that edge on, no sample
may be unknown.

The run passes with 2,311 samples after that edge. Before it, the testbench
reports:

======================= ================ ==========================
output                  unknown samples  last unknown
======================= ================ ==========================
``axi_clk_out`` (high)  19               15.2 ns
``tob0_valid``          1                0.8 ns
``tob1_valid``          1                0.8 ns
======================= ================ ==========================

``axi_clk`` is unknown until the joint reset is released (12.5 ns) and the
divider toggle is cleared two core edges later. The toggle's clear depends
on the second reset synchronizer of the joint reset, which is not reset at
the start of the first joint reset. The AXI outputs are never unknown in this
run, because the simulator takes a change of the unknown ``axi_clk`` as an
edge and so applies the synchronous reset. A netlist or a real chip has no
such edge, so before the first joint release these outputs are known only to
the extent that the simulator's reading of an unknown clock holds.

Layout figures
--------------

``make figures`` reads the last DEF of each level in OpenROAD
(``scripts/figures.tcl``) and the synthesis logs. Every figure is compared
with its limit from the specification, and the target fails when one is over.
``make figures-clock`` measures clock insertion and skew on the final trees
with their extracted parasitics (``scripts/clock_figures.tcl``, which calls
``scripts/clock_insertion.tcl``): the slice alone, and the top flat with the
slice's routed netlist and parasitics in its four places.

====================================== ========== ======== ======
figure                                 measured   limit    result
====================================== ========== ======== ======
slice utilization at the outline       62.87%     63%      pass
slice utilization placed (reported)    67.00%     none     -
SLVT share, slice placed               10.81%     32%      pass
SLVT share, slice synthesized          2.54%      32%      pass
SLVT share, top placed                 11.05%     32%      pass
SLVT share, top synthesized            3.45%      32%      pass
SLVT share, chip placed                10.88%     32%      pass
SLVT share, chip synthesized           2.81%      32%      pass
channel between slices, west side      6.48 um    12 um    pass
channel between slices, east side      6.48 um    12 um    pass
slice pins on the spine edge           454        all      pass
top signal pins on the south edge      1,022      all      pass
slices with the pin edge to the spine  4          all      pass
slice clock insertion                  339.5 ps   330 ps   miss
slice skew                             45.6 ps    120 ps   pass
clock insertion across both levels     682.7 ps   650 ps   miss
skew across both levels                77.4 ps    120 ps   pass
====================================== ========== ======== ======

Utilization counts cells and macros over the core. At the outline the
synthesized cell area is taken with the macros' outlines; placed, taps,
scan flops and repair buffers are added, and fillers and decaps are left out.
The SLVT share counts logic cells without taps, fillers and decaps. The chip
counts the top once and the slice four times. The flat clock figure holds
every register to the core clock's 650 ps, the AXI registers too, whose own
limit through the divider is 765 ps.

Misses and weaknesses
---------------------

- The top's routed netlist is not equivalent to its RTL: the clock tree
  stage clocks all four directory SRAMs from gated clock nets. The placed top
  is proved.
- Clock insertion is over its limit in the slice (339.5 ps against 330 ps)
  and across both levels (682.7 ps against 650 ps).
- ``axi_clk`` is unknown from time 0 until two core edges after the first
  joint reset is released, and the four-state run shows the AXI outputs known
  before then only because of how the simulator reads an unknown clock edge.
- The scan shift runs without timing and does not check capture.

Mutants and coverage
--------------------

The sign-off command's mutant and coverage checks run in CI at both levels,
the slice tested where it stands in the top's testbench. In the last runs
(top r41, slice r40) both passed: the top caught 29 of 30 mutants over all
modules and 18 of 20 in control logic, with 100% of lines and branches
covered; the slice caught 30 of 30 and 17 of 20, with every line and branch
covered. These survivors are open and have no test that catches them yet:

========= ==================================================================== =================================================
level     mutant                                                               why no port-level test has caught it
========= ==================================================================== =================================================
top       ``obb_top.sv`` ``commit_lane_valid[1]`` stuck at 0 in the slot row   the marker goes to the wrong group, and
          select                                                               ``drained`` still rises after the last owed record
top       ``obb_ingress.sv`` ``tail_valid`` stuck at 0 in ``head_load_input``  no sequence tried made the ingress accept while
                                                                               its second entry was full
top       ``obb_lookup.sv`` core reset stuck inactive for ``lookup_valid_q``   the lost reset lasts at most one cycle inside a
                                                                               reset that holds everything behind it
slice     ``obb_slice_group.sv`` queue reset condition for ``ask_keep_q``      hidden from the top by the 2,048-cycle sweep
slice     ``obb_slice.sv`` constant in the reset of ``clearing_q``             hidden from the top by the 2,048-cycle sweep
slice     ``obb_slice.sv`` ``clear_busy`` term stuck at 0                      hidden from the top by the 2,048-cycle sweep
========= ==================================================================== =================================================

A bench of the slice alone would reach the three slice survivors.
