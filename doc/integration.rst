Milkfish-BFE integration notes
==============================

Milkfish-BFE is delivered as a hard block, ``bfe_top``, 728.73 x 458.73 um on
ASAP7, with six placed ``bfe_slice`` partitions inside. The GPU places two of
them, one per shader-core half. These notes give what you must provide around
the block. Port and register behaviour is in the Milkfish-BFE interface, and
the design is in the Milkfish-BFE specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Requirement
   * - ``gpu_clk``
     - 850 MHz (1.176 ns)
     - Vertex, triangle and L2 ports are timed on it.
   * - ``fabric_clk``
     - 400 MHz (2.5 ns)
     - AHB-Lite port only. It is asynchronous to ``gpu_clk``, and no phase relation is assumed.

Both clocks enter on the south edge. In the test modes (``shift`` and
``capture``) every clock runs at 100 MHz.

Resets
------

``gpu_rst_n`` and ``fabric_rst_n`` are active low and may be asserted
asynchronously, together or alone, in any cycle. Each must stay low for at
least 40 ns while both clocks run. That length spans the synchronizers in
both domains, the reset pipeline to the slices and the round trip of the
register handshake.

While a domain is in reset, none of its ports completes a transfer. The
readies and valids of the ``gpu_clk`` ports fall in the cycle in which
``gpu_rst_n`` is asserted, without waiting for a clock edge. The AHB-Lite slave
acts on ``fabric_rst_n`` from the first ``fabric_clk`` edge after it falls.
While the ``gpu_clk`` domain is in reset, an AHB-Lite access ends with the
two-cycle ERROR response, unless it completed before the reset reached the
``fabric_clk`` side (see the interface, Clocks and resets).

You must reset the L2 side of both L2 ports with the same ``gpu_rst_n``. Every
read and write outstanding at the L2 when the reset is asserted must be
discarded there, and no response to a request made before the reset may arrive
after it. The block reuses its read and write IDs from the first pass after
the reset, and it would take such a response as the answer to a new request.

The vertex sources must be reset by ``gpu_rst_n`` as well and drop any record
that they offer. The lanes are closed in reset, so an offer held across it
would be taken as the first record of the next pass.

The rasterizers must be reset by ``gpu_rst_n`` as well. Every ``triK_valid``
falls with the reset and the tile in progress is lost, so its end-of-tile beat
never comes.

After ``gpu_rst_n`` rises, the vertex lanes stay closed until software starts a
pass. A ``fabric_rst_n`` reset alone leaves a pass running.

Register port
-------------

The AHB-Lite slave decodes a 4 KiB window with ``ahb_haddr[11:0]``. The
decoder of your bus fabric drives ``ahb_hsel`` for that window. Only word
transfers at word addresses are served. Any other size or alignment ends with
the two-cycle ERROR response and has no effect. Every access crosses into the
``gpu_clk`` domain and back, so it takes several wait states.

.. list-table::
   :header-rows: 1

   * - Offset
     - Contents
   * - 0x000 to 0x018
     - pass control, status, ``ID_WINDOW``, ``POOL_BASE`` and the block's counters
   * - 0x100 x (k+1)
     - register window of slice k, k from 0 to 5

L2 ports
--------

Each port is an AXI4 master with 40-bit addresses, 256-bit data and 8-bit IDs.
Every burst moves one 64-byte line as two beats (``len`` 1, ``size`` 5, INCR).

.. list-table::
   :header-rows: 1

   * - Port
     - Slices
     - Read IDs
     - Write IDs
   * - ``l2_0``
     - 0, 1, 2 at places 0, 1, 2
     - ``{place, 0 to MISS_ENTRIES-1}``
     - ``{place, 32 to 63}``
   * - ``l2_1``
     - 3, 4, 5 at places 0, 1, 2
     - ``{place, 0 to MISS_ENTRIES-1}``
     - ``{place, 32 to 63}``

The place is in ID bits 7 and 6 and the slice's own ID in bits 5 to 0.
``MISS_ENTRIES`` is 32 unless the block is delivered with a smaller value (24 at
least). The L2 may complete reads with different IDs in any order. It needs no
ordering between reads and writes, because binning passes only write and
render passes only read, and the block waits for every B response before it
ends a binning pass.

Each port returns at most one 256-bit beat a cycle, which is half a line for
three slices. The throughput figure of the specification assumes that an L2
port can return a beat every cycle and answers within 120 cycles.

Pins and outline
----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Budget outside the block (``func``)
   * - West
     - ``vtx0_*``, ``vtx1_*``
     - 470 ps
   * - East
     - ``tri0_*`` to ``tri5_*``
     - 590 ps
   * - North
     - ``l2_0_*``, ``l2_1_*``
     - 530 ps
   * - South
     - ``ahb_*``
     - 1.25 ns of ``fabric_clk``
   * - South
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 5 ns in the test modes
   * - South, middle
     - ``gpu_clk``, ``gpu_rst_n``, ``fabric_clk``, ``fabric_rst_n``
     - asynchronous resets

The outline is about 3:2 and uses M1 to M7. Both revisions have the same
outline and the same pins.

Keep-out
--------

The block leaves a square free for the chip's process and thermal monitor at
the GPU hot spot. The square is 35 x 35 um with a 3 um halo, centered at
x 291.49 um and y 229.37 um (40% of the die width from the west edge, at
mid-height). Inside the whole 41 x 41 um the block has no cells and no wires
on M1 to M4. Its own wires cross the square on M5 to M7 only. The monitor can
use M1 to M4 inside the square, and its connections must leave it on M8 or
above, because the block routes M1 to M7 everywhere else.

Power
-----

The block's supply pins are the M7 straps of its grid, over the whole die. The
requirements allow 2.5% static drop a rail, measured from those pins, split as
1.0% inside each slice and 1.5% in the top grid. Your chip grid must deliver
the rail at the M7 pins. Its own drop is not part of the block's 2.5%. The
analysis takes 2.5 mW for each 256x128 or 64x256 memory and 1.0 mW for each
other memory, 132 mW for the 78 memories.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - chains shift at 100 MHz
   * - ``capture``
     - 1
     - 0
     - one capture clock at 100 MHz

With ``scan_mode`` high the resets come straight from their pins, and
``scan_en`` opens every clock gate. The tester must hold ``gpu_rst_n`` and
``fabric_rst_n`` high through shift and capture, since a reset pin reaches the
port gates and the outputs in one path there. The test-mode constraints hold
them so. Chains 0 to 11 pass through four slice chains each, chains 12 to
14 through the top's ``gpu_clk`` registers and chain 15 through its
``fabric_clk`` registers. No chain mixes clocks.

Hand-off views
--------------

Each revision is delivered whole: the base, and the final revision with the
tile-bounds reject. The Makefile builds these views for each.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - ``bfe_top`` with the six slices merged
   * - LEF
     - abstract of ``bfe_top`` and of ``bfe_slice``
   * - Liberty
     - timing views of ``bfe_top`` and ``bfe_slice`` at the slow and fast corners
   * - Netlist
     - routed netlist of each level
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - constraints for ``func``, ``shift`` and ``capture``
   * - Reports
     - timing at both corners and static IR drop, for each level

Every figure that rests on the kit's typical-only memory views is marked as an
estimate in the reports. The final revision keeps the base's outline, pins,
memory placement and keep-out.
