Oshun-OBB specification
=======================

Oshun-OBB builds the price-level order book of the options market-data ASIC
in ASAP7 at 1.25 GHz. Two quote streams enter the top level ``obb_top`` at
its south edge. A hashed directory maps each quote's series to one of four
copies of the hardened slice ``obb_slice`` and to a row in it. The slice
updates the bid and ask ladders of that series in SRAM, and every change of a
best level leaves the top as a record on one of two top-of-book streams.

The ports, formats, book rules, ordering rules, registers and reset behaviour
seen from outside are given in *Oshun-OBB interface*, which this document does
not repeat. This document describes how the block is built and gives the
figures that the implementation and sign-off follow. A figure marked
*planned* is a planning figure that the floorplan study, the first synthesis
or the first flat timing will replace. A figure marked *derived* is worked
out here from the figures before it. The rest are limits of this
specification or are read from the kit.

Names
-----

============================ ==================================================
item                         name
============================ ==================================================
levels                       ``obb_top``, ``obb_slice``
slice instances (number)     ``u_slice_sw`` (0), ``u_slice_se`` (1),
                             ``u_slice_nw`` (2), ``u_slice_ne`` (3)
clocks                       ``core_clk`` on port ``clk``, ``axi_clk`` from the
                             divider clock gate, ``axi_clk_out`` on the port of
                             that name
modes                        ``func``, ``shift``
sizing parameter             ``LEVELS``, levels per side, even, 4 to 12, set to 12
SRAM wrappers                ``obb_sram_256x128`` (kit macro
                             ``fakeram_256x128``), ``obb_sram_2048x39`` (kit
                             macro ``fakeram7_2048x39``)
other wrappers               ``obb_clock_gate`` (kit clock gate with test
                             enable), ``obb_reset_sync``
============================ ==================================================

The south slices are 0 and 1 and the north slices are 2 and 3. The west
slices (0 and 2) are the same layout placed mirrored (MY).

Function
--------

A quote updates at most one price level on each side of its series, and a
record is sent when level 0 of either side changes. The rules are those of
*Oshun-OBB interface*, sections Book rules and Ordering rules. Quotes on one
series are applied in acceptance order, stream 0 ahead of stream 1 within a
cycle, and its records leave in that order. A quote whose series misses in
the directory is dropped and counted.

The design keeps per-series order by construction. Every quote of a series
passes the same ordered queues (ingress, lookup, the slice's steer queue,
its lane, one group queue, one engine pipeline, one merge FIFO), and no unit
reorders entries of one queue. A series changes place only through the move
procedure of *Oshun-OBB interface*, section Commands, which drains the old
place first.

Top level data flow
-------------------

The top takes both streams as one pair per cycle and carries them in lockstep
through ingress and lookup. From the steer stage on, each slice has its own
ordered path.

=========== ================ ==================================================
stage       unit             content
=========== ================ ==================================================
1           ingress          two-entry buffer of acceptance cycles in the south
                             band, one ready register for both streams
2           lookup, read     ``mix_0`` and ``mix_1`` of both IDs, read of both
                             ways in both stream copies
3           lookup, compare  tag compare against both ways and the stash, first
                             hit gives slice and row, miss counted
4           steer            per slice an ordered steer queue of 8 entries and
                             the lane register
5           spine station    one register each way near y = 420 um for a
                             north slice, the record station (records only)
                             beside a south slice
slice       see Slice        group queue, side engines, slice output register
record      record path      north station, merge register near y = 200 um,
                             output port register in the south band
=========== ================ ==================================================

Ingress
~~~~~~~

Each buffer entry holds both streams' quotes of one acceptance cycle with their
valid bits, so the lookup always takes a pair accepted in the same cycle. Both
``qin*_ready`` come from one register. It is loaded from the buffer's next
occupancy and needs no path from the lookup's admission logic. The second
entry holds the pair accepted at the edge where the ready falls. The ready is
also gated by the synchronized core reset, which asserts asynchronously, so no
quote is accepted at the edge where the core enters reset.

A pair moves from the buffer into stage 2 only when every steer queue has room
for six entries, two for each of the pairs in stages 2 and 3 and two for the
pair being admitted. A directory commit is admitted like a pair.

Lookup
~~~~~~

Stage 2 computes ``mix_0(id)`` and ``mix_1(id)`` for both streams' IDs, sends
``mix_w(id)[10:0]`` to the address pins of way w in that stream's copy, and
registers the tags ``mix_w(id)[31:11]`` beside the quotes. Stage 3 compares
both ways' words and the eight stash entries, takes the first hit in the order
way 0, way 1, stash, and registers the slice and row. The SRAM read data is
valid for one cycle only, so stage 3 never holds. The admission rule above
guarantees that its result always has room in the steer queue.

A commit uses one stage 2 slot. It writes the new entry into both stream
copies of the named way at index ``mix_w(DIR_ID)[10:0]``, or into stash entry k
of both copies, and performs no read in that slot. The next slot reads the
written word, so quotes accepted before the commit use the old entry and
quotes accepted after it use the new one. A row clear and a drain marker
requested by the commit leave stage 3 in the commit's slot and enter the
target slice's steer queue behind every quote looked up before it.

