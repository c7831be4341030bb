r71, r72: the top's budget stage after the ECO
==============================================

The flat timing of r69 and r70 found the top taking 613.3 ps behind
``in_credit`` of the south slices against the 600 ps output budget, and
missing setup at SS by 4.8 ps on the quote inputs (``flat_budget_in_credit``
and ``flat_setup_func_ss`` in ``signoff/pending``). Both paths had slack in
the top's own timing (78.6 ps through ``u_slice_sw/in_credit[0]``, +10.1 ps
at the quote inputs), so neither the timing repair nor the ECO rounds, which
work on slack, touched them.

The path behind ``u_slice_sw/in_credit[0]`` in r70's flat run (SS, ``func``;
cell, delay and arrival in ps, the data path only)::

    u_slice_sw/in_credit[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)     55.3   756.3
    u_slice_sw/_37053_/Y (INVx3_ASAP7_75t_SL)                     24.0   780.2
    rebuffer2224/Y (BUFx3_ASAP7_75t_SL)                           63.7   844.0
    rebuffer2223/Y (BUFx3_ASAP7_75t_R)         24.0 fF            151.7   995.7
    _069397_/Y (AND2x2_ASAP7_75t_R)                              139.0  1134.7
    _069401_/Y (NAND2x1_ASAP7_75t_R)                              34.1  1168.8
    _069404_/Y (XOR2x2_ASAP7_75t_R)                               50.2  1219.0
    _069405_/Y (OR2x2_ASAP7_75t_R)                                36.7  1255.6
    g_steer[0].u_steer_queue.credit_q[2]$_DFF_P_/D                       1255.7
    slack 78.6 ps; capture clock at 573.0 ps, the slice's mean at 696.1 ps

Change
------

A new stage of the top, ``6_3_budget`` (``flow/obb_top/budget.tcl``,
commits 89d0984 and cfa35b4), runs on the ECO's routed database and hands
its own to the final stage. It changes cells only for cells of the same
footprint, so the placement and the wires stay as the ECO left them.

- For every slice output it computes the delay taken behind the pin as the
  budget table counts it, with the latest register of the slice's timing
  view standing for the slice's mean, and every cell of the top on a path
  behind a pin that takes more than 590 ps (the 600 ps budget less 10 ps)
  takes the SLVT cell of its function and drive.
- Each register at the end of a quote input path with less than 25 ps of
  setup takes its SLVT cell, kept only while the worst hold over SS and FF
  stays where the ECO left it. The flat timing counts the quote input
  delays from a slice register near the mean arrival over both levels, the
  top's sign-off from a top register, and the flat run read those paths
  about 15 ps worse than the top's own timing.

Trials
------

