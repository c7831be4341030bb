Oshun-OBB design review
=======================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Findings R1 to
R14 come from the review of the plan and were fixed in the plan. Cases C1 to
C5 come from a second review of the plan and led to the architecture changes
A1 to A5, which were reviewed in turn. A6 and A7 are changes made after the
first sign-off of the top, each reviewed before it was built. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Status is *planned* until that test or run has passed on the design, *passed* when it has, and *open* where it ran and missed.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 14 6

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With one skid buffer per stream, quote P is accepted on stream 1 and
       one cycle later, during a lookup stall, quote Q on the same series is
       accepted on stream 0. The lockstep lookup then takes Q before P, so a
       delete can be applied before the insert that it follows.
     - high
     - One ingress buffer of acceptance cycles holds both streams' quotes,
       and one register drives both readies.
     - ``spacing``, ``random``, link model
     - passed
   * - R2
     - With two single-entry ways at 2,048 series, 13 to 16% of random sets
       have no placement by any order of moves, about 31% with one pair of
       XOR folds. Three series whose tags differ by a value that both folds
       map alike share two slots.
     - high
     - An eight-entry stash per stream copy, compared in stage 3 after both
       ways. Software places a series by moves that write the new place
       before invalidating the old one.
     - ``directory_fill``
     - passed
   * - R3
     - ``axi_clk`` is made inside the top, so a master on a divider of its
       own can run on the other phase. ``s_axi_awvalid`` then has 0.8 ns,
       and after the 0.72 ns budget and the uncertainty 56 ps remain.
     - high
     - ``axi_clk`` is forwarded on ``axi_clk_out``, which clocks the master,
       and the AXI ports are timed against it.
     - sign-off timing of the AXI ports in ``func``: every path from or to
       an AXI port meets, with at least +537.4 ps of setup at SS and
       +20.8 ps of hold at FF (r60, the sign-off's slack check); in the
       whole run r65 the slack check met every path of both modes, and the
       AXI port paths in its reports keep at least +576.4 ps of setup at SS
       and +37.5 ps of hold at FF
     - passed
   * - R4
     - A reset asserted 0.1 ns after an edge leaves a registered ready high
       at the next edge. A quote or an AXI write is then accepted at the edge
       that resets the logic behind it, and is lost without being counted.
     - high
     - ``qin*_ready`` is gated by the synchronized core reset, and the AXI
       readies by the core reset registered on ``axi_clk`` (C2). Against
       ``aresetn`` the AXI readies need no gate, because the master shares
       ``aresetn`` and the slave's registers are cleared at the first
       ``axi_clk`` edge of the reset.
     - ``reset_core``, ``reset_axi``
     - passed
   * - R5
     - A commit accepted in the first AXI cycle after a core reset is lost or
       overwritten by the 2,048-cycle directory sweep. A book clear during
       the slices' ladder clear after reset meets the same problem.
     - high
     - A command waits while the sweep, a ladder clear or an earlier command
       is in progress, and ``STATUS`` shows it.
     - ``reset_core``, ``reset_both``, ``commands``
     - passed
   * - R6
     - A freed row is reused by series B. B's first quote, bid 90 x 3, reads
       the old ladder with level 0 at 100 x 5, inserts at level 1 and sends
       no record, so B's book carries the old prices. A live series moved
       from a north to a south slice can also send an old record after a new
       one.
     - medium
     - A commit can send a row clear down the lane in order with the quotes.
       A series is moved only after its entry is invalid and its quotes have
       drained (see C5).
     - ``row_reuse``, link model
     - passed
   * - R7
     - When stage 3 is held by a directory write or a full steer queue, it
       compares against SRAM output one edge later. The written way then
       shows the old word and the other way is unknown.
     - medium
     - Stage 3 never holds. A directory write takes a stage 2 slot, and
       admission keeps room in every steer queue for the pairs in stages 2
       and 3 and the pair being admitted.
     - ``random``, pipeline model
     - passed
   * - R8
     - Counters on ``axi_clk`` fed by core pulses count 500 of 1,000 accepted
       quotes. A command held for one AXI cycle is seen at two core edges and
       stalls the lookup twice.
     - medium
     - The counters run on ``core_clk`` and are read over a timed path. The
       core takes a command at one ``axi_clk`` edge, which the divider toggle
       marks.
     - ``commands``, ``workload``
     - passed
   * - R9
     - Depths from the loops' round trips alone (3 credits, 2 steer entries)
       give 1.87 quotes a cycle with random series and 6.5% stalled cycles.
     - medium
     - Each depth is the round trip plus a burst allowance: 6 credits per
       group, 8 steer entries and 12 merge records per slice, derived in
       the specification (12 and 16 at first, cut after the first synthesis
       of the top).
     - ``workload``, ``FIGURE quotes_per_cycle`` at least 2.0
     - passed
   * - R10
     - With ``clk`` at the south edge and the slice clock pin at the north
       end of its edge, a north slice gets about 670 um of trunk plus its own
       tree, 640 to 750 ps against the 650 ps limit.
     - medium
     - The slice clock pin sits at the middle of its edge, the trunk branches
       at mid-spine, clock buffers are LVT but for one SLVT pair on the trunk
       and the register tree (r73), and the budget is split 0.28 ns
       in the top and 0.36 ns in the slice (first 0.30 and 0.33 ns). Three
       trunk structures were routed (r52). The kept one reaches the slice
       pins in 378.4 ps as the sign-off extracts it, and the latest sink
       comes at 713.4 ps, so the limit is missed by 63.4 ps. Skew across both
       levels is 62.2 ps. On the layouts of r58 and r60 the latest sink
       comes at 707.6 ps, the slice pins at 363.6 ps, and the skew is
       83.0 ps. The flat timing extracts both levels with the kit's via
       resistance (r62). On the delivered layout (r73) it puts the latest
       sink at 719.1 ps and the slice pins at 376.1 ps, with a skew of
       102.9 ps; the top's trunk stage gives an SLVT pair to offset the
       trunk's runs that the router puts on M5.
     - insertion and skew script on the flat clock network, every placement
       (r52, r54, r58, r60, r63, r66, r69, r73)
     - open
   * - R11
     - The shift cycle also carried the level 0 equality, the OR of both
       sides' flags and about 316 um of wire to the front strip, about
       0.68 ns against its 0.40 ns budget.
     - medium
     - The new level 0 and its changed flag are formed in the compare cycle
       and registered beside the engine. The shift cycle carries only the
       wire.
     - placed timing of the record path at the slow corner
     - passed
   * - R12
     - The latency table left out the issue edge, so its counts could not be
       checked.
     - low
     - The table is written edge by edge (14 cycles north and 13 south as
       built, after C4 and the south record station).
     - ``latency``, ``FIGURE tob_latency_cycles`` at most 14
     - passed
   * - R13
     - Two stacked 2048x39 macros (333 um) do not fit in a 298 um half of the
       spine, and the upper way's address pins were 310 to 325 um from the
       ingress registers.
     - low
     - The macros stand from y = 40 to 373 um with the upper way mirrored
       (MX), so both ways' address pins lie near y = 200 um.
     - placed timing of the directory address path
     - passed
   * - R14
     - The kit's SRAM models OR write data into the old word. A clear then
       leaves an unknown word unknown, and the first read after reset returns
       unknown data in a four-state run.
     - low
     - The wrappers use overwrite models of the project's own in simulation.
     - four-state run after reset
     - passed
   * - C1
     - Any XOR fold is linear, so a block of 256 consecutive IDs lands as a
       whole aligned block in each way. At least 32,768 of the 2^21 tags share
       one pair of block places. Three such blocks put 768 series on 512 slots
       and 8 stash entries, and 248 cannot be placed.
     - high
     - The three-round substitution and permutation mix replaces the folds
       (A1).
     - ``directory_fill`` with a block set
     - passed
   * - C2
     - During a core reset alone an AXI ready falls asynchronously, for
       example 0.3 ns before an ``axi_clk`` edge. The master sees it too late
       for its 0.72 ns budget, counts the address as accepted and waits for
       ``s_axi_bvalid`` forever.
     - high
     - The core reset is registered on ``axi_clk`` and only that value gates
       the AXI readies. A command waiting for the core is answered
       ``SLVERR`` (A4).
     - ``reset_core``, AXI handshakes during the reset with readies changing
       only at ``axi_clk`` edges
     - passed
   * - C3
     - With both resets asserted the plan's divider toggle is held in reset,
       so ``axi_clk`` stops. The synchronously reset AXI logic and a master on
       ``axi_clk_out`` are not cleared, and ``s_axi_bvalid`` stays high
       through the reset.
     - high
     - The toggle is cleared only briefly at the start and end of a joint
       reset, and ``axi_clk`` runs in between (A5).
     - ``reset_both``, ``s_axi_bvalid`` and ``s_axi_rvalid`` low during the
       reset, ``axi_clk_out`` running
     - passed
   * - C4
     - A record from a north slice pin near y = 620 um to the south band
       (below y = 40 um) travels at least 580 um plus up to 80 um across the
       spine. Two register hops of at most 300 um cannot carry it.
     - high
     - A merge register in the spine near y = 200 um, north stations moved
       to about y = 420 um, latency 13 cycles north and 11 south (A2).
     - ``latency``, placed timing of the record path
     - passed
   * - C5
     - Under the sustained load the top never empties, so a status bit that
       shows the top empty never reads 1 and a series can never be moved.
     - medium
     - A drain marker follows the quotes to the old slice and row and sets
       ``drained`` when it leaves the merge (A3).
     - ``row_reuse``, a move under continuous traffic on both streams
     - passed

Architecture changes
--------------------

Each change was reviewed like the plan. The failing case column gives what the
review of the change looked for.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 14 6

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A1
     - The mix, driven by C1. Its three rounds lie in the directory address
       cycle, between the ingress register in the south band and the address
       pins near y = 200 um, which the plan budgeted as wire only.
     - medium
     - The first placement missed the path by 268 ps, so the first round
       now stands in front of the ingress register and two rounds remain in
       the address cycle (run r05). The stash study with the mix needed at
       most 6 of 8 entries.
     - ``directory_fill``, placed timing of the directory address path
     - passed
   * - A2
     - The merge register near y = 200 um, driven by C4. It adds a cycle and
       a register stage, so the ``out_hold`` reserve of a north slice grows
       to 9 records, more than the plan's merge FIFO of about 8, which would
       hold a north slice forever.
     - medium
     - The merge FIFO holds 12 records, 9 of reserve and 3 for bursts. The
       latency of 14 cycles north (13 south, with its record station) stays
       inside the bound of 14.
     - ``latency``, ``workload``
     - passed
   * - A3
     - The drain marker, driven by C5. The marker must pass every queue in
       order with the quotes and must never reach ``tob``.
     - low
     - The marker takes a credit, an issue slot and a merge slot like a
       quote, changes no ladder and is dropped when it leaves the merge.
     - ``row_reuse``, link model
     - passed
   * - A4
     - The AXI reset gating, driven by C2. The synchronized core reset
       asserts asynchronously to ``axi_clk``, so a single register sampling
       it can go metastable.
     - low
     - It passes two ``axi_clk`` stages, within the one or two ``axi_clk``
       cycles that *Oshun-OBB interface*, section Resets, allows.
     - ``reset_core``
     - passed
   * - A5
     - The divider toggle, driven by C3. ``aresetn`` must reach the toggle's
       control on ``core_clk``, and a reset shorter than the toggle's stop
       leaves the AXI logic without an edge in reset.
     - low
     - The joint reset (both resets low) reaches the control through a
       synchronizer of its own on ``core_clk``. The minimum lengths (8 core
       cycles for ``rst_n``, 4 ``axi_clk`` cycles for ``aresetn``, 8 core
       cycles together) are derived in the specification.
     - ``reset_both``, four-state run after reset
     - passed
   * - A6
     - A register on the four ``clear_busy`` bits where they enter the
       directory control, driven by the first sign-off of the top:
       ``u_slice_sw/clear_busy`` reached ``slice_clear`` 33.5 ps late at SS,
       because the south slices' pins lie about 300 um up the spine from the
       book clear's other inputs. A fence for the clear registers at that
       height was tried first and left two round trips of about 560 um. The
       register delays the busy bits by one cycle. The pulse leaves at edge 0,
       busy is seen at edge 2 from the south slices and edge 4 from the north
       through the stations, and the wait state reads it first at edge 9, so
       the 8-cycle ignore window still covers it. Busy is assumed in reset.
     - low
     - Register added, the ignore window kept at 8 cycles.
     - ``book_clear``, ``reset_core``, ``reset_both``, equivalence, top
       sign-off (r54, r56: no ``clear_busy`` path among the misses)
     - passed
   * - A7
     - The clock trunk on a wide rule (0.16 um on M6 and M7) and the top's
       non-leaf clock nets held to M6 and M7, driven by the first sign-off of
       the top: at the minimum width the trunk took 342 ps to the slice pins,
       43% of it wire, and it scaled 1.34 times from SS to FF against 1.56
       for the registers' tree, which left -42 ps of hold at FF into the lane
       inputs. The review of the change found the trunk routed partly on M5
       at the minimum width, the levels balanced only on estimated wires and
       96 ps apart after extraction, a spacing fault where the wide wire
       jogged on M7, and a trunk delay that named a net that does not exist.
     - high
     - The wide rule and the layer limit were built and dropped (r52): the
       router still put branches on M5, and the sign-off's extraction reads
       every wire at its layer's own width, so a wide trunk balanced in the
       flow came 75 ps late at sign-off. Kept: a minimum-width trunk with
       repeaters at most 130 um apart, which scales 1.39 times between the
       corners, the balance redone on the extracted layout in the ECO with
       buffers at the root, the trunk delay placed before the first trunk
       buffer, shares of 0.28 ns in the top and 0.36 ns in the slice.
     - flat timing and clock insertion in all placements, top sign-off.
       Hold at FF into the lane inputs is met in both (r54, r56); the
       insertion stays open under R10.
     - open

Checked and holding
-------------------

The review of the plan also worked these through and found them sound: the
bypass at two cycles and the written data seen at four, the alternate read and
write cycles of each group, one record per slice per cycle, the merge draining
under ``out_hold``, the 33 bits of an entry recovering the whole ID, the pin
counts of both levels, the read cycle (about 0.35 ns) and the compare cycle
(about 0.62 ns recomputed, inside 0.8 ns). The slice width is tight, since the
macro columns, channels and front strip take about 194 of 195 um, so the
floorplan study sets the channel widths.