Steer and credits
~~~~~~~~~~~~~~~~~

Each slice has one ordered steer queue that takes up to two entries a cycle,
stream 0 first, and sends at most one a cycle into the slice's lane register
when the head's group holds a credit. An entry that finds the queue empty and
a credit free goes into the lane register at once. A lane entry is 220 bits
(valid, clear, marker, row 9 bits, data 208 bits).

The top keeps a credit counter per slice and group. It starts at 6, falls by
one when the lane register takes an entry of that group, and rises by one per
``in_credit`` pulse. The slice's group queue holds 6 entries, so it never
overflows.

Spine stations
~~~~~~~~~~~~~~

Every port of a north slice except ``clk`` and the scan ports passes one
register stage in the spine near y = 420 um, the lane and ``clear`` on the way
out and the record, ``in_credit`` and ``clear_busy`` on the way back. The same
station carries ``out_hold`` and the slice reset. A south slice's record
passes one register stage in the record station, in the spine beside the
slice, and its other ports connect to the units near y = 200 um directly. The
record data register of every station loads each cycle, and the valid
register beside it qualifies the data, so ``out_valid`` drives a single
register.

Merge
~~~~~

The merge keeps a FIFO of 12 entries per slice, each holding one record or
marker. A record that reaches an empty FIFO can go into the merge register in
the same cycle. Each cycle the merge takes up to two entries in round-robin
order over the slices, starting after the slice served first in the previous
cycle. Where only one FIFO holds entries, it takes two from that FIFO, the
older on ``tob0``. The first entry taken goes to the ``tob0`` half of the merge
register and the second to the ``tob1`` half. A marker takes its place like a
record, sets ``drained`` when it leaves the merge and is not sent.

The merge raises ``out_hold`` to slice s while FIFO s has fewer free entries
than the reserve, counted at the previous edge (see Queue and FIFO depths).

Record path
~~~~~~~~~~~

A record leaves the slice output register, passes the north station or, from
a south slice, the record station, enters the merge register near y = 200 um
and leaves the output port register in the south band, which drives
``tob*_valid`` and ``tob*_data``.
Each register to register hop is at most 300 um (planned).

======================================= =================================== ========
hop                                     length                              source
======================================= =================================== ========
north slice pin (up to y = 620 um) to   about 200 um along the spine and    planned
north station (y = 420 um)              up to 80 um across it
north station to merge register         about 220 um along the spine        planned
(y = 200 um)
south slice pin (y = 40 to 332 um) to   at most about 160 um along and      planned
merge register                          80 um across the spine
merge register to output port register  about 160 um down the spine and     planned
(y below 40 um)                         at most 140 um along the band
======================================= =================================== ========

The output port register sits in the south band between the spine and its
bus's pins, so the rest of the way to a ``tob`` pin falls inside the 400 ps
output budget. A record from a north slice pin near y = 620 um to the south
band crosses at least 580 um plus up to 80 um across the spine, which two
hops of 300 um cannot carry. This is why the north path has three hops.

Commands in the data flow
~~~~~~~~~~~~~~~~~~~~~~~~~

After core reset the top writes every directory index invalid in all four
macros, one index a cycle (2,048 cycles), while the reset has already cleared
the stash valid bits. ``qin*_ready`` rises when the sweep is done and every
slice shows ``clear_busy`` low.

A book clear lowers ``qin*_ready`` and waits until the ingress, the lookup and
every steer queue are empty, every credit is home, at least 4 further cycles
have passed and every merge FIFO and the merge register are empty. The 4
cycles cover the last record's way from its issue to the merge after its
credit has returned (3 edges on a north slice). The top then pulses ``clear``
to all four slices, waits for every ``clear_busy`` to fall and raises the
ready again.

Slice
-----

A slice holds 512 series in two groups of 256. Row bit 8 selects the group.
Each group has a group queue of 6 entries, a bid engine and an ask engine,
and ``LEVELS/2`` macros ``obb_sram_256x128`` per engine, each word holding two
levels of 64 bits (price and size). At ``LEVELS`` = 12 a slice holds 24
macros. ``LEVELS`` was planned at 10 and set to 12 after the first synthesis,
because 12 gives the slice cell count nearest the 55,000-cell estimate
(33,582 cells against 29,469 at 10). Both engines of a group take the same entry in the same cycle.

Each group issues at most one entry every second cycle, and the two groups
take alternate cycles (*Oshun-OBB interface*, Slice ports), so a slice emits
at most one record a cycle. A group's SRAM is read in its issue cycle and written
three cycles later, so reads and writes fall on alternate cycles of the
single-port macros.

Side engine pipeline
~~~~~~~~~~~~~~~~~~~~

========== ====================================================================
edge       action
========== ====================================================================
E0         issue, row to the SRAM address, read
E1         ladder register loads the read data, or through the bypass the
           new ladder of the previous entry when it has the same row
