r65: the top's whole sign-off on a7b11f0's layout
=================================================

``signoff run signoff/obb_top.toml`` in the main checkout at commit 0e04eca,
with a clean working tree, 2026-12-25 from 14:59 UTC, on the layout that
a7b11f0 and every later commit build (r63), and the slice's report of r59 in
``build/signoff/obb_slice``. The run is r64 again, with ``signoff/pending``
no longer listing the setup row and with the testbench run
``reset_test_mode`` as an extra bench.

Checks
------

By 19:06 UTC (11,164 s) every check that had reported passed:

======================== ==================================================
check                    result
======================== ==================================================
lock, size, structure,   passed
design, bench, equiv,
coverage, rtl,
placement, gatesim,
crossings, lvs, power,
drc, grid, electrical,
parasitics, slack,
corners, ir
mutants                  passed, with survivor 100 as the only control
                         mutant left (mutant 103 caught by
                         ``reset_test_mode``)
frozen, rebuilt, antenna not applicable
exceptions, constrained, still running: the constraint audits (the
clocks, sdc, macros,     functional mode's took 76 minutes, 16:36 to 17:52)
routing, levels, goals,
record
======================== ==================================================

The run had not ended when this record was written; its verdict is not
recorded here.

Timing
------

The slack check met all 48 items (5,760 s into the run):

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

The figures are r64's to 0.1 ps, as the layout is the same.
