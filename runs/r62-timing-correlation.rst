r62: the top's ECO timed as the sign-off times it
=================================================

Runs of 2026-12-25 in a second checkout, on the slice layout of r56 and r57
(unchanged) and the routed top of r58 (``6_1_route`` of f189eb4, the same
file for file in r60, r61 and here), through the ECO and the final stage.
Each sign-off check named below was run alone with ``signoff run
signoff/obb_top.toml --only slack`` and its own ``--out``, so none of them
is a sign-off. The flow that was kept is commit c0969aa; 2dc1221 was its first step.

Cause: the flow's extraction had no via resistance
--------------------------------------------------

Since r53 the ECO had read the quote inputs 5 to 13 ps better than the
sign-off did, and the directory SRAMs' clock 24 ps earlier. The ECO's own
figures were compared with the sign-off's on r60's layout, in one timing
session of the ECO's kind (both corners loaded, the same Liberty and
constraints), first with the parasitics that the sign-off extracted
(``parasitics/SS.spef`` of r60's slack check), then with the ECO's own
extraction of the same routed layout:

===================================================== =========== ==========
figure at SS                                          sign-off's  the ECO's
                                                      parasitics  extraction
===================================================== =========== ==========
clock, late, at ``u_merge.g_fifo[0].entry_q[0][24]``   658.0 ps    640.7 ps
clock, late, at ``u_lookup1.u_way1.u_ram/clk``         686.2 ps    667.8 ps
setup through ``hold48428`` into                       -8.3 ps     +2.0 ps
``u_ingress.tail_data1[254]``
===================================================== =========== ==========

The sign-off read -8.8 ps on that path. Stage by stage the clock trunk's
long wires took about 7% longer on the sign-off's parasitics
(``clkbuf_4_0_0_clk`` 53.5 against 49.4 ps). The sign-off sets the kit's via
resistances (the platform's ``setRC.tcl``: 17.2 ohm on V1 to V3, 11.8 on V4
and V5, 8.2 on V6 and V7, 6.3 on V8) on the cut layers before it extracts,
and the technology LEF gives them none, so the flow's extraction had counted
every via as a short. With the same values set in ``flow/extract.tcl`` the
flow's extraction of r60's layout gave 686.2 ps at the SRAM clock pin and
-8.3 ps on the path above, the sign-off's figures to 0.1 ps.

The second difference is the port reference. The constraints count the port
budgets from the register nearest the mean clock arrival; the sign-off times
one corner a session and takes that register at each corner, while the ECO's
two-corner session took one register for both, before it read any wires. On
the same parasitics the two references differed by 2 to 7 ps in the runs
below. The ECO now shifts each port delay on ``core_clk`` by that difference
(the maximum delays by the late arrivals at SS, the minimum delays by the
early arrivals at FF); the constraints are unchanged.

Attempts
--------

Each ECO started from the same routed layout and ended at the round it kept.
"ECO" figures are the ECO's own worst setup at SS and hold over SS and FF;
"sign-off" is the slack check alone on the layout that followed.

=== ================================================ ============== ===========
    change                                           ECO            sign-off
=== ================================================ ============== ===========
a   port delays aligned, on the midpoints of the     +3.3 / +3.8    stopped;
    arrivals; extraction as before                                  not used
b   a, on the late and early arrivals, with the      -14.5 / +2.1   not run
    kit's via resistance; SRAM allowances kept
c   b without the SRAM allowances (24 ps on the      -10.8 / +2.7   -10.9 ps,
    registers behind the SRAMs, 10 ps on their                      14 ends,
    clock pins), which the vias had stood in for                    42.3 ps
d   c, with the later clock picked again in the      -18.0, then    not run
    second round and 30 ps kept on the outputs       -24.1
e   c, with the quote inputs' port buffers that      -7.5 / +1.4    not run
    keep under 20 ps of setup resized to BUFx6f
f   e, on slice views written from an extraction     -17.6 / -7.3   not run
    with via resistance, the top rebuilt from
    placement
g   e, with hold buffers moved off quote setup       -8.0 / +1.2    -7.3 ps,
    paths (kept: 2dc1221)                                           4 ends,
                                                                    13.8 ps
h   g, with a hold margin of 2 ps in the repair      -8.0 / +1.3    not run
    and a hold target of 1 ps (5 and 3 before)
i   h, with the later clock picked again in the      -1.2 / +1.5    not run
    second round
j   i, picked in three rounds, all four rounds run   0.0 / +1.7     +0.9 ps,
                                                                    hold
                                                                    +2.1 ps
k   j, each moved register kept within 25 ps of the  -11.8 / +1.3   not run
    mean clock arrival at SS and FF
l   g, each moved register kept within 34 ps of the  -8.4 / +1.5    see below
    mean (kept: c0969aa)
=== ================================================ ============== ===========

In c the ECO and the sign-off agreed to 0.1 ps. The resized port buffers
(e) answered a finding of the diagnosis: the earlier stages' repairs had
left 193 of the 418 quote input buffers at ``BUFx2_ASAP7_75t_R``, which took
up to 70 ps to drive the wire from the pin into the ingress logic; on c's
first ECO round all 418 at ``BUFx6f`` read the worst quote input at -9.5 ps
instead of -18.0 ps. In g a hold buffer on a quote path short of setup, with
too little hold through it to be released, moves in front of the pin where
its short path enters the shared logic, when that pin keeps 40 ps of setup;
on e's layout that took the worst quote input from -7.5 to -1.2 ps before
any repair (17 buffers moved), and 9 and 8 buffers moved in the two rounds
of the kept run.

From h on the later clocks stack: in j some ingress registers took three
buffers, and the flat run on j's layout put the latest ``core_clk`` register
of both levels at ``u_ingress.head_data1[78]`` (749.2 ps late at SS, against
723.2 ps at a slice register for g), with 111.4 ps of flat skew against
84.8 ps. The sign-off bounds the registers on port paths to 5% of the period
around the mean clock arrival (its clocks check, which passed on r60's
single buffers in r61), so k held each moved register within 25 ps of the
mean in the ECO's own measure; 65 of 201 moved registers went back in the
first round, and the miss grew to -11.8 ps. None of h to k was kept. j met every slack item
of the sign-off's check alone (setup +0.9 ps at SS, hold +2.1 ps; it failed
only on the pending row that no longer had a miss), but its facts put
``u_ingress.head_data1[78]`` 87.7 ps above the mean clock arrival at SS and
53.3 ps at FF, past the 40 ps bound, so its clocks check would not pass; the
clocks check itself waits on the constraint audits and was not run.

