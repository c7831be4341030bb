r56: release run, ``make signoff`` on a clean checkout of 229ee82
==================================================================

The release run: ``make signoff THREADS=8`` on a clean checkout of commit
229ee82, started 2026-12-24 15:16 UTC. It differs from r54's layout in three
changes, each from r54 or r55:

- the slice's M5 straps 4.05 um apart (5.4 um in r54, 2.7 um in r55),
  commit 7655029;
- a BUFx4 port buffer on each slice ``scan_out``, fixed on the row beside
  its pin (commit fa9abbe). The slice's SS view then gives ``scan_out`` a
  transition of 15 ps at no load and 0.09 fF of pin capacitance, against
  293 ps and 28 fF with the chain's last flop driving the pin (r54's
  layout) and 448 ps with r55's unfixed buffer;
- in the top's ECO, 24 ps more setup uncertainty on the 26 registers behind
  the directory SRAMs (c21e668, from r53) and a repair of the scan enable's
  tree on the extracted wires (229ee82, from r55).

A second clean checkout of the later commit 5159337 rebuilt the slice to the
same DEF and timing views byte for byte, so the layouts repeat.

Layout (flow figures)
---------------------

Slice: final setup +5.7 ps at SS, hold +8.2 ps over SS and FF (flow's
extraction); clock tree 353.2 ps of insertion and 51.5 ps of skew at the
clock tree stage; no router violations.

Top: extracted setup -52.3 ps and hold -26.6 ps after routing, the levels
75.2 ps apart. The ECO added three root buffers (4.9 ps apart after) and ran
three rounds: setup/hold -24.5/+3.8, +1.7/+5.4 and +1.8/+5.4 ps; round 3 was
kept. Final stage: setup +3.5 ps at SS, hold +5.4 ps over SS and FF on
OpenROAD's extraction.

Project checks (``make checks``)
--------------------------------

========================= ===================================================
check                     result
========================= ===================================================
equivalence               proved at both levels (9 s and 33 s)
scan shift                pass: 8 chains, 1,330 edges (slice); 36 chains,
                          6,154 edges (top with the four slices)
four-state run            X-CHECK PASS
layout figures            pass at both levels: slice 49,639 cells, 11.16%
                          SLVT, 62.93% at the outline, 67.03% placed; top
                          83,638 cells, 13.43% SLVT; chip 11.83% SLVT;
                          channels 6.48 um
clock figures, slice      348.7 ps of insertion (360 ps share), skew 58.0 ps
clock figures, chip       728.6 ps against 650 ps, skew 100.2 ps: fails
flat setup, func, SS      +1.2 ps (quote inputs into the ingress buffer): met
flat hold, func, FF       -22.8 ps at the record outputs, TNS -567.0 ps: miss
flat setup, shift, SS     +137.1 ps: met
flat hold, shift, FF      -22.8 ps at the same outputs: miss
flat skew, core_clk       89.6 ps against 120 ps: met
axi_clk insertion, skew   631.3 ps against 765 ps; 2.9 ps: met
slice clock pins          384.5 ps (south), 363.0 ps (north) against the
                          trunk's 280 ps share: miss
========================= ===================================================

``make checks`` ends with FLAT TIMING FAIL, since the two hold misses were
not yet in the pending list when the run started; they are listed now. The
chip clock figure fails as the flat insertion does, and stands in the
pending list as ``flat_insertion_core``.

The flat hold miss at the outputs is new in this form. The flat session
takes the register pin nearest the mean arrival over both levels as the
reference of the top's port delays. In r54 that was a directory SRAM's
clock pin on the top's own tree, which shares most of its path with the
merge registers; here it is a slice SRAM's clock pin,
``u_slice_nw/g_group[0].u_group.u_ask.g_word[5].u_sram.u_macro/clk``, whose
path leaves the merge registers' at the ``clk`` pin. Its late arrival at FF is
437.5 ps against the merge register's early 345.3 ps, with no common-path
credit, so ``tob0_data[55]`` misses by 22.8 ps. The top's own timing of the
same path, with its reference on its own tree, reads +27.4 ps with 23.7 ps
of credit. The outside of the block gets no such credit from the top's tree,
so the flat figure is the one to close: the record outputs need about 30 ps
more delay at FF, within their 87.2 ps of setup slack at SS in the top's sign-off.

Slice sign-off
--------------

``signoff run signoff/obb_slice.toml``: SIGNOFF FAIL on ``record`` alone,
27 checks passed. ``runs/signoff.csv`` still held r40's slice figures (setup
0.046105 ns, wire length 791,747 um); they are now recorded from this run.

