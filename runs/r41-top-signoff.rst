r41: first whole sign-off of the top
====================================

The routed top of r22 (layout at commit d16384a, reproduced with the same
figures by a clean CI run at 8ba1471) went through ``signoff run
signoff/obb_top.toml``. The slice enters as a hardened block with the views
of its routed layout. The checks reported so far::

  PASS  lock, size, design, coverage, equiv, bench, rtl, placement
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  grid, power, lvs, parasitics, corners, drc
  FAIL  structure    5 of 6 items passed
          fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
  FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 17 pins over; worst u_merge.merge_data0[87]/SE 0.3207 ns (at most 0.32)
          fail port_buffers: 82 ports meet logic with no buffer or pad between: aresetn, qin1_data[0] ...
  FAIL  slack        45 of 48 items passed
          fail setup/func/SS: -0.033516 ns, u_slice_sw/clear_busy to u_directory_control.slice_clear
          fail hold/func/FF: -0.042379 ns, u_station_ne.slice_in_data[47] to u_slice_ne/in_data[47];
               712 of 50166 endpoints miss
  FAIL  crossings    2 of 4 items passed
          fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[7] to u_slice_sw.scan_in[7]
          fail reset/rst_n: rst_n to u_counters.count[0]: stage 1 of 2 must feed one flip-flop ...

Diagnosis and what followed:

* ``structure``: the slave ignores address bits [1:0], as the interface
  states. They are now listed as unread inputs with that reason.
* ``crossings``: in the functional mode the scan inputs carry a setup false
  path, which makes them asynchronous inputs, and the ready ports fall with
  the asynchronously asserted core reset (finding R4), so the ingress, the
  counters and the directory control sample the raw reset. Both are now
  listed with their reasons. ``signoff run --only crossings,structure``
  afterwards passed both checks (6 of 6 and 7 of 7 items).
* ``slack``: hold at FF into the slices' lane inputs misses by 42 ps on 712
  endpoints. The top's ECO repairs hold against the slice view at SS and FF
  in one session, and reads less than the sign-off's single-corner FF run;
  the flow's own figure was -5.5 ps. Setup misses by 34 ps from a south
  slice's ``clear_busy`` pin to the directory control. Both are open and
  listed in signoff/pending.
* ``electrical``: 17 scan-enable pins of the merge register sit 0.7 ps over
  the 320 ps slew limit, and the quote inputs drive the first hash round
  without a port buffer. Both are open and listed.

The drop check ran last. Its solver's log for VDD reads a worst drop of
23.4 mV, 3.34% against the top's 2.0% share, so the M8 and M9 mesh needs
wider or denser straps over the spine; this is open and listed. The check's
own verdict and the VSS figure had not been written when this record was. DRC took the directory SRAMs as their LEF
pins, since the kit ships no layout for them.
