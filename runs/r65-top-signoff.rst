r65: the top's whole sign-off on a7b11f0's layout
=================================================

``signoff run signoff/obb_top.toml`` in the main checkout at commit 0e04eca,
with a clean working tree, 2026-12-25 from 14:59 UTC, on the layout that
a7b11f0 and every later commit build (r63), and the slice's report of r59 in
``build/signoff/obb_slice``. The run is r64 again, with ``signoff/pending``
no longer listing the setup row and with the testbench run
``reset_test_mode`` as an extra bench.

The run ended at 19:32 UTC (16,062 s) with::

    SIGNOFF PASS obb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Checks
------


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
exceptions, constrained, passed; the constraint audits of the two modes
clocks, sdc, macros,     took from 16:36 to 19:10
routing, levels, goals,
record
======================== ==================================================

The clocks check put the latest register on a port path 37.3 ps from the
mean clock arrival (``port_skew_ns`` 0.0373, against 40 ps), and the IR
check read 1.70% static drop on VDD (limit 2.2%). Power is 919.7 mW, of
which the four slices' runs give 862 mW. The top's rows of
``runs/signoff.csv`` carry this run's figures: cell area 15,933 um2 (15,889
in r61), setup +2.8 ps, hold +3.0 ps, wire length 1,286,147 um.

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
