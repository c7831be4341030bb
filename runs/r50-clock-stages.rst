r50: clock paths stage by stage at both levels
===============================================

``make clock-stages`` times the routed layout of each level twice, once with
the SS libraries and once with the FF libraries, each time with the level's
functional constraints on the built tree and the level's extracted
parasitics. The top reads the slice views that it was routed with. For the
latest ``core_clk`` register and the latest SRAM clock pin of each level, and
at the top for the path from ``clk`` to each slice clock pin, the report walks
the clock path back to ``clk`` and lists every stage: the driving cell, its
drive, its fanout, the routed length of the wire it drives by layer (from the
database), the cell delay, the wire delay and the arrival. Both corners are
taken with the late derate of 1.05, so the ratio of SS to FF compares the
corners alone. The reports are ``build/reports/clock_stages_obb_slice.txt``
and ``build/reports/clock_stages_obb_top.txt``.

Both levels were being rebuilt during this run, so the inputs were copied
first and the target was run on the copies, through its variables
``REPORT_SLICE``, ``REPORT_TOP`` and ``REPORT_DIR``. The reports name each
input with its date and checksum:

======= ======================================================== =================
level   build file                                               date (UTC)
======= ======================================================== =================
slice   ``obb_slice/6_final.odb`` and ``reports/6_final.spef``   2026-12-24 03:59
top     ``obb_top/6_final.odb`` and ``reports/6_final.spef``     2026-12-24 01:27
top     slice views ``obb_slice.lef``, ``obb_slice_ss.lib`` and  2026-12-24 00:02
        ``obb_slice_ff.lib``
======= ======================================================== =================

The latest sinks agree with the final stages' own clock reports of the same
layouts (339.3 ps and 335.0 ps in the slice, 636.3 ps at the top's registers
and 329.6 to 343.9 ps at the slice pins).

Where the time goes
-------------------

Times are in ps. A stage's delay is its cell delay plus the delay of the wire
that it drives. The row of the ``clk`` port holds the driving cell that the
constraints put on every input.

=============================== ====== ======== ======= ======= ====== ======= ======= ========= ========= =======
path                            stages wire um  SS cell SS wire wire   FF cell FF wire SS/FF     SS/FF     SS/FF
                                                                share                  cells     wires     all
=============================== ====== ======== ======= ======= ====== ======= ======= ========= ========= =======
slice, latest register          9      856      276.9   62.4    18%    154.3   59.8    1.79      1.04      1.58
slice, latest SRAM clock pin    8      684      256.7   78.3    23%    145.3   75.2    1.77      1.04      1.52
top, latest register            19     968      525.9   110.4   17%    302.2   106.3   1.74      1.04      1.56
top, latest SRAM clock pin      19     875      534.3   106.9   17%    306.8   102.2   1.74      1.05      1.57
top, ``clk`` to NE slice pin    5      587      187.5   142.0   43%    108.9   136.7   1.72      1.04      1.34
top, ``clk`` to SW slice pin    5      565      192.0   151.9   44%    111.0   146.5   1.73      1.04      1.34
=============================== ====== ======== ======= ======= ====== ======= ======= ========= ========= =======

Cells speed up by about 1.75 from SS to FF and wires by 1.04, the small
difference coming from the slews that drive them. A path therefore scales
with its share of wire.

The slice's own tree is cell-dominated. Its eight buffers (BUFx12 to BUFx24,
LVT) take 28 to 55 ps each at SS and their wires 1 to 27 ps. The two stages
with most wire are a BUFx24 driving 202 um on M5 and M6 (13.8 of 47.9 ps) and,
on the SRAM path, a BUFx12 driving 139 um to five loads (27.0 of 73.3 ps, SS
to FF 1.41). Every other stage of the slice runs 1.46 to 1.72 faster at FF.
The SRAM leaf buffers hang one level above the register leaves so that the
SRAMs are clocked slightly early. That holds at SS, where the latest SRAM pin
comes 4.3 ps before the latest register, but at FF it comes 6.4 ps after it,
because its path carries 78 ps of wire against the register path's 62.