E1 to E2   price compared with every level (equal, better), priority to the
           match or insert position, per-level selects registered at E2, new
           level 0 and its changed flag formed from level 0's compare and
           level 1 and registered beside the engine
E2 to E3   shift, each level takes itself, its upper or lower neighbour or the
           new level, result to the SRAM write data and the bypass, record on
           its wire to the front strip
E3         SRAM write, record into the slice output register
========== ====================================================================

The record is valid when either engine's changed flag is set. It carries the
quote's series ID and timestamp and both engines' new level 0.

Bypass
~~~~~~

The loop from the ladder register through the compare, the select register
and the shift back to the ladder register is two cycles, which matches an
entry on the same row two cycles behind. That entry takes the shift result of
the previous entry instead of the SRAM data. An entry four cycles behind reads
the SRAM after the write of edge E3 and needs no bypass.

Row clear, marker and ladder clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane entry with ``in_clear`` is a row clear. It passes the group queue and
the engine pipeline like a quote, its shift result is forced to the empty
ladder, and that ladder is written and bypassed. It sends no record. A lane
entry with ``in_marker`` passes the same way, changes nothing and leaves the
slice output register with ``out_valid`` and ``out_marker`` high. Both take a
credit and an issue slot like a quote.

The ladder clear writes the empty ladder to every row. It runs after reset
and after a ``clear`` pulse with ``clear_busy`` high. No entry is issued
meanwhile, so each group uses both its read and its write cycles and writes
one row a cycle, 256 cycles in all.

Slice front strip
~~~~~~~~~~~~~~~~~

Every slice input is registered in the front strip (the slice input register)
and every output leaves a register there, including ``in_credit``, which is
loaded at the issue edge. ``out_hold`` stops issues from the edge after the
slice input register shows it. Entries already issued complete and send their
records.

Latency
-------

Latency counts from the ``clk`` edge that accepts a quote (edge 1) to the edge
that raises ``tob*_valid`` with its record, without other traffic.

================================================== ======= =======
edge                                               north   south
================================================== ======= =======
quote accepted into the ingress buffer             1       1
directory address taken by the SRAM                2       2
lookup result register                             3       3
lane register                                      4       4
spine station                                      5
slice input register                               6       5
group queue register                               7       6
issue, SRAM read (engine E0), worst slot           9       8
ladder register (E1)                               10      9
select register (E2)                               11      10
SRAM write, slice output register (E3)             12      11
spine station (record station on a south slice)    13      12
merge register                                     14      13
output port register, ``tob*_valid`` high          15      14
latency in cycles (last edge minus 1)              14      13
================================================== ======= =======

An entry is written into its group queue at the edge after the slice input
register and issues at the first of its group's issue edges after that, which
is edge 8 or edge 9 on a north slice. The table takes the later, so without
other traffic the latency is 13 or 14 cycles on a north slice and 12 or 13 on
a south slice, and 14 and 13 are the worst cases (derived). A south slice's
records pass a record station in the spine beside the slice, because the
first placement showed the path from its record pins to the merge register
230 ps too long for one cycle with the merge's selection behind it. The bound of this
specification is 14 cycles, so a north slice meets it with no cycle to spare.
An issue straight from the slice input register would save one cycle, at the
cost of a longer path from the input register to the SRAM address.

Queue and FIFO depths
---------------------

The sustained load is two quotes a cycle with series spread evenly, so each
slice receives half an entry a cycle and each group a quarter, against a group
rate of half an entry a cycle. Random series still send bursts to one group.
Each depth below is the entries that a loop's round trip keeps in flight plus
a burst allowance. The plan's queue study of the sustained workload gave 2.000
quotes a cycle with about 8 steer entries (4 of them reserved) and 6 credits
per group, against 1.87 with round-trip depths alone (planned). The workload
run measures the depths below.

Group credits and group queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================================== ===== =====
credit loop, in edges                                    north south
======================================================== ===== =====
lane register takes the entry and spends the credit      4     4
spine station                                            5
slice input register                                     6     5
group queue, one slot wait                               7     6
issue, ``in_credit`` register loads the pulse            8     7
spine station                                            9
credit counter in the top                                10    8
first lane register load that can use the credit         11    9
round trip in cycles                                     7     5
======================================================== ===== =====

A group takes one entry every two cycles, so an unbroken stream needs
ceil(7 / 2) = 4 credits on a north slice and ceil(5 / 2) = 3 on a south slice
(derived). The 6 credits per group are the north figure plus 2 entries of
burst allowance, which keep a group busy while its slice's lane serves the
other group. The group queue has 6 entries, one per credit.

Steer queue
~~~~~~~~~~~

