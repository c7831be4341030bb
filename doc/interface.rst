Oshun-OBB interface
===================

Oshun-OBB keeps the price-level book of 2,048 option series. It takes quotes
from two feed decoder streams, updates the bid and ask ladders of the quoted
series and sends every change of a best level to the trading engine as a
top-of-book record. This document gives what is seen at the ports and
registers of both levels, ``obb_top`` and the hardened slice ``obb_slice``.
Everything the testbench checks is stated here once.

Formats
-------

Quotes and records share one 208-bit format, least significant bit first. The
bit order is fixed by the feed decoders and the trading engine.

========== ================ ==========================================
bits       field            meaning
========== ================ ==========================================
[31:0]     ``series_id``    option series
[63:32]    ``bid_price``    bid price, 0 means no bid update
[95:64]    ``bid_size``     bid size, 0 deletes the level
[127:96]   ``ask_price``    ask price, 0 means no ask update
[159:128]  ``ask_size``     ask size, 0 deletes the level
[207:160]  ``timestamp``    feed timestamp, carried through unchanged
========== ================ ==========================================

A record carries the series ID, level 0 of both sides after the update
(price 0 and size 0 for an empty side) and the timestamp of the quote that
caused it.

Book rules
----------

Each series has a bid ladder and an ask ladder of ``LEVELS`` levels
(``LEVELS`` = 12). Bids are kept in descending price order and asks in
ascending price order. An empty level reads as price 0 and size 0 and sits
below every valid level. A side of a quote is applied as follows, bid and ask
independently.

================================= ============================================
quote side                        effect on the ladder
================================= ============================================
price 0                           none
size 0, price at level i          level i removed, levels below move up one,
                                  the last level becomes empty
size 0, price not in the ladder   none
size > 0, price at level i        size of level i replaced
size > 0, new price               inserted at its sorted position, levels
                                  below move down one, the last level is lost
size > 0, worse than every level  none
of a full ladder
================================= ============================================

For a bid, price P is better than level i when level i is empty or
P > price(i). For an ask, P is better when level i is empty or
P < price(i). Prices compare as unsigned 32-bit numbers.

A record is sent when the price or the size of level 0 of either side differs
after the quote from before it. A quote that changes only deeper levels sends
no record.

Ordering rules
--------------

* Quotes on one series are applied in acceptance order. In one cycle, a quote
  accepted on stream 0 is applied before one accepted on stream 1.
* Records of one series leave in the order of the quotes that caused them.
  Two records of one series in one cycle leave with the older on ``tob0``.
* The order between records of different series is free.
* A quote is applied to the ladder as left by every earlier quote on its
  series, whatever the spacing: back to back in one group's issue slots
  (2 cycles), 4 cycles apart, or on both streams in one cycle.

Top-level ports (``obb_top``)
-----------------------------

============================ ====== ====== ================================================
port                         dir    width  use
============================ ====== ====== ================================================
``clk``                      in     1      core clock ``core_clk``, 1.25 GHz
``rst_n``                    in     1      core reset, active low, asynchronous assertion
``aresetn``                  in     1      AXI reset, active low, asynchronous assertion
``axi_clk_out``              out    1      forwarded AXI clock, 625 MHz, 25% high
``qin0_valid``               in     1      stream 0 quote valid
``qin0_ready``               out    1      stream 0 ready
``qin0_data``                in     208    stream 0 quote
``qin1_valid``               in     1      stream 1 quote valid
``qin1_ready``               out    1      stream 1 ready, always equal to ``qin0_ready``
``qin1_data``                in     208    stream 1 quote
``tob0_valid``               out    1      record stream 0 valid (no back-pressure)
``tob0_data``                out    208    record stream 0
``tob1_valid``               out    1      record stream 1 valid
``tob1_data``                out    208    record stream 1
``s_axi_awaddr``             in     12     AXI4-Lite write address
``s_axi_awvalid``            in     1
``s_axi_awready``            out    1
``s_axi_wdata``              in     32
``s_axi_wstrb``              in     4
``s_axi_wvalid``             in     1
``s_axi_wready``             out    1
``s_axi_bresp``              out    2
``s_axi_bvalid``             out    1
``s_axi_bready``             in     1
``s_axi_araddr``             in     12     AXI4-Lite read address
``s_axi_arvalid``            in     1
``s_axi_arready``            out    1
``s_axi_rdata``              out    32
``s_axi_rresp``              out    2
``s_axi_rvalid``             out    1
``s_axi_rready``             in     1
``scan_en``                  in     1      scan shift enable, also the clock gates' test enable
``test_mode``                in     1      bypasses the reset synchronizers
``scan_in``                  in     36     chains 8s to 8s+7 are slice s, 32 to 35 the top's
``scan_out``                 out    36
============================ ====== ====== ================================================

