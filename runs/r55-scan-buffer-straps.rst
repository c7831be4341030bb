r55: scan-out port buffers, M5 straps at 2.7 um, SRAM setup margin in the ECO
=============================================================================

``make signoff`` on a clean checkout of c21e668, which added three changes to
the release layout of r54:

- the slice: a BUFx4 port buffer on each ``scan_out`` (commit 4f4ded5), for
  the 0.338 ns of slew at the south slices' ``scan_out[2]``;
- the slice: M5 straps 2.7 um apart in place of 5.4 um (4f4ded5), for the
  static drop of 0.86% against 0.8%;
- the top ECO: the 26 registers behind the directory SRAMs take 24 ps more
  setup uncertainty in the ECO alone (c21e668), the difference between the
  layout tool's and the sign-off's reading of the SRAM clock path (r53).

Results
-------

Slice sign-off: SIGNOFF FAIL on ``record`` alone (the figures had not been
recorded yet). Static drop 0.237% on VDD (1.66 mV) and 0.228% on VSS: the
``ir`` check passed. But the slice grew: cell area 7,670.5 um2 against
7,324.3, 52,348 placed cells against 48,398, wire length 843,053 um against
736,822, utilization 67.4%, setup +14.7 ps against +36.3. The strap vias
from M2 to M5 at twice the density took tracks on M2 to M4, and repair
buffered the longer routes. The slice's clock insertion became 360.4 ps
against its 360 ps share.

Top ECO: one round, setup +9.9 ps, hold +6.2 ps.

Top sign-off: setup at SS -0.4 ps at one endpoint (``qin0_valid`` to
``u_ingress.tail_data1[71]``), so the SRAM margin closed the directory read
paths; hold met in both modes. Slew got much worse: 112 pins at SS, worst
0.594 ns at ``u_slice_se/scan_out[0]``, with ``scan_out[0]`` and ``[1]`` of
all four slices between 0.47 and 0.59 ns. The slice's timing view now gave
``scan_out`` a minimum transition of 448 ps and 40.8 fF of pin capacitance
(215 ps and 23.7 fF before): the port buffer was legalized away from the
pin, so the pin hangs on a long internal wire. The merge register's
scan-enable pins reached 0.354 ns.

Flat timing: setup -0.2 ps; hold at FF -34.4 ps at the top's ``tob``
outputs (TNS -9,825 ps). The port reference is the register pin whose
arrival is nearest the mean over both levels; it became a slice register
(``u_slice_ne`` ladder register, late arrival 435.9 ps, early 378.5 ps), so
the outputs got little clock-path credit against the merge registers. In
r54 the reference was a directory SRAM clock pin on the top's own tree.
Chip insertion 717.7 ps, slice clock pin 361.6 ps, skew 64.8 ps.

Decision
--------

The scan-out buffers are taken out again and the strap pitch goes to
4.05 um (commit 7655029, run r56): half the extra strap vias of 2.7 um, for
an expected drop near 0.5% from the two measured points. The SRAM setup
margin of the ECO stays.
