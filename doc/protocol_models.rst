Protocol models
===============

Per-series ordering through the steer queue, the credits, the group pipeline
and its bypass is the main correctness rule of the block. Two Murphi models
check it, at the smallest size at which requests collide. The link model
covers the messages between the top and one slice. The group model follows
one group's pipeline cycle by cycle. ``make model`` generates each verifier
with Rumur, compiles it with ``-O2 -mcx16`` and runs it in ``build/model/``.
A model fails when the verifier reports an error, a cover point is not hit,
or the run takes more than 300 s. The target is not part of CI.

Results
-------

On the 15-thread machine, shared with other jobs:

=========== ============ ============= ========= ==========================
model       states       rules fired   run time  result
=========== ============ ============= ========= ==========================
link        3,004,336    12,719,823    45 s      no error, every cover hit
group       14,956,420   128,734,984   57 s      no error, every cover hit
=========== ============ ============= ========= ==========================

Link model
----------

Contents
~~~~~~~~

The model holds one slice with both groups, two series and three rows (rows 0
and 1 in group 0, row 2 in group 1). Each step of the model is one message or
one action of a unit. Step order is free, so every interleaving of the units
is explored.

=================== ================================== ======== ==========
unit                model                              depth    design
=================== ================================== ======== ==========
ingress and lookup  one step per acceptance cycle,     -        -
                    stream 0 looked up first
steer queue         ordered queue, sends when the      2        12
                    head's group has a credit
credits             counter per group, a delayed       2        6
                    return per issue
group queue         one per group                      2        6
side engines        issued entries not yet written,    1        2
                    per group
record path, merge  one FIFO, drained at any time      2        16
directory           slice and row per series, or
                    invalid
software            set with row clear, invalidate
                    with drain, wait for drained,
                    book clear
=================== ================================== ======== ==========

Quotes on series 0 carry a value of 1 or 2 and replace the row's content with
it. A record is sent when the content changes. Quotes on series 1 carry no
value, write a third content value and always send a record. Every bug on
series 1 has a mirror image on series 0, so the data of one series is enough,
and the state space is about four times smaller.

Checks
~~~~~~

=============== ===============================================================
check           rule
=============== ===============================================================
ownership       A quote writes only a row whose last row clear was sent for its
                own series.
data            A quote on series 0 finds the content left by the previous
                quote on series 0 accepted since its last set or book clear.
order           Records of series 0 leave the merge in acceptance order. A
                drain marker leaves the merge after every entry of its group
                that was in flight when its commit was taken. When software
                sees ``drained``, no entry of the old row is left anywhere.
flow control    A lane entry never meets a full group queue or a slice in a
                ladder clear, a credit never returns beyond six (two in the
                model), and a record never meets a full merge FIFO.
unexpected      A marker with no drain outstanding, a ``clear`` pulse with an
messages        entry in the slice, and a ``clear_busy`` edge the top does
                not wait for are errors.
deadlock        Rumur's deadlock check, and a liveness property: from every
                reachable state, a state can be reached with every queue
                empty, every credit back, ``out_hold`` low and the top
                accepting quotes.
=============== ===============================================================

Cover points show that the model reaches series 0 on both streams in one
cycle, a drain with entries of its group in flight, a full group queue, a
group with no credit, ``out_hold`` with entries waiting, and a row clear
queued directly ahead of a quote on that row.

Decisions taken in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The link model keeps one drain outstanding. Software starts a drain only
  while ``drained`` is high. The top counts the drain markers in flight and
  also serves several outstanding drains, as *Oshun-OBB interface*, section
  Commands, gives, but the model does not check that case.
* A set commit always carries ``clear row``. A row freed by a move is not
  set again before ``drained`` has been seen.
* ``out_hold`` is high while the free entries of the merge FIFO are fewer
  than the records on the path plus the entries already issued in the slice.
  The registers on the record path cannot stall, so records on them must be
  counted.
