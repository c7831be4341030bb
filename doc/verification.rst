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

The results are those of the checks step of ``make signoff THREADS=8``
on the routed layouts of r73, run on 2026-12-27 from 08:30 to 08:36 UTC in
a clean checkout of commit 108e358 whose flow had just built both levels
(run r74). The run times are those that the targets print, and the figure
targets and the four-state run print none.

==================== ======================= ================================== ========
target               level                   result                             run time
==================== ======================= ================================== ========
``equiv-slice``      ``obb_slice``           equivalent                         10 s
``equiv-top``        ``obb_top``             equivalent                         28 s
``scan-sim-slice``   ``obb_slice``           8 chains pass                      3 s
``scan-sim-top``     ``obb_top`` with slices 36 chains pass                     57 s
``x-check``          ``obb_top`` RTL         pass, one weakness reported        not printed
``figures-slice``    ``obb_slice``           pass                               not printed
``figures-top``      ``obb_top``             pass                               not printed
``figures-clock``    both                    the chip's insertion over its      not printed
                                             limit (fails)
``flat-timing``      both                    open: four misses, each listed in  68 s
                                             ``signoff/pending``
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

Both routed netlists are proved (r73: the slice in 19 s, the top in 38 s).
The top's was not equivalent before commit ef4acdb, because its clock tree
stage moved each directory SRAM's clock pin to a buffer beside the nearest
leaf of the register tree, and some of those leaves sat behind an inferred
clock gate. The stage now hangs the SRAM clocks only on leaves behind no
clock gate.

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
level   chains   length (flops)              edges simulated r73
======= ======== =========================== =============== ======
slice   8        1,073 once, else 1,074      1,330           3 s
top     36       32 through the slices as    6,153           103 s
                 above, 4 of 5,897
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
figure                                 r73        limit    result
====================================== ========== ======== ======
slice utilization at the outline       62.93%     63%      pass
slice utilization placed (reported)    67.03%     none     -
SLVT share, slice placed               11.16%     32%      pass
SLVT share, slice synthesized          1.41%      32%      pass
SLVT share, top placed                 14.28%     32%      pass
SLVT share, top synthesized            3.34%      32%      pass
SLVT share, chip placed                12.07%     32%      pass
SLVT share, chip synthesized           1.99%      32%      pass
channel between slices, west side      6.48 um    12 um    pass
channel between slices, east side      6.48 um    12 um    pass
slice pins on the spine edge           454        all      pass
top signal pins on the south edge      1,022      all      pass
slice clock insertion                  348.7 ps   360 ps   pass
slice skew                             58.0 ps    120 ps   pass
clock insertion across both levels     720.7 ps   650 ps   miss
skew across both levels                116.0 ps   120 ps   pass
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

- Clock insertion across both levels is over its limit.
  ``make figures-clock`` reads 720.7 ps against 650 ps in r73, and the flat
  timing of the same run reads 719.1 ps at its latest register, as the
  ``flat_insertion_core`` row of ``signoff/pending`` says.
- ``axi_clk`` is unknown from time 0 until two core edges after the first
  joint reset is released, and the four-state run shows the AXI outputs known
  before then only because of how the simulator reads an unknown clock edge.
- The scan shift runs without timing and does not check capture.
- The testbench's reference placement (``plan_place`` in the model package)
  writes a slot that a kick path revisits once, with its final occupant, and
  never copies a series into a free stash entry, so the placement rule for
  such paths (*Oshun-OBB interface*, Directory) is not exercised. The
  ``directory_fill`` run checks hits only after the whole set is written.
- The top's bench holds back every quote whose outcome depends on when a
  commit in progress acts (``safe`` in the testbench): from the write of
  ``DIR_COMMIT`` to its response, no quote of a series that the commit
  changes is offered. No run therefore checks on which side of a commit a
  quote accepted near the edge that takes it is looked up (*Oshun-OBB
  interface*, section Commands), and a commit that wrote its entry at another
  edge between its write and its response would not be seen. The early stash
  write of the fault under Mutants and coverage is of this kind; the bench
  catches that fault by its other effect.
- The flat budget verdicts are judged on setup at SS in ``func`` only; the
  minimum port delays are not judged against what the top delivers at FF.
- The flat timing of r73 ends ``FLAT TIMING OPEN`` with the four misses
  below, each listed in ``signoff/pending``.

