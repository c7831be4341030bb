r68: flat timing with both checks at both corners, on the release layout
========================================================================

The flat timing used to time setup only at SS and hold only at FF. From
commit 5ed1ecc every session times both checks at its corner, and the slice
port budgets get a verdict each. This run is the first with the new
sessions: ``make flat-timing`` on 2026-12-26 11:09 UTC at commit 28c51a1
with the changed ``flow/flat_timing.tcl`` (committed as 5ed1ecc), on the
release layout. Both levels were rebuilt from synthesis in a fresh build
folder and came out as r66's: the same figures in every session that r66
ran, and the same inputs (slice ``6_final.def`` fdc3e8e38e5f, top
``6_final.v`` 958ee60b3c9c, in ``build/flat/run.txt``).

Results
-------

============ ====== ========== ====================================
check, mode  corner worst (ps) where
============ ====== ========== ====================================
setup, func  SS     -12.4      quote inputs into the ingress buffer
hold, func   SS     +8.1       record outputs (``tob1_data``)
setup, func  FF     +162.0
hold, func   FF     -31.3      record outputs
setup, shift SS     +105.7
hold, shift  SS     +8.1       record outputs
setup, shift FF     +465.3
hold, shift  FF     -31.3      record outputs
============ ====== ========== ====================================

Hold at SS is met in both modes, with 8.1 ps on the record outputs, where
FF misses by 31.3 ps, so FF is the worse corner for the late-derated path to
the port reference. Every other path of ``shift`` at SS, the slice scan
boundary paths among them, keeps at least that much hold slack. Setup at FF has more than 160 ps in both modes.

The budget check (``scripts/budget_table.tcl -check``, setup at SS in
``func``) fails two output groups::

    flat: budget output in_credit 603.6 ps after the pin, budget 600 ps: miss flat_budget_in_credit
    flat: budget output out_valid 660.3 ps after the pin, budget 600 ps: miss flat_budget_out_valid
    FLAT TIMING FAIL

Neither is listed in ``signoff/pending``, so ``make checks`` fails on the
release layout, as it should. Every other port group keeps its budget.

Cause
-----

Behind ``out_valid`` of ``u_slice_se`` the path runs through five
rebuffers of the enable net of the record station's 208 data registers
(about 360 ps from the slice pin to the last one) and an AO22 enable mux, then
four hold buffers, into ``top_out_data[192]``. The north stations' data
registers have the same enable.

Behind ``in_credit[0]`` of ``u_slice_sw`` the pin drives two rebuffers
across about 150 um to the steer queue (215 ps), then the credit counter's
adder (FAx1 cells, 260 ps) into ``credit_q``. The south slices' credits go
to the counters directly, with no register between.

A rewrite of the counter update that took the returned credit as the last
select was tried on the way to r69 and gave 613.3 ps: synthesis mapped the
select into the same depth of logic, and the wire remained. It was not
kept.

Not run
-------

The sign-off command was not run on this layout again; r66's reports stand
for it.
