Milkfish-BFE specification
==========================

Milkfish-BFE is the position-buffer binning front end of a tile-based GPU,
built on ASAP7 at 850 MHz. A binning pass stores the transformed position of
each unique vertex once in L2. Render passes read those positions back for
each tile through a banked read cache in each of six slices, and each slice
sends assembled triangles to its own rasterizer. The GPU contains two of these
blocks, one per shader-core half.

What the block shows at its ports and registers is given in the Milkfish-BFE
interface, which is binding. This document gives the design behind it: the
partitions, the pipeline, the memories, the floorplan, the clock, reset, power
and scan plans, and the derivation of the main sizes and margins.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``bfe_top``, about 14,000 cells of its own and no memories (estimate)
   * - Hardened partition, placed six times
     - ``bfe_slice``, about 24,000 cells and 13 memories (estimate)
   * - Clocks
     - ``gpu_clk`` (1.176 ns), ``fabric_clk`` (2.5 ns, asynchronous to ``gpu_clk``)
   * - Resets
     - ``gpu_rst_n``, ``fabric_rst_n`` (asynchronous assertion, synchronized release)
   * - Modes
     - ``func``, ``shift`` and ``capture`` (every clock at 10 ns in both test modes)
   * - Sizing parameter
     - ``MISS_ENTRIES``, default 32, usable 24 to 32
   * - Bench figures
     - ``FIGURE triangles_per_cycle``, ``FIGURE hit_latency_cycles``

Slices are numbered 0 to 2 in the north row from west to east and 3 to 5 in
the south row. Slice k drives rasterizer output k.

Operation
---------

Software starts and ends each pass through the AHB-Lite registers. A pass is
either a binning pass or a render pass, and passes never overlap.

Binning pass
~~~~~~~~~~~~