============================ ========== ========== ==================================
verdict                      r73        limit      where
============================ ========== ========== ==================================
``flat_hold_func_ff``        -29.9 ps   0 ps       record outputs (``tob*_data``)
``flat_hold_shift_ff``       -29.9 ps   0 ps       record outputs (``tob*_data``)
``flat_insertion_core``      719.1 ps   650 ps     a register of ``u_slice_sw``
``flat_insertion_slice_pin`` 376.1 ps   280 ps     ``clk`` pin of ``u_slice_sw``
============================ ========== ========== ==================================

Mutants and coverage
--------------------

The sign-off command's mutant and coverage checks run in CI at both levels.
The slice is tested where it stands in the top's testbench and, since the
top's 2,048-cycle directory sweep and its 8-cycle wait on ``clear_busy`` hide
the slice's own reset and ladder clear, also by a bench of the slice alone
(``tests/obb_slice_tb.sv``). That bench is registered as an extra bench of
the slice, so it counts for the mutant and coverage checks but not at a
release. Both levels passed the runs of 2026-12-24 with ``--only
mutants,coverage,bench``:

======= ================ ================ ============================ ===========================
level   mutants, all     mutants, control lines and branches covered   bench runs, run time
======= ================ ================ ============================ ===========================
top     30 of 30         18 of 20         695 of 695, 322 of 322       12 runs, 3.0 s
slice   30 of 30         20 of 20         154 of 154, 53 of 53         14 runs, 2.7 s
======= ================ ================ ============================ ===========================

The top's bench alone catches 17 of the slice's 20 control mutants, the
figure that binds at a release, since the extra bench does not count there.
After ``clear_busy`` was registered in the directory control (review row A6)
the top's run was repeated and gave the same figures, with the survivors 100
and 103. The run times are the simulators' wall times
of the runs without a mutant, summed, against the 40 s that the mutant check
allows.

The run ``reset_test_mode`` is registered as an extra bench of the top in the
same way, because the design's bench already has the twelve runs that the
sign-off command takes. With it, the top's run of 2026-12-25 with ``--only
mutants,coverage,bench`` passed, on a machine shared with other sign-off runs:

======= ================ ================ ============================ ===========================
level   mutants, all     mutants, control lines and branches covered   bench runs, run time
======= ================ ================ ============================ ===========================
top     30 of 30         19 of 20         700 of 700, 324 of 324       12 runs, 4.0 s, and the
                                                                       extra run, 0.07 s
======= ================ ================ ============================ ===========================

Mutant 103 was caught by ``reset_test_mode``, and survivor 100 is the only
one left. The design's bench alone catches 18 of the 20 control mutants and
covers every line and branch, the figures that bind at a release.

The six survivors of the earlier runs (top r41, slice r40), rerun with
``--only mutants`` on 2026-12-24, and what answers each:

========= ==================================================================== ====================================================
level     mutant                                                               answer
========= ==================================================================== ====================================================
top       ``obb_top.sv`` ``commit_lane_valid[1]`` stuck at 0 in the slot row   caught by ``row_reuse``, which now judges
          select (number 9)                                                    ``drained`` at the edge that captured the STATUS
                                                                               read and repeats the clear-and-drain commit 16
                                                                               times
top       ``obb_ingress.sv`` ``tail_valid`` stuck at 0 in ``head_load_input``  open, proved not reachable after a reset by
          (number 100)                                                         ``make bench-proof`` (see below)
top       ``obb_lookup.sv`` core reset stuck inactive for ``lookup_valid_q``   caught by ``reset_test_mode``, a core reset of
          (number 103)                                                         one edge with ``test_mode`` high while a pair is
                                                                               taken into the lookup (see below)
slice     ``obb_slice_group.sv`` queue reset condition for ``ask_keep_q``      caught by the slice bench's ``reset`` run, a
          (number 96)                                                          one-cycle reset on the issue slot of a quote
                                                                               without an ask side
slice     ``obb_slice.sv`` constant in the reset of ``clearing_q``             caught by both slice bench runs, the ladder clear
          (number 98)                                                          after reset lasting over 260 cycles
slice     ``obb_slice.sv`` ``clear_busy`` term stuck at 0 (number 105)         caught by both slice bench runs, ``clear_busy`` low
                                                                               in the first cycle of a reset or after ``clear``
========= ==================================================================== ====================================================

Each new check was seen to fail once. The benches were built against the
mutated sources that the mutant check writes, with the mutant selected and
the start state all ones as the check runs it:

