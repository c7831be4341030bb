r73: the top's trunk stage, and why the rebuilt top's trunk was later
=====================================================================

The top rebuilt for the station data change (r69, carried into r72) brought
``clk`` later to the slices than the release layout did. Flat timing read
the chip's clock insertion at 728.5 ps and the south slice pins at 385.5 ps
on r72's layout, against 723.2 ps and 380.1 ps on the release layout (r66,
r68), with the same slice. Both are listed misses (650 ps and the trunk's
280 ps share), and a repair may not make a stated figure worse. This run
finds the cause and brings both figures below the release figures with a
new stage of the top that changes cells only.

Cause
-----

The release layout was built again from a clean checkout of its commit
58dc04c with the slice files of r72, which are r66's
(``make top-finish THREADS=8``, 2026-12-27 01:35 to 01:48 UTC). Its top
netlist ``6_final.v`` came out as r68's input (958ee60b3c9c), so it is the
release layout. ``make clock-stages`` with its own ``REPORT_DIR`` then traced
both layouts stage by stage (SS and FF, late derate 1.05). From ``clk`` to
``u_slice_sw/clk``, the latest slice pin, at SS:

===== ======================== ================ ================ ======= =======
stage driver                   wire, release    wire, r72        SS wire SS wire
                                                                 release r72
===== ======================== ================ ================ ======= =======
1     ``clock_trunk_0``        116.5 um, M7 112 113.8 um, M7 111 20.1    20.7
2     ``clock_trunk_1``        116.2 um, M7 114 120.3 um, M7 74, 25.7    26.6
                                                M5 42
3     ``clock_trunk_2``        116.2 um, M7 114 117.2 um, M7 73, 35.5    38.4
                                                M5 41
4     ``clock_branch_south``   79.9 um, M7 77   79.7 um, M7 51,  19.1    16.6
                                                M5 26
5     ``clock_branch_south_1`` 110.0 um, M7 79, 109.9 um, M5 55, 22.8    25.2
                               M6 29            M6 31, M7 24
6     ``clock_u_slice_sw``     25.7 um, M6 23   25.7 um, M6 25   2.1     2.0
===== ======================== ================ ================ ======= =======

