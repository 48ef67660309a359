Milkfish-BFE interface
======================

This is what the block shows at its ports and registers. You can verify the
design from it alone. The partition interface of ``bfe_slice`` is at the end,
because the top and the slice are hardened apart and must agree on it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``gpu_clk``
     - in
     - Main clock, 850 MHz (1.176 ns). Every port except AHB-Lite is timed on it.
   * - ``gpu_rst_n``
     - in
     - Reset of the ``gpu_clk`` domain, active low, asynchronous assertion.
   * - ``fabric_clk``
     - in
     - AHB-Lite clock, 400 MHz (2.5 ns), asynchronous to ``gpu_clk``.
   * - ``fabric_rst_n``
     - in
     - Reset of the ``fabric_clk`` domain, active low, asynchronous assertion.

Each reset must stay low for at least 40 ns while both clocks run. That is 34
``gpu_clk`` cycles and 16 ``fabric_clk`` cycles, which covers the two-stage
synchronizers in both domains, the four-stage reset pipeline to the slices and
the round trip of the register handshake. Both resets may be asserted together
or alone, in any cycle.

A reset of the ``gpu_clk`` domain alone (``gpu_rst_n`` low) does this:

- Every register of the scheduler, the AXI arbiter, the six slices and the
  ``gpu_clk`` half of the register handshake returns to its reset value. A pass
  in progress is lost, every chunk loses its block, and every register in the
  map returns to its reset value.
- From the cycle in which ``gpu_rst_n`` falls, without waiting for a clock edge,
  ``vtx0_ready``, ``vtx1_ready``, every ``triK_valid``, every L2 ``*valid`` and
  every L2 ``rready`` and ``bready`` are low. They stay low until the domain
  leaves reset. No transfer completes on these ports while the domain is in
  reset.
- Every AHB-Lite access that is still waiting for the ``gpu_clk`` domain when
  the reset acts on the ``fabric_clk`` side (at the third ``fabric_clk`` edge
  after ``gpu_rst_n`` falls: two in the synchronizer, one in the slave), and
  every access that starts after that while the domain is in reset, ends with
  the two-cycle ERROR response. An access that
  completes before then ends with OKAY, and its effect is undone by the reset.
- The reset also resets the ``fabric_clk`` half of the register handshake
  through a synchronizer, so no stale acknowledge survives.
- The L2 side of both ports must be reset by the same ``gpu_rst_n``. Every
  outstanding read and write is discarded there, and no response to a request
  made before the reset may arrive after it. The vertex sources must be reset
  by it too and drop any record that they offer, because a record held across
  the reset would be taken in the next pass. These are requirements on the
  integration (see the integration notes).

A reset of the ``fabric_clk`` domain alone (``fabric_rst_n`` low) does this:

- The AHB-Lite slave acts on the reset from the first ``fabric_clk`` edge after
  ``fabric_rst_n`` falls. A transfer still waiting in its data phase
  (``ahb_hreadyout`` low) at that edge ends with the two-cycle ERROR response
  in the cycles after the first two edges of the reset. A write among them is
  done whole or not at all, so it may have taken effect although it ended with
  ERROR. From the third edge on, while no transfer is addressed to the slave,
  ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY.
- A transfer whose address phase falls while the slave is in reset, including
  the two ``fabric_clk`` cycles of its synchronizer after ``fabric_rst_n``
  rises, ends with the two-cycle ERROR response. No such transfer has any
  effect.
- The ``gpu_clk`` half of the register handshake is reset through a two-stage
  synchronizer that synchronizes assertion as well as release.
- Pass control, the register values and all data traffic are untouched. A pass
  in progress keeps running.

Each reset is passed into the other domain through a plain two-flop
synchronizer, assertion included, so no logic of the running domain sees an
asynchronous edge on a data input.

After ``gpu_rst_n`` rises, the vertex lanes stay closed until software starts a
pass. The triangle and L2 ports are idle until then.

Vertex lanes
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``vtxK_valid``
     - in
     - Record valid (K is 0 or 1).
   * - ``vtxK_ready``
     - out
     - The block takes the record in a cycle with valid and ready high.
   * - ``vtxK_id[31:0]``
     - in
     - Vertex ID in a binning pass, packet header in a render pass.
   * - ``vtxK_pos[127:0]``
     - in
     - Position in a binning pass, indices in a render pass.