f put the via resistance into the slice's views as well and rebuilt the top
from placement on them. Its ECO found the slices and the top's registers
84.8 ps apart (57.8 ps on the kept placement), took three buffers at the
clock root instead of two, and missed setup by 17.6 ps into the directory
SRAM addresses and hold by 7.3 ps in its first round. It was not kept; the
slice views stay as the slice's final stage writes them, without via
resistance, and that is listed below.

Run g and its sign-off slack check
----------------------------------

ECO (2026-12-25 07:47 to 07:57 UTC): round 1 setup -8.2 ps and hold +1.0
ps, round 2 -8.0 and +1.2 ps (kept, 17.3 ps of TNS). The port references:
the maximum delays counted from ``u_merge.g_fifo[2].entry_q[2][50]``, 6.8 ps
after the session's own reference at SS, the minimum delays 4.3 ps after it
at FF. Final stage: setup -5.0 ps at SS and hold 0.0 ps, on the session's
own reference (listed as ``flow_setup_obb_top``).

Slack check alone (``build/signoff/r62_slack`` of the second checkout,
2026-12-25 08:03 to 09:10 UTC):

================ ========================================================
mode, corner     worst
================ ========================================================
func, SS setup   -7.3 ps: 4 of 50,141 endpoints, 13.8 ps in all, ingress
                 buffer registers behind the quote inputs; worst
                 ``qin1_data[2]`` to ``u_ingress.tail_data1[254]``, whose
                 D pin has a hold buffer that its short path shares
hold (all)       +3.8 ps
================ ========================================================