========================================== ================= ==========================================================
check                                      bad input         outcome
========================================== ================= ==========================================================
``drained`` against the owed records       mutant 9          ``row_reuse`` fails twice, drained captured at cycle 5712
                                                             with records of slice 1 group 0 owed until cycle 5714
record after a one-cycle slice reset       mutant 96         ``reset`` fails, the record on row 0 of group 0 shows an
                                                             ask level left from before the reset
ladder clear length                        mutant 98         both runs fail, ``clear_busy`` still high 261 cycles after
                                                             the clear began
``clear_busy`` at the start of a clear     mutant 105        ``traffic`` fails at the first ``clear`` pulse, ``reset``
                                                             at the first reset in mid-traffic
slice records against the model            ``+inject=1``     ``make bench-selfcheck`` sees ``BENCH FAIL`` on one wrong
                                                             expected record
first AXI access after the joint reset     edge count one    ``reset_both`` fails, accepted at edge 5 instead of 4
                                           core edge early
ingress accept proof                       ready register    base case fails with a counterexample
                                           without the
                                           occupancy term
no miss after a one-edge core reset in     mutant 103, made  ``reset_test_mode`` fails, ``MISSES0`` and ``MISSES1``
test mode                                  by hand in a copy read 1 after the reset, expected 0
                                           of the lookup
========================================== ================= ==========================================================

With no mutant selected, both slice runs and ``row_reuse`` pass on the same
builds. The mutated sources were used in the build folder only. For
``reset_test_mode`` the copy of ``obb_lookup.sv`` whose ``lookup_valid_q``
ignores the reset was made in the build folder by hand, and the run failed as
shown in Verilator from a start of zeros, of all ones and from three random
starts, and in the four-state simulator with three seeds. The unmodified RTL
passes in each of them.

Survivor 100 changes the ingress only when a pair is accepted while the
second entry holds a pair. The ready register is loaded with the inverse of
"both entries full after this edge", and the second entry is only filled while
the first is full, so from the first reset on a ready high implies an empty
second entry. The mutant is therefore reachable only from a start state that
no reset has cleared, and no test can catch it. ``make bench-proof`` proves
this with SymbiYosys (``tests/obb_ingress_accept.sby``, k-induction on
``smtbmc z3``, depth 8) on ``obb_ingress`` alone. The second entry is read
back from ``occupancy`` and ``head_valid``, ``pop`` is assumed only with a full
head as the top drives it, and the run starts in reset. Three properties hold
in every cycle out of reset: the second entry is full only with the first,
the ready is high only with the second entry empty, and no pair is accepted
with the second entry full. The proof passes in under a second. On a copy of
the ingress whose ready register ignores the occupancy, made in the build
folder, the base case fails with a counterexample (SymbiYosys exit 2). The
survivor stays listed, because the mutant check cannot use this proof.

Survivor 103 lets ``lookup_valid_q`` of stream 0 follow the lookup enable at
the first edge of a core reset. In functional mode the core synchronizer
holds the top's core logic in reset for at least two edges, and at the second
the ingress head is empty, so the mutant shows nothing. With ``test_mode``
high the synchronizer is bypassed, and ``rst_n`` low across one edge resets
the core at that edge alone. The run ``reset_test_mode`` makes this case.
Both streams offer a quote in every cycle and a directory commit is written.
The commit takes one lookup slot, so the pair accepted at that edge fills the
second ingress entry and ``qin*_ready`` falls for one cycle. The testbench
asserts ``rst_n`` in that cycle and releases it after one edge, so the pair
behind the commit is taken into the lookup at the edge that resets the core.
Every quote in flight must be lost, so after the sweep every counter reads 0
and no record has been sent. Series placed afterwards are then quoted against
the model. With the mutant, that pair's stream 0 quote is counted in ``MISSES0``.
The run takes just under 5,000 cycles.

The quotes of the run are misses. A one-edge reset has left the top before
the slice reset pipeline brings it to the slices, so a quote that is already
in a slice returns its credit after the top's credit counters were reset. In a
first version of the run with hits on stream 0, the unmodified RTL stopped
right after the reset on the steer queue's assertion that no credit returns
to a full count. The minimum length of *Oshun-OBB interface*, section Resets,
keeps the top in reset until the slices are, so the run keeps the slices idle
and shows the mutant through ``MISSES`` and not through a record.