The admission rule reserves room in every steer queue for the pairs in stages
2 and 3 and for the pair being admitted: the quotes in stage 2 count against
every slice, since their targets are not known yet, and those in stage 3
count against their own slice. A steer queue holds 8 entries, the plan's
figure. The first synthesis gave 12 entries a cost of about 8,000 cells in the
top for a burst allowance that the evenly spread workload does not use, so the
depth went back to 8. With all six quotes counted against one slice, the
ingress admits a pair while that slice's queue holds at most 2 entries.

Merge FIFO and out_hold reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reserve covers every record or marker that can still reach the FIFO after
the merge decides to hold.

================================================================= ===== =====
can still arrive after the hold decision                          north south
================================================================= ===== =====
entries issued and inside the engine pipeline, two per group      4     4
slice output register                                             1     1
spine station (record)                                            1     0
issues while the hold passes the merge's hold register, the       3     2
station and the slice input register
reserve (derived)                                                 9     7
================================================================= ===== =====

The merge uses a reserve of 9 for all four slices. A FIFO of 12 entries leaves
3 entries (derived) for bursts in which more than two slices emit in one
cycle, since the merge sends two records a cycle and the slices can emit four.
The reserve assumes that the merge sends nothing meanwhile, which overstates
it: the merge takes a record from each non-empty FIFO at least every second
cycle.

Storage
~~~~~~~

================= ================================== ==================
queue             size                               flip-flops (derived)
================= ================================== ==================
steer queues      4 x 8 entries x 219 bits           7,008
merge FIFOs       4 x 12 entries x 209 bits          10,032
group queues      2 x 6 entries x 218 bits per slice 2,616 per slice
stash             2 copies x 8 entries x 44 bits     704
================= ================================== ==================

The steer queues and merge FIFOs hold about 17,000 flip-flops in the top,
which with their write and read multiplexers makes the top about 77,000
synthesized cells against the estimate of 30,000.

Directory
---------

Each stream has its own copy of the directory, two ways of one
``obb_sram_2048x39`` each and a stash of eight entries in flip-flops, four
macros in all. Both copies always hold the same contents.

Mix
~~~

Way w stores series ``id`` at index ``mix_w(id)[10:0]`` with tag
``mix_w(id)[31:11]``. ``mix_w`` is three rounds of a substitution and
permutation network on 32 bits, defined with its constants and check values
in *Oshun-OBB interface*, section Directory. It replaces the plan's XOR folds.
Any linear hash keeps a block of consecutive IDs together as a whole aligned
block in each way. A 256-ID block shares one tag, and the fold places it in
one of eight aligned blocks of each way, so the pair of places takes one of
64 values and at least 2^21 / 64 = 32,768 tags share each of the most common.
Three such blocks put 768 series on 512 slots and 8 stash entries, and 248
of them cannot be placed. The mix is a bijection, so tag
and index recover the whole ID.

Entry format
~~~~~~~~~~~~

========= ======== ==========================================
bits      field    meaning
========= ======== ==========================================
[0]       valid    entry in use
[21:1]    tag      ``mix_w(id)[31:11]``
[23:22]   slice    slice number 0 to 3
[32:24]   row      row in the slice, bit 8 selects the group
[38:33]   zero     written as 0
========= ======== ==========================================

A stash entry holds valid, the 32-bit ID, slice and row (44 bits).

Stash size
~~~~~~~~~~

The stash size comes from a software model of the placement procedure of
*Oshun-OBB interface*, section Directory, run with the mix.

======================================== ======== ===========================
ID set                                   sets     largest stash use
======================================== ======== ===========================
2,048 random IDs                         100      6
eight blocks of 256 consecutive IDs      30       4
2,048 consecutive IDs                    1        0
strides of 256, 2,048 and 65,536         1 each   1
======================================== ======== ===========================

Eight entries keep two spare over the worst case seen. The testbench's
``directory_fill`` run repeats one random and one block set through the same
procedure in the RTL.

AXI and commands
----------------

The AXI4-Lite slave runs on ``axi_clk``. Its registers, commands, the move
procedure and the outcome of every access conflict are given in
*Oshun-OBB interface*, sections Register map, Commands and Access conflicts.

The slave loads ``DIR_ID``, ``DIR_ENTRY`` and the command into the command
register at the ``axi_clk`` edge after the one at which the write has both its
address and its data. The core takes the command at the next ``axi_clk`` edge,
which the divider toggle marks, or at the first later ``axi_clk`` edge at
which no sweep, book clear or earlier command is in progress. The toggle marks
one core edge in two, so the command acts once, and the path from the command
register is timed at one core period without an exception. The slave sends
the write response from the edge that takes the command. While the command
waits, its write channels are not ready.

The counters run on ``core_clk``. AXI reads capture them over a timed path of
one core period, as they do ``STATUS``.

Core reset seen by AXI
~~~~~~~~~~~~~~~~~~~~~~

The synchronized core reset asserts asynchronously with respect to
``axi_clk``, so the slave takes it through two ``axi_clk`` stages. Only the
second stage's output gates the AXI readies and drives ``STATUS[4]``. A ready
therefore changes only at an ``axi_clk`` edge. A ready that fell between
edges would reach the master about 0.3 ns before its edge, too late within its
0.72 ns budget, and the master would count an address as accepted that the
slave never took. A command that waits for the core when the core reset
arrives is answered ``SLVERR`` and has no effect. Reads are served normally.