* Before the ``clear`` pulse of a book clear, the top waits for an empty steer
  queue, every credit back, the slice pipeline empty and every record sent.
  The RTL realizes the pipeline part as a fixed wait after the last credit.
* After the pulse, the top first waits for ``clear_busy`` to rise and only
  then for it to fall. The pulse and the busy signal each pass a spine station
  on a north slice, so ``clear_busy`` is still low for some cycles after the
  pulse.
* A commit needs room in the steer queue, which stands for its stage 2 slot
  and the ingress stop.

Left out
~~~~~~~~

* Real queue depths. A first version with a steer queue of 3, lane and
  record path registers, credits of 2, two entries per engine, a merge of 2
  and data on both series was stopped by the system for lack of memory after
  400 million states and nine minutes. The depths above keep the run under a
  minute.
* The lookup stages, the ingress buffer, the lane register and the spine
  stations. They are fixed delays in front of a queue that counts them, so
  they add no order of events that the queues do not already give.
* The other three slices. Their competition for ``tob0`` and ``tob1`` is
  covered by letting the merge wait at any step.
* Issue timing, the bypass and the alternate read and write slots, which are
  the subject of the group model.
* Directory hashing, the ways and the stash, misses, AXI and resets after the
  first.

Counterexamples
~~~~~~~~~~~~~~~

=========================================== ===========================================
trace                                       bench test
=========================================== ===========================================
Book clear (9 steps). The slice ends its    Book clear on a north slice under
clear before the top has seen               traffic. The testbench asserts that no
``clear_busy`` high, and the top, waiting   lane entry is valid while the slice's
for the rise, waits forever. The clear      ``clear_busy`` is high, and that
takes 256 cycles, so this cannot happen     ``qin*_ready`` stays low until every
in the design, and the model now ends the   slice's ``clear_busy`` has risen and
clear only after the top has seen it        fallen.
start. A top that skips either edge is
among the planted faults.
Record path (first cut-down version). The   All four slices sending a record every
path held one record while ``out_hold``     cycle while the merge is held. The
allowed two in flight, and the second       testbench asserts that no record is
record overflowed it. The registers of      pushed into a full merge FIFO.
the path never stall, so the model folds
the path into the merge FIFO, and
``out_hold`` must bound the records on
the path and in the pipeline together.
=========================================== ===========================================

Group model
-----------

Contents
~~~~~~~~

The model is the bid engine of one group, stepped one clock edge at a time.
Each edge takes any arrival from the lane (a quote, row clear or marker on
either of two rows), any value of ``out_hold`` and, while the group is empty,
a ``clear`` pulse.

=================== =================================================
unit                model
=================== =================================================
group queue         3 entries (6 in the design)
issue               even cycles only, not while ``out_hold`` or the
                    ladder clear is active
E0                  SRAM read of the row
E1                  ladder register from the read data, or from the
                    select register through the bypass when that
                    entry has the same row
E2                  select register, holding the shifted ladder
E3                  SRAM write
SRAM                one ladder per row, unknown until written
ladder              2 levels, prices 0 to 2 (0 an empty level)
ladder clear        one row per write slot, after reset and on
                    ``clear``
=================== =================================================

A quote inserts its price, or deletes it, by comparing against every level
and shifting, as in the engine. The reference applies the book rules to one
quote at a time and is written separately, so a fault in the shift is seen.

Checks
~~~~~~

=============== ===============================================================
check           rule
=============== ===============================================================
data            The ladder register of every entry equals the reference for
                its row after every earlier entry. The written ladder equals
                the reference after the entry.
row clear       Follows from the data check, since the reference of a cleared
                row is the empty ladder.
SRAM port       The SRAM is never read and written on one edge.
order           Entries complete in arrival order (each carries its arrival
                number modulo 8, more than can be in flight).
progress        An entry at the head of the queue with ``out_hold`` low and no
                clear running is issued within two cycles.
=============== ===============================================================

Cover points show a quote on one row 2, 4 and 6 cycles after the previous
entry on that row, and a quote that takes the bypass from a row clear.

