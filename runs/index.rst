Runs
====

One row per run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 24 ps of setup uncertainty. Before the
clock tree the clocks are ideal and the wires are estimated from placement,
so these figures are not sign-off figures. Area is the standard-cell area
reported by the stage, without macros.

======= ====== ============== ============ ========== ======== ========= ===== ============== ==============================
run     level  stage reached  WNS (ps)     TNS (ns)   hold     overflow  DRC   cells, area     record
======= ====== ============== ============ ========== ======== ========= ===== ============== ==============================
r01     slice  synthesis      see record   see record n/a      n/a       n/a   29,469 (L=10)  `r01 <r01-first-synthesis.rst>`_
r01     slice  synthesis      see record   see record n/a      n/a       n/a   33,582 (L=12)  `r01 <r01-first-synthesis.rst>`_
r01     top    synthesis      see record   see record n/a      n/a       n/a   98,607         `r01 <r01-first-synthesis.rst>`_
r02     slice  placement      +25.7        0.0        +13.0    n/a       n/a   5,172 um2      `r02 <r02-slice-placement.rst>`_
r03     slice  placement      +49.5        0.0        +13.1    n/a       n/a   5,210 um2      `r02 <r02-slice-placement.rst>`_
r04     top    placement      -562.9       -101.5     +0.5     n/a       n/a   77,101         `r04 <r04-top-placement.rst>`_
r05     top    placement      +24.6        0.0        +0.8     n/a       n/a   58,918         `r04 <r04-top-placement.rst>`_
r10     slice  final          +35.8        0.0        +12.2    0         0     48,885         `r10 <r10-slice-route.rst>`_
r20     top    global route   n/a          n/a        n/a      129,240>0 n/a   58,918         `r20 <r20-top-congestion.rst>`_
r21     top    clock tree     -3.1         -0.0       +0.2     n/a       n/a   see record     `r21 <r21-top-clock-tree.rst>`_
r22     top    final (ECO)    +0.8         0.0        -5.5     0         0     82,485         `r22 <r22-top-route.rst>`_
r30     flat   final          -32.5        -7.7       -18.9    n/a       n/a   n/a            `r30 <r30-flat-timing.rst>`_
r40     slice  sign-off       +46.1        0.0        +11.9    n/a       0     7,412 um2      `r40 <r40-slice-signoff.rst>`_
r41     top    sign-off       -33.5        see record -42.4    0         0     see record     `r41 <r41-top-signoff.rst>`_
r50     both   final          n/a          n/a        n/a      n/a       n/a   n/a            `r50 <r50-clock-stages.rst>`_
r51     both   final          n/a          n/a        n/a      n/a       n/a   48,398, 81,896 `r51 <r51-netlist-census.rst>`_
r52     top    final (ECO)    +8.3         0.0        +5.4     0         0     see record     `r52 <r52-clock-trunk.rst>`_
r53     top    sign-off       -7.8         see record -1.5     0         0     see record     `r53 <r53-top-closure.rst>`_
r54     slice  sign-off       +36.3        0.0        +10.6    n/a       0     7,324 um2      `r54 <r54-release-baseline.rst>`_
r54     top    sign-off       -7.8         see record -1.5     0         0     see record     `r54 <r54-release-baseline.rst>`_
r55     slice  sign-off       +14.7        0.0        met      n/a       0     7,671 um2      `r55 <r55-scan-buffer-straps.rst>`_
r55     top    sign-off       -0.4         see record met      n/a       n/a   see record     `r55 <r55-scan-buffer-straps.rst>`_
r55     flat   final          -0.2         see record -34.4    n/a       n/a   n/a            `r55 <r55-scan-buffer-straps.rst>`_
r56     slice  sign-off       +21.1        0.0        +11.1    n/a       0     7,433 um2      `r56 <r56-release.rst>`_
r56     top    sign-off       -1.6         -0.0       +0.2     n/a       0     83,638         `r56 <r56-release.rst>`_
r56     flat   final          +1.2         0.0        -22.8    n/a       n/a   n/a            `r56 <r56-release.rst>`_
r57     slice  sign-off       +21.1        0.0        +11.1    n/a       0     7,433 um2      `r57 <r57-slice-release.rst>`_
r58     top    checks alone   -12.5        -0.246     +5.9     n/a       n/a   see record     `r58 <r58-top-grid-eco.rst>`_
r58     flat   final          -17.9        -1.119     -28.2    n/a       n/a   n/a            `r58 <r58-top-grid-eco.rst>`_
r59     slice  sign-off       +21.1        0.0        +11.1    n/a       0     7,433 um2      `r59 <r59-signoff.rst>`_
r60     top    checks alone   -8.8         -0.177     +2.5     n/a       n/a   see record     `r60 <r60-quote-skew.rst>`_
r60     flat   final          -15.2        -0.891     -5.2     n/a       n/a   n/a            `r60 <r60-quote-skew.rst>`_
r61     top    sign-off       -8.8         -0.177     +2.5     n/a       n/a   see record     `r61 <r61-top-signoff.rst>`_
r62     top    checks alone   -7.5         -0.030     +3.1     n/a       n/a   see record     `r62 <r62-timing-correlation.rst>`_
r62     flat   final          -22.6        -1.088     -31.9    n/a       n/a   n/a            `r62 <r62-timing-correlation.rst>`_
r63     top    final (ECO)    +2.4         0.0        +1.2     n/a       0     see record     `r63 <r63-quote-setup.rst>`_
r63     flat   final          -12.4        -0.337     -31.3    n/a       n/a   n/a            `r63 <r63-quote-setup.rst>`_
r64     top    sign-off       +2.8         0.0        +3.0     n/a       n/a   see record     `r64 <r64-top-signoff.rst>`_
r65     top    sign-off       +2.8         0.0        +3.0     n/a       n/a   see record     `r65 <r65-top-signoff.rst>`_
r66     slice  sign-off       +21.1        0.0        +11.1    n/a       0     7,433 um2      `r66 <r66-release.rst>`_
r66     top    sign-off       +2.8         0.0        +3.0     n/a       0     82,622         `r66 <r66-release.rst>`_
r66     flat   final          -12.4        -0.337     -31.3    n/a       n/a   n/a            `r66 <r66-release.rst>`_
r67     top    views, via R   +2.4         0.0        +1.2     n/a       n/a   n/a            `r67 <r67-slice-view-extraction.rst>`_
r68     flat   final          -12.4        -0.337     -31.3    n/a       n/a   n/a            `r68 <r68-flat-both-checks.rst>`_
r69     top    final (ECO)    +10.1        0.0        +4.5     56,978>0  0     see record     `r69 <r69-station-data.rst>`_
r69     flat   final          -4.8         -0.045     -30.7    n/a       n/a   n/a            `r69 <r69-station-data.rst>`_
r70     top    final (ECO)    +10.1        0.0        +4.5     n/a       0     see record     `r70 <r70-port-buffers.rst>`_
r69     top    sign-off       +11.0        0.0        +6.3     n/a       0     see record     `r69 <r69-station-data.rst>`_
r69     slice  sign-off       +21.1        0.0        +11.1    n/a       0     7,433 um2      `r69 <r69-station-data.rst>`_
r70     flat   final          -4.8         -0.045     -30.7    n/a       n/a   n/a            `r70 <r70-port-buffers.rst>`_
r70     top    sign-off       +11.0        0.0        +6.3     n/a       0     see record     `r70 <r70-port-buffers.rst>`_
r71     top    final (budget) +10.1        0.0        +4.5     n/a       0     see record     `r72 <r72-budget-stage.rst>`_
r71     flat   final          -4.8         -0.045     -30.7    n/a       n/a   n/a            `r72 <r72-budget-stage.rst>`_
r72     top    final (budget) +10.1        0.0        +4.7     n/a       0     see record     `r72 <r72-budget-stage.rst>`_
r72     flat   final          +1.5         0.0        -30.7    n/a       n/a   n/a            `r72 <r72-budget-stage.rst>`_
r73     top    final (trunk)  +10.4        0.0        +5.1     n/a       0     see record     `r73 <r73-trunk-stage.rst>`_
r73     flat   final          +2.8         0.0        -29.9    n/a       n/a   n/a            `r73 <r73-trunk-stage.rst>`_
r73     top    sign-off       +11.3        0.0        +5.7     n/a       0     see record     `r73 <r73-trunk-stage.rst>`_
r74     slice  sign-off       +21.1        0.0        +11.1    n/a       0     7,433 um2      `r74 <r74-signoff.rst>`_
r74     top    sign-off       +11.3        0.0        +5.7     n/a       0     see record     `r74 <r74-signoff.rst>`_
======= ====== ============== ============ ========== ======== ========= ===== ============== ==============================

Overflow is the global router's count before its repair rounds, then after.
DRC is the detailed router's count. The r22 row gives the final layout after
the clock tree's net names were made unique, which left its figures as they
were.
