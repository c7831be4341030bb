r67: the slice's timing views with and without via resistance
=============================================================

The slice's Liberty views are written from the extraction of its own final
stage, which gives the cut layers no resistance, while the top's final stage,
the flat timing and the sign-off count the kit's via resistance. This run
measures what that costs the top. Run on 2026-12-25 (20:32 to 20:50 UTC, two
threads a session) on the layouts of commit 700627d, which are those of
a7b11f0 (r63) file for file.

Steps
-----

1. The slice's ``6_final.def`` extracted again by ``flow/extract.tcl``, as
   ``make flat-timing`` does ("extract: 8 cut layers take the kit's via
   resistance").
2. ``flow/obb_slice/views.tcl`` at SS, FF and TT, one session a corner, with
   that SPEF in place of the final stage's, into a scratch folder. The
   abstract came out the same file as the flow's.
3. ``scripts/top_slice_ports.tcl`` on the top's ``6_final.odb`` and its own
   extraction (with via resistance), once with the flow's views and once
   with the new ones: the top's final timing as its final stage reads it,
   the port references aligned, and the worst path into and out of the
   slices' pins.

Results
-------

The slice's own worst slack in the view sessions:

============ ================== ==================
corner       flow's views       with via R
============ ================== ==================
SS setup     +5.7 ps            +6.8 ps
SS hold      +22.0 ps           +21.7 ps
FF setup     +83.5 ps           +82.2 ps
FF hold      +8.0 ps            +8.2 ps
============ ================== ==================

The top with each view set (``ports:`` lines of the script):

============================== ============ ============
path class                     flow's views with via R
============================== ============ ============
worst setup, all paths, SS     +2.4 ps      +2.4 ps
worst hold, all paths, SS/FF   +1.2 ps      +1.2 ps
setup into the slices, SS      +130.2 ps    +129.6 ps
hold into the slices, FF       +19.0 ps     +17.8 ps
setup out of the slices, SS    +15.7 ps     +17.6 ps
hold out of the slices, FF     +23.5 ps     +23.9 ps
============================== ============ ============

The views without via resistance misstate the top's slice paths by 1.9 ps
at most, and never by more than the smallest of those slacks: the worst
paths of the top are elsewhere and do not move. The views stay as the flow
writes them until the slice is closed again, since new views would change
the top's inputs and ask for a new sign-off of the top. ``make handoff`` now
extracts the slice's SPEF with via resistance (commit 700627d), so the
integrator's parasitics are those the sign-off counts.