Clocks
------

==================== ============== ========== ========== ==================
clock                source         ``func``   ``shift``  high phase
==================== ============== ========== ========== ==================
``core_clk``         port ``clk``   0.8 ns     5.0 ns     50%
``axi_clk``          divider gate   1.6 ns     5.0 ns     0.4 ns (25%) in
                                                          ``func``
``axi_clk_out``      ``axi_clk``    1.6 ns     5.0 ns     as ``axi_clk``
==================== ============== ========== ========== ==================

``axi_clk`` is ``core_clk`` passed by an ``obb_clock_gate`` on every second
cycle. The gate's enable is a toggle register on ``core_clk``, so ``axi_clk``
rises on every second ``core_clk`` edge and is high for one core high phase.
Both clocks come from one source and every path between them is timed. The
gate's test enable is ``scan_en``, so in ``shift`` the AXI registers shift on
``core_clk``.

``axi_clk`` is forwarded on ``axi_clk_out``, and the AXI master is clocked by
it. A master on a divider of its own could run on the other phase, which
leaves ``s_axi_awvalid`` 0.8 ns instead of 1.6 ns, and after the 0.72 ns
budget and the uncertainty only 56 ps for the slave. The AXI ports are timed
against ``axi_clk_out``.

=========================================== ============ =============
insertion and skew                          limit (ns)   source
=========================================== ============ =============
``clk`` pin to a slice ``clk`` pin          0.28         share
slice ``clk`` pin to a slice register or    0.36         share
SRAM clock pin
``clk`` pin to a ``core_clk`` register      0.65         limit
``clk`` pin to an ``axi_clk`` register      0.765        limit
skew between registers, across both levels  0.12         limit
=========================================== ============ =============

The clock trunk runs up the spine from ``clk`` and branches at mid-height to
the four slice clock pins, about 150 um each. It is minimum-width wire with a
BUFx24 repeater at most 130 um apart: three stages up the spine, a branch
buffer and one repeater on each branch, and a leaf buffer beside each slice
pin. A wide rule would have been faster, but the sign-off's extraction reads
every wire at its layer's own width. The top's own registers are balanced
against the middle of the slices' register arrivals by a chain of buffers at
the root of the register tree, first on estimated wires in the clock tree
stage and again on the extracted layout in the ECO. Clock buffers are LVT.

The two shares add to 0.64 ns and leave 0.01 ns of the core limit. They were
first 0.30 ns for the trunk and 0.33 ns for the slice. The slice's tree of
nine stages took 0.34 ns to its latest sink in every layout, so the slice's
share was raised to 0.36 ns and the trunk's lowered to 0.28 ns, which a wide
trunk met (0.22 ns) and the minimum-width trunk does not (0.38 ns as the
sign-off extracts it, run r52). The core limit is therefore missed, and the
miss is listed as open. The skew limit lets one set of slice port budgets
hold in all four placements.

Resets
------

There are two reset ports, ``rst_n`` for the core and ``aresetn`` for the AXI
slave, both active low. What each does alone and together and the minimum
lengths are given in *Oshun-OBB interface*, section Resets. Each is asserted
asynchronously and released through an ``obb_reset_sync`` of two stages in its
own domain. Registers use synchronous reset. Only the synchronizers are
asynchronous.

Core reset
~~~~~~~~~~

The synchronized core reset gates ``qin*_ready`` at once. The top's core
registers take its registered copy (``core_rst_n_q``), which also drives the
``rst_n`` ports of the south slices and, through one more register at each
spine station, those of the north slices. The slice registers its ``rst_n``
port once more and drives a buffered tree from that register to every slice
register. The registers therefore enter reset at the edge below after
assertion, and run again from the same edge after the synchronizer's release
(the second ``clk`` edge that samples ``rst_n`` high):

======================== ======
registers                edge
======================== ======
top core registers       second
south slices (0 and 1)   third
north slices (2 and 3)   fourth
======================== ======

The north slices' group issue slots are therefore one cycle out of phase with
the south slices'.

AXI reset
~~~~~~~~~

Every AXI ready and valid output comes from a register with no asynchronous
gate, because the master shares ``aresetn``. The synchronized AXI reset
clears these registers and the rest of the slave at the first ``axi_clk``
edge after ``aresetn`` falls. A command that the core takes at or before that
edge completes.

Divider
~~~~~~~

A joint reset lasts while ``rst_n`` and ``aresetn`` are both low. The
divider's control runs on ``core_clk`` and sees the joint reset through a
synchronizer of its own (``rst_n | aresetn``), since the AXI synchronizer's
output asserts asynchronously to ``core_clk``. The toggle is cleared only in
the first two core cycles of a joint reset and in the first core cycle after
its synchronizer releases. At all other times it inverts every core cycle.
``axi_clk`` therefore stops for two core cycles, runs during the rest of a
joint reset so that the slave's synchronously reset registers and a master on
``axi_clk_out`` are cleared, and restarts in a known phase after release.
Either reset alone leaves ``axi_clk`` running. A toggle held in reset would
stop ``axi_clk`` (or pass ``core_clk``), and ``s_axi_bvalid`` would stay high
through the reset.

