r01: first synthesis and the sizing parameter
=============================================

The first synthesis of both levels, with the slow-corner libraries of all
three threshold flavours and registers kept as written, counted the cells
that set ``LEVELS`` and the top's queue depths.

Slice
-----

============ ======== ========== ===========
``LEVELS``   cells    registers  macros
============ ======== ========== ===========
10           29,469   7,919      20
12           33,582   8,591      24
============ ======== ========== ===========

The estimate for the slice is 55,000 cells, and 12 is the even value from 4
to 12 whose count comes nearest to it, so ``LEVELS`` is 12. The block then
holds 100 SRAMs (24 per slice and 4 in the top) instead of the 84 that the
specification's figures assume at 10 levels. At 12 levels the macro columns
also fit the planned arrangement: eight columns of three macros, one pair of
columns per side engine, where 20 macros would have left channels of 7.9 um.
Synthesis met 800 ps by its own estimate of the layout with 1 ps to spare,
the compare cycle being the longest.

Top
---

The first top netlist had 98,607 cells and 29,771 registers, more than 1.5
times the planned 60,000. Steer queues of 12 entries and merge FIFOs of 16
records held about 24,000 flip-flops, each with a write multiplexer and a
share of a read multiplexer. The plan's depths (8 steer entries, about 8
records) were restored for the steer queue and the merge FIFO was cut to 12,
since the out_hold reserve needs 9. The next synthesis gave 77,172 cells.
After the timing changes of r04 the same RTL gave 58,918 cells, because
synthesis no longer had to upsize the hash path.

Not checked here: whether 8 steer entries keep the sustained workload at two
quotes a cycle. The testbench's workload run measures it.