The pin came at 382.2 ps on the release layout and 387.5 ps on r72's (SS,
derated; the flat run reads 380.1 and 385.5 ps). The buffers stand where
they stood, since the clock tree stage places them from the floorplan, and
the stage's estimate was the same (slice registers 602.7 ps in the middle on
the release layout, 602.3 ps on r72's). The difference is the router's
choice of layer: on r72's layout it put 84 um of the common trunk
(``clock_trunk_1`` and ``clock_trunk_2``), 61 um of the north branch and
81 um of the south branch on M5 (19.3 ohm/um against M7's 12.5), where the
release layout had all of them on M7. That took 3.8 ps more in the common
trunk's wires and 2.4 ps more in the south branch's last run at SS, and the
slower edges cost the cells a little more (north pins +3.3 ps, south pins
+5.3 ps). The top's own logic decides how crowded the spine's M7 is: 290
vertical M7 wires cross y = 300 um between x = 230 and 253 um on r72's
layout, against 258 on the release layout. This is also why the south pins
came 82.6 to 82.8 ps after the clock tree stage's estimate, where they came
77.0 ps after it on the release layout.

The register root's balance buffers play no part in the insertion, which is
the latest slice register. On r72's layout the tree builder's register tree
reached its registers 18.4 ps later before any balance buffer (428.5 ps on
average, against 410.1 ps on the release layout), so the clock tree stage
needed seven buffers where it had needed eight; the ECO added two on each
layout.

Trials
------

Each trial ran on r72's routed database (``6_3_budget.odb``).

- The seven trunk nets were routed again, alone, in an incremental route
  with the clock layers limited to M6 and M7. The router again put 39 to
  63 um of each long run on M5, and the global route reported 95 gcell edges
  over their adjusted capacity in the spine. Not kept.
- All eleven trunk buffers as SLVT BUFx24: the slice pins came 44 to 47 ps
  earlier at SS but only 17.5 ps at FF, so no register side change keeps
  both corners in balance. Not pursued.
- The two buffers of the later branch (``clock_branch_south`` and
  ``clock_branch_south_1``) as SLVT, which brought the two pairs of pins
  within 2.2 ps: flat insertion 711.1 ps and south pins 368.1 ps, but the
  south slices' clock came 17.4 ps earlier against the top's registers, so
  the top's delays before the slices' inputs grew by as much (``in_row``
  414.1 ps against 396.7 ps, budget 420 ps). Not kept, since it makes
  stated figures worse.

The first and the third trial stay in ``runs/patches/``, outside the flow
and CI: ``r73-trunk-reroute.tcl``, a script of its own that runs at commit
1fd431a, and ``r73-later-branch.patch``, which applies with ``git apply`` at
commit 1fd431a and puts the later branch's swaps in place of the pairs in
``flow/obb_top/trunk.tcl``.

Change
------

A new stage of the top, ``6_4_trunk`` (``flow/obb_top/trunk.tcl``, commit
9a27bf4), runs on the budget stage's database and hands its own to the final
stage. It reads the extraction of its input DEF, finds the buffers that
every slice pin passes (``clock_trunk_0`` to ``clock_trunk_2``) and the
buffers that every register of the top passes (the root's balance buffers,
``clkbuf_0_clk`` and ``clkbuf_1_0_0_clk``), and measures how each one moves
the balance between the latest slice pin and the mean of the top's
registers at SS when it takes the SLVT cell of its drive. Pairs of one
buffer from each side whose moves cancel within 1 ps take their SLVT cells,
while the worst setup and hold stay where the budget stage left them. Only
the footprint-equal cell changes, so the placement and the wires stay as
they are. On r72's layout::

    trunk: slice clock pins before at SS: u_slice_ne 367.2, u_slice_nw 367.7, u_slice_se 387.0, u_slice_sw 387.5 ps; top registers 656.5 ps on average
    trunk: clock_trunk_2 and clkbuf_1_0_0_clk take their SLVT cells, latest slice pin 378.2 ps, balance moved -0.2 ps
    trunk: slice clock pins after at SS: u_slice_ne 357.9, u_slice_nw 358.4, u_slice_se 377.7, u_slice_sw 378.2 ps; top registers 647.4 ps on average
    trunk: 2 buffers swapped, balance moved -0.2 ps in all; setup 10.1 to 10.4 ps at SS, hold 4.7 to 5.1 ps over SS and FF

No other pair cancels within 1 ps: ``clock_trunk_0`` with ``clkbuf_0_clk``
moves the balance by 1.1 ps. At FF the same pair moved the slice pins by
3.7 ps and the top's registers by 3.2 ps. The top layout of this run is
r72's with these two cells changed (``6_final.def`` 1dcaf9aa0cc1).

Flat timing
-----------

``make flat-timing`` at commit 1fd431a (2026-12-27 02:18 UTC), on the
slice's files of r66 and the top of this run:

======================================= ============ ============ ============
figure                                  r68          r72          r73
                                        (release)
======================================= ============ ============ ============
insertion, latest ``core_clk`` register 723.2 ps     728.5 ps     719.1 ps
``clk`` to ``u_slice_sw/clk``           380.1 ps     385.5 ps     376.1 ps
``core_clk`` skew over both levels      84.8 ps      102.9 ps     102.9 ps
setup, ``func``, SS                     -12.4 ps     +1.5 ps      +2.8 ps
hold, ``func``, SS                      +8.1 ps      +14.3 ps     +15.4 ps
setup, ``func``, FF                     +162.0 ps    +153.4 ps    +154.2 ps
hold, ``func`` and ``shift``, FF        -31.3 ps     -30.7 ps     -29.9 ps
behind ``in_credit``                    603.6 ps     558.6 ps     557.3 ps
behind ``out_data``                     not listed   562.9 ps     561.5 ps
before ``in_row``                       not listed   396.7 ps     396.9 ps
======================================= ============ ============ ============

The summary lines of this run::

    flat: insertion core_clk 719.1 ps at u_slice_sw/g_group[1].u_group.u_ask.price_q[0][26]$_DFFE_PP_/CLK, limit 650 ps: miss flat_insertion_core
    flat: insertion slice clock pins 376.1 ps at u_slice_sw/clk, limit 280 ps: miss flat_insertion_slice_pin
    flat: setup func ss worst 2.8 ps, total 0.0 ps: met flat_setup_func_ss
    flat: hold func ff worst -29.9 ps, total -7781.2 ps: miss flat_hold_func_ff
    flat: hold shift ff worst -29.9 ps, total -7781.2 ps: miss flat_hold_shift_ff

Both clock figures are now below the release figures, and still miss their
limits. The pair moved the balance by 0.2 ps at SS and 0.5 ps at FF, with
the slices the earlier side. Every delay that the top takes before a slice
input grew by 0.2 to 0.3 ps (``in_row`` 396.7 to 396.9 ps, against 420 ps),
every delay behind a slice output fell by 1.3 to 1.4 ps, and the hold miss
at the record outputs fell by 0.8 ps. The input budget delays are the only
stated figures that grew. The skew over both levels stays at 102.9 ps
(limit 120 ps), since both levels moved alike. Its rise from the release
layout's 84.8 ps comes from the top's earliest register, which the final
report of r72's layout puts at 614.0 ps against 625.3 ps on the release
layout, and from the south pins; this stage does not change it.

At FF the south pins come at 278.5 ps (derated), 2.2 ps after the release
layout's 276.3 ps and 3.7 ps before r72's. The limits and the flat figures
are at SS.

``make figures-clock`` on the same files read the insertion over both levels
at 720.7 ps (730.1 ps on r72's layout, 724.8 ps on the release layout) and
the skew at 116.0 ps, as on r72's layout (limit 120 ps).

The top's final report (slice registers through the timing views)::

    clock: insertion 704.5 ps (limit 650), skew across both levels 99.7 ps (limit 120)

against 713.8 ps and 99.8 ps on r72's layout and 708.5 ps and 84.7 ps on
the release layout.

CI dry run and hand-off
-----------------------

``.ci/run`` with an empty ``HOME`` (``env -i HOME=$(mktemp -d) PATH=$PATH``)
on a clean clone of commit 1fd431a, 2026-12-27 02:18 to 03:36 UTC, while
the top's sign-off ran: it ended without error and rebuilt both levels from
synthesis, the top's ``6_final.def`` as 1dcaf9aa0cc1 and the slice's as
fdc3e8e38e5f, the files of this run. ``make handoff`` in the same checkout
(03:40 to 03:44 UTC) wrote 19 views ("uncommitted changes: none").

``make -k checks`` in the main checkout (02:29 UTC, 4 threads) gave what
r72's layouts gave, but for the clock and flat figures above: both routed
netlists equivalent (19 s and 38 s), scan shift through 8 and 36 chains, the
four-state run and the layout figures pass; ``figures-clock`` fails on the
insertion (720.7 ps) and the flat timing ends ``FLAT TIMING OPEN`` with its
four listed misses.

Sign-off of the top
-------------------

``signoff run signoff/obb_top.toml --record`` in a clean checkout of commit
1fd431a with a build folder of its own, 2026-12-27 02:17 to 05:34 UTC. Every stage of both levels was found up to date in that
folder, whose files are those of this run and of r72's slice::

    PASS  drc          3 of 3 items passed, 3542 s
    PASS  electrical   13 of 13 items passed, 4680 s
    PASS  slack        48 of 48 items passed, 4689 s
    PASS  clocks       16 of 16 items passed, 10214 s
    PASS  ir           2 of 2 items passed, 10817 s
    PASS  routing      6 of 6 items passed, 11436 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail obb_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL obb_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The build folder held no sign-off run of the slice: ``make signoff`` runs
the slice first, and this run was started alone because the slice's files
are r72's. The check ``levels`` therefore failed, and for the same reason
the power and IR checks took each slice at 0 W (power 56.5 mW in all,
against 918.5 mW in r72's run; drop 0.83% on VDD and 1.41% on VSS), so
their passes do not stand for the chip. The other checks read nothing of
the slice's run: setup +11.3 ps (func, SS; +11.0 ps in r72), hold +5.7 ps
(as in r72), port registers within 26.9 ps of the mean clock arrival (26.8
ps in r72), clock skew 49.8 ps, 101,251 timed endpoints, no DRC or LVS
fault.

``signoff run signoff/obb_slice.toml`` then ran in the same checkout and
folder (05:36 to 06:03 UTC)::

    SIGNOFF PASS obb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and after it ``signoff run signoff/obb_top.toml --only levels,power,ir``
with its own ``--out`` (06:03 to 06:39 UTC), which is no sign-off::

    PASS  power        3 of 3 items passed, 1114 s
            note: each obb_slice counts with the 215.5 mW of its own run
    PASS  ir           2 of 2 items passed, 2145 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PARTIAL obb_top (not signed off): 3 passed; not run: ...

Power 918.5 mW, static drop 1.698% on VDD and 1.503% on VSS, as in r72's
run. Every check of the top has thus passed on r73's layout, but in two
runs, and only a single run's SIGNOFF PASS signs the top off. That run is
r74.

The first run wrote its figures to ``runs/signoff.csv`` of that checkout,
the power of 56.5 mW among them. Those figures were not committed; ``runs/signoff.csv`` holds r74's.
