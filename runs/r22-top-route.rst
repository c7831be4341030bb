r22: top routing, ECO and final layout
=======================================

The top was taken from the floorplan through the clock tree of r21, global
and detailed routing on M2 to M7, an ECO on the extracted wires and the final
stage, on views of the routed slice. Setup is judged at SS and hold at SS and
FF, with the extraction rules of the platform.

Global routing ended without overflow (r20). Repair on the global routes left
setup at -33.4 ps, inside the stage's bound of -50 ps for going on to detailed
routing. Detailed routing with 8 threads went from 19,010 violations in the
first pass to none in 65 s. The first routing had left two Metal Spacing
markers on M4 where the two ways of a directory column abutted::

  violation type: Metal Spacing
    srcs: inst:u_lookup0.u_way0.u_ram inst:u_lookup0.u_way1.u_ram
    bbox = (205.2000, 206.6320) - (225.5300, 206.6720) on Layer M4

The facing M4 shapes of the two macros stood 0.04 um apart. The floorplan now
starts the upper way two M4 pitches higher, which keeps its pins on the M4
tracks, and the markers are gone.

After extraction the worst setup paths ran from the quote ports into the
ingress buffer, and hold missed into the slices' lane inputs at FF. The ECO
repairs on the extracted wires and routes the changed nets again, round by
round while a round still gains:

=================== ============ ============ ========== ============
round               setup (ps)   TNS (ps)     hold (ps)  router DRC
=================== ============ ============ ========== ============
routed, extracted   -23.1        -120.2       -8.7       0
1                   -15.3        -67.6        +10.0      0
2                   -8.0         -27.3        +10.2      0
3                   -7.4         -12.6        +10.1      0
=================== ============ ============ ========== ============

The final stage fills every row (0 empty sites in 2,440 rows), finds no
antenna violation (the technology LEF has no antenna rules, so this check
cannot find any), writes the DEF and netlist before extraction and times the
extracted layout. The GDS holds the routed slice from its own GDS and 241
kit cells. ``fakeram7_2048x39`` has no GDS in the kit and is a black box.

The worst paths at the end::

  setup, SS  qin1_data[8]  -> u_ingress.head_data1[240]   -7.4 ps
  setup, SS  qin1_data[27] -> u_ingress.head_data1[266]   -2.6 ps
  setup, SS  qin1_data[27] -> u_ingress.tail_data1[266]   -2.2 ps
  hold, FF   qin1_data[18] -> u_ingress.tail_data1[250]  +10.1 ps

The four setup misses are quote inputs through the first hash round into the
ingress buffer. Their input delay counts from the mean register arrival,
about 580 ps into the tree, and the 5% derates open about 60 ps between that
reference and the capturing register. Repair pushed harder on the global
routes (a setup margin of 20 ps in place of 5) met setup, +0.7 ps, but left
these same ports 3.4 ps short of hold at FF, and the slice pins at 652 ps of
insertion, so it was not kept.

============================ ============
figure                       final
============================ ============
WNS at SS (ps)               -7.4
TNS at SS (ps)               -12.6
hold over SS and FF (ps)     +10.1
router violations            0
cells (no fill or taps)      81,835
of them hold buffers         8,457
SLVT share                   17.9%
utilization with macros      87%
============================ ============

Stage times on 8 threads: floorplan to placement 43 s, clock tree 67 s,
routing 162 s, ECO 60 s, final stage 15 s, GDS 50 s.

Not checked here: the sign-off command, flat timing across both levels
(these figures rest on the slice's views), the shift mode, clock slew at FF
and TT, and IR drop. The final drive report shows the slices' ``scan_out[2]``
at 339 to 399 ps of slew against the view's 320 ps limit. The pin is driven
by a BUFx3 inside the slice, and top-level repair cannot reach that driver.
The layout picture is build/obb_top/6_final.png.