``scan_en`` and ``test_mode`` are held low in functional operation. The
scan chains are inserted by the layout flow, so ``scan_out`` is tied low in
the RTL.

Quote streams
-------------

A quote is accepted on stream s at a rising ``clk`` edge where
``qins_valid`` and ``qins_ready`` are both high. Both readies come from one
register, so both streams are accepted or held together. Data is sampled
only with valid high. A decoder may lower ``qins_valid`` or change the quote
in any cycle in which it is not accepted. A quote whose series is not in the
directory is dropped and counted in ``MISSES``.

``qin*_ready`` is low while the core is in reset, during the directory sweep
and the slices' ladder clear that follow a core reset, during a book clear,
and while the internal queues are full.

Records
-------

``tob0`` and ``tob1`` are valid-only streams. A record is presented for
exactly one cycle with ``tobs_valid`` high. The records' count per stream
is kept in ``RECORDS``.

Latency, from the ``clk`` edge that accepts a quote to the edge that raises
``tob*_valid`` with its record, with no other traffic, is at most:

============================== ===========
slice                          cycles
============================== ===========
``u_slice_sw``, ``u_slice_se`` 13
``u_slice_nw``, ``u_slice_ne`` 14
============================== ===========

A quote that meets its group's issue slot at once is one cycle faster. Under
traffic a record can also wait in the group queue and the merge. The bound
without contention is 14 cycles.

Sustained throughput: with both streams valid every cycle and series spread
evenly over the slices and groups, the block accepts 2.0 quotes per cycle
over a long window, apart from the rare stall of a random burst, which is
counted in ``STALLS``.

Directory
---------

