r66: release run, ``make signoff`` with the release bars on a clean checkout of 58dc04c
=======================================================================================

The release run of release 1.0: ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 58dc04c beside the main
checkout, with an empty build folder, started 2026-12-25 20:30 UTC. The
target built both levels from the committed files to GDS, ran the project's
checks (``make -k checks``), then ``signoff run signoff/obb_slice.toml
--release`` and ``signoff run signoff/obb_top.toml --release``. Commit
58dc04c differs from r65's 0e04eca in documents, run records and the
``SIGNOFF_FLAGS`` variable of ``mk/ci.mk`` alone.

Layout
------

The clean checkout rebuilt both levels from synthesis in 21 minutes (20:30
to 20:51). The slice's and the top's ``6_final.def``, the top's
``6_final.v`` and the slice's SS and FF timing views came out byte for byte
as those of the main build folder, which hold a7b11f0's layout (r63) and
were judged in r65.

========================= =====================================================
stage                     result (flow's own timing)
========================= =====================================================
slice final               setup +5.7 ps at SS, hold +8.2 ps over SS and FF,
                          no router violations
top, after routing        setup -25.7 ps at SS, hold -0.1 ps (extracted)
top ECO                   two buffers at the register root (57.8 ps apart,
                          then 11.0 ps); round 1 +1.6/+1.1 ps, round 2
                          +2.4/+1.2 ps, kept
top final                 setup +2.4 ps at SS, hold +1.2 ps over SS and FF
========================= =====================================================

Project checks
--------------

``make -k checks`` (20:51 to 20:57) gave what r63's layout gave: both routed
netlists equivalent (10 s and 31 s), scan shift through 8 slice chains and
36 top chains, the four-state run, and the layout figures of both levels
pass; the clock figures fail on the chip's insertion (724.8 ps against
650 ps), and the flat timing ends FLAT TIMING OPEN with its five misses, each
listed in ``signoff/pending``: setup at the quote inputs -12.4 ps, hold at
the record outputs -31.3 ps in both modes, insertion 723.2 ps, slice pins
380.1 ps. ``doc/verification.rst`` and ``doc/budgets.rst`` carry these
figures. Because of the clock figures, ``make signoff`` itself stopped with
``signoff: failed: checks`` and an error after both sign-off runs had
passed, as the target reports a failed check at the end.

Slice sign-off
--------------

20:57 to 21:21 UTC::

    SIGNOFF PASS obb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report has ``release: true`` and nothing left unrun. The lock check ran
and passed here, where r57's stand-alone checkout could not run it. Setup
+21.1 ps (func, SS), hold +11.1 ps (FF), static drop 0.410% on VDD and
0.386% on VSS against 0.8%, power 215.5 mW, cell area 7,432.6 um2, 49,639
placed cells, wire length 760,552 um, control mutants 17 of 20 by the
design's bench alone (the release does not count the slice's own bench):
r56's and r57's figures.

Top sign-off
------------

21:21 UTC to 01:53 UTC on 2026-12-26 (16,302 s)::

    PASS  slack        48 of 48 items passed, 5446 s
    PASS  ir           2 of 2 items passed, 15082 s
    PASS  routing      6 of 6 items passed, 16302 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS obb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The report has ``release: true`` and nothing left unrun. Every figure is
r65's: setup +2.8 ps (func, SS), hold +3.0 ps (FF), the latest register on
a port path 37.3 ps from the mean clock arrival (40 ps allowed), static
drop 1.698% on VDD (11.9 mV in ``u_slice_ne``) and 1.503% on VSS (10.5 mV
in ``u_slice_sw``) against 2.2%, power 919.7 mW, cell area 15,933 um2,
82,622 placed cells, wire length 1,286,147 um, 101,255 timed endpoints,
control mutants 18 of 20 by the design's bench alone. The constraint audits
(clocks, sdc, constrained, exceptions) ended 14,631 s into the run.

Against the README and ``runs/signoff.csv``
-------------------------------------------

The record check compared the figures of both reports with
``runs/signoff.csv`` and passed (16 and 17 items), and the README's figures
for both levels are those of this run. The README and its release section
name r66 for them.

Not run
-------

- ``make handoff`` is not part of ``make signoff``; it was run afterwards in
  the same checkout, updated to the later commit b14089d, whose changes are
  to the hand-off's slice SPEF, documents and a measuring script, none an
  input of a layout stage. It ran no layout stage and wrote its 19 views at
  01:55 UTC.
- The flat timing's misses are the project's own rows of
  ``signoff/pending``, which the sign-off command does not read; its release
  bars therefore say nothing about them, and the design is not closed at the
  chip level.
