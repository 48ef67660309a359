// Binning write combiner
module bfe_bin_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pass_start,
  input  logic         vertex_valid,
  output logic         vertex_ready,
  input  logic [31:0]  vertex_id,
  input  logic [127:0] vertex_pos,
  input  logic         flush,

  output logic         remap_read_valid,
  input  logic         remap_read_ready,
  output logic [7:0]   remap_read_chunk,
  input  logic [27:0]  remap_read_block,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [5:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  output logic         idle,
  output logic         line_write,
  output logic         axi_error
);

  localparam int SETS    = 64;
  localparam int PENDING = 2;

  // intake and skid registers
  logic         take;
  logic         intake_valid;
  logic [13:0]  intake_line;
  logic [1:0]   intake_slot;
  logic [127:0] intake_pos;
  logic         intake_done;
  logic         intake_move;
  logic         intake_load;
  logic         intake_clk;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [13:0]  skid_line;
  logic [1:0]   skid_slot;
  logic [127:0] skid_pos;
  logic         skid_clk;

  // line table
  logic [SETS-1:0] line_valid;
  logic [7:0]      line_tag  [SETS];
  logic [3:0]      line_mask [SETS];

  // lookup of the next intake vertex or the flush scan
  logic [5:0]   next_set;
  logic [5:0]   lookup_set;
  logic         forward_write;
  logic         forward_clear;
  logic [5:0]   found_set;
  logic [5:0]   set;
  logic [7:0]   tag;
  logic         found_valid;
  logic [7:0]   found_tag;
  logic [3:0]   found_mask;
  logic [3:0]   slot_bit;
  logic         hit;
  logic         duplicate;
  logic         conflict;
  logic         partner;
  logic         blocked;
  logic         place;
  logic         pair;
  logic         merge;

  // pending positions
  logic [PENDING-1:0] pending_valid;
  logic [PENDING-1:0] pending_merge;
  logic [5:0]         pending_set  [PENDING];
  logic [1:0]         pending_slot [PENDING];
  logic [127:0]       pending_pos  [PENDING];
  logic [PENDING-1:0] pending_load;
  logic [PENDING-1:0] pending_clk;
  logic [PENDING-1:0] pair_match;
  logic [PENDING-1:0] evict_match;
  logic               pending_free;
  logic [0:0]         free_index;
  logic [0:0]         pair_index;
  logic [0:0]         merge_index;
  logic [0:0]         spill_index;
  logic [0:0]         victim_index;
  logic [0:0]         victim_pointer;
  logic [0:0]         select_index;
  logic               merge_now;
  logic               evict_spill;

  // intake actions
  logic port_free;
  logic do_drop;
  logic do_request;
  logic do_pair;
  logic do_merge;
  logic do_place;
  logic do_spill;
  logic table_write;
  logic [3:0] write_mask;

  // eviction
  logic        evict_busy;
  logic [13:0] evict_line;
  logic [3:0]  evict_mask;
  logic [5:0]  evict_set;
  logic        evict_read_done;
  logic        evict_address_done;
  logic        evict_read;
  logic        evict_port;
  logic        scan_request;
  logic [5:0]  scan_set;
  logic        address_load;
  logic        lookup_wait;
  logic [1:0]  chunk_known;
  logic [7:0]  chunk_cached [2];
  logic [27:0] block_cached [2];
  logic [1:0]  cache_match;
  logic        cache_hit;
  logic        cache_replace;
  logic [27:0] block;

  // buffer port and write-out
  logic         buffer_enable [2];
  logic         buffer_write;
  logic [5:0]   buffer_address;
  logic [255:0] buffer_write_data;
  logic [255:0] buffer_read_data [2];
  logic [255:0] merge_read_data;
  logic [127:0] select_pos;
  logic         merge_slot_low;
  logic         line_load;
  logic [3:0]   line_load_mask;
  logic         line_free;
  logic         address_free;
  logic         burst_idle;

  // take a vertex into the intake or the skid register
  assign take            = vertex_valid & vertex_ready;
  assign intake_move     = !intake_valid | intake_done;
  assign intake_load     = intake_move & (skid_valid | take);
  assign skid_valid_next = !intake_move & (skid_valid | take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
      skid_valid   <= 1'b0;
      vertex_ready <= 1'b0;
    end else begin
      if (intake_move)
        intake_valid <= skid_valid | take;
      skid_valid   <= skid_valid_next;
      vertex_ready <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (intake_load) begin
      intake_line <= skid_valid ? skid_line : vertex_id[15:2];
      intake_slot <= skid_valid ? skid_slot : vertex_id[1:0];
    end
    if (take && !intake_move) begin
      skid_line <= vertex_id[15:2];
      skid_slot <= vertex_id[1:0];
    end
  end

  bfe_clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (intake_load),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_pos <= skid_valid ? skid_pos : vertex_pos;
  end

  bfe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (take & !intake_move),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_pos <= vertex_pos;
  end

  // The scheduler checks the ID window, so only the low half is kept.
  logic unused_id;
  assign unused_id = ^vertex_id[31:16];

  // Index the table by line bits 6:1. A slice sees every sixth line, and
  // bits 5:0 of such a sequence would reach only half of the sets.
  assign set = intake_line[6:1];
  assign tag = {intake_line[13:7], intake_line[0]};

  // Look the line up as the vertex enters the intake, so that the table
  // multiplexer is not on the decision path. The flush scan uses the same
  // lookup while the intake is empty.
  assign next_set      = skid_valid ? skid_line[6:1] : vertex_id[8:3];
  assign lookup_set    = (skid_valid | vertex_valid) ? next_set : scan_set;
  assign forward_write = table_write & (set == lookup_set);
  assign forward_clear = evict_read & (evict_set == lookup_set);

  // The registered copy must follow this cycle's table write and any
  // eviction of its set while the vertex waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
    end else if (intake_move) begin
      if (forward_write)
        found_valid <= 1'b1;
      else if (forward_clear)
        found_valid <= 1'b0;
      else
        found_valid <= line_valid[lookup_set];
    end else if (evict_read && evict_set == found_set) begin
      found_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (intake_move) begin
      found_set  <= lookup_set;
      found_tag  <= forward_write ? tag : line_tag[lookup_set];
      found_mask <= forward_write ? write_mask : line_mask[lookup_set];
    end
  end

  // compare with the registered entry
  assign slot_bit  = 4'b0001 << intake_slot;
  assign hit       = found_valid & (found_tag == tag);
  assign duplicate = hit & |(found_mask & slot_bit);
  assign conflict  = found_valid & !hit;
  assign partner   = hit & |(found_mask & (4'b0001 << {intake_slot[1], !intake_slot[0]}));
  assign blocked   = evict_busy & !evict_read_done & (evict_set == set);

  // find the row partner among the pending positions
  always_comb begin
    for (int i = 0; i < PENDING; i++) begin
      pair_match[i]  = pending_valid[i] & !pending_merge[i]
                     & (pending_set[i] == set) & (pending_slot[i][1] == intake_slot[1]);
      evict_match[i] = pending_valid[i] & (pending_set[i] == evict_set);
    end
  end

  assign pair  = partner & |pair_match;
  assign merge = partner & !(|pair_match);
  assign place = !found_valid | (hit & !duplicate & !partner);

  // choose pending entries
  always_comb begin
    free_index  = '0;
    pair_index  = '0;
    merge_index = '0;
    spill_index = '0;
    for (int i = PENDING - 1; i >= 0; i--) begin
      if (!pending_valid[i])
        free_index = i[0:0];
      if (pair_match[i])
        pair_index = i[0:0];
      if (pending_merge[i])
        merge_index = i[0:0];
      if (evict_match[i] && !pending_merge[i])
        spill_index = i[0:0];
    end
  end

  assign pending_free = !(&pending_valid);
  assign merge_now    = |pending_merge;
  assign evict_spill  = |(evict_match & ~pending_merge);

  // At most one entry merges at a time, so the entry after the pointer
  // can always be spilled when the pointer's own entry is merging.
  assign victim_index = pending_merge[victim_pointer] ? victim_pointer + 1'b1 : victim_pointer;

  // Give the buffer port to a merge write first, then to the eviction, then
  // to the intake.
  assign evict_read = evict_busy & !evict_read_done & !merge_now & !(|evict_match) & line_free & !line_load;
  assign evict_port = evict_busy & !evict_read_done & !merge_now & (evict_spill | evict_read);
  assign port_free  = !merge_now & !evict_port;

  // decide the intake action
  always_comb begin
    do_drop    = 1'b0;
    do_request = 1'b0;
    do_pair    = 1'b0;
    do_merge   = 1'b0;
    do_place   = 1'b0;
    do_spill   = 1'b0;
    if (intake_valid && !blocked) begin
      if (duplicate)
        do_drop = 1'b1;
      else if (conflict)
        do_request = !evict_busy;
      else if (pair)
        do_pair = port_free;
      else if (merge) begin
        do_merge = port_free & pending_free;
        do_spill = port_free & !pending_free;
      end else if (place) begin
        do_place = pending_free;
        do_spill = port_free & !pending_free;
      end
    end
  end

  // A spill for a new position reuses its entry in the same cycle, while a
  // spill for a merge leaves the vertex waiting for the next cycle.
  assign intake_done = do_drop | do_pair | do_merge | do_place | (do_spill & place);
  assign table_write = do_pair | do_merge | do_place | (do_spill & place);

  // update the line table
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (!rst_n)
        line_valid[s] <= 1'b0;
      else if (table_write && set == s[5:0])
        line_valid[s] <= 1'b1;
      else if (evict_read && evict_set == s[5:0])
        line_valid[s] <= 1'b0;
    end
  end

  assign write_mask = (hit ? found_mask : 4'd0) | slot_bit;

  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic       set_clk;
    logic [7:0] set_tag;
    logic [3:0] set_mask;

    bfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (table_write & (set == s)),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      set_tag  <= tag;
      set_mask <= write_mask;
    end

    assign line_tag[s]  = set_tag;
    assign line_mask[s] = set_mask;
  end

  // update the pending entries
  always_comb begin
    pending_load = '0;
    if (do_merge || do_place)
      pending_load[free_index] = 1'b1;
    if (do_spill && place)
      pending_load[victim_index] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid  <= '0;
      pending_merge  <= '0;
      victim_pointer <= '0;
    end else begin
      for (int i = 0; i < PENDING; i++) begin
        if (pending_load[i]) begin
          pending_valid[i] <= 1'b1;
          pending_merge[i] <= do_merge;
        end else if ((pending_merge[i])
                  || (do_pair && pair_index == i[0:0])
                  || (do_spill && victim_index == i[0:0])
                  || (evict_port && evict_spill && spill_index == i[0:0])) begin
          pending_valid[i] <= 1'b0;
          pending_merge[i] <= 1'b0;
        end
      end
      if (do_merge || do_place)
        victim_pointer <= free_index + 1'b1;
      else if (do_spill && place)
        victim_pointer <= victim_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING; i++) begin
      if (pending_load[i]) begin
        pending_set[i]  <= set;
        pending_slot[i] <= intake_slot;
      end
    end
  end

  for (genvar i = 0; i < PENDING; i++) begin : g_pending
    bfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (pending_load[i]),
      .test_enable (scan_en),
      .gated_clk   (pending_clk[i])
    );

    logic [127:0] position;

    always_ff @(posedge pending_clk[i]) begin
      position <= intake_pos;
    end

    assign pending_pos[i] = position;
  end

  // drive the buffer port
  always_comb begin
    if (merge_now)
      select_index = merge_index;
    else if (evict_port)
      select_index = spill_index;
    else if (do_pair)
      select_index = pair_index;
    else
      select_index = victim_index;
  end

  assign select_pos      = pending_pos[select_index];
  assign merge_slot_low  = pending_slot[merge_index][0];
  assign merge_read_data = buffer_read_data[pending_slot[merge_index][1]];

  always_comb begin
    buffer_enable[0]  = 1'b0;
    buffer_enable[1]  = 1'b0;
    buffer_write      = 1'b1;
    buffer_address    = pending_set[select_index];
    buffer_write_data = {select_pos, select_pos};
    if (merge_now) begin
      buffer_enable[pending_slot[merge_index][1]] = 1'b1;
      if (merge_slot_low)
        buffer_write_data[127:0] = merge_read_data[127:0];
      else
        buffer_write_data[255:128] = merge_read_data[255:128];
    end else if (evict_port) begin
      if (evict_spill) begin
        buffer_enable[pending_slot[spill_index][1]] = 1'b1;
      end else begin
        buffer_enable[0] = 1'b1;
        buffer_enable[1] = 1'b1;
        buffer_write     = 1'b0;
        buffer_address   = evict_set;
      end
    end else if (do_pair) begin
      buffer_enable[intake_slot[1]] = 1'b1;
      buffer_address                = set;
      if (intake_slot[0])
        buffer_write_data[255:128] = intake_pos;
      else
        buffer_write_data[127:0] = intake_pos;
    end else if (do_merge) begin
      buffer_enable[intake_slot[1]] = 1'b1;
      buffer_write                  = 1'b0;
      buffer_address                = set;
    end else if (do_spill) begin
      buffer_enable[pending_slot[victim_index][1]] = 1'b1;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_buffer
    bfe_sram_64x256 u_buffer (
      .clk        (clk),
      .enable     (buffer_enable[h]),
      .write      (buffer_write),
      .address    (buffer_address),
      .write_data (buffer_write_data),
      .read_data  (buffer_read_data[h])
    );
  end

  // choose the next line to evict
  assign scan_request = flush & !evict_busy & !intake_valid & found_valid & (found_set == scan_set);

  always_ff @(posedge clk) begin
    if (!rst_n)
      scan_set <= 6'd0;
    else if (flush && !evict_busy && !intake_valid && !found_valid && found_set == scan_set)
      scan_set <= scan_set + 6'd1;
  end

  // Rebuild the line number from its set and tag. The mask is final here,
  // because the intake waits while its set is being evicted.
  always_ff @(posedge clk) begin
    if (do_request || scan_request) begin
      evict_line <= {found_tag[7:1], found_set, found_tag[0]};
      evict_mask <= found_mask;
    end
  end

  assign evict_set = evict_line[6:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_busy         <= 1'b0;
      evict_read_done    <= 1'b0;
      evict_address_done <= 1'b0;
    end else if (do_request || scan_request) begin
      evict_busy         <= 1'b1;
      evict_read_done    <= 1'b0;
      evict_address_done <= 1'b0;
    end else if (evict_busy) begin
      if (evict_read)
        evict_read_done <= 1'b1;
      if (address_load)
        evict_address_done <= 1'b1;
      if ((evict_read_done || evict_read) && (evict_address_done || address_load))
        evict_busy <= 1'b0;
    end
  end

  // hand the read line to the burst unit
  always_ff @(posedge clk) begin
    if (!rst_n)
      line_load <= 1'b0;
    else
      line_load <= evict_read;
  end

  always_ff @(posedge clk) begin
    if (evict_read)
      line_load_mask <= evict_mask;
  end

  // look up the block of the line's chunk
  assign cache_match[0] = chunk_known[0] & (chunk_cached[0] == evict_line[13:6]);
  assign cache_match[1] = chunk_known[1] & (chunk_cached[1] == evict_line[13:6]);
  assign cache_hit      = |cache_match;
  assign block          = cache_match[1] ? block_cached[1] : block_cached[0];
  assign address_load   = evict_busy & !evict_address_done & cache_hit & address_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remap_read_valid <= 1'b0;
      lookup_wait      <= 1'b0;
    end else begin
      if (remap_read_valid)
        remap_read_valid <= !remap_read_ready;
      else
        remap_read_valid <= evict_busy & !evict_address_done & !cache_hit & !lookup_wait;
      lookup_wait <= remap_read_valid & remap_read_ready;
    end
  end

  assign remap_read_chunk = evict_line[13:6];

  // Keep the blocks of the last two chunks, one for each lane's stream,
  // because a pass writes most lines of a chunk in a row. A new pass gives
  // the chunks new blocks.
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      chunk_known   <= 2'b00;
      cache_replace <= 1'b0;
    end else if (lookup_wait) begin
      chunk_known[cache_replace] <= 1'b1;
      cache_replace              <= !cache_replace;
    end else if (address_load) begin
      cache_replace <= !cache_match[1];
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_wait) begin
      chunk_cached[cache_replace] <= evict_line[13:6];
      block_cached[cache_replace] <= remap_read_block;
    end
  end

  bfe_bin_burst u_burst (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .line_load    (line_load),
    .line_data    ({buffer_read_data[1], buffer_read_data[0]}),
    .line_mask    (line_load_mask),
    .line_free    (line_free),
    .address_load (address_load),
    .address_line ({block, evict_line[5:0]}),
    .address_free (address_free),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .idle         (burst_idle),
    .line_write   (line_write),
    .axi_error    (axi_error)
  );

  // report idle, from reset on
  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b1;
    else
      idle <= !take & !(|line_valid) & !intake_valid & !skid_valid & !(|pending_valid)
            & !evict_busy & !line_load & !remap_read_valid & !lookup_wait & burst_idle;
  end

endmodule
