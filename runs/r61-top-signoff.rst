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

By 09:30 these had ended (seconds from the start):

=========== ======= ===================================================
check       result  figure or note
=========== ======= ===================================================
lock        PASS    0 s
size        PASS    68 s
structure   PASS    72 s
design      PASS    77 s
equiv       PASS    186 s
bench       PASS    282 s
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
=========== ======= ===================================================

Not applicable: rebuilt (no view listed), frozen (nothing frozen), antenna
(the kit has none). Power, ir, routing, macros, levels, goals and record had
not ended at 09:30.
