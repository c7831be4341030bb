r40: whole sign-off of the slice
================================

The routed slice of r10 was signed off with ``make signoff``'s first step,
``signoff run signoff/obb_slice.toml --record``, at commit 9e76928. It took 18 minutes and passed every
check that applies::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS obb_slice: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

The run before it failed only on ``gatesim``: the top's RTL, in which the
slice is tested, has assertions that a random start state tripped before the
reset had acted (the steer queue's credit bound). The assertions now wait for
the raw core reset and its synchronized copy to be released, and the slice's
gate-level runs passed from three random starts and from all ones.

============================ ============ ================
figure                       value        limit
============================ ============ ================
setup slack, func, SS        +46.1 ps     0
hold slack, FF               +11.9 ps     0
clock latency, SS            294.5 ps     330 (own share)
clock skew                   34.3 ps      120
clock slew                   26.0 ps      60
static IR drop               0.51%        1.0%
power at the workload        215.9 mW     none
die                          61,838 um2   none
placed cells                 48,885       none
============================ ============ ================

The sign-off command measures latency to the mean of the registers. The
project's own insertion check, which takes the latest clock pin with the late
derate, reads 339.5 ps against the slice's 330 ps share; that miss is listed
in signoff/pending. The figures are in runs/signoff.csv. The SRAM macro has
no layout in the kit, so DRC and LVS took it as its LEF pins.