The first two cycles are counted by a second synchronizer (``u_joint_age``),
which is held clear only while the joint synchronizer's output is high. In a
joint reset that begins at power-up, or within two ``clk`` edges of it, that
register has not yet been cleared, so ``axi_clk`` stops for 0 to 2 core
cycles. Nothing depends on the stop, because the running ``axi_clk`` still
clears the slave, and the clear after release depends only on the reset
history, so the phase after release is known whatever the start state.

Minimum lengths
~~~~~~~~~~~~~~~

==================== ======================= ==========================
reset                needed (derived)        minimum
==================== ======================= ==========================
``rst_n`` alone      2 ``core_clk`` cycles   8 ``core_clk`` cycles
``aresetn`` alone    3 ``axi_clk`` cycles    4 ``axi_clk`` cycles
both                 6 ``core_clk`` cycles   8 ``core_clk`` cycles
==================== ======================= ==========================

The core reset reaches the registers of a north slice at the fourth edge
after assertion (section Core reset), and the last output of the slice before
its reset reaches the top's credit counters and merge 2 edges later. The top
must therefore still be in reset at edge 5 after assertion. The top's core
registers stay in reset up to the third edge after ``rst_n`` rises (two
synchronizer stages and the registered copy), so 2 cycles of ``rst_n`` are
enough, and the AXI side has seen the reset by then. The minimum is set to 8,
the joint figure, so one length serves both.

The AXI slave is cleared at the first ``axi_clk`` edge in reset. A master on
``axi_clk_out`` whose reset passes a two-stage synchronizer of its own needs
two edges. ``aresetn`` alone therefore needs 3 cycles, and the minimum of 4
leaves one cycle of margin.

In a joint reset ``axi_clk`` is stopped for the first 2 core cycles, and the
two ``axi_clk`` edges that the slave and a master need take 4 more. That is 6
core cycles, which also covers the core's 2. The minimum of 8 leaves one
``axi_clk`` edge of margin.

``test_mode`` bypasses both reset synchronizers, so the reset ports drive the
reset nets directly during scan.

Scan
----

Every register is on a scan chain. There are eight chains per slice and four
in the top, on ``scan_in[35:0]`` and ``scan_out[35:0]`` at the top, where
chains 8s to 8s+7 are slice s and 32 to 35 are the top's. Shift runs at 200 MHz (``core_clk`` of
5.0 ns) with ``scan_en`` high and ``test_mode`` high. Every clock gate has its
test enable on ``scan_en``, so every gated clock, ``axi_clk`` included, runs
during shift. The chains are inserted by the layout flow, which replaces the
registers with scan registers after the floorplan and stitches them by
location after a first global placement, balancing the chain lengths in each
level. ``scan_out`` is tied low in the RTL. ``scan_en`` is distributed through
a buffer tree in each level. The SRAM macros are not on the chains.

Floorplan
---------

The final sizes come from the floorplan study and the first synthesis, and
are fixed at RTL freeze (section RTL freeze). The figures below are the
plan's, with the kit's macro sizes, and show how the arrangement was derived.
As built, 24 macros at ``LEVELS`` = 12 stand in eight columns of three, one
pair of columns per side engine, with four channels of 12.31 um and a front
strip of 20 um in a 203.04 um wide slice.

Slice floorplan
~~~~~~~~~~~~~~~

======================================= ============================ =========
item                                    figure                       source
======================================= ============================ =========
cells                                   about 8,000 um2              planned
macros                                  20 x 16.72 x 84.0 um =       kit
                                        28,090 um2
core area at 63% utilization            36,090 / 0.63 = 57,290 um2   derived
size at aspect 2:3                      about 195 x 292 um           derived
macro rows                              3 rows of 84 um = 252 um     derived
macro columns                           8 x 16.72 um = 134 um        derived
channels                                4 x about 10 um              planned
front strip                             about 20 um                  planned
width used                              134 + 40 + 20 = 194 of 195   derived
======================================= ============================ =========

The long side (292 um) lies on the spine. Macros stand upright, R0 or MY only,
since their pins and supply straps are on M4. Each engine owns a pair of
columns of three and two macros whose pin edges face one channel, which holds
that engine's per-level logic. Neighbouring pairs stand back to back. Level 0
macros sit in the middle row, nearest the emit logic. The front strip along
the spine edge holds the port registers, the group queues and the output
register, and takes the crossing from the frozen pin order to the bank order.
The plan leaves about 1 um of the width, so the floorplan study sets the
channel and strip widths. If the channels come out under 10 um, three rows of
seven columns are the fall-back.

