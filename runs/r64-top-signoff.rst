r64: the top's whole sign-off on a7b11f0's layout, stopped
==========================================================

``signoff run signoff/obb_top.toml`` in the main checkout, 2026-12-25 13:15
to 14:59 UTC, on the layout that a7b11f0 builds (r63), with the slice's
report of r59 in ``build/signoff/obb_slice``. The working tree was a7b11f0 at
the start; commits up to 0e04eca followed during the run, and none of them
changed the layout, which ed225e4 rebuilt file for file.

What it showed
--------------

Setup and hold are met in both modes at every corner (``timing/*/*/setup.rpt``
and ``hold.rpt`` of the run):

====== ====== ============ ============
mode   corner setup        hold
====== ====== ============ ============
func   SS     +2.8 ps      +13.0 ps
func   TT     +121.4 ps    +4.1 ps
func   FF     +184.6 ps    +3.0 ps
shift  SS     +107.9 ps    +13.0 ps
shift  TT     +340.1 ps    +4.1 ps
shift  FF     +465.4 ps    +3.0 ps
====== ====== ============ ============

Against r62's slack check of c0969aa's layout (-7.5 ps on 8 endpoints, hold
+3.1 ps), the quote inputs now meet setup, and the ECO's figures (+2.4 ps,
+1.2 ps) lie 0.4 and 1.8 ps below the sign-off's.

The run's timing facts (``timing/func/*/sta.tsv``) put the mean clock arrival
of the 23,396 ``core_clk`` registers at 611.7 ps at SS and 392.8 ps at FF,
and the latest register behind the quote inputs,
``u_ingress.head_data1[260]``, 37.3 ps above it at SS and 24.6 ps at FF,
within the 40 ps that the clocks check allows. The clocks check itself had
not run when the run was stopped.

Why it was stopped
------------------

The slack check failed on one item::

    FAIL  slack        48 of 49 items passed, 6108 s
            fail pending/setup/func/SS: nothing fails under the pending row
            obb_top:slack:setup/func/SS: remove the row

The row was taken out of ``signoff/pending`` at 13:17 (commit 074695e),
after the run had started, and the run judged the file as it stood at its
start. With a listed row under which nothing fails, the run could not end
in SIGNOFF PASS, so it was stopped at 14:59, and the whole run was started
again on 0e04eca as r65.

======================== =========================================
check                    result in r64
======================== =========================================
lock, size, design,      passed
structure, bench,
coverage, equiv, rtl,
gatesim, mutants,
placement, lvs,
crossings, drc,
electrical, parasitics,
corners
slack                    failed only on the stale pending row
antenna, frozen,         not applicable
rebuilt
macros, grid, routing,   not run (stopped)
power, ir, clocks, sdc,
constrained, exceptions,
levels, goals, faults,
record
======================== =========================================