The trunk is wire-dominated. From ``clk`` to the SW slice pin::

  #   driver                 cell                drive fanout wire um  SS cell SS wire  SS at  FF cell FF wire  FF at  SS/FF
  0   clk                    port                -          2     7.0      0.0     9.7    9.7      0.0     5.2    5.2   1.84
  1   clock_trunk_0          BUFx24_ASAP7_75t_L  24         1   172.1     32.0    41.5   83.2     17.7    40.7   63.6   1.26
  2   clock_trunk_1          BUFx24_ASAP7_75t_L  24         2   175.1     51.8    49.8  184.8     30.2    49.6  143.5   1.27
  3   clock_branch_south     BUFx24_ASAP7_75t_L  24         2   185.3     56.0    49.0  289.8     32.3    48.8  224.6   1.29
  4   clock_u_slice_sw       BUFx24_ASAP7_75t_L  24         1    25.7     52.2     1.9  343.9     30.8     2.1  257.5   1.64

Three BUFx24 each drive 172 to 231 um, mostly on M7, and each of those wires
takes 41 to 50 ps at both corners. These stages run only 1.26 to 1.32 faster
at FF, against 1.64 to 1.66 for the leaf buffer beside the slice pin. The long
wires also slow the buffers behind them with their slew, so the three later
trunk buffers take 48 to 56 ps at SS.

The top's register path begins with the eight BUFx12 delay buffers
(``clock_register_delay_0`` to ``_7``) that the clock tree stage adds to
balance the top's registers against the slices (r21). They are pure cell
delay, 194.3 ps at SS and 116.0 ps at FF (1.67). The register tree behind
them takes 432.6 ps at SS and 287.6 ps at FF (1.50), with one stage of
211.7 um at 1.27.

Trunk and slice tree
--------------------

The shares are those of *Oshun-OBB specification*, section Clocks. The
slice's figure is its own latest register, less the 5.7 ps (SS) and 3.1 ps
(FF) of the driving cell at its ``clk`` port. The sum pairs the two levels'
layouts and is not a flat measurement. The slice's tree is timed here from a
BUFx4 driving cell, not from the trunk's BUFx24, and the slice layout is later
than the views that the top was routed with.

========================================================== ======== ========
figure (ps)                                                SS       FF
========================================================== ======== ========
``clk`` to ``u_slice_sw/clk`` (top), share 0.30 ns         343.9    257.5
slice ``clk`` pin to its latest register, share 0.33 ns    333.6    211.0
sum, to the latest slice register                          677.5    468.5
trunk share of the sum                                     51%      55%
latest top register                                        636.3    408.5
latest slice register after the latest top register        41.2     60.0
========================================================== ======== ========

From SS to FF the trunk loses 25% of its delay, while the slice tree and the
top's register path lose 37% and 36%. The balance that the clock tree stage
strikes at SS with cell delay against wire delay opens by about 19 ps at FF,
with the slices' registers clocked later still than the top's. That is the
direction of the hold misses at FF into the slices' lane inputs (r22, r41),
where a top register launches and a slice register captures.

The figures point at two changes, neither of them tried here: balancing the
top's registers with wire (a branch of about the trunk's length) in place of
the delay buffers, or repeaters halfway along the three long trunk stages,
which would shorten the part of the trunk that does not scale.

Repeaters were taken up in r52, which rebuilt the trunk with repeaters at
most 130 um apart. The same report on the layouts of the release run r54 is
given there, in section Stage by stage after the rework.

What was not checked
--------------------

Only the latest sinks were traced, at the late derate at both corners. Hold
at FF uses the early derate of 0.95, about 0.90 times these FF arrivals. The
earliest sinks and the skew come from the flows' own clock reports and the
flat timing, which this run did not repeat. The SRAM clock pins load the tree
through views that are typical-only, so their arrivals are estimates.

The script stops on a missing input or an unreadable path file, seen once
each::

  clock stages: missing .../obb_slice/reports/6_final.spef
  clock stages: no paths in .../empty.data