Pins are spread over the whole spine edge with bit 0 at the south end, input
and output buses interleaved in the frozen bit order, ``clk`` at the middle of
the edge, and scan and control at the north end. Placed MY, the west slices
keep the south to north order with the pin edge facing the spine.

Top floorplan
~~~~~~~~~~~~~

================================= ================================== =========
item                              figure                             source
================================= ================================== =========
die width                         195 + 80 + 195 = 470, about 475 um derived
die height                        40 + 292 + 12 + 292 = 636, about   derived
                                  640 um
south band                        about 40 um                        planned
spine                             2 x 20.33 + 39 = about 80 um wide  derived
directory macros                  y = 40 to 373 um (2 x 166.6 um)    derived
north stations                    near y = 420 um                    planned
merge register                    near y = 200 um                    planned
channels between slices           at most 12 um                      limit
================================= ================================== =========

The spine holds stream 0's two ways stacked in its west column and stream 1's
in its east column, with their pin edges facing a lookup channel of about
39 um. The upper way is placed MX so that both ways' address pins lie near
y = 200 um. The channel holds the lookup, the steer queues, the merge and the
merge register. The north stations lie above the macros. The south band holds
the ingress buffers, the output port registers, the AXI slave, the divider and
the reset synchronizers. Its pins run west to east in bus order: ``tob0``,
``qin0``, AXI, ``qin1``, ``tob1``, with ``clk``, the resets and ``axi_clk_out``
at the spine. Signals route on M1 to M6 in the slices and M1 to M7 in the top,
over the slices on M7 only.

Power grid
----------

The slice's grid runs from M1 to M6. Its M6 straps are the slice's supply
pins, and the grid joins the macros' M4 straps. The top's M8 and M9 mesh
covers the whole die and is joined to the slices' M6 straps through M7, and to
the top's own grid below. Static IR drop is shared between the levels, since
their drops add.

================ ================ ============================================
level            static IR drop   macro power assumed
================ ================ ============================================
slice            0.8%             5 mW per ``obb_sram_256x128``, 100 mW per
                                  slice (derived)
top              2.2%             4 mW per ``obb_sram_2048x39``, 16 mW
                                  (derived)
together         3%               84 macros, 416 mW (derived)
================ ================ ============================================

The split was first 1.0% and 2.0%. It was moved after the first sign-off of
the slice measured 0.51%. The top's supply pins are its M9 straps, so the
chip's grid must land on every one of them, as the top lands on every M6
strap of a slice.

The cells' power comes from the activity of the workload run.

Timing budgets
--------------

Internal paths
~~~~~~~~~~~~~~

================================================================ ========= =======
path                                                             budget    source
================================================================ ========= =======
SRAM read data to ladder register (0.218 ns access x 1.1 for     0.35 ns   planned
the typical-only model, bypass mux, setup, uncertainty)
compare cycle (32-bit compare on every level, priority, select   0.45 ns   planned
register)
shift cycle (select broadcast over the channel, 4:1 mux, wire    0.40 ns   planned
to the SRAM pins, 55 ps SRAM setup)
register to register hop in the top                              300 um    planned
================================================================ ========= =======

The SRAM figures rest on the kit's typical-only macro models and are
estimates. The directory address path from the ingress register in the south
band carries the three mix rounds and about 170 um of wire to the address pins
near y = 200 um. The plan had no budget for it, so it is measured at the first
placement.

Slice ports
~~~~~~~~~~~

One constraint set serves all four placements. Its delays count from the mean
clock arrival at the slice's registers.

========== =========== =========== ================================================
ports      max (ps)    min (ps)    derivation
========== =========== =========== ================================================
inputs     420         0           the top delivered every input at most 414 ps
                                   after the mean arrival in the first flat timing;
                                   the top's stations are balanced to the slices'
                                   mean arrival, and their clock-to-output and
                                   wire at FF exceed the fast corner's spread
outputs    600         0           the top took up to 580 ps behind an output
                                   (``clear_busy``, and ``out_data`` of the south
                                   placements) in the first flat timing
========== =========== =========== ================================================

The slice keeps 356 ps (derived) from an input pin to its register and 176 ps
from its output register to a pin, after 24 ps of uncertainty. The set was
rebudgeted once, from the first flat timing with extracted parasitics. The
first budgets were 20 to 450 ps on inputs and 0 to 450 ps on outputs. The
table of each port's budget against its flat slack in all four placements,
before and after the rebudget, stands in the slice budget document.

Top ports
~~~~~~~~~

============================== ====== ========= ===============
ports                          dir    budget    clock
============================== ====== ========= ===============
``qin*_valid``, ``qin*_data``  in     320 ps    ``core_clk``
``qin*_ready``                 out    360 ps    ``core_clk``
``tob*_valid``, ``tob*_data``  out    400 ps    ``core_clk``
``s_axi_*`` inputs             in     720 ps    ``axi_clk_out``
``s_axi_*`` outputs            out    720 ps    ``axi_clk_out``
every port in ``shift``        both   2.0 ns    ``core_clk``
============================== ====== ========= ===============

