r69: station data registers without the record enable, and the new top layout
=============================================================================

The budget check of r68 failed ``out_valid`` (660.3 ps behind the pin against
600 ps) and ``in_credit`` (603.6 ps) on the release layout. This run mends
the top's side of those ports and rebuilds the top. The slice is unchanged:
its synthesis netlist and ``6_final.def`` (fdc3e8e38e5f) are r66's file for
file.

Change
------

Commit 74e4c2c. The record data registers of the north stations and of the
south record stations load every cycle instead of when ``out_valid`` is
high. Nothing downstream reads them without their valid register, so the
records on ``tob*`` are unchanged, and the testbench passes every run with
the same figures (2.0 quotes a cycle, 14 cycles of latency). The credit
counter update of the steer queues is written as a select on the returned
credit.

Trials
------

Each trial built the top from synthesis with the release flow on r66's
slice. The in_credit path was mended in two of them by a credit register in
each south record station, as the north stations have.

============================================== ============ ============ =============== ====
top RTL                                        after route  final (flow) south slice pin kept
============================================== ============ ============ =============== ====
data registers, credit select                  -12.8/-33.5  +10.1/+4.5   387.5 ps        yes
data registers, credit register, credit adder  -105.4/-44.3 -83.5/-6.0   416.4 ps        no
data registers, credit register, credit select -19.4/-2.3   +2.5/-4.1    387.9 ps        no
============================================== ============ ============ =============== ====

Figures are setup/hold in ps at SS and over SS and FF, as the top's stages
print them. The first row is the kept layout (commit 74e4c2c). Its
select form gave the in_credit path no gain over the adder of the release
(613.3 ps against 603.6), since synthesis maps both to the same depth of
logic. With the credit register and the adder form, the placement
left the quote input registers and the lookup SRAMs' address paths up to
105 ps short (``qin1_data[9]`` to ``u_ingress.head_data1[240]``: the
capture register's clock 79 ps ahead of the port reference). With the
select form the ECO met setup but left ``u_ingress.tail_data1[230]`` 4.1 ps
short of hold at FF from ``qin1_data[1]``, which the hold repair could not
pad within its setup margin (RSZ-0064). An extra ECO step that put a
BUFx2 at each such D pin gave hold +1.6 ps but setup -37.0 ps, since the
buffer costs about 40 ps at SS, and was not kept.

Kept layout
-----------

========================= =====================================================
stage                     result (flow's own timing)
========================= =====================================================
top synthesis             58,302 cells, 23,596 registers, SLVT 3.3%
top, after routing        setup -12.8 ps at SS, hold -33.5 ps (extracted)
top ECO                   two buffers at the register root; round 1
                          +10.1/+4.5 ps, kept
top final                 setup +10.1 ps at SS, hold +4.5 ps over SS and FF
========================= =====================================================

Flat timing (``make flat-timing`` on this layout)::

    flat: setup func ss worst -4.8 ps, total -45.2 ps: miss flat_setup_func_ss
    flat: hold func ss worst 14.4 ps, total 0.0 ps: met flat_hold_func_ss
    flat: setup func ff worst 151.1 ps, total 0.0 ps: met flat_setup_func_ff
    flat: hold func ff worst -30.7 ps, total -8121.3 ps: miss flat_hold_func_ff
    flat: setup shift ss worst 89.9 ps, total 0.0 ps: met flat_setup_shift_ss
    flat: hold shift ss worst 14.4 ps, total 0.0 ps: met flat_hold_shift_ss
    flat: setup shift ff worst 465.7 ps, total 0.0 ps: met flat_setup_shift_ff
    flat: hold shift ff worst -30.7 ps, total -8121.3 ps: miss flat_hold_shift_ff
    flat: insertion core_clk 728.5 ps at u_slice_sw/g_group[1].u_group.u_ask.price_q[0][26]$_DFFE_PP_/CLK, limit 650 ps: miss flat_insertion_core
    flat: insertion slice clock pins 385.5 ps at u_slice_sw/clk, limit 280 ps: miss flat_insertion_slice_pin
    flat: budget output out_valid 335.7 ps after the pin, budget 600 ps: met flat_budget_out_valid
    flat: budget output in_credit 613.3 ps after the pin, budget 600 ps: miss flat_budget_in_credit

============================ ============== ==============
figure                       r68 (release)  r69
============================ ============== ==============
flat setup, func, SS         -12.4 ps       -4.8 ps
flat hold, func, SS          +8.1 ps        +14.4 ps
flat setup, func, FF         +162.0 ps      +151.1 ps
flat hold, func, FF          -31.3 ps       -30.7 ps
flat insertion               723.2 ps       728.5 ps
behind ``out_valid``         660.3 ps       335.7 ps
behind ``in_credit``         603.6 ps       613.3 ps
============================ ============== ==============

``out_valid`` keeps its budget. ``in_credit`` misses it by 13.3 ps and is
listed in ``signoff/pending`` as ``flat_budget_in_credit``, with the other
flat misses at their new figures.

The top's own paths through the slice pins, from ``scripts/top_slice_ports.tcl``
on the final database with the flow's slice views, now at both corners::

    ports: all setup 10.1 hold 4.5
    ports: setup_to_slice_ss 95.3 ps
    ports: setup_to_slice_ff 400.7 ps
    ports: hold_to_slice_ss 135.6 ps
    ports: hold_to_slice_ff 20.3 ps
    ports: setup_from_slice_ss 76.7 ps
    ports: setup_from_slice_ff 298.8 ps
    ports: hold_from_slice_ss 31.2 ps
    ports: hold_from_slice_ff 35.9 ps

Trial patches
-------------

The two trials that were not kept are in ``runs/patches/`` and apply with
``git apply`` at commit 74e4c2c: ``r69-south-credit-register.patch`` (the
credit register in the south record stations) and ``r69-hold-pad.patch``
(the ECO step that pads endpoints short of hold at their D pins). Neither
is part of the flow or of CI.

Sign-off
--------

In a clean checkout of commit 09cd8d3, whose layout inputs are 74e4c2c's,
with the build folder of the kept trial (every stage found up to date, the
GDS stages run again on their script dates, which commit 1983d75 since
mends), ``signoff run --record`` of the slice and then of the top, started
2026-12-26 12:36 UTC. A first start with ``--release --record`` together
was refused by the command ("CI and releases compare figures with the
record; write it in a run of its own").

Slice, 12:36 to 12:58 UTC::

    SIGNOFF PASS obb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +21.1 ps, hold +11.1 ps, power 215.5 mW, r66's figures: the slice's
files are r66's.

Top, 12:58 to 15:49 UTC (10,256 s)::

    FAIL  electrical   12 of 13 items passed, 3164 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: qin0_data[0], qin0_data[3]
    PASS  slack        48 of 48 items passed, 3178 s
    PASS  ir           2 of 2 items passed, 4308 s
    PASS  clocks       16 of 16 items passed, 9482 s
    PASS  routing      6 of 6 items passed, 10256 s
    SIGNOFF FAIL obb_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +11.0 ps (func, SS), hold +6.3 ps, the
latest port register 26.8 ps from the mean clock arrival at SS (40 ps
allowed), static drop 1.698% on VDD and 1.503% on VSS, power 918.5 mW,
cell area 15,660 um2, 101,251 timed endpoints. The port buffer item is
mended in r70.