None of the three slice survivors can be reached from the top's bench. The
top waits for the 2,048-cycle sweep after a core reset, which is longer than
the doubled ladder clear of mutant 98. It ignores ``clear_busy`` for 8 cycles
after ``clear`` (mutant 105), and it never gives the slice a reset shorter
than two cycles (mutant 96).

A fault outside the command's draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One fault that the mutant check does not draw passed every run of the bench
at commit fd4df6e. In ``rtl/obb_directory_control.sv``, line 198, it puts an
OR for the AND in the stash write enable:

.. code-block:: systemverilog

   assign stash_write = commit_go | (commit_place == 2'd2);

Every commit to a way or to none then also writes the stash entry that its
stash field names, with its ``DIR_ID`` and ``DIR_ENTRY``, and a commit to the
stash writes its entry from the edge after the core takes it for as long as
no later command is taken. Read against the runs, no commit to a way or to
none named a stash entry that held a series. Those commits all name entry 0.
The runs that use stash entries write them after their last commit to a way
(entry 5 in ``smoke``; in ``directory_fill`` the stash commits end each set,
and the core reset between the two sets clears the stash). The copies that
the fault left in entry 0 held either an invalid entry or the ID of a series
that a way holds, which the lookup finds first. The early write is not seen
either, for the reason given under Misses and weaknesses.

The ``commands`` run now has a step for it. It places a new series in a
random stash entry, with 30% of the offers on it from then on,
places another new series in a way with each of its commits naming that
entry, and drains and compares the counters. It then commits to none naming
that entry, with a valid ``DIR_ENTRY`` and the ID of a series that is not
placed, sends four pairs of quotes on that series, and drains and compares
the counters again. The model ignores the stash field of a commit to a way
or to none, as *Oshun-OBB interface*, section Commands, specifies.

The step was seen to fail on the fault, made by hand in a copy of the RTL in
the build folder, with the bench of commit 54361dd. The unmodified RTL passes
every run below:

====================================== ==============================================================
simulator, start state, seeds          outcome with the fault
====================================== ==============================================================
Verilator, zeros, seeds 1, 2, 3        ``commands`` fails with 18 mismatches each. After the commit
                                       to a way, records of the stash series never arrive (12, 7 and
                                       13 owed) and ``MISSES0`` reads more than the model (seed 1:
                                       0x9c, expected 0x7f). After the commit to none, eight records
                                       of the series that is not placed arrive, whose quotes the
                                       model counts as misses
Verilator, all ones, seeds 1, 2, 3     ``commands`` fails at the same first cycles
four-state simulator, seeds 1, 2, 3    ``commands`` fails at the same first cycles
Verilator, zeros, seed 1, every run    only ``commands`` fails; the other twelve runs pass
====================================== ==============================================================

``make test THREADS=8`` on the same bench and the unmodified RTL passed on
2026-12-27: every run of ``make bench`` (``commands`` 0.15 s, all runs
4.32 s) and the sign-off command's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` at both levels, with 100% of lines and branches
and of all mutants by the design's own bench, 90% of the top's control
mutants (survivor 100 the only one named) and 85% of the slice's.
``make bench-four-state`` passed every run in the same session.

Bench of the slice alone
~~~~~~~~~~~~~~~~~~~~~~~~

``tests/obb_slice_tb.sv`` drives ``obb_slice`` at its own ports as
*Oshun-OBB interface*, section Slice ports, describes them. It keeps six
credits per group, sends quotes, row clears and markers, raises ``out_hold``
at random and pulses ``clear`` only when no entry is in flight. Its book model
applies an entry when its ``in_credit`` pulse is seen and expects the record
or marker exactly three cycles later. Markers are judged by cycle alone. The
bench also checks that the groups issue on alternate cycles, not at the
second edge after ``out_hold`` is driven high, and not during a ladder clear.
``clear_busy`` must be high from the first edge of a reset and from the edge
that takes ``clear``, and must fall between 256 and 260 cycles after the
release or the pulse. The runs measured 258 cycles after a release and 259
after a pulse.

======== ===============================================================================
run      content
======== ===============================================================================
traffic  an 8-cycle reset, every row of both groups read back empty, random quotes,
         row clears and markers on few and on all rows with holds, two ``clear``
         pulses, each followed by a read-back of the first rows
reset    an 8-cycle reset and a read-back of every row, then eight resets in
         mid-traffic (one cycle and eight cycles, on a group's issue slot and one
         cycle off it) after a full ladder was built on one row, each followed by
         quotes on row 0 of both groups and on that row in the first cycles after
         the ladder clear, then four resets in random traffic with holds
======== ===============================================================================

Both runs end ``BENCH PASS`` in ``make bench``, where they take 0.02 s
each, and in the four-state simulator (``make bench-four-state``).
``make bench-selfcheck`` runs ``traffic`` with ``+inject=1`` and fails when
it passes.

Reset cases
-----------

*Oshun-OBB interface*, section Resets, gives what each reset does and its
minimum length. The table maps each case to the run that exercises it. The
results are from ``make bench`` and ``make bench-random-start`` of 2026-12-24
in Verilator. Every run of the table also passed ``make bench-four-state`` that
day. The row of ``reset_test_mode`` is from the same three targets of
2026-12-25.

============================================== ====================== ================================================== ======
case                                           run                    how                                                result
============================================== ====================== ================================================== ======
``rst_n`` alone at 8 ``core_clk`` cycles, in   ``reset_core``         random quotes on both streams and AXI handshakes   pass
mid-traffic                                                           during the reset, readies change only at
                                                                      ``axi_clk`` edges, a waiting command answers
                                                                      ``SLVERR``
``aresetn`` alone at 4 ``axi_clk`` cycles, in  ``reset_axi``          quotes keep flowing, a read in flight              pass
mid-traffic
both at 8 ``core_clk`` cycles, in mid-traffic  ``reset_both``         a read and a commit in flight, ``s_axi_bvalid``    pass
                                                                      and ``s_axi_rvalid`` low, ``axi_clk_out`` running
first access after ``rst_n``                   ``reset_core``         quotes offered from 16 cycles after the release    pass
                                                                      are held and taken at the first edge with
                                                                      ``qin*_ready`` high, a commit written at the
                                                                      release acts after the sweep
first access after ``aresetn``                 ``reset_axi``          a read is accepted at exactly the fourth           pass
                                                                      ``axi_clk`` edge after the release
first access after the joint reset             ``reset_both``         a read is accepted at exactly the fourth           pass
                                                                      ``axi_clk`` edge after the release of the joint
                                                                      reset's synchronizer
``rst_n`` in each cycle of a command's passage ``reset_core``         the reset at every core cycle from the command's   pass
between the clocks                                                    acceptance to one cycle after its response
``aresetn`` in each cycle of a command's       ``reset_axi``          the reset 0 to 5 core cycles after acceptance, the pass
passage                                                               command done or dropped as a probe quote shows
joint reset in each cycle of a command's       ``reset_both``         the reset 0 to 5 core cycles after acceptance      pass
passage
``rst_n`` in each cycle of a quote's passage   ``reset_core``         offsets 0 to 17 after acceptance, and while quotes pass
                                                                      wait for a full steer queue
long joint reset                               ``reset_both``         100 cycles, ``axi_clk_out`` keeps rising           pass
joint reset with ``test_mode`` high            ``reset_both``         quotes and a book clear follow                     pass
``rst_n`` across one core edge with            ``reset_test_mode``    misses on both streams in every cycle, a commit's  pass
``test_mode`` high, while a pair is taken                             lookup slot fills the second ingress entry, then
into the lookup                                                       no count or record of the quotes in flight, and
                                                                      normal operation after the sweep
from a random start state                      ``bench-random-start`` ``reset_core``, ``reset_axi``, ``reset_both``,     pass
                                                                      ``reset_test_mode`` and the slice bench's
                                                                      ``reset`` from three random starts each
slice ``rst_n`` of one cycle and of eight, in  slice bench ``reset``  quotes in the first cycles after the ladder clear, pass
mid-traffic                                                           ``clear_busy`` from the first edge of the reset
============================================== ====================== ================================================== ======

The first AXI access after ``rst_n`` alone is made at once and is only
checked to be accepted, not at the edge that *Oshun-OBB interface*, section
Resets, gives for it. A read of ``STATUS`` or a counter, the only transfer from
``core_clk`` to ``axi_clk`` besides a command's response, is cut by a reset
at one point only (a ``DIR_ID`` read across ``rst_n``, a ``STATUS`` read
across ``aresetn`` and across the joint reset), not in each cycle.
``make bench-random-start`` uses Verilator's random initial values for every
variable without one. The sign-off command's gate-level runs start the whole
bench from three random states and from all ones, and were not run for this
table. The four-state run of the top after reset is described above and was
not repeated.