Each subscribed series has one entry that gives its slice (0 to 3) and row
(0 to 511; row bit 8 selects the slice's group). An entry lives in one of two
ways of 2,048 entries or in one of eight stash entries. Way w keeps series
``id`` at index ``mix_w(id)[10:0]`` with tag ``mix_w(id)[31:11]``. Since
``mix_w`` is a bijection on 32 bits, tag and index give the whole ID.

``mix_w`` is three rounds of a substitution and permutation network on 32
bits. For round r = 0, 1, 2:

#. ``x = x ^ K_w[r]``
#. each of the eight nibbles n of ``x`` is replaced by ``SBOX[n]``
#. ``x = x ^ rotl32(x, a_w) ^ rotl32(x, b_w)``

with ``SBOX`` = {C, 5, 6, B, 9, 0, A, D, 3, E, F, 8, 4, 7, 1, 2} (hexadecimal,
input 0 first) and these constants:

====== ====== ====== ============== ============== ==============
way    a_w    b_w    K_w[0]         K_w[1]         K_w[2]
====== ====== ====== ============== ============== ==============
0      7      19     ``9E3779B9``   ``7F4A7C15``   ``3C6EF372``
1      11     23     ``A54FF53A``   ``510E527F``   ``9B05688C``
====== ====== ====== ============== ============== ==============

Values for checking an implementation:

============== ============== ==============
``id``         ``mix_0(id)``  ``mix_1(id)``
============== ============== ==============
``00000000``   ``355F6021``   ``C4C5A18C``
``00000001``   ``39EE47C5``   ``01A654C4``
``12345678``   ``001E4E4A``   ``235032C4``
``FFFFFFFF``   ``C1C02381``   ``916BE944``
============== ============== ==============

A quote hits when way 0 at its index holds a valid entry with its tag, else
when way 1 does, else when a valid stash entry holds its ID, the
lowest-numbered such entry. A lookup takes the first hit in that order.

Placement procedure. Software places a new series S as follows.

#. If way 0 at ``mix_0(S)[10:0]`` is free, S goes there; else if way 1 at
   ``mix_1(S)[10:0]`` is free, S goes there.
#. Otherwise S takes the way 0 slot and its occupant T moves to its other way,
   repeated for up to 500 moves, alternating the way taken.
#. A series still without a slot goes to a free stash entry.

The moves are written from the end of the path back to S, so that a series
is written into its new place before its old place is overwritten. A path can
visit one slot more than once, which is common above 1,500 series, and then a
series is written into its new place only when that place is free or holds a
series already written to its own new place. Where no such move is left, one
series of the cycle is first copied into a free stash entry, which is
invalidated once its way entry is written. With these rules every series hits
throughout. With the stash of eight entries, every set of 2,048 random IDs and
every set built of 256-ID blocks of consecutive IDs that the testbench tries
has been placed.

Register map
------------

AXI4-Lite, 32-bit data, byte addresses, ``s_axi_*addr[1:0]`` ignored. All
registers are on ``axi_clk``, except the counters, which run on
``core_clk`` and are read over a timed path. Writes follow ``s_axi_wstrb``
byte by byte. An address not in the table answers ``SLVERR`` (read data 0)
and writes nothing. A write to ``STATUS`` or a counter answers ``OKAY`` and
changes nothing.

======= ============== ====== ===================================================
offset  name           access fields
======= ============== ====== ===================================================
0x000   ``DIR_ID``     RW     [31:0] series ID of the next commit
0x004   ``DIR_ENTRY``  RW     [0] valid, [2:1] slice, [11:3] row
0x008   ``DIR_COMMIT`` W      [1:0] place (0 way 0, 1 way 1, 2 stash, 3 none),
                              [6:4] stash entry, [8] clear row, [9] drain;
                              reads 0
0x00C   ``BOOK_CLEAR`` W      [0] 1 starts a book clear; reads 0
0x010   ``STATUS``     R      [0] sweep busy, [1] book clear busy,
                              [2] command busy, [3] drained,
                              [4] core in reset
0x020   ``QUOTES0``    R      quotes accepted on stream 0
0x024   ``QUOTES1``    R      quotes accepted on stream 1
0x028   ``MISSES0``    R      stream 0 quotes dropped by a directory miss
0x02C   ``MISSES1``    R      stream 1 quotes dropped by a directory miss
0x030   ``RECORDS0``   R      records sent on ``tob0``
0x034   ``RECORDS1``   R      records sent on ``tob1``
0x038   ``STALLS0``    R      cycles with ``qin0_valid`` high and ``qin0_ready`` low
0x03C   ``STALLS1``    R      cycles with ``qin1_valid`` high and ``qin1_ready`` low
======= ============== ====== ===================================================

``DIR_ID`` and ``DIR_ENTRY`` are 0 after ``aresetn``. Bits that the table
does not name read 0 (``DIR_ENTRY[31:12]``, ``STATUS[31:5]``). The counters
are 32 bits, wrap, and are cleared by the core reset only. ``STALLS`` does not
count cycles in core reset.

A read returns the value that the register holds just before the ``axi_clk``
edge after its address handshake. ``QUOTES`` and ``STALLS`` count at the
``clk`` edge of the event, ``RECORDS`` at the edge that raises
``tob*_valid``, and ``MISSES`` three or more edges after the quote's
acceptance.

``STATUS[2]`` is 1 from the ``axi_clk`` edge after the one at which a
command write has both its address and its data. For a book clear it falls
at the edge at which the core takes the command, with the write response, and
``STATUS[1]`` is 1 from that edge until the book clear ends. For a commit it
stays 1 after the write response until the commit has written the directory
and sent its lane entries.

Commands
~~~~~~~~

A write to ``DIR_COMMIT`` with ``s_axi_wstrb[0]`` set is a command, and its
bits [15:8] read as 0 when ``s_axi_wstrb[1]`` is low. A write to
``BOOK_CLEAR`` with ``s_axi_wstrb[0]`` and bit 0 set is a command. Other
writes to these two registers answer ``OKAY`` and do nothing. A command
passes to ``core_clk`` once. The core takes it at the second ``axi_clk`` edge
after the one at which the write has both its address and its data, or,
while the directory sweep, a book clear or an earlier command is in progress,
at the first later ``axi_clk`` edge at which none is. The write response is
sent from that edge. Meanwhile the command waits in the slave and the AXI
write channels stay not ready, so nothing is lost.

A commit writes ``DIR_ENTRY`` to the place named:

* way w: valid, tag ``mix_w(DIR_ID)[31:11]``, slice and row at index
  ``mix_w(DIR_ID)[10:0]``, in both streams' copies;
* stash entry k: valid, ``DIR_ID``, slice and row, in both copies;
* none: no directory write.

With ``clear row`` set, the top then sends a row clear to the slice and row of
``DIR_ENTRY``, in order behind every quote that was looked up before the
commit. The slice writes an empty ladder to that row and sends no record.
With ``drain`` set, the top clears ``drained`` and then sends a drain marker to
the slice and row of ``DIR_ENTRY`` (after the row clear, if both are set).
``drained`` rises when the marker leaves the merge, that is after every
record of every quote looked up before the commit on that slice's group has
been sent. Quotes keep flowing meanwhile.

A commit takes one lookup slot at the edge at which the core takes it.
Quotes accepted at or before that edge are looked up before the write, those
accepted after it are looked up after.

``drained`` is 1 after reset. With several drains outstanding it rises when
the last of their markers has left the merge.

Moving a series S from one slice or row to another:

#. commit S's current place with valid 0, with ``drain`` and the old slice and
   row in ``DIR_ENTRY``;
#. wait for ``drained``;
#. commit the new place with ``clear row`` set, so the new row starts empty.

Quotes on S between steps 1 and 3 are dropped as misses.

A book clear stops accepting quotes, lets every accepted quote finish and send
its record, writes empty ladders to every row of every slice, and then
accepts quotes again. The directory is kept.

Access conflicts
~~~~~~~~~~~~~~~~

============================================== =====================================================
case                                           outcome
============================================== =====================================================
two quotes on one series 2 or 4 cycles apart   the later sees the earlier's update (bypass or SRAM)
one series on both streams in one cycle        stream 0 first, then stream 1
commit on S against quotes on S in flight      quotes accepted before the commit use the old entry
row clear against quotes on that row           quotes looked up before the commit update the old
                                               ladder and send their records first; the clear
                                               follows them
book clear against quotes in flight            every accepted quote is applied and its record sent
                                               before any ladder is cleared
two commands back to back                      the second waits (write channel not ready) until
                                               the first is done
AXI read during a command                      served at once; ``STATUS`` shows the command busy
write to ``DIR_ID`` or ``DIR_ENTRY`` while a   waits with the write channels until the command's
command waits                                  response, and does not change the waiting command
AW before W, W before AW, both together        all accepted; the write acts when both have arrived
============================================== =====================================================

Clocks
------

``axi_clk`` is ``core_clk`` passed by the divider clock gate on every second
cycle, so it rises on every second ``core_clk`` edge and is high for 0.4 ns of
its 1.6 ns period. ``axi_clk_out`` forwards it, and the AXI master is clocked
by ``axi_clk_out``. AXI inputs are sampled, and AXI outputs change, on
``axi_clk_out``'s rising edge.

Resets
------

Both resets are asserted asynchronously and released through synchronizers.

================= =========================================== ================================
reset             what it does                                minimum length
================= =========================================== ================================
``rst_n`` alone   resets the core logic and the slices; after 8 ``core_clk`` cycles
                  release the directory is swept to invalid
                  and every ladder is cleared; the AXI domain
                  and ``axi_clk`` keep running
``aresetn`` alone resets the AXI slave; a command that the    4 ``axi_clk`` cycles
                  core has not taken by the first ``axi_clk``
                  edge after ``aresetn`` falls is dropped,
                  one taken at or before that edge
                  completes; quotes keep flowing
both              all of the above; ``axi_clk`` stops for     8 ``core_clk`` cycles
                  2 ``core_clk`` cycles at the start (0 to 2
                  in a joint reset that begins at power-up
                  or within two ``clk`` edges of it, where
                  the divider's history is not yet known),
                  runs during the rest, and restarts in phase
                  after release
================= =========================================== ================================

Any time in which both resets are low is a joint reset. ``axi_clk`` stops
when the second of them falls, and the joint reset ends when the first of
them rises. The other reset then acts alone until it rises.

When ``rst_n`` falls, ``qin*_ready`` falls at once, between ``clk`` edges. A
record can still leave at the first ``clk`` edge after ``rst_n`` falls, and
none after it until quotes are accepted again. While the core is in reset, as
seen by the AXI slave one or two ``axi_clk`` cycles after ``rst_n`` falls, the
AXI slave accepts nothing, and ``STATUS[4]`` shows it. An access accepted
before that completes with its response, a read normally and a command that
waits for the core with ``SLVERR`` and no effect. From the first ``axi_clk``
edge after ``aresetn`` falls until release, every AXI ready and valid output
is low. The master shares ``aresetn``, so the AXI outputs are registers with
no asynchronous gate, and the slave's own registers accept nothing at that
first edge.

First access after a reset, with R the first ``clk`` edge that samples
``rst_n`` high:

* Quotes. After ``rst_n``, alone or with ``aresetn``, the directory sweep and
  the ladder clear end (``STATUS[0]`` falls) and ``qin*_ready`` rises at edge
  R + 2,051, so the first quote is accepted at edge R + 2,052
  (R + 2,050 with ``test_mode`` high).
* AXI after ``rst_n`` alone. The core reset synchronizer releases at edge
  R + 1. The AXI readies rise and ``STATUS[4]`` falls at the second
  ``axi_clk`` edge after that release, and an AXI access is accepted from the
  third on (core edge R + 6 or R + 7).
* AXI after ``aresetn``. The AXI reset synchronizer releases at the second
  ``axi_clk`` edge after ``aresetn`` rises, the readies rise at the third, and
  an AXI access is accepted from the fourth edge on. After a joint reset these
  edges count from the release of the joint reset's own synchronizer (the
  second ``clk`` edge that samples either reset high).

A command accepted before the sweep ends waits for it.

Slice ports (``obb_slice``)
---------------------------

The slice is placed four times. Slice s is ``u_slice_sw`` (0),
``u_slice_se`` (1), ``u_slice_nw`` (2) and ``u_slice_ne`` (3). Every port is
on ``clk``.

=============== ====== ====== =====================================================
port            dir    width  use
=============== ====== ====== =====================================================
``clk``         in     1      core clock
``rst_n``       in     1      reset, active low, synchronous
``in_valid``    in     1      lane entry valid
``in_clear``    in     1      the entry is a row clear
``in_marker``   in     1      the entry is a drain marker
``in_row``      in     9      row, bit 8 selects the group
``in_data``     in     208    quote (ignored for a clear or marker)
``in_credit``   out    2      one-cycle pulse per entry that leaves group g's queue
``out_valid``   out    1      record or marker valid, one cycle
``out_marker``  out    1      with ``out_valid``: a drain marker, data not used
``out_data``    out    208    record
``out_hold``    in     1      no new issue while high
``clear``       in     1      one-cycle pulse: clear every ladder
``clear_busy``  out    1      ladder clear in progress (also after reset)
``scan_en``     in     1      scan shift enable
``scan_in``     in     8      chain inputs
``scan_out``    out    8      chain outputs, low in the RTL
=============== ====== ====== =====================================================

Flow control. Each group queue holds six entries. The top starts with six
credits per group and slice, spends one per entry sent, and gets one back per
``in_credit`` pulse. The slice issues at most one entry per group every second
cycle, group 0 only at edges an odd number after the first edge that samples
the slice's ``rst_n`` high and group 1 at edges an even number after it, so
one slice sends at most one record per cycle. ``out_hold`` stops new issues;
entries already issued complete and send their records.

Ladder clear. ``clear_busy`` is high from reset until the slice has written
every row of both groups empty, and again from the cycle after a ``clear``
pulse until that clear is done. It falls at the 258th ``clk`` edge after the
first edge that samples ``rst_n`` high, and at the 259th after the edge that
samples a ``clear`` pulse. Lane entries sent while ``clear_busy`` is high,
from the second edge that samples ``rst_n`` high on, wait in their group queue
and issue after the clear, against empty ladders. The top pulses ``clear``
only when no entry is in flight to or inside the slice.