Decisions taken in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A marker writes back the ladder it read, like a quote that changes nothing,
  and feeds the bypass like any entry.
* A row clear takes a read slot and discards the data, writes the empty ladder
  in E3 and feeds the bypass with it.
* The ladder clear writes in the group's write slots. Issue waits for it, so
  the first read after reset finds a written row.

Left out
~~~~~~~~

* The ask engine, which takes the same quote in the same cycle and mirrors
  the bid engine.
* Sizes. A size change at an existing price leaves the abstract ladder as it
  is, and records are not checked in this model.
* The other group, whose SRAMs are separate and whose slots are one cycle out
  of phase.
* A queue of 6. The spacings of 2, 4 and 6 cycles come from the issue slots
  and ``out_hold``, and a queue of 3 already produces all of them.
* A liveness property. Rumur's liveness pass had not finished after five
  minutes on this model, so progress is checked by the issue assertion, and
  the later stages have no stall by construction.

Counterexamples
~~~~~~~~~~~~~~~

None came from the model as written. The planted faults below show what the
checks catch, and each calls for the same bench test as the fault class it
stands for: a run with one series quoted back to back on both streams, at 2,
4 and 6 cycles in one group, with ``out_hold`` toggling, with row clears
directly ahead of quotes on the row, and a testbench assertion on the SRAM
wrapper that no read and write are enabled on one edge.

Planted faults
--------------

Each fault was made in a copy of a model in ``build/model/`` and run once.
None of the copies is kept.

=========== ============================================= ====== ==================================================
model       fault                                         steps  check that fired
=========== ============================================= ====== ==================================================
link        credit returned when the entry reaches the    9      lane entry into a full group queue
            group queue
link        two credit pulses per issue                   9      credit returned beyond the group queue depth
link        set commit without the row clear              8      quote on a row that no series owns
link        set commit on a row mapped to another series  35     quote on a row owned by another series
link        ``out_hold`` counts only the merge FIFO       34     record into a full merge FIFO
link        software sets the new place before            6      drained with an entry of the old row in flight
            ``drained``
link        marker put straight into the merge            6      drain marker ahead of an earlier record
link        row clear leaves the slice as a marker        8      drain marker while no drain is outstanding
link        merge sends its newest record first           21     records of one series out of order
link        book clear leaves the ladders as they are     43     quote applied to a stale ladder
link        ``clear`` pulse without the wait for the      15     ladder clear with an entry in the slice
            slice pipeline
link        top resumes while ``clear_busy`` is high      3      lane entry during a ladder clear
link        top stops waiting for ``clear_busy`` to rise  8      ``clear_busy`` rises without a clear
link        top resumes as soon as ``clear_busy`` rises   10     lane entry during a ladder clear, and with
                                                                 more errors reported, ``clear_busy`` falls while
                                                                 no clear is awaited
link        no credit returned for a marker               25     deadlock
link        a pair accepted with room for one             5      entry into a full queue
group       no bypass                                     12     entry sees a stale ladder
group       bypass from the ladder register (E1)          10     entry sees a stale ladder
            instead of the select register (E2)
group       issue on every cycle                          9      SRAM read and written in one cycle
group       row clear writes back the ladder it read      18     write differs from the book rules
group       insert copies a level instead of shifting     14     write differs from the book rules
group       issue takes the newest queue entry            10     entry completes out of order
group       issue held back while the queue is full and   9      issue slot lost
            the pipeline busy
=========== ============================================= ====== ==================================================

Known weaknesses
----------------

* The link model's liveness property has not been seen to fail. On the credit
  leak above, the deadlock check fires first, and with deadlock checking off
  the liveness pass had not finished after five minutes.
* A cover point that is not hit fails the run. That was seen once, on a
  miscounted spacing in an early version of the group model.
* Both models were written from the specification by one author, and so was
  the group model's reference, so a misreading of the book rules would be
  shared by the shift and the reference.
