Design review
=============

The plan was reviewed by working concrete cases through it, and it was changed
where a case failed. The first table keeps the findings on the first version
of the plan under their original numbers. The second keeps the findings of a
second review of the fixed plan, numbered S1 to S5. The last column names the
testbench run (``+test=``), the protocol models (``make model``) or the layout
run meant for each case. Their results are recorded in ``runs/`` and in the
specification's section Measured results, not here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - With 85% strip triangles a slice needs 1.30 index cycles a triangle, so even an all-hit stream gives at most 0.77 triangles a cycle.
     - serious
     - The workload is defined before it is measured (95% strip triangles in strips of 24 to 64, tiles of 100 to 300, L2 latency 60 to 120 cycles), and the expected figure is derived in the specification with the L2 port bandwidth counted.
     - ``workload``
   * - 2
     - Latency was counted from a packet's first index only. The last triangle of an 8-index packet came out at cycle 14.
     - serious
     - Latency is counted for each index from its packet handshake plus its place in the packet. The unpack is a multiplexer straight to the memory address pins, and a hit bypasses an empty retire queue, giving 6 cycles in the base and 7 with the reject.
     - ``latency``
   * - 3
     - Staging on a single-port memory takes four beat writes and four retire reads on one port, so a cold strip runs at 0.5 index a cycle or less.
     - serious
     - Staging uses ``fakeregfile_128x64`` (1R1W, same area). Beats go to their bank as they arrive, staging serves retires and lost fills, and the tag-write cycle is counted.
     - ``make model``, ``thrash``, ``workload``
   * - 4
     - A packet held on lane 0 behind a slice without credit is overtaken by the next packet of the same rasterizer on lane 1, and its triangles land after the end-of-tile beat.
     - serious
     - Lane 0 carries rasterizers 0 to 2 and lane 1 carries 3 to 5. A packet on the wrong lane is dropped and counted in ``LANE_ERRORS``.
     - ``render``
   * - 5
     - A retire queue of 128 slots is shorter than the miss round trip (120 cycles of L2 latency, about 11 through the arbiter and 4 beats).
     - moderate
     - 160 slots, sized from the counted round trip. ``RETIRE_STALLS`` counts the cycles lost.
     - ``thrash``, ``workload``
   * - 6
     - With a pipelined synchronous reset, ``tri0_valid`` stays high for several cycles after ``gpu_rst_n`` falls, and ``vtx0_ready`` takes a vertex that is lost.
     - serious
     - The valids and readies of every top port are gated by the asynchronously asserted synchronizer output. The minimum reset length includes the pipeline.
     - ``reset_gpu``, ``reset_fabric``, ``reset_both``
   * - 7
     - A 10% derate understates the typical-only memories at SS, where 218 ps clock to output becomes about 325 ps.
     - moderate
     - Memories are timed with a derate of 1.5 at the slow corner and 0.7 at the fast corner, the rest is held as margin, and figures from these views are estimates.
     - placement run of the slice, recorded in ``runs/``
   * - 8
     - The write-combining buffers have no write mask, so one 128-bit position cannot be written into half of a 256-bit row.
     - serious
     - The bin writer collects both positions of a row in registers and writes the row whole. A row completed later is read, merged and written.
     - ``binning``
   * - 9
     - Remap valid bits kept in the memory are random after reset and scan, and a second, smaller frame reads the first frame's blocks.
     - serious
     - 256 remap valid registers in each slice, cleared at reset and at the start of each binning pass.
     - ``render``, ``reset_gpu``
   * - 10
     - Indices queued behind a stalled rasterizer outlive the render pass and map through the next frame's remap entries, and a vertex taken after the binning flush is never written.
     - serious
     - Lanes close at the end request, an end marker follows the last record down every link, and a slice is drained only when the marker has passed and every queue, buffer, entry and open tile is empty.
     - ``make model``, ``pass_end``, ``binning``
   * - 11
     - ``gpu_rst_n`` alone leaves ``HREADYOUT`` low and replays a pass-start write afterwards. After ``fabric_rst_n`` alone a stale acknowledge completes the next access with old data.
     - serious
     - Each reset is synchronized into the other domain and resets both halves of the handshake. Every access ends with ERROR while the ``gpu_clk`` domain is in reset, and the minimum length includes the handshake round trip.
     - ``reset_gpu``, ``reset_fabric``, ``reset_both``, ``ahb``
   * - 12
     - With ``MISS_ENTRIES`` above 32, staging rows alias: entry 33 beat 1 lands on entry 1 beat 1.
     - moderate
     - Usable range 24 to 32, with an elaboration check that rejects other values.
     - elaboration with ``MISS_ENTRIES`` = 33, recorded in ``runs/``
   * - 13
     - The ``tri0`` output budget was said to miss by about 115 ps, counting about 330 ps of launch latency.
     - not adopted as stated
     - Port budgets count from the mean clock arrival, which the top tree balances, so the path has about 310 ps against 525 ps. A registered skid stage at the east edge is the fallback if flat timing leaves less than 60 ps. The top's first global route left -76.2 ps, so the stage was added to every ``tri`` bus (hit latency 8).
     - placement and global route runs of the top, recorded in ``runs/``; the bench's latency run
   * - 14
     - At a 105 um spine about 2,900 wires meet about 2,970 tracks at the keep-out column, and 612 / 373 is outside the 1.4 to 1.6 aspect ratio.
     - serious
     - Spine of 130 to 140 um (die about 612 x 408 um), lane buses broadcast (322 wires instead of six links), and long buses on M6 over the slice rows with repeaters in the spine and channels.
     - placement run of the top, recorded in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - S1
     - Software ends a render pass after a packet of a tile whose ``tile_end`` packet never comes. The tile stays open, so the slice never drains and ``DONE`` never rises.
     - serious
     - The end marker closes the open tile. The slice sends the tile's end-of-tile beat with the coordinates of its last packet, counts the case in ``TILE_ERRORS`` and then reports itself drained.
     - ``make model``, ``pass_end``
   * - S2
     - Credits counted in index places (32 for a queue of four packets) let the scheduler send a fifth one-index packet while the queue is full.
     - serious
     - Credits are counted in records: four at reset, one spent for each record sent, and one returned when the record frees its place.
     - ``make model``, ``render``
   * - S3
     - With 25% of indices the first touch of their line, tag writes alone cost 0.29 cycles a triangle, giving 0.70 triangles a cycle, and the L2 port allows only 0.58.
     - serious
     - The workload is defined with 6% first touches, justified by vertex reuse, and the derivation counts strip and list indices, end beats, one tag-write cycle for each first touch and the L2 bandwidth. The expected figure is 0.82.
     - ``workload``
   * - S4
     - A read issued before a ``gpu_rst_n`` reset is answered after it, and the slice takes the answer for a new read with the same ID.
     - serious
     - An integration rule: ``gpu_rst_n`` also resets the L2 side of both ports, which discards every outstanding transaction.
     - ``make model``, ``reset_gpu``
   * - S5
     - An asynchronously asserted reset reaches synchronous logic of the domain that keeps running, where it can arrive in any phase of that clock.
     - serious
     - Each reset enters the other domain through a two-flop synchronizer that synchronizes assertion as well as release. Its delay is included in the minimum reset length.
     - ``reset_fabric``, ``reset_both``