Figures: setup +21.1 ps (func, SS), hold +11.1 ps (FF), output hold
+34.8 ps (FF), static IR drop 0.410% on VDD (2.87 mV at a leaf clock
buffer) and 0.386% on VSS against 0.8%, power 215.5 mW, cell area
7,432.6 um2, 49,639 placed cells, wire length 760,552 um, clock latency
291.0 ps at SS, skew 42.6 ps, port skew 10.8 ps, clock slew 31.7 ps at TT,
no DRC violations.

Top sign-off
------------

``signoff run signoff/obb_top.toml``, started 16:14 UTC. These checks had
finished when this record was written (19:10 UTC):

Passed: size, design, structure, bench (15 of 15), equiv (6 of 6), coverage,
rtl, crossings, gatesim (24 of 24), mutants (survivors 100 and 103 as
listed), lvs, drc (4,454 s), placement, grid, macros (11 of 11), power,
parasitics and corners. Two failed:

=========== ===================================================================
check       result
=========== ===================================================================
electrical  every limit met; the check fails only because the two pending
            rows for slew at ``scan_out[2]`` no longer match a miss (now
            removed)
slack       setup at SS -1.579 ps, 3 of 50,141 endpoints, 2.7 ps in all,
            ``u_lookup1.result_slice[1]`` to
            ``u_lookup0.u_way0.u_ram/addr_in[10]``; hold met (worst +0.2 ps
            at FF, ``qin1_data[108]`` into ``u_ingress.head_data1[108]``); the
            two pending hold rows no longer match a miss (now removed)
=========== ===================================================================

::

    FAIL  electrical   13 of 15 items passed, 5227 s
            fail pending/slew/func/SS: nothing fails under the pending row obb_top:electrical:slew/func/SS: remove the row
    FAIL  slack        47 of 50 items passed, 5236 s
            fail setup/func/SS: -0.001579 ns (at least 0), u_lookup1.result_slice[1]$_DFFE_PP_/QN to
            u_lookup0.u_way0.u_ram/addr_in[10]; 3 of 50141 endpoints miss, by 0.002738 ns in all

Against r54, the slew at the slice scan outputs (0.338 ns) and the hold at
the quote inputs (-1.5 ps) are closed, and the directory read paths no longer
miss. The only timing miss left in the top is the 1.6 ps on three address
paths into a directory SRAM, which the ECO had read at about +4.9 ps.

The record outputs have 87.2 ps of setup slack at SS (``tob0_data[56]``),
and the worst AXI output hold is +37.0 ps. The run ended at 21:00 UTC, after 17,215 s, with SIGNOFF FAIL: 24 checks
passed, five failed and five had nothing to judge. Besides the two above,
the later checks gave:

=========== ===================================================================
check       result
=========== ===================================================================
exceptions  pass, 3 of 3
constrained pass, 19 of 19
clocks      pass, 16 of 16
sdc         pass, 22 of 22 (each mode's constraint audit took about 70 minutes
            in one thread)
routing     pass, 6 of 6
goals       pass, 3 of 3 (latency 14 cycles, 2 quotes a cycle, die area
            319,127 um2)
ir          fail, VSS 2.85% against 2.2%, VDD 2.18%
levels      fail, because the slice's report of this run said FAIL (its
            ``record`` check); the slice passes in r57
record      error, ``runs/signoff.csv`` had no row for ``obb_top``
=========== ===================================================================

::

    FAIL  ir           1 of 2 items passed, 15900 s
            fail drop/VSS: 2.8496 % (at most 2.2), 19.9 mV at u_slice_se (318.687, 193.429)
    SIGNOFF FAIL obb_top (not signed off): 24 passed; failed: ir, slack, electrical, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

The top's figures are now recorded in ``runs/signoff.csv`` from this run's
report: setup -1.579 ps, hold +0.221 ps, cell area 15,960 um2, 83,638 placed
cells, wire length 1,285,040 um, power 918.1 mW, 101,255 timed endpoints.
With those rows, r57's slice and the stale pending rows removed, a whole run
of this layout should fail only on the setup and IR rows, which the pending
list holds, and so end SIGNOFF OPEN. That run was not made, since the top's
sign-off takes nearly five hours.

The IR check was also run alone on the same layout (``--only ir``, 2,471 s)
and gave the same figures. VDD passes at 2.1829%, 15.3 mV at ``u_slice_nw``
(167.719, 504.514). Both worst points lie inside slices near their spine
edges, where a slice's current enters from the top's M7 straps. r53 read
1.56% on VDD on the earlier top, and no VSS figure of the top had been read
before. Why VSS reads 0.7 points above VDD on a mesh drawn alike for both
was not analysed.