The uncertainty is 24 ps for setup and 8 ps for hold. Setup and hold are met
at the slow corner (SS, 0.63 V, 100 C) and at the fast corner, in both modes,
flat across both levels with extracted parasitics and 5% OCV.

Threshold voltages
~~~~~~~~~~~~~~~~~~

At most 32% of the cells are SLVT. Each level is held to 32% on its own, so
the die is too.

RTL freeze
----------

The RTL is frozen at commit 9fac86f. The first whole sign-off of both levels,
the flat timing and the first budget table were made on it, and its slice
passes the whole sign-off. From here on an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The outlines derived
from the measured area are fixed with it:

================ ======================= ===================== ===================
level            width x height (um)     area (um2)            derivation
================ ======================= ===================== ===================
``obb_slice``    203.04 x 304.56         61,838                (5,172 um2 of cells
                                                               + 24 x 1,404.5 um2
                                                               of macros) / 0.63,
                                                               at 2:3
``obb_top``      486.00 x 656.64         319,127               two slices and the
                                                               79.92 um spine
                                                               across, a 41.04 um
                                                               south band, two
                                                               slices and a
                                                               6.48 um channel up
================ ======================= ===================== ===================

Verification
------------

A reference model of the book, the directory and the ordering rules serves as
the scoreboard of a self-checking top-level testbench, which drives both
streams and the AXI port and checks every record and response against it.
The testbench is written from this specification and *Oshun-OBB interface*.
The kit's SRAM models OR new data into the old word, so the wrappers'
simulation uses overwrite models of the project's own.

======================== =====================================================
run                      checks
======================== =====================================================
``smoke``                a few series placed, one quote each, one record each
``spacing``              one series at 2 and 4 cycles apart and on both streams
                         in one cycle (bypass and write back)
``workload``             both streams valid every cycle, series spread evenly,
                         prints ``FIGURE quotes_per_cycle`` (at least 2.0) and
                         the stalled cycles, gives the activity for power
``latency``              uncontended quotes to every slice, prints
                         ``FIGURE tob_latency_cycles``, the largest latency
                         seen (at most 14)
``directory_fill``       2,048 IDs placed by the placement procedure, a random
                         and a block set, every series hits
``row_reuse``            a series moved under continuous traffic on both
                         streams with the drain marker, ``drained`` and a row
                         clear, a freed row reused
``commands``             register map, commits, a stash entry kept through a
                         commit to a way and one to none that name it in their
                         stash field, back to back commands, AW and W in every
                         order, reads during a command, counters
``book_clear``           a book clear under traffic, every accepted quote's
                         record sent before the ladders clear
``reset_core``           ``rst_n`` alone in mid-traffic at its minimum length,
                         AXI handshakes during it (readies change only at
                         ``axi_clk`` edges, a waiting command gets ``SLVERR``),
                         first access after release
``reset_axi``            ``aresetn`` alone in mid-traffic at its minimum
                         length, quotes keep flowing, first access after
                         release
``reset_both``           both resets at the minimum length, ``s_axi_bvalid``
                         and ``s_axi_rvalid`` low during it, ``axi_clk_out``
                         running
``reset_test_mode``      ``rst_n`` across one core edge with ``test_mode`` high
                         while a pair is taken into the lookup, no count or
                         record of the quotes in flight, then normal traffic;
                         an extra bench of the sign-off, since the bench above
                         holds the twelve runs it takes
``random``               random quotes, commits, clears and stalls against the
                         model
======================== =====================================================

The reset runs assert each reset between edges, start from a random state and
place the assertion in each core cycle of a command's passage between the
clocks. Only the ``latency`` run prints ``FIGURE tob_latency_cycles``.

Per-series ordering through the steer queues, the credits, the bypass and the
write back is checked in two small protocol models: the link between the top
and a slice (quote, credit, hold, row clear, marker, ladder clear, directory
write) and one group's pipeline cycle by cycle with its bypass. *Oshun-OBB
protocol models* gives their contents, sizes and results. Writing them settled
these rules, which the RTL follows:

* ``drained`` rises when every outstanding drain marker has left the merge;
  the link model keeps one drain outstanding, and the top counts the markers
  in flight, so several drains are served as *Oshun-OBB interface*, section
  Commands, gives;
* a clear that ended before the top saw it start would hang the book clear,
  so the top ignores ``clear_busy`` for 8 cycles after the ``clear`` pulse,
  longer than the round trip through the stations, and then waits for it to
  fall; the slice's clear takes 256 cycles, so it cannot end unseen;
* ``out_hold`` counts the records on the record path and in the slice
  pipeline together, since the path registers never stall;
* a book clear waits until every record of the quotes before it has been sent
  before it pulses ``clear``;
* a marker writes back its unchanged ladder and feeds the bypass like a quote.

Short scripts of the project's own cover a
scan shift simulation through every chain, a four-state run in which no
control output is unknown after reset, flat timing across both levels, and
clock insertion and skew on the flat clock network.