Against r60 (-8.8 ps, 47 endpoints, 177.0 ps) the miss is smaller and on
far fewer endpoints, and the ECO's figure (-8.0 ps) now lies within 1 ps of
the sign-off's. A clean clone of 2dc1221 passed the CI script in 65 minutes.

The same check's facts (``timing/func/SS/sta.tsv``) list each register's
clock arrival, midway between early and late. One register of the ingress
buffer, ``u_ingress.tail_data0[227]``, stood 42.2 ps above the mean of
611.8 ps at SS (26.8 ps at FF), past the 40 ps that the sign-off's timing
notes allow registers on port paths on ASAP7 (5% of the period); r61's
layout, whose clocks check passed, had 37.3 ps. That is what l mends.

Flat timing
-----------

``make flat-timing`` on the kept layout, with the slice extracted again
from its DEF with the kit's via resistance (2026-12-25 08:01, 123 s):

========================= ===========================================
check                     result
========================= ===========================================
flat setup, func, SS      -22.2 ps at the quote inputs, TNS -865.9 ps
flat hold, func, FF       -31.4 ps at the record outputs, TNS -6,395 ps
flat setup, shift, SS     +105.6 ps: met
flat hold, shift, FF      -31.4 ps
insertion, core_clk       723.2 ps against 650 ps
skew, core_clk            84.8 ps against 120 ps: met
axi_clk insertion, skew   628.8 ps, 3.4 ps: met
slice clock pins          380.0 ps (south)
========================= ===========================================

The insertion figures moved with the top's extraction: the trunk to the
south slices' pins reads 380.0 ps with via resistance against 363.6 ps in
r60, while the slice's own tree reads the same (343.2 against 344.0 ps), so
the slice's wires gain little from their vias. The flat hold at the record
outputs moved from -5.2 ps (r60) to -31.4 ps here, and read -3.6 ps on
another ECO of this series (e with later clocks picked in three rounds,
whose flat insertion rose to 749.2 ps at an ingress register); the cause of
that spread was not analysed in this run.

Kept run (l) and its sign-off slack check
-----------------------------------------

ECO (2026-12-25 09:43 to 09:52 UTC): 198 of the 201 registers picked took
their later clock through 61 buffers, and 3 stayed; round 1 setup -8.4 ps
and hold +1.5 ps (kept, 37.1 ps of TNS), round 2 -10.3 and +1.7 ps. Final
stage: setup -5.7 ps and hold 0.0 ps on the session's own reference
(``flow_setup_obb_top``).

Slack check alone (``build/signoff/r62g2_slack`` of the second checkout,
2026-12-25 09:53 to 11:05 UTC):

================ ========================================================
mode, corner     worst
================ ========================================================
func, SS setup   -7.5 ps: 8 of 50,141 endpoints, 29.7 ps in all, ingress
                 buffer registers behind the quote inputs; worst
                 ``qin1_data[23]`` to ``u_ingress.tail_data1[217]``
hold (all)       +3.1 ps
port registers   the latest ingress register 38.6 ps above the mean at
                 SS (``u_ingress.head_data0[154]``), 26.5 ps at FF
================ ========================================================

``make flat-timing`` on that layout (11:00, 2 minutes): setup -22.6 ps at
the quote inputs (TNS -1,088 ps), hold -31.9 ps at the record outputs
(TNS -6,410 ps) in both modes, shift setup +105.6 ps, insertion 723.2 ps,
skew 84.8 ps, axi_clk 628.6 ps and 3.4 ps, slice clock pins 380.0 ps.

A clean clone of c0969aa passed the CI script in 63 minutes (09:54 to
10:57). This is the layout that the flow of c0969aa builds; no whole
sign-off of it has run.

Weaknesses found
----------------

- The slice's timing views, its hand-off SPEF and the slice's clock figures
  in ``make checks`` still come from the slice's final stage, whose
  extraction has no via resistance; the top's sign-off reads those views as
  given.
- The top's final stage times the ports from its own session's reference,
  not the sign-off's, so its figure (-5.0 ps) differs from the ECO's.
