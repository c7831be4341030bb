r04 and r05: top placement
==========================

The top was placed on its floorplan with the four slices as blocks (views
from the placed slice of r03), the directory macros in the spine, the north
stations fenced near y = 420 um and the merge register near y = 200 um.

r04 missed by far: WNS -562.9 ps and TNS -101.5 ns, with these groups.

================================================= ========= ======================================
path                                              slack     cause
================================================= ========= ======================================
slice ``scan_out`` to top ``scan_out`` (func)     -563 ps   600 um of wire against a functional
                                                            budget that no function needs
joint reset synchronizer to ``s_axi_rvalid``      -249 ps   AXI outputs gated asynchronously by
                                                            the AXI reset
ingress head register to directory address        -268 ps   three hash rounds and 190 um of wire
south slice ``out_data`` to the merge register    -226 ps   190 um of wire and the merge's
                                                            selection in one cycle
directory read data to the lookup result          -220 ps   the upper way's data pins at the far
                                                            end of the mirrored macro
================================================= ========= ======================================

Fixes taken together into r05:

* Scan ports are not timed for setup in the functional mode, with the reason
  written beside the exception. The shift mode times them.
* The AXI outputs are plain registers. The master shares ``aresetn``, and the
  slave's registers are cleared at the first ``axi_clk`` edge of the reset.
* The first hash round of both ways is formed from the quote ports and kept in
  the ingress buffer, so two rounds remain in front of the directory address.
* South slices' records pass a record station in the spine beside the slice,
  which makes their worst latency 13 cycles (north 14).
* Setup repair on the placed wires before the clock tree.

============ ========= =======
figure       r04       r05
============ ========= =======
WNS (ps)     -562.9    +24.6
TNS (ns)     -101.5    0.0
hold (ps)    +0.5      +0.8
cells        77,101    58,918
============ ========= =======

The lookup channel between the directory macros holds most of the top's
cells at a placement density of 0.9, so routing congestion there is the next
risk; it has not been judged yet. The layout picture of r05 is
doc/images/obb_top_placed.png. Both levels' placed databases pass the early
sign-off run (lock, taps, constraints, exceptions, port budgets).
