r70: port buffers restored after the top's ECO repairs
=======================================================

The top's whole sign-off of r69's layout failed one item of its electrical
check::

    FAIL  electrical   12 of 13 items passed, 3164 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: qin0_data[0], qin0_data[3]

In r69's final netlist ``qin0_data[0]`` drives ``rebuffer2689`` and the
XNOR2 ``_066108_`` of the ingress straight from the pin, and
``qin0_data[3]`` drives its port buffer and an ingress gate. The port
buffers that placement puts at every input had been taken out or bypassed
by the setup repair, which the top's flow did not check afterwards.

Fix
---

Commit d7e357b. After each round's repairs the top's ECO gives every input
whose net has a load other than a buffer a new port buffer (BUFx6f, SLVT)
that takes all the loads of the net, and a layout with such an input gets
an ECO round even when its timing is met. The rest of the flow is r69's,
and the stages before the ECO are r69's file for file.

ECO of r70::

    eco: 3 inputs without their port buffer
    eco: port buffer added at qin0_data[0]
    eco: port buffer added at qin0_data[3]
    eco: port buffer added at test_mode
    eco: eco_round_1 setup 10.1 ps at SS, TNS 0.0 ps, hold 4.5 ps over SS and FF
    eco: round 1 is kept, 4.5 ps on the worse of setup and hold

``test_mode`` is held by case analysis in both modes, so the sign-off did
not count it, and its buffer changes no timed path.

Checks and flat timing
----------------------

``make -k checks`` on r70's layouts in a clean checkout of d7e357b
(2026-12-26 14:23 to 14:30 UTC) gave r69's results: both routed netlists
equivalent (10 s and 32 s), 8 and 36 scan chains pass, the four-state run
passes, the layout figures pass, the clock figures fail on the chip's
insertion (730.1 ps against 650 ps), and the flat timing ends FLAT TIMING
OPEN with r69's six misses and figures, each listed in ``signoff/pending``
(setup -4.8 ps at SS, 44.8 ps in all; hold -30.7 ps at FF and +14.4 ps at
SS; insertion 728.5 ps; slice pins 385.5 ps; 613.3 ps behind
``in_credit``).

The dry run of CI on a clean checkout of commit 4290fc3 (``.ci/run`` with an
empty HOME, 3,347 s, exit 0) rebuilt both levels from synthesis to the same
``6_final.def`` files (top b7bef96a, slice fdc3e8e3, by MD5), and
``make handoff`` then wrote r70's 19 hand-off views in that checkout.

Sign-off
--------

``signoff run signoff/obb_top.toml --record`` in a clean checkout of
d7e357b, with the build folder of the ECO's trial (every stage found up to
date by content), started 2026-12-26 14:23 UTC. The slice's sign-off
report was copied there from r69's checkout instead of being run again,
since the slice's layout is r69's file for file. That was a fault of the
procedure: the slice's GDS in this build folder was written by a later run
of its GDS stage, so its bytes differ from the GDS that r69's slice run
judged, and the top's run did not take that report as the slice's own.

14:23 to 17:14 UTC (10,209 s)::

    PASS  electrical   13 of 13 items passed, 3896 s
    PASS  slack        48 of 48 items passed, 3900 s
    PASS  ir           2 of 2 items passed, 7166 s
    PASS  routing      6 of 6 items passed, 10209 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail obb_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL obb_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The port buffer item passes. Setup (+11.0 ps), hold (+6.3 ps) and the port
skew (26.8 ps at SS) are r69's. Without the slice's report the power check
counted the slices with no power of their own (56.4 mW in all against
918.5 mW in r69), so this run's static drop (0.83% on VDD, 1.41% on VSS) is
no judgement of the chip and is not quoted elsewhere. ``runs/signoff.csv``
keeps r69's figures, which this run's --record would have replaced with
that power.

The top of r70 is therefore not signed off. A whole run in the order that
``make signoff`` keeps, the slice's sign-off in the same build folder first,
is what remains.

The slice's sign-off was then run in that build folder (17:22 to 17:45
UTC, ``SIGNOFF PASS obb_slice: 29 passed``), and the top's ``levels``
check alone took it as the slice's own run::

    PASS  levels       1 of 1 items passed, 40 s
    SIGNOFF PARTIAL obb_top (not signed off): 1 passed; not run: lock, design, bench, ...

A partial run is no sign-off: the whole run of the top in that order is
still to be made.

With that report the top's ``power`` and ``ir`` checks, run alone
(``--only power,ir``, 17:51 to 18:15 UTC, SIGNOFF PARTIAL), counted each
slice at its 215.5 mW and passed: 918.5 mW in all, static drop 1.698% on
VDD and 1.503% on VSS against 2.2%, r69's figures.

A whole ``make signoff SIGNOFF_FLAGS=--record`` of r70's layouts was then
started in one build folder, in a clean checkout of commit e70c0da with the
build folder of the dry run of CI at 4290fc3 (every stage found up to date by
content), at 2026-12-26 19:25 UTC. The checks gave r70's results, and the
slice ended ``SIGNOFF PASS obb_slice: 28 passed``. The top's run had passed
19 checks (lock, size, design, structure, equiv, rtl, bench, coverage,
gatesim, mutants, lvs, placement, drc, grid, crossings, electrical,
parasitics, slack, corners) when it was stopped at 21:22 UTC, since the
top's budget stage of r72 had replaced r70's top layout and the machine's
cores were needed for r72's sign-off. r70's top is therefore not signed off.