Each trial ran the stage, the final stage and flat timing on r70's routed
layouts (the ECO's database, the slice as in r66), in the order below.

================================================ ============ ============ ============ ============= =======
budget stage                                     final (flow) flat setup   flat hold    behind        kept
                                                              SS           FF           ``in_credit``
================================================ ============ ============ ============ ============= =======
none (r70)                                       +10.1/+4.5   -4.8         -30.7        613.3 ps      -
outputs only (r71, 89d0984)                      +10.1/+4.5   -4.8         -30.7        558.6 ps      no
outputs, quote registers, hold floor 3 ps        +10.1/+3.0   +2.5         -30.7        558.6 ps      no
outputs, quote registers, hold kept (r72)        +10.1/+4.7   +1.5         -30.7        558.6 ps      yes
================================================ ============ ============ ============ ============= =======

Final figures are setup/hold in ps at SS and over SS and FF, as the final
stage prints them. With a floor of 3 ps 63 registers took the SLVT cell and
one kept its own; the worst hold fell to the floor. With the floor at the
ECO's hold, 58 took it and 6 kept theirs.

The stage of r72::

    budget: 600 ps behind each slice output (in_credit[*] out_valid out_marker out_data[*] clear_busy), this stage acts above 590.0 ps; 3 pins over it
    budget: u_slice_sw/in_credit[0] 614.6 ps, 8 cells take their SLVT cell
    budget: u_slice_sw/in_credit[1] 604.5 ps, 11 cells take their SLVT cell
    budget: u_slice_se/out_data[22] 597.4 ps, 3 cells take their SLVT cell
    budget: 58 registers behind quote inputs with less than 25.0 ps of setup take their SLVT cell, 6 keep theirs for hold
    budget: u_slice_sw/in_credit[0] 506.3 ps after the swaps
    budget: u_slice_sw/in_credit[1] 551.2 ps after the swaps
    budget: u_slice_se/out_data[22] 446.3 ps after the swaps
    budget: 80 cells swapped, 0 pins over 590.0 ps left; setup 10.1 to 10.1 ps at SS, hold 4.5 to 4.5 ps over SS and FF

The stage read 614.6 ps behind ``u_slice_sw/in_credit[0]`` where the flat
run read 613.3 ps. The swapped cells are listed in
``build/obb_top/reports/budget_cells.txt``.

Checks and flat timing
----------------------

``make -k checks`` in a clean checkout of commit 83766f2 with the trial's
build folder, as the first step of ``make signoff``, 2026-12-26 20:15 UTC:
both routed netlists equivalent (18 s and 34 s), 8 and 36 scan chains pass,
the four-state run passes, the layout figures pass (SLVT share of the top
placed 14.28%, of the chip 12.07%), and the clock figures fail on the
chip's insertion (730.1 ps against 650 ps), as before. Flat timing::

    flat: setup func ss worst 1.5 ps, total 0.0 ps: met flat_setup_func_ss
    flat: hold func ss worst 14.3 ps, total 0.0 ps: met flat_hold_func_ss
    flat: setup func ff worst 153.4 ps, total 0.0 ps: met flat_setup_func_ff
    flat: hold func ff worst -30.7 ps, total -8121.3 ps: miss flat_hold_func_ff
    flat: setup shift ss worst 89.9 ps, total 0.0 ps: met flat_setup_shift_ss
    flat: hold shift ss worst 14.3 ps, total 0.0 ps: met flat_hold_shift_ss
    flat: setup shift ff worst 465.7 ps, total 0.0 ps: met flat_setup_shift_ff
    flat: hold shift ff worst -30.7 ps, total -8121.3 ps: miss flat_hold_shift_ff
    flat: insertion core_clk 728.5 ps at u_slice_sw/g_group[1].u_group.u_ask.price_q[0][26]$_DFFE_PP_/CLK, limit 650 ps: miss flat_insertion_core
    flat: insertion slice clock pins 385.5 ps at u_slice_sw/clk, limit 280 ps: miss flat_insertion_slice_pin
    flat: budget output in_credit 558.6 ps after the pin, budget 600 ps: met flat_budget_in_credit
    flat: budget output out_data 562.9 ps after the pin, budget 600 ps: met flat_budget_out_data
    FLAT TIMING OPEN

Every slice port keeps its budget, and the rows ``flat_budget_in_credit``
and ``flat_setup_func_ss`` leave ``signoff/pending``. Four rows stay open:
hold at FF on the record outputs in both modes (-30.7 ps), the chip's
insertion (728.5 ps) and the slice pins' share of it (385.5 ps). The
worst hold between registers of the top at FF in the flat run is 5.7 ps
(a scan path inside the ingress buffer; 8.7 ps in r70), since the faster
registers launch earlier.

Dry run of CI
-------------

``.ci/run`` with an empty HOME on a clean checkout of commit 83766f2,
2026-12-26 20:14 to 21:33 UTC (4,705 s, beside the sign-off runs), ended
without error. It rebuilt both levels from synthesis to the same
``6_final.def`` files as the trial (top e0b09aa5, slice fdc3e8e3, by MD5),
and its flow gate read::

    obb_slice: setup 5.7 ps at SS, hold 8.2 ps, 0 router violations
    obb_top: setup 10.1 ps at SS, hold 4.7 ps, 0 router violations

``make handoff`` then wrote the 19 hand-off views in that checkout (21:48
UTC).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean checkout of
commit 83766f2, with the trial's build folder (every stage found up to date
by content), started 2026-12-26 20:15 UTC: the checks above, then the
slice's sign-off and then the top's, in one build folder.

Slice, 20:22 to 21:03 UTC::

    SIGNOFF PASS obb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +21.1 ps, hold +11.1 ps, static drop 0.41% on VDD and 0.39% on VSS,
power 215.5 mW: the slice's files are r66's.

Top, 21:03 UTC to 00:05 UTC (10,886 s)::

    PASS  electrical   13 of 13 items passed, 3359 s
    PASS  slack        48 of 48 items passed, 3363 s
    PASS  ir           2 of 2 items passed, 7171 s
    PASS  clocks       16 of 16 items passed, 9868 s
    PASS  routing      6 of 6 items passed, 10886 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS obb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +11.0 ps (func, SS), hold +5.7 ps (FF, both modes; +6.3 ps in r69),
setup at FF +184.3 ps, the latest port register 26.8 ps from the mean clock
arrival at SS (40 ps allowed), static drop 1.698% on VDD and 1.503% on VSS
(2.2% allowed), power 918.5 mW with the slices' 215.5 mW each, cell area
15,661 um2, 0 DRC and 0 router violations, 101,251 timed endpoints. The
--record wrote these figures to ``runs/signoff.csv``.

A whole run of r70's layouts had been started at 19:25 UTC in another
checkout and was stopped at 21:22 UTC for this one (``r70``).