Each lane record carries a position and a 32-bit vertex ID. The scheduler
drops a record outside the pass's ID window and gives each chunk of 256 IDs a
4 KiB block of the position pool when its first vertex arrives. Before any
vertex of that chunk, it sends the chunk's remap write to all six slices on the
same ordered links. A vertex is stored at ``{block[39:12], id[7:0], 4'b0}``, so
each 64-byte line holds four consecutive IDs. Each line belongs to one slice,
``id[15:2] mod 6``, so that a line is combined in one place.

The bin writer of that slice combines positions into lines in its two 64x256
buffers and drops a repeated ID whose position is still buffered. The buffers
have no write mask, so the bin writer collects the two positions of a row in
registers and writes the row whole. A row completed later is read, merged and
written. Lines go to L2 as 4-beat bursts with one strobe bit for each written
byte.

Render pass
~~~~~~~~~~~

Each lane record is an index packet of up to eight 16-bit indices for one
rasterizer. Lane 0 carries rasterizers 0 to 2 and lane 1 rasterizers 3 to 5,
so the packets of one rasterizer keep their order. The scheduler routes each
packet to slice ``raster`` against that slice's record credits.

The slice maps each index through its remap table to a position address, reads
the position through its read cache, and the assembler sends one 384-bit
triangle a cycle on strips. After the last packet of a tile, the slice sends
an end-of-tile beat, so the rasterizer sees the end of every tile, an empty
one included.

Pass boundaries
~~~~~~~~~~~~~~~

The cache has no snooping and no directory. It follows the Location
Consistency protocol of "Location Consistency: A New Memory Model and Cache
Consistency Protocol" (Gao and Sarkar), section 4, with a valid bit for each
vertex as in the multi-word extension of that section. Each slice is one
processor of that protocol, and each pass boundary is a synchronization:

- The end of a binning pass is a release. Every buffered line is written, and
  every write has its B response before ``DONE`` rises.
- The start of a render pass is an acquire. Every slice clears its 1,024
  per-vertex valid bits before it looks up its first index, so no position
  cached in an earlier render pass is read.
- The start of a binning pass clears the 256 remap valid bits.

Render passes never write, so the cache holds only clean lines and needs no
write-back. Between a release and the next acquire no slice reads, so every
render read returns the value written by the last completed binning pass.

When software writes ``END``, the scheduler closes both lanes and sends an end
marker to every slice behind the last record that it took from the lanes. A
slice is drained when the marker has passed, its buffers, record queue, retire
queue and miss entries are empty, every open tile is closed, every triangle and
end-of-tile beat of the pass has been taken at ``triK``, and, in a binning pass,
every line write has its B response. The top therefore counts a slice as
drained only while the slice's east-edge stage (see Port budgets) is empty as
well. In a render pass the marker passes down the lookup path in order. If
a tile is still open there, the slice sends that tile's end-of-tile beat,
counts the case in ``TILE_ERRORS`` and then reports itself drained.

Records and credits
~~~~~~~~~~~~~~~~~~~

Each slice has a record queue of four places that holds records of any kind.
The scheduler keeps four credits for each slice at reset, spends one for each
record that it sends to the slice and gets one back for each ``lane_credit``
pulse. A record frees its place when the slice has taken it whole. A remap
write goes to all six slices in one cycle and needs a credit from each.
Credits are counted in records, not in indices, because a packet of one index
takes a whole place (design review case S2).

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Record queue
     - ``bfe_record_queue``
     - four places, ``lane_credit``
   * - Bin writer
     - ``bfe_bin_writer``
     - line combining, duplicate drop, AXI writes
   * - Index remap
     - ``bfe_index_remap``
     - index unpack, remap table, 256 remap valid registers
   * - Read cache
     - ``bfe_read_cache``
     - tags, banks, 1,024 valid bits, victim choice, crossbar, retire queue
   * - Miss tracker
     - ``bfe_miss_tracker``
     - ``MISS_ENTRIES`` line reads, out-of-order returns, staging
   * - Assembler
     - ``bfe_assembler``
     - three vertex lanes, strip and list assembly, end-of-tile beats, output register
   * - Slice registers
     - ``bfe_slice_regs``
     - the slice's register window

The cache holds 16 KiB in 64 sets of 4 ways with 64-byte lines. The tag is
address bits 39 to 12, the set is bits 11 to 6 and the vertex slot is bits 5
and 4, so one chunk maps onto the 64 sets. Data bank b holds slot b of every
line at row ``{way, set}``. A lookup reads one bank and a fill writes one beat
into each bank.

Hit path and latency
~~~~~~~~~~~~~~~~~~~~

A hit passes three registers before the slice memories: the top's lane intake,
the scheduler's route register and the slice's record queue. The index unpack
is a multiplexer from the queue head straight to the memory address pins, and
the remap memory and the four tags are read in the same cycle, because the set
comes straight from index bits 7 to 2.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - Packet handshake at ``vtxK``
   * - 1
     - Lane intake register
   * - 2
     - Scheduler route register
   * - 3 (A)
     - Record queue head, unpack, remap and tag read
   * - 4 (A+1)
     - Tag compare with the remap block and the valid bits, bank read
   * - 5 (A+2)
     - Bank data through the crossbar into the read cache's output register
   * - 6 (A+3)
     - Read cache output register drives the assembler, which forms the triangle
   * - 7 (A+4)
     - Assembler output register drives ``tri`` across the die
   * - 8 (A+5)
     - East-edge stage register drives ``triK``

The latency of a triangle counts from its last index's packet handshake plus
that index's place in the packet (0 to 7). It is 8 cycles in the base design,
of which the read cache's register after the bank read and the top's east-edge
stage (see Port budgets) each take one. The tile-bounds reject of the final
revision adds one cycle. Both stay within the specification's limit of 9
cycles, which the scheduler's credits set.

Misses
~~~~~~

A lookup passes two stages after the tag read. The compare stage matches the
tags with the remap block and the valid bits. A hit, or a bypassed item, goes
straight to the bank read in that cycle when the retire queue is empty and the
resolve stage holds nothing. Everything else moves to the resolve stage, which
checks the hit again from registers and then queues the lookup as a hit,
joins the miss entry that reads its line, or allocates an entry. Either stage
reads the valid bits of a way whose tag is being written as zero, so a lookup
behind an allocation never hits on the victim's old line. ``lookup_ready``
comes from registers only and is low while the lookups in flight might not
find a retire slot or a miss entry.

The victim way is reserved at allocation. It is never a way that a live entry
has reserved or that a waiting hit slot still reads, and an empty way is
taken first. When no way qualifies, the lookup does not wait: the entry reads
its line into staging only, and its slots read staging. Writing the new tag
takes the tag port in the cycle after the allocation, and no lookup is taken
in that cycle.

Entry e reads its line with AXI ID e as one 4-beat burst. Each beat is written
to staging row ``{e, beat}`` and, in the same cycle, into its bank at the
reserved row unless a lookup reads that bank or a copy from staging writes it.
A beat that loses is copied from staging later. Each return sets its entry's
beat-ready bit in the same cycle, because the next beat can belong to the same
entry. The per-vertex valid bit of a bank write is set a cycle later. An entry
is freed when every beat has arrived, its fill is in the banks (for an entry
with a way) and no retire slot points at it.

Every looked-up index that does not go straight out takes a retire slot that
records where its position comes from (a bank row or a staging row), and
slots retire in order. The rules that the lookup pipeline model checked are
listed in "Protocol models", section Decisions.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Kit macro
     - Count a slice
     - Ports
     - Size (um)
     - Area a slice (um2)
   * - Write-combining buffers
     - ``fakeram7_64x256``
     - 2
     - 1RW, no write mask
     - 33.25 x 46.8
     - 3,112.2
   * - Remap table
     - ``fakeram7_256x32``
     - 1
     - 1RW
     - 8.36 x 42.0
     - 351.1
   * - Data banks
     - ``fakeram_256x128``
     - 4
     - 1RW
     - 16.72 x 84.0
     - 5,617.9
   * - Tags, one per way
     - ``fakeram7_64x28``
     - 4
     - 1RW
     - 14.63 x 6.0
     - 351.1
   * - Miss staging
     - ``fakeregfile_128x64``
     - 2
     - 1R1W, bit write mask
     - 8.36 x 33.6
     - 561.8

The 13 memories of a slice take 9,994 um2, and the six slices hold 78. All
memory pins lie on the left edge on M4. Memory contents are random after reset and after scan, so every valid bit
(remap, per-vertex, miss entry, retire slot) is a register.

Every memory has only a typical Liberty view (0.7 V, 25 C), with 218 ps clock
to output and 50 ps setup and hold. The kit's cells are 1.49 times slower at
SS than at TT, so the flow times the memories with a derate of 1.5 at the slow
corner and 0.7 at the fast corner. That gives about 327 ps clock to output and
75 ps setup at SS. These figures, and every path budget that uses them, are
estimates.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Batch and tile scheduler
     - ``bfe_scheduler``
     - lane intake, ID window check, chunk allocation, remap broadcast, routing, credits, end markers, pass sequencing
   * - AXI arbiter
     - ``bfe_axi_arbiter``
     - slices 0 to 2 onto ``l2_0``, slices 3 to 5 onto ``l2_1``, 128 to 256-bit conversion, L2 ID ``{place, slice ID}``
   * - AHB-Lite registers
     - ``bfe_ahb_regs``
     - ``fabric_clk`` slave, request and acknowledge handshake into ``gpu_clk``, pass control and status
   * - Reset and test
     - ``bfe_reset_sync``, ``bfe_sync2``
     - one synchronizer for each reset, each reset synchronized into the other domain, reset pipeline to the slices, bypass under ``scan_mode``

The two lane buses are registered in the scheduler and broadcast along the
spine to all six slices, with a valid for each slice. This takes 2 x 161 wires
rather than six separate links.

SRAMs, clock gates (``ICGx*`` with the test enable on ``scan_en``) and
synchronizers stand behind wrappers. ASAP7 scan flops have no asynchronous
reset, so every register outside the reset synchronizers is reset
synchronously.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
     - Domain
   * - ``gpu_clk``
     - 1.176 ns
     - ``func``
     - everything but the AHB-Lite slave
   * - ``fabric_clk``
     - 2.5 ns
     - ``func``
     - AHB-Lite slave and its half of the handshake
   * - every clock
     - 10 ns
     - ``shift``, ``capture``
     - scan

Uncertainty is 35 ps for setup and 8 ps for hold. The two functional clocks
are asynchronous. Every crossing goes through ``bfe_sync2`` or through the
request and acknowledge handshake, whose data is held stable while its request
toggle is synchronized.

``gpu_clk`` enters on the south edge at the middle. Its trunk reaches the
spine through a channel of the south row and branches to the six slice clock
pins and to the top's registers. The top tree allows for each slice's insertion
delay from the slice timing views, and flat timing across both levels checks
the balance. Inside a slice the memory clock pins hang on the register tree.
``fabric_clk`` has a small tree in the AHB-Lite slave only.

Resets
------

Each reset is asserted asynchronously and released through its own two-flop
synchronizer. Each reset is also passed into the other domain through a
two-flop synchronizer that synchronizes assertion as well as release, so no
register of the running domain sees an asynchronous edge (design review case
S5). The ``gpu_clk`` reset reaches the slices through a four-stage pipeline, and
every slice register is reset synchronously. The valids and readies of every
top port are gated by the asynchronously asserted output of their domain's
synchronizer, so no port takes a transfer while the logic behind it is in
reset.

A reset of the ``gpu_clk`` domain alone resets the scheduler, the arbiter, the
six slices, the register map and both halves of the register handshake. A pass
in progress is lost. Every AHB-Lite access that waits for the ``gpu_clk``
domain, or starts while it is in reset, ends with the two-cycle ERROR response.
The L2 side of both ports must be reset with it, so that no response to an
earlier request arrives afterwards (design review case S4).

A reset of the ``fabric_clk`` domain alone returns the AHB-Lite slave to idle
and resets the ``gpu_clk`` half of the handshake through its synchronizer. A
register write on its way is done whole or not at all. Pass control, the
register values and all data traffic are untouched.

Minimum length
~~~~~~~~~~~~~~

A reset must last until both halves of the handshake are in reset together and
every synchronizer stage between them holds its reset value. The longer case is
``gpu_rst_n`` alone:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Time (ns)
   * - ``gpu_clk`` synchronizer (2), reset pipeline (4) and one edge for the synchronous slice registers
     - 7 of ``gpu_clk``
     - 8.2
   * - Into ``fabric_clk`` (2 flops) and one edge for the slave
     - 3 of ``fabric_clk``
     - 7.5
   * - Handshake round trip: request into ``gpu_clk`` (2 flops and an edge), acknowledge into ``fabric_clk`` (2 flops and an edge)
     - 3 of each
     - 11.0
   * - Sum
     -
     - 26.8

``fabric_rst_n`` alone needs 7.5 ns in its own domain, 3.5 ns into
``gpu_clk`` and the same round trip, 22.0 ns in all. The minimum length of each
reset is 40 ns with both clocks running. It leaves 13 ns over the longer sum,
more than a further handshake round trip, for the release synchronizers of the
two domains, which do not run in step. Both resets may be asserted together or
alone, in any cycle.

Floorplan
---------

Top
~~~

The six slices stand in two rows of three. The north row is mirrored about the
x axis, so the pin edge of every slice faces the spine between the rows.
Channels between slices are 10.42 um, within the 12 um allowed. The spine
holds all top logic, the repeaters of the slice buses and the keep-out.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 728.73 x 458.73 um (1.59)
   * - South row (slices 3 to 5)
     - y 2.16 to 159.30 um
   * - Spine
     - y 159.30 to 299.43 um (140.13 um, at least 130 um)
   * - North row (slices 0 to 2), mirrored
     - y 299.43 to 456.57 um
   * - Slice columns
     - x from 2.16, 247.10 and 492.05 um, 234.52 um wide
   * - Keep-out
     - centered at x 291.49 um (40% of the width), y 229.37 um (half the height), 35 x 35 um plus a 3 um halo
   * - Keep-out blockage
     - 41 x 41 um, x 270.99 to 311.99 um and y 208.87 to 249.87 um, no cells and no routing on M1 to M4

The spine height comes from the wires that must pass the keep-out column.
About 1,900 east-west wires cross it: the ``tri`` buses of slices 0 and 3,
their AXI buses to the arbiter and the two lane buses. At a 105 um spine the
review counted about 2,970 tracks against about 2,900 wires before the lane
buses were broadcast. Tracks grow with the spine height, so 130 to 140 um gives
about 3,680 to 3,960 tracks, about twice the wires. The long buses use M4 above
and below the keep-out and M6 over the spine and the slice rows, with repeaters
in the spine and the channels.

Top logic follows the data. The lane intake and the scheduler sit at the west
end of the spine next to the vertex pins. The arbiter sits at the middle under
the L2 pins and drives them over the north row on M7, whose pins stand on
every fourth track from 172 to 557 um. The
triangle buses run east to the pins on the east edge. The AHB-Lite slave and
its synchronizers sit near the middle of the spine and reach the south pins
through a channel of the south row.

Slice
~~~~~

The plan's first estimate of the slice outline was about 196 x 134 um (1.46)
for about 24,000 cells. It is sized for 50% utilization at RTL freeze, counting
memories and cells against the core area, and may reach 54% with the final
drop. The outline is fixed from the cell area of the first synthesis, and the
flow keeps the core of RTL freeze (232.362 x 154.98 um) for every later
revision.

The first synthesis gave 41,692 cells (7,009 um2) with ``MISS_ENTRIES`` at 32
and 39,528 cells with 24, so neither value comes near 24,000. The 160-slot
retire queue in registers and the miss tracker take most of the difference.
``MISS_ENTRIES`` stays at 32, the value that the requirements assume, because
24 saves only 5% of the cells and leaves 1.5 entries above the 22.5 lines in
flight when all six slices miss (section Miss entries). At 50% utilization the core
is then 232.4 x 155.0 um and the die 234.5 x 157.1 um (1.49).

Pins lie on the spine edge only, on M5, grouped from west to east: ``lane``,
then ``pass``, ``cfg``, clock, reset and scan at the middle, then ``axi``, then
``tri`` (about 1,400 pins on 196 um). The memories stand against the far edge
and the side edges with their pin edges facing the logic. The write-combining
buffers sit on the west side under the ``lane`` pins, the remap memory near the
record queue and the tags beside the lookup logic in the middle. The four data
banks form two facing pairs along the far edge, one of each pair mirrored about
the y axis, with the crossbar in the channels between them. The staging
memories sit near the ``axi`` pins, and the assembler and output registers under
the ``tri`` pins. Each memory pin edge keeps room for hold buffers.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, so the
launch latency is not in them once the top tree balances the slices' insertion
delay. The longest port path is ``tri0``, from slice 0 to the east edge:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 1,176
   * - Output budget outside the block
     - -590
   * - Setup uncertainty
     - -35
   * - 5% OCV
     - -26
   * - Left for the path
     - 525
   * - Clock to output of the slice output register
     - about 100
   * - About 420 um of repeated wire at about 0.5 ps/um
     - about 210
   * - Spare
     - about 215

The plan kept a fallback for less than 60 ps spare on ``tri0`` or ``tri3``. The
top's first global route (run top-global-route-1) left -76.2 ps on ``tri0`` and
-65.3 ps on ``tri3``, because the buses' repeated wire came out at about 1 ps/um
rather than 0.5. Each ``tri`` bus is therefore registered next to its pins by a
two-entry stage, whose registered ready also takes ``triK_ready`` off the
die-wide path. The slice-to-stage path then has a whole cycle, less the slice's
own output budget, and the stage-to-pin path has the 525 ps above for a few
microns of wire. The stage adds one cycle of latency (8 in the base, 9 with the
reject) and 4,620 registers. The two entries are written and read in turn, each
behind a clock gate, so a bit costs two registers and a multiplexer, and the
top's synthesized netlist has 41,372 cells against the sign-off bar of 42,000.

The same route left -93.3 ps from ``l2_0_rid`` to the read splitters, because
the ID decode and the splitter's slot multiplexer followed about 170 um of wire
from the north pins. Each arbiter now registers its R channel where it enters,
in a two-entry stage, and decodes the ID a cycle later. That adds one
cycle to every L2 read.

Power grid and IR drop
----------------------

The slice grid uses M1 to M5, and its M5 straps are the slice's supply pins.
They cross every memory's M4 supply straps. The top grid uses M6 and M7 over
the whole die, connects to the slices' M5 straps and has its supply pins on M7.

The requirements allow 2.5% static drop a rail in all. The drops of the two
levels add, so the slice is held to 1.0% and the top to 1.5%. The analysis
adds 2.5 mW for each 256x128 or 64x256 memory and 1.0 mW for each other memory,
which is 6 x 2.5 + 7 x 1.0 = 22 mW a slice and 132 mW for the six slices. These
powers are given figures, and the drops computed from them are estimates.

Scan
----

Each slice has 8 chains, stitched by location after the first global
placement, and ``scan_out`` of the slice RTL is tied low until then. The top has
16 chains. Chains 0 to 11 pass through four slice chains each, chains 12 to 14
through the top's ``gpu_clk`` registers and chain 15 through its ``fabric_clk``
registers. No chain mixes clocks, so no lockup latch is needed. In ``shift`` and
``capture`` every clock runs at 100 MHz, ``scan_mode`` takes the resets straight
from their pins, and ``scan_en`` opens the clock gates and selects shift. Both
resets are held high through shift and capture.

Sizes and margins
-----------------

Retire queue
~~~~~~~~~~~~

Every looked-up index holds a retire slot until its position is read. At one
index a cycle, the queue must cover the longest miss round trip: 120 cycles of
L2 latency in the workload, about 12 cycles through the arbiter, its read
intake and its width conversion and 4 beats into staging, about 136 cycles in
all. The queue has 160 slots, which leaves 24 slots of margin for stalls at the
output.

Miss entries
~~~~~~~~~~~~

Staging gives each entry four of its 128 rows, so ``MISS_ENTRIES`` cannot
exceed 32, and an elaboration check rejects larger values. The lower end comes
from the L2 port. When all six slices miss on cold lines together, each slice
gets a sixth of a line a cycle, and at a 135-cycle round trip 22.5 lines are in
flight. ``MISS_ENTRIES`` is therefore 24 to 32, within the 24 to 48 that the
requirements accept.

Throughput
~~~~~~~~~~

A slice looks up one index a cycle. The strip-heavy workload is defined before
it is measured:

- 95% of triangles lie in strips of 24 to 64 triangles (mean 44), and the
  rest in lists.
- Tiles hold 100 to 300 triangles (mean 200).
- 6% of indices are the first touch of their line in the pass.
- The other indices fall on lines first touched earlier in the pass, chosen at
  random among them. Each slice's indices lie in four chunks, 256 lines, which
  its cache holds all at once.
- Each lane offers its three rasterizers' packets so that each is given
  indices at the same rate.
- The L2 model answers 60 to 120 cycles after the address, out of order
  between IDs.

The first-touch share follows from vertex reuse. Each 64-byte line holds four
consecutive IDs. In a strip-ordered mesh each vertex lies in about two
triangles, and at 1.045 indices a strip triangle that is about 2.1 indices a
vertex. Neighbouring tiles share the vertices along their edge, which about
doubles the references while the line is still cached (a slice caches 256
lines). A line is then referenced about 4 x 2.1 x 2 = 17 times in a pass, and
one reference in 17 is 6%.

Each first touch costs one cycle of the tag port, and each tile costs one cycle
for its end beat, which is counted against the lookup path to be safe:

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles a triangle
   * - Strip indices, 0.95 x 46 / 44
     - 0.9932
   * - List indices, 0.05 x 3
     - 0.1500
   * - End beats, 1 / 200
     - 0.0050
   * - Tag writes, 0.06 x 1.1432 indices
     - 0.0686
   * - Sum
     - 1.2168

The expected figure is 1 / 1.2168 = 0.82 triangles a cycle for each slice,
against the goal of 0.8. With every index a hit the ceiling is 1 / 1.1482 =
0.87.

The L2 bound is far above that. Each 256-bit port returns half a line a cycle
for three slices, a sixth of a line a cycle for each. At 0.0686 first touches
a triangle that allows 2.43 triangles a cycle. At 0.82 triangles a cycle a
slice starts 0.056 line reads a cycle, so about 7.6 entries are busy over a
135-cycle round trip.

The workload as first defined, with 25% first touches, cannot reach 0.8
(design review case S3). Its tag writes cost 0.2858 cycles a triangle, which
gives 0.70 triangles a cycle, and the L2 bound falls to 0.58. The workload run
reports the lowest of the six slices.

The figure is the sustained rate: for each slice, its triangle beats divided by
the cycles from its first triangle beat to its last. The first triangle of a
pass must wait for one L2 round trip (60 to 120 cycles) whatever the design,
so that wait belongs to the latency and is left out of the rate. The run also
prints the rate counted from each slice's first packet, which includes it.

RTL freeze
----------

The base revision's RTL is frozen at commit 9f27cdc, after the east-edge
stages and the read intakes that the top's routes called for. At freeze the
slice outline is 234.52 x 157.14 um (aspect 1.49) around a core of 232.36 x
154.98 um, planned at 50.0% utilization, 51.7% once placed and 53.1% once
routed and repaired (fill cells aside, run slice-closure-2). The top's
floorplan is the one given in section Floorplan. A later change to the RTL
needs a reason from a report, a review or a failing test, and its run is
recorded with the project.

Note that the routed slice already stands at 53.1%, so the final drop's 8% of
slice logic will not fit within 54% as the base was planned. The final
revision will have to recover area (repair buffers, the retire queue's
registers) inside the frozen outline.

Final RTL drop
--------------

The final revision adds a tile-bounds reject in each slice. The x and y of
each new vertex are converted from FP32 to 16.8 fixed point as the vertex
enters its lane, and a triangle whose three vertices all lie beyond one edge of
the current tile is dropped and counted in ``REJECTED``. It costs about 8% more
slice logic and one cycle of latency. The base design leaves one spare cycle
of latency, tile x and y in the packet header, and ``REJECT_CTRL`` and
``REJECTED`` in the register window. It leaves less area than planned (see RTL
freeze).
Outlines, pins, memory placement, the top floorplan and the keep-out stay
frozen. The change is a patch in ``eco/`` that make applies to a copy, with its
own sign-off configurations that use the same limits and a ``[frozen]`` table.

Verification
------------

The pass protocol and the lookup pipeline are model-checked in Murphi
(``make model``), as described in "Protocol models". A Python reference model
comes before the RTL. The self-checking testbench is written from the
Milkfish-BFE interface and this document by someone other than the RTL's
author. Its runs are selected with ``+test=``:

.. list-table::
   :header-rows: 1

   * - Run
     - Purpose
   * - ``workload``
     - strip-heavy workload above, prints ``FIGURE triangles_per_cycle`` (lowest slice)
   * - ``latency``
     - single packets over every packet place, prints ``FIGURE hit_latency_cycles``
   * - ``render``
     - render passes, order, lists and strips, remap misses
   * - ``thrash``
     - misses, merges, replacement and bank conflicts at the longest L2 latency
   * - ``binning``
     - binning with duplicates, late row partners and stalled B responses
   * - ``ahb``
     - register map, word-only access, ERROR responses
   * - ``reset_gpu``, ``reset_fabric``, ``reset_both``
     - each reset alone and both together, in mid-traffic and at the minimum length
   * - ``pass_end``
     - end of pass with a tile open and with a rasterizer holding ready low

Measured results
----------------

The base revision's figures below come from the runs recorded with the
project (run names in brackets) at commit 66e7dfc. Layout slacks rest on the
memories' typical views and are estimates. The final revision is not built yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Base
     - Final
   * - Triangles a cycle, lowest slice (workload run)
     - at least 0.8
     - 0.813 sustained (signoff-slice-3)
     - not built
   * - Hit latency (latency run)
     - at most 9 cycles
     - 8 cycles (signoff-slice-3)
     - not built
   * - Slice cells and utilization
     - 50%, at most 54% final
     - 41,679 cells at synthesis, 50.0% planned, 51.7% placed, 53.1% routed (slice-closure-2)
     - not built
   * - Setup WNS, slow corner
     - 0 ps or better
     - slice +64.7 ps in the sign-off command's timing (signoff-slice-3); top +16.2 ps in the flow's extracted timing (top-route-7)
     - not built
   * - Hold WNS, fast corner
     - 0 ps or better
     - slice +9.2 ps (signoff-slice-3); top +9.8 ps in the flow (top-route-7)
     - not built
   * - ``tri0`` and ``tri3`` to their east-edge stages
     - at least 60 ps
     - 397.1 and 517.4 ps on global routes (top-route-4)
     - not built
   * - Static IR drop, slice and top
     - 1.0% and 1.5%
     - slice 0.80% (signoff-slice-3)
     - not built
   * - SLVT share of cells
     - at most 25%
     - slice 3.2%, top 15.3% (slice-closure-2, top-route-7)
     - not built
   * - DRC and LVS
     - sign-off clean
     - slice clean, LVS by tracing the GDS's metal to the cells' pins (signoff-slice-3)
     - not built