The lanes follow the usual valid and ready rules: once valid is high, the
record must stay unchanged until it is taken. ``vtxK_ready`` does not depend on
``vtxK_valid`` in the same cycle. The lanes are open only while a pass is
active and no end of pass has been requested. Each lane can take one record a
cycle.

Binning pass records
~~~~~~~~~~~~~~~~~~~~

``vtxK_pos`` holds x in bits 31 to 0, y in 63 to 32, z in 95 to 64 and w in 127
to 96, each an IEEE 754 single. The record is stored as 16 bytes, little
endian, at byte address ``{block[39:12], id[7:0], 4'b0}``. ``id[15:8]`` is the
chunk, and ``block`` is the 4 KiB block that the chunk was given.

A record whose ``id[31:16]`` differs from ``ID_WINDOW`` is dropped and counted in
``ID_ERRORS``. The first record of a chunk in the pass gives the chunk the next
block: block ``POOL_BASE + n``, modulo 2^28, for the (n+1)-th chunk. ``CHUNKS``
counts them. Chunks get their blocks in the order of their first records on
each lane, and the order between the two lanes is free.

A slice may see the same vertex ID again while its position is still buffered.
The repeated record is then dropped. Positions of one ID are expected to be
equal. If they differ, which one is stored is not specified. The order in
which lines are written and the order between the two lanes are free. A slice
holds one line for each ``id[8:3]``, and a record of another of its lines with
the same ``id[8:3]`` writes the held line first. Before the end marker reaches
it, a slice writes a line at no other time, so a line that no such record
follows before the end marker is written exactly once. At the end of the pass,
every accepted record's 16 bytes are in L2 and no other byte has been written.

Render pass records
~~~~~~~~~~~~~~~~~~~

In a render pass each record is an index packet. Its header is ``vtxK_id``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``raster``
     - Rasterizer 0 to 5. Lane 0 carries 0 to 2, lane 1 carries 3 to 5.
   * - 3
     - ``strip``
     - 1 for a triangle strip, 0 for a triangle list.
   * - 4
     - ``restart``
     - The packet's first index begins a new strip or list.
   * - 7:5
     - ``count``
     - Number of indices minus one (1 to 8 indices).
   * - 8
     - ``tile_end``
     - The packet is the last of its tile.
   * - 15:9
     - reserved
     - Ignored.
   * - 23:16
     - ``tile_x``
     - Tile column.
   * - 31:24
     - ``tile_y``
     - Tile row.

Index k of the packet is ``vtxK_pos[16k+15:16k]``. Indices beyond ``count`` are
ignored. Index i names vertex ID ``{ID_WINDOW, i}``, so its position lies at
``{block[39:12], i[7:0], 4'b0}``, with the block that chunk ``i[15:8]`` was given
in the last binning pass.

A packet whose ``raster`` is 6 or 7, or which arrives on the wrong lane, is
dropped and counted in ``LANE_ERRORS``.

A rasterizer that holds ``triK_ready`` low stops its whole lane, and so the
other two rasterizers of the lane, once its slice's record queue (four
packets) is full and the lane's next packet is for it.

Triangle outputs
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``triK_valid``
     - out
     - Beat valid (K is 0 to 5, one for each rasterizer).
   * - ``triK_ready``
     - in
     - The rasterizer takes the beat in a cycle with valid and ready high.
   * - ``triK_end``
     - out
     - The beat is an end-of-tile beat.
   * - ``triK_data[383:0]``
     - out
     - Triangle, or tile coordinates in an end-of-tile beat.

Once ``triK_valid`` is high, it stays high and the beat stays unchanged until
the beat is taken or ``gpu_rst_n`` falls.

Rasterizer K receives the triangles of its packets in packet and index order.
A triangle beat holds vertex a in bits 127 to 0, b in 255 to 128 and c in 383
to 256, each a position as stored in L2.

Assembly keeps state across packets of one rasterizer. A packet with
``restart`` set, a packet whose ``strip`` differs from the previous packet's,
and the end of a tile each begin a new strip or list. Within a strip of
vertices v0, v1, v2 and so on, triangle j is (v[j], v[j+1], v[j+2]) for even j
and (v[j+1], v[j], v[j+2]) for odd j. Within a list, triangle j is (v[3j],
v[3j+1], v[3j+2]). A list triangle left incomplete when a new list or strip
begins, at the end of its tile or at the end of the pass, is discarded and
counted in ``TILE_ERRORS``.

After the triangles of a packet with ``tile_end`` set, the slice sends one
end-of-tile beat: ``triK_end`` high, ``tile_x`` in data bits 7 to 0, ``tile_y`` in
bits 15 to 8 and zero in the rest. A tile without triangles still gets its
beat.

An index whose chunk has no block in the last binning pass is counted in
``REMAP_MISSES``. Every triangle that uses it is dropped, and the strip or list
goes on as if the vertex were present.

If the pass ends while a tile is open (a packet of it was taken and its
``tile_end`` packet was not), the slice sends that tile's end-of-tile beat with
the coordinates of its last packet, counts the case in ``TILE_ERRORS`` and only
then reports itself drained.

Hit latency
~~~~~~~~~~~

The latency of a triangle counts from the cycle in which its last index's
packet is taken at ``vtxK`` plus that index's place in the packet (0 to 7), to
the cycle in which the triangle is valid at ``triK``. On a hit, with the
rasterizer ready and no older triangle waiting, it is at most 8 cycles in the
base design, one of them in the top's registered stage next to the ``triK``
pins. The specification's limit is 9.

L2 ports
--------

``l2_0_*`` serves slices 0 to 2 and ``l2_1_*`` slices 3 to 5. Each is an AXI4
master with 40-bit addresses, 256-bit data and 8-bit IDs:

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals (prefix ``l2_P_``)
   * - write address
     - ``awvalid``, ``awready``, ``awid[7:0]``, ``awaddr[39:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``
   * - write data
     - ``wvalid``, ``wready``, ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``
   * - write response
     - ``bvalid``, ``bready``, ``bid[7:0]``, ``bresp[1:0]``
   * - read address
     - ``arvalid``, ``arready``, ``arid[7:0]``, ``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``
   * - read data
     - ``rvalid``, ``rready``, ``rid[7:0]``, ``rdata[255:0]``, ``rresp[1:0]``, ``rlast``

Every burst moves one 64-byte line: two beats of 32 bytes (``len`` 1, ``size``
5, ``burst`` INCR) at a 64-byte aligned address. The ID is ``{s, slice_id}``
with s the slice's place on its port (0 to 2) in bits 7 and 6 and the slice's
own 6-bit ID below. A slice reads with IDs 0 to 31 (one for each miss entry)
and writes with IDs 32 to 63. It numbers its line writes from ``gpu_rst_n`` on,
across passes, and its n-th write address (n = 0, 1, 2, ...) carries the ID
32 + (n mod 32). Reads with different IDs may complete in any
order. Write data follows the order of the write addresses, as AXI4 requires.
Write strobes mark exactly the bytes of the positions written.

A response with SLVERR or DECERR is counted in the slice's ``AXI_ERRORS`` and
sets ``STATUS.ERROR``. A read beat counts once for each position that it
carries (two for an L2 beat), and a write response counts once. Read data that comes with an error is used as read.

AHB-Lite port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``
     - in
     - Slave select.
   * - ``ahb_haddr[11:0]``
     - in
     - Byte address within the block's 4 KiB window.
   * - ``ahb_htrans[1:0]``
     - in
     - Transfer type.
   * - ``ahb_hwrite``
     - in
     - Write.
   * - ``ahb_hsize[2:0]``
     - in
     - Size. Only word transfers (2) are served.
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data.
   * - ``ahb_hready``
     - in
     - Previous transfer done.
   * - ``ahb_hreadyout``
     - out
     - This slave's ready.
   * - ``ahb_hresp``
     - out
     - 0 OKAY, 1 ERROR.
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data.

Every access is carried into the ``gpu_clk`` domain by a request and
acknowledge handshake, so it takes several wait states. A transfer with a size
other than a word, or with ``haddr[1:0]`` not zero, ends with the two-cycle
ERROR response and has no effect. A read of an unmapped address returns zero,
and a write to it or to a read-only register is ignored. Both end with OKAY.

Registers
~~~~~~~~~

Counters are 16 bits unless stated, saturate at their largest value, and clear
at reset and at the start of each pass. ``CHUNKS`` clears only at reset and at
the start of a binning pass. Fields not listed read zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - W
     - bit 0 ``START``, bit 1 ``END``, bit 2 ``KIND`` (0 binning, 1 render, taken with ``START``). Reads zero.
   * - 0x004
     - ``STATUS``
     - R
     - bit 0 ``ACTIVE``, bit 1 ``KIND``, bit 2 ``END_REQUESTED``, bit 3 ``DONE``, bit 4 ``ERROR``, bits 13:8 ``SLICE_DRAINED``. Reset 0x00003F00.
   * - 0x008
     - ``ID_WINDOW``
     - RW
     - bits 15:0, upper half of every vertex ID of the pass. Reset 0.
   * - 0x00C
     - ``POOL_BASE``
     - RW
     - bits 27:0, address bits 39:12 of the first block. Reset 0.
   * - 0x010
     - ``CHUNKS``
     - R
     - bits 8:0, chunks given a block in the current or last binning pass.
   * - 0x014
     - ``ID_ERRORS``
     - R
     - binning records dropped for their ID window
   * - 0x018
     - ``LANE_ERRORS``
     - R
     - packets dropped for their lane or rasterizer number
   * - 0x100 × (k+1)
     - slice k window
     - 
     - k is 0 to 5; offsets below are within the window

.. list-table::
   :header-rows: 1

   * - Offset in window
     - Name
     - Access
     - Fields
   * - 0x00
     - ``SLICE_STATUS``
     - R
     - bit 0 ``DRAINED``, bit 1 ``ERROR``
   * - 0x04
     - ``REMAP_MISSES``
     - R
     - indices whose chunk has no block
   * - 0x08
     - ``AXI_ERRORS``
     - R
     - positions read with an error (one for each 16-byte beat) and write responses with an error
   * - 0x0C
     - ``TILE_ERRORS``
     - R
     - incomplete list triangles and tiles closed by the end of a pass
   * - 0x10
     - ``RETIRE_STALLS``
     - R
     - cycles in which a lookup waited for a free retire slot
   * - 0x14
     - ``TRIANGLES``
     - R
     - 32 bits, triangle beats sent (end-of-tile beats not counted)
   * - 0x18
     - ``LINE_READS``
     - R
     - 32 bits, line reads issued to L2
   * - 0x1C
     - ``LINE_WRITES``
     - R
     - 32 bits, line writes issued to L2
   * - 0x20
     - ``REJECT_CTRL``
     - RW
     - reserved for the tile-bounds reject; reads zero in the base revision
   * - 0x24
     - ``REJECTED``
     - R
     - reserved for the tile-bounds reject; reads zero in the base revision

Pass control
~~~~~~~~~~~~

A write of ``CTRL`` with ``START`` while no pass is active starts a pass of
kind ``KIND``: the counters clear, ``DONE`` clears, ``ACTIVE`` rises and the
lanes open. The start of a binning pass forgets every chunk's block. The start
of a render pass drops every cached position. ``START`` while a pass is active
is ignored.

``STATUS.ERROR`` is set when a slice counts an error (``REMAP_MISSES``,
``AXI_ERRORS`` or ``TILE_ERRORS``) during the pass, and clears at the next
start. ``END_REQUESTED`` is high from the ``END`` write until the pass ends.

A write with ``END`` while a pass is active and no end is requested closes both
lanes. The scheduler sends an end marker to every slice behind the last record
sent to it. A slice is drained when the marker has passed, every buffer, queue
and miss entry is empty, every open tile is closed, every triangle and
end-of-tile beat of the pass has been taken at ``triK`` and, in a binning pass,
every line write has its response. When all six are drained, ``ACTIVE``
falls and ``DONE`` rises. ``END`` otherwise is ignored.

Write ``END`` only after the sources have offered their last record of the
pass. A record still offered when ``END`` closes the lanes is taken by the next
pass, binning or render.

``ID_WINDOW`` and ``POOL_BASE`` take writes only while no pass is active. A write
during a pass is ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both lanes hold a binning record for one slice
     - Both are taken in turn. Their order is free.
   * - Two binning records of one ID
     - The second is dropped if the first is still buffered, else it is written again.
   * - A lookup and a fill beat on one data bank
     - The lookup wins. The beat is written from staging later. Output order is unchanged.
   * - A lookup of a line that a miss entry is reading
     - The lookup joins that entry. No second read is issued.
   * - A lookup of a line whose fill is partly written
     - Served from the bank for beats already written and from staging for the rest. The result equals L2's data.
   * - A register access during a pass change
     - Accesses are done one at a time in the ``gpu_clk`` domain, in AHB order. A read of ``STATUS`` after the write of ``CTRL`` sees the new pass.
   * - ``START`` and ``END`` in one write
     - ``START`` is taken if no pass is active, else ``END``.
   * - A response from before a ``gpu_rst_n`` reset
     - Excluded by the integration rule above.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. It also opens every clock gate, so that each register shifts. Low in functional mode.
   * - ``scan_mode``
     - in
     - Test mode: resets come straight from their pins. Clock gates keep their functional enable in capture. Low in functional mode.
   * - ``scan_in[15:0]``
     - in
     - Chain inputs.
   * - ``scan_out[15:0]``
     - out
     - Chain outputs.

Chains 0 to 11 pass through four slice chains each, chains 12 to 14 through the
top's ``gpu_clk`` registers and chain 15 through its ``fabric_clk`` registers.
Shift and capture run every clock at 100 MHz.

Partition interface of bfe_slice
--------------------------------

Every slice output comes from a register, and every slice input reaches a
register through at most one gate. The one exception is ``cfg_addr``, which
selects the read data of the register window. The top launches the cfg bus
from registers, so that path has the whole period. ``rst_n`` is synchronous and comes from the
top's reset pipeline.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``gpu_clk``, ``rst_n``
     - in
     - Clock and synchronous active-low reset.
   * - ``lane_valid[1:0]``
     - in
     - A record for this slice on lane 0 or lane 1. At most one bit is high.
   * - ``laneK_kind[1:0]``
     - in
     - 0 vertex, 1 index packet, 2 remap write, 3 end marker.
   * - ``laneK_id[31:0]``, ``laneK_data[127:0]``
     - in
     - The record. A remap write carries the chunk in ``id[7:0]`` and ``block[39:12]`` in ``data[27:0]``.
   * - ``lane_credit``
     - out
     - One cycle high for each freed place of the slice's record queue.
   * - ``pass_start``
     - in
     - One cycle high at the start of a pass. Records may follow from the cycle after it.
   * - ``pass_render``
     - in
     - The pass kind, valid with ``pass_start`` and held during the pass.
   * - ``pass_drained``
     - out
     - Drained, as above, with every beat taken at ``tri``. The top counts the slice as drained only while its east-edge stage is empty as well. High from the first edge in reset, low from the cycle after ``pass_start`` until the end marker has passed.
   * - ``pass_error``
     - out
     - An error counter of the slice rose since the pass started.
   * - ``cfg_sel``, ``cfg_write``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - in
     - One-cycle register access; ``cfg_addr`` is the word address in the window.
   * - ``cfg_rdata[31:0]``
     - out
     - Read data, valid in the cycle after ``cfg_sel``.
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - AXI4 master, 128-bit data, 6-bit IDs, as below.
   * - ``tri_valid``, ``tri_ready``, ``tri_end``, ``tri_data[383:0]``
     - 
     - Triangle output, as at ``triK``.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 
     - Eight scan chains.

The slice's AXI4 signals are ``axi_awvalid``, ``axi_awready``, ``axi_awid[5:0]``,
``axi_awaddr[39:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[127:0]``,
``axi_wstrb[15:0]``, ``axi_wlast``, ``axi_bvalid``, ``axi_bready``,
``axi_bid[5:0]``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_arid[5:0]``, ``axi_araddr[39:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rid[5:0]``, ``axi_rdata[127:0]``, ``axi_rresp[1:0]`` and ``axi_rlast``.
Every burst is four beats of 16 bytes at a 64-byte aligned address, so length,
size and type are implied. Beat b of a line holds bytes 16b to 16b+15.

The slice's record queue holds four records of any kind. The scheduler starts
with four credits for each slice, spends one for each record that it sends to
the slice, and gets one back for each ``lane_credit`` pulse. A record frees its
place when the slice has taken it whole: an index packet when its last index
has been looked up, a vertex when the bin writer has taken it, a remap write
when the table is written, and an end marker when it is seen. A remap write is
sent to all six slices in one cycle and needs a credit from each.

A binning record goes to slice ``id[15:2] mod 6``. A packet goes to slice
``raster``. The scheduler sends one record a cycle to a slice, and holds one
lane when both lanes target the same slice.
