r61: whole sign-off of the top on the layout of 975fd18
=======================================================

``signoff run signoff/obb_top.toml`` with its default output folder, in the
working tree at 7da574b, started 2026-12-25 05:48 UTC. The top's layout was
rebuilt from its routed stage by ``make top-gds THREADS=8`` (05:29 to 05:44)
with the flow of 975fd18 (later commits to 7da574b changed records and the
README only). Its ECO repeated r60's figures to the tenth of a picosecond
(round 2 kept, setup +3.2 ps and hold +1.5 ps as that ECO read them), so this
is r60's layout. The slice's layout and views are r56's; the run read the
slice's report of r59 (SIGNOFF PASS) in ``build/signoff/obb_slice``.

Checks
------

The run ended at 10:05 UTC (15,376 s) with **SIGNOFF OPEN**: 29 checks
passed, the one open item is the listed setup row, and frozen, antenna,
rebuilt and faults were not applicable. It is the first whole run of the
top since r56 to end in its verdict, and the first in which every check but
the listed slack row passed. Seconds from the start:

=========== ======= ===================================================
check       result  figure or note
=========== ======= ===================================================
lock        PASS    0 s
size        PASS    68 s
structure   PASS    72 s
design      PASS    77 s
equiv       PASS    186 s
bench       PASS    282 s; 2 quotes a cycle, 14 cycles to top of book
rtl         PASS    288 s
coverage    PASS    290 s
crossings   PASS    398 s
gatesim     PASS    827 s
mutants     PASS    1088 s; survivors 100 and 103 noted, as in r59
placement   PASS    1448 s
lvs         PASS    1721 s
drc         PASS    3723 s
electrical  PASS    3862 s
parasitics  PASS    3865 s
slack       OPEN    setup/func/SS -8.8 ps, 47 of 50,141 endpoints,
                    177.0 ps in all (qin0_valid to
                    ``u_ingress.tail_data1[254]``), its listed row; hold
                    +2.5 ps at FF in both modes
corners     PASS    3870 s
grid        PASS    4066 s
exceptions  PASS    12966 s
constrained PASS    12967 s
clocks      PASS    12967 s: the registers behind the quote inputs that
                    took a later clock in r60's ECO stay within the
                    sign-off's bound on port registers
sdc         PASS    12968 s
power       PASS    13642 s; 919.6 mW, each slice at the 215.5 mW of r59
macros      PASS    13645 s
ir          PASS    14539 s; 1.70% on VDD (11.9 mV), 1.50% on VSS
                    (10.5 mV), against 2.2%
routing     PASS    15376 s
levels      PASS    the slice's whole run (r59) on this GDS and RTL
goals       PASS
record      PASS    against ``runs/signoff.csv`` as r56 left it
=========== ======= ===================================================

Figures line of the report: cell area 15,889 um2, wire length 1,285,112 um,
power 919.6 mW, setup -8.841 ps, hold +2.482 ps. The top's rows of
``runs/signoff.csv`` now hold these figures.

The slack check's facts (``timing/func/SS/sta.tsv`` and ``FF``) list each
register's clock arrival, midway between early and late: the latest
register behind the quote inputs was 37.3 ps above the mean of 611.7 ps at
SS, and 25.1 ps above it at FF. The sign-off's timing notes bound the
registers on port paths at 5% of the period or 30 ps around the mean on
ASAP7, which is 40 ps here, and the clocks check passed. r62 builds on this.
