r57: the slice's release sign-off
=================================

``signoff run signoff/obb_slice.toml --release`` on a clean checkout of
commit 5159337, which records r56's slice figures in ``runs/signoff.csv``.
The checkout ran ``make slice-gds slice-views`` first, and its slice DEF and
SS timing view came out byte for byte as in r56.

The run ended with SIGNOFF PASS, the release bars included (report
``release: true``, nothing left unrun): 28 checks passed and six had nothing
to judge (lock, since the checkout stands alone; frozen, antenna, rebuilt,
levels, faults).

::

    PASS  slack        36 of 36 items passed, 464 s
    PASS  ir           2 of 2 items passed, 1571 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS obb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures are r56's: setup +21.1 ps, hold +11.1 ps, static drop 0.410%
on VDD, cell area 7,432.6 um2, wire length 760,552 um, power 215.5 mW.
