r54: ``make signoff`` on a clean checkout of 75cbabc
====================================================

The first release run: ``make signoff THREADS=8`` on a clean checkout of
commit 75cbabc, whose design and flow are those of 851fd50. The layouts came
out identical to run K of r53 (same cell counts, wire length and final
slack), so the run repeats.

What ran and what it said
-------------------------

Top ECO (flow figures, OpenROAD's extraction): three clock root buffers
moved the levels 4.1 ps apart; the three rounds ended at setup/hold of
+3.9/+3.4, +2.1/+5.1 and +8.3/+5.4 ps, and the third was kept.

Project checks (``make checks``):

========================= ===================================================
check                     result
========================= ===================================================
equivalence               proved at both levels
scan shift                pass, 8 chains (slice) and 36 chains (top)
four-state run            pass
layout figures            pass at both levels
clock figures, slice      339.3 ps of insertion against its 360 ps share
clock figures, chip       713.4 ps against 650 ps, missed
flat setup, func, SS      -3.8 ps on the quote inputs (TNS -84.8 ps), missed
flat hold, func and shift +2.6 ps at FF; port reference
                          ``u_lookup1.u_way1.u_ram/clk`` at 384.3 ps
flat setup, shift, SS     +49.4 ps
flat skew, core_clk       62.2 ps against 120 ps
axi_clk insertion, skew   655.6 ps against 765 ps; 9.7 ps
slice clock pin           378.4 ps against the trunk's 280 ps share, missed
========================= ===================================================

Slice sign-off, ``signoff run signoff/obb_slice.toml``: SIGNOFF FAIL, 26
checks passed, two failed.

- ``ir``: static drop 0.862% on VDD (6.03 mV) and 0.843% on VSS against
  the 0.8% share.
- ``record``: the run's wire length, 736,822 um, against the 791,747 um then
  in ``runs/signoff.csv`` (a stale row, not a layout fault).

Its figures: setup +36.3 ps (func, SS), hold +10.6 ps (FF), power
215.3 mW, cell area 7,324.3 um2, utilization 66.86%, 48,398 placed cells,
34,193 synthesized cells, clock latency 292.3 ps at SS, skew 33.6 ps, no
DRC violations.

Top sign-off, ``signoff run signoff/obb_top.toml``: these checks had
passed when the report was last read: size, design, structure, placement,
equiv, bench, coverage, rtl, gatesim, mutants (survivors 100 and 103 listed),
lvs, grid, crossings, macros, drc, parasitics, corners and power. Failed:

- ``electrical``: slew in func and shift at SS, four pins, worst
  0.3378 ns against 0.32 ns at a top wire behind ``u_slice_se/scan_out[2]``
  (0.3377 ns at the pin).
- ``slack``: setup at SS -7.751 ps from ``u_lookup1.u_way1.u_ram/rd_out[13]``
  to ``u_lookup1.result_row[8]``, three endpoints; hold at FF -1.549 ps
  from ``qin1_data[33]`` to ``u_ingress.head_data1[33]``, seven endpoints,
  in both modes.

The machine stopped while the top's last checks (ir, clocks, sdc,
constrained, exceptions, routing, record, goals) were running, and the
build folder was lost with it, so those verdicts and the top's report were
not read. This run's top verdict is therefore not known; it could not have
been PASS, since slack and electrical had failed. Run r56 repeats the whole
sign-off.
