r74: the whole sign-off of r73's layouts
========================================

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean checkout of
commit 108e358 with an empty build folder, 2026-12-27 08:00 to 12:23 UTC.
Commit 108e358 differs from r73's flow commit 1fd431a in comments and
documents only.

Layouts
-------

The flow built both levels from synthesis (08:00 to 08:30 UTC). The files
are r73's: the top's ``6_final.def`` 1dcaf9aa0cc1 and the slice's
fdc3e8e38e5f (MD5, first twelve digits), as in r73's CI dry run. Setup at
the top's final stage is +10.4 ps and hold +5.1 ps.

Checks
------

The checks step (08:30 to 08:36 UTC) gave r73's results: both routed
netlists equivalent (10 s and 28 s), scan shift through 8 and 36 chains,
the four-state run and the layout figures pass, ``figures-clock`` fails on
the insertion (720.7 ps against 650 ps), and flat timing ends ``FLAT TIMING
OPEN`` with its four listed misses (insertion 719.1 ps, slice pins
376.1 ps, hold at FF -29.9 ps in both modes). ``make signoff`` therefore
ended with ``signoff: failed: checks``, as on every layout since release
1.0. The sign-off runs do not depend on that step.

Slice, 08:36 to 09:04 UTC
-------------------------

::

    PASS  ir           2 of 2 items passed, 1668 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS obb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +21.1 ps, hold +11.1 ps, static drop 0.41% on VDD, power 215.5 mW,
42,850 timed endpoints: the figures of r72's run, on the same files.

Top, 09:04 to 12:23 UTC (11,914 s)
----------------------------------

::

    PASS  slack        48 of 48 items passed, 4199 s
    PASS  power        3 of 3 items passed, 7637 s
            note: each obb_slice counts with the 215.5 mW of its own run
    PASS  clocks       16 of 16 items passed, 10349 s
    PASS  ir           2 of 2 items passed, 11164 s
    PASS  routing      6 of 6 items passed, 11914 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS obb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- setup +11.3 ps (func, SS), +184.5 ps at FF; hold +5.7 ps (FF, both modes),
  +13.3 ps at SS
- port registers within 26.9 ps of the mean clock arrival at SS (40 ps
  allowed), clock skew 49.8 ps, clock slew 26.3 ps (60 ps allowed)
- static drop 1.698% on VDD and 1.503% on VSS (2.2% allowed)
- power 918.5 mW with the slices' 215.5 mW each
- ``levels``: the slice's own run in the same build folder says PASS
- cell area 15,661 um2, 101,251 timed endpoints, 0 DRC markers judged,
  0 router violations, 0 opens and 0 shorts

``--record`` wrote both levels' figures to ``runs/signoff.csv``, which holds
this run's.

This run signs off both levels on the layouts of r73. The chip as a whole
stays open on the four rows of ``signoff/pending`` that the checks step
reports, which the sign-off command does not read.
