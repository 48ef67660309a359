// Render read cache
module bfe_read_cache #(
  parameter int MISS_ENTRIES = 32,
  parameter int INFO_WIDTH   = 20
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  pass_start,
  input  logic                  pass_render,

  input  logic                  lookup_valid,
  output logic                  lookup_ready,
  input  logic [15:0]           lookup_index,
  input  logic                  lookup_bypass,
  input  logic [INFO_WIDTH-1:0] lookup_info,
  input  logic [27:0]           lookup_block,

  output logic                  vertex_valid,
  input  logic                  vertex_ready,
  output logic [127:0]          vertex_pos,
  output logic                  vertex_present,
  output logic [INFO_WIDTH-1:0] vertex_info,

  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  output logic [5:0]            axi_arid,
  output logic [39:0]           axi_araddr,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [5:0]            axi_rid,
  input  logic [127:0]          axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,

  output logic                  idle,
  output logic                  retire_stall,
  output logic                  line_read,
  output logic                  axi_error
);

  localparam int OUTPUT_DEPTH = 3;

  // lookup stage
  logic                  lookup_accept;
  logic                  tag_write;
  logic [1:0]            tag_write_way;
  logic [5:0]            tag_write_set;
  logic [27:0]           tag_write_block;
  logic [27:0]           tag_data [4];
  logic                  slot_room;
  logic                  entry_room;
  logic                  clear_pending;

  // compare stage
  logic                  compare_valid;
  logic                  compare_bypass;
  logic [5:0]            compare_set;
  logic [63:0]           compare_set_select;
  logic [1:0]            compare_beat;
  logic [INFO_WIDTH-1:0] compare_info;
  logic [3:0]            line_bits [4];
  logic [3:0]            line_bits_next [4];
  logic [3:0]            tag_match;
  logic [3:0]            hit_ways;
  logic                  hit;
  logic [1:0]            hit_way;
  logic                  direct;
  logic                  direct_hit;

  // resolve stage
  logic                  resolve_valid;
  logic                  resolve_bypass;
  logic [5:0]            resolve_set;
  logic [1:0]            resolve_beat;
  logic [INFO_WIDTH-1:0] resolve_info;
  logic [27:0]           resolve_block;
  logic [3:0]            resolve_tag_match;
  logic [3:0]            resolve_bits [4];
  logic [3:0]            resolve_line [4];
  logic [3:0]            resolve_hit_ways;
  logic                  resolve_hit;
  logic [1:0]            resolve_hit_way;
  logic [3:0]            line_empty;
  logic                  match;
  logic [4:0]            match_entry;
  logic [4:0]            free_entry;
  logic [3:0]            reserved_ways;
  logic [3:0]            pin_ways;
  logic [3:0]            victim_choices;
  logic [3:0]            victim_empty;
  logic [1:0]            victim_way;
  logic [1:0]            victim_start;
  logic                  resolve_real;
  logic                  queued_hit;
  logic                  allocate;
  logic                  merge;
  logic [7:0]            slot_row;

  // retire queue head
  logic [7:0]            tail;
  logic                  head_valid;
  logic [7:0]            head_index;
  logic                  head_present;
  logic                  head_staging;
  logic [7:0]            head_row;
  logic [1:0]            head_beat;
  logic [INFO_WIDTH-1:0] head_info;
  logic                  head_ready;
  logic                  head_issue;
  logic                  queue_empty;
  logic [MISS_ENTRIES*4-1:0] beat_ready;
  logic                  retire_read;

  // banks and fills
  logic [127:0]          staging_data;
  logic                  fill_valid;
  logic [1:0]            fill_beat;
  logic [7:0]            fill_row;
  logic [127:0]          fill_data;
  logic                  fill_written;
  logic                  copy_valid;
  logic [1:0]            copy_beat;
  logic [7:0]            copy_row;
  logic                  copy_written;
  logic [3:0]            bank_read;
  logic [7:0]            read_row;
  logic [1:0]            read_beat;
  logic [127:0]          bank_data [4];
  logic                  fill_done;
  logic [7:0]            fill_done_row;
  logic [1:0]            fill_done_beat;
  logic                  copy_done;
  logic [7:0]            copy_done_row;
  logic [1:0]            copy_done_beat;
  logic [3:0]            vertex_bits_row [256];

  // output stage
  logic                  data_valid;
  logic                  data_present;
  logic                  data_staging;
  logic [1:0]            data_beat;
  logic [INFO_WIDTH-1:0] data_info;
  logic [127:0]          data_pos;
  logic                  credit;
  logic [1:0]            output_count;
  logic                  output_push;
  logic                  output_pop;
  logic [127:0]          output_pos [OUTPUT_DEPTH];
  logic                  output_present [OUTPUT_DEPTH];
  logic [INFO_WIDTH-1:0] output_info [OUTPUT_DEPTH];

  logic                  tracker_idle;

  // accept a lookup
  // Ready comes from registers only. It is low in the cycle of a tag write and
  // while the lookups in flight may not find a retire slot or a miss entry.
  assign lookup_ready  = !tag_write && slot_room && entry_room;
  assign lookup_accept = lookup_valid && lookup_ready;

  // read the tags with the set from the index
  for (genvar w = 0; w < 4; w++) begin : g_tag
    bfe_sram_64x28 u_tag (
      .clk        (clk),
      .enable     ((lookup_accept && !lookup_bypass) || (tag_write && tag_write_way == 2'(w))),
      .write      (tag_write),
      .address    (tag_write ? tag_write_set : lookup_index[7:2]),
      .write_data (tag_write_block),
      .read_data  (tag_data[w])
    );
  end

  // register the lookup for the compare
  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= lookup_accept;
  end

  always_ff @(posedge clk) begin
    compare_bypass     <= lookup_bypass;
    compare_set        <= lookup_index[7:2];
    compare_set_select <= 64'd1 << lookup_index[7:2];
    compare_beat       <= lookup_index[1:0];
    compare_info       <= lookup_info;
  end

  // clear the vertex valid bits one cycle after a render pass starts
  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_pending <= 1'b0;
    else
      clear_pending <= pass_start && pass_render;
  end

  // read the valid bits of the set
  // The set is decoded a cycle early so that the read does not wait for a wide
  // fanout of the set bits. Bits of the way whose tag is written in this cycle,
  // or of any way while a pass clear is pending, read as zero because they clear
  // only at this edge. Bits that a bank write sets at this edge are added for
  // the resolve stage.
  for (genvar w = 0; w < 4; w++) begin : g_line
    logic [3:0] stored_bits;

    always_comb begin
      stored_bits = 4'd0;
      for (int set = 0; set < 64; set++)
        stored_bits = stored_bits | ({4{compare_set_select[set]}} & vertex_bits_row[w * 64 + set]);
    end

    assign line_bits[w] = (clear_pending || (tag_write && tag_write_set == compare_set && tag_write_way == 2'(w)))
                          ? 4'd0 : stored_bits;

    always_comb begin
      line_bits_next[w] = line_bits[w];
      if (fill_done && fill_done_row == {2'(w), compare_set})
        line_bits_next[w][fill_done_beat] = 1'b1;
      if (copy_done && copy_done_row == {2'(w), compare_set})
        line_bits_next[w][copy_done_beat] = 1'b1;
    end

    assign tag_match[w] = tag_data[w] == lookup_block;
    assign hit_ways[w]  = tag_match[w] && line_bits[w][compare_beat];
  end

  // find the hit
  assign hit     = |hit_ways;
  assign hit_way = hit_ways[3] ? 2'd3 : hit_ways[2] ? 2'd2 : hit_ways[1] ? 2'd1 : 2'd0;

  // send a hit or a bypass straight out when nothing older waits
  // Only this decision and the bank read follow the tag compare in this cycle.
  // Everything else moves to the resolve stage, where the block and the tag
  // match come from registers.
  assign direct     = compare_valid && (compare_bypass || hit) && queue_empty && !resolve_valid && credit;
  assign direct_hit = direct && !compare_bypass;

  // register the rest for the resolve stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      resolve_valid <= 1'b0;
    else
      resolve_valid <= compare_valid && !direct;
  end

  always_ff @(posedge clk) begin
    resolve_bypass    <= compare_bypass;
    resolve_set       <= compare_set;
    resolve_beat      <= compare_beat;
    resolve_info      <= compare_info;
    resolve_block     <= lookup_block;
    resolve_tag_match <= tag_match;
    resolve_bits      <= line_bits_next;
  end

  // check the hit again
  // A victim chosen by the lookup ahead clears its way at this edge, so a hit
  // that did not go out may have turned into a miss. A fill may also have
  // turned a miss into a hit.
  for (genvar w = 0; w < 4; w++) begin : g_resolve
    assign resolve_line[w] = (clear_pending || (tag_write && tag_write_set == resolve_set && tag_write_way == 2'(w)))
                             ? 4'd0 : resolve_bits[w];
    assign resolve_hit_ways[w] = resolve_tag_match[w] && resolve_line[w][resolve_beat];
    assign line_empty[w]       = resolve_line[w] == 4'd0;
  end

  assign resolve_hit     = |resolve_hit_ways;
  assign resolve_hit_way = resolve_hit_ways[3] ? 2'd3 : resolve_hit_ways[2] ? 2'd2 : resolve_hit_ways[1] ? 2'd1 : 2'd0;

  // choose a victim
  // Ways held by a live entry or read by a waiting hit slot are never chosen.
  // With none left the entry reads its line into staging only. A set can hold
  // a stale copy of the tag in a way whose valid bits are all clear, which is
  // harmless because only the way filled by an entry ever sets bits.
  assign victim_choices = ~reserved_ways & ~pin_ways;
  assign victim_empty   = victim_choices & line_empty;

  always_comb begin
    logic [2:0] rotated;
    logic [1:0] offset;

    rotated = 3'((victim_choices >> victim_start) | (victim_choices << (3'd4 - {1'b0, victim_start})));
    offset  = rotated[0] ? 2'd0 : rotated[1] ? 2'd1 : {1'b1, !rotated[2]};

    if (victim_empty != 4'd0)
      victim_way = victim_empty[0] ? 2'd0 : victim_empty[1] ? 2'd1 : victim_empty[2] ? 2'd2 : 2'd3;
    else
      victim_way = victim_start + offset;
  end

  // classify the lookup
  assign resolve_real = resolve_valid && !resolve_bypass;
  assign queued_hit   = resolve_real && resolve_hit;
  assign allocate     = resolve_real && !resolve_hit && !match;
  assign merge        = resolve_real && !resolve_hit && match;
  assign slot_row     = queued_hit ? {resolve_hit_way, resolve_set} : {3'd0, match ? match_entry : free_entry};

  // rotate the victim start on each allocation
  always_ff @(posedge clk) begin
    if (!rst_n)
      victim_start <= 2'd0;
    else if (allocate)
      victim_start <= victim_start + 2'd1;
  end

  // write the tag in the cycle after an allocation
  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_write <= 1'b0;
    else
      tag_write <= allocate && victim_choices != 4'd0;
  end

  always_ff @(posedge clk) begin
    tag_write_way   <= victim_way;
    tag_write_set   <= resolve_set;
    tag_write_block <= resolve_block;
  end

  // queue what cannot go straight out
  bfe_retire_queue #(
    .SLOTS      (160),
    .INFO_WIDTH (INFO_WIDTH)
  ) u_retire_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_commit   (resolve_valid),
    .write_present  (!resolve_bypass),
    .write_staging  (!queued_hit),
    .write_row      (slot_row),
    .write_beat     (resolve_beat),
    .write_info     (resolve_info),
    .tail           (tail),
    .head_valid     (head_valid),
    .head_index     (head_index),
    .head_present   (head_present),
    .head_staging   (head_staging),
    .head_row       (head_row),
    .head_beat      (head_beat),
    .head_info      (head_info),
    .head_issue     (head_issue),
    .lookup_accept  (lookup_accept),
    .lookup_pending ({1'b0, compare_valid} + {1'b0, resolve_valid}),
    .empty          (queue_empty),
    .room           (slot_room),
    .pin_set        (resolve_set),
    .pin_ways       (pin_ways)
  );

  // issue the head when its data is there
  // A staging row written in this cycle reads back its old word. Its ready bit
  // is set only at the end of the write cycle, so the retire read comes later.
  assign head_ready  = !head_present || !head_staging || beat_ready[{head_row[4:0], head_beat}];
  assign head_issue  = head_valid && head_ready && credit;
  assign retire_read = head_issue && head_present && head_staging;

  // track the misses
  bfe_miss_tracker #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss_tracker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lookup_valid     (resolve_real),
    .lookup_accept    (lookup_accept),
    .lookup_pending   ({1'b0, compare_valid} + {1'b0, resolve_valid}),
    .lookup_set       (resolve_set),
    .lookup_block     (resolve_block),
    .match            (match),
    .match_entry      (match_entry),
    .reserved_ways    (reserved_ways),
    .free_entry       (free_entry),
    .room             (entry_room),
    .allocate         (allocate),
    .allocate_has_way (victim_choices != 4'd0),
    .allocate_way     (victim_way),
    .merge            (merge),
    .slot_index       (tail),
    .retire           (retire_read),
    .retire_slot      (head_index),
    .retire_row       ({head_row[4:0], head_beat}),
    .beat_ready       (beat_ready),
    .staging_data     (staging_data),
    .fill_valid       (fill_valid),
    .fill_beat        (fill_beat),
    .fill_row         (fill_row),
    .fill_data        (fill_data),
    .fill_written     (fill_written),
    .copy_valid       (copy_valid),
    .copy_beat        (copy_beat),
    .copy_row         (copy_row),
    .copy_written     (copy_written),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .idle             (tracker_idle),
    .line_read        (line_read),
    .axi_error        (axi_error)
  );

  // read a bank for a direct hit or a hit at the head
  assign read_row  = queue_empty ? {hit_way, compare_set} : head_row;
  assign read_beat = queue_empty ? compare_beat : head_beat;

  for (genvar b = 0; b < 4; b++) begin : g_read
    assign bank_read[b] = (direct_hit || (head_issue && head_present && !head_staging)) && read_beat == 2'(b);
  end

  // share each bank between reads, fills and copies
  // A lookup read wins the bank, and a copy comes before a fill because its
  // data is already read from staging. A fill beat that loses stays in staging
  // and is copied later, and a copy that loses to a lookup is read again.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic fill_here;
    logic copy_here;

    assign fill_here = fill_valid && fill_beat == 2'(b);
    assign copy_here = copy_valid && copy_beat == 2'(b);

    bfe_sram_256x128 u_bank (
      .clk        (clk),
      .enable     (bank_read[b] || fill_here || copy_here),
      .write      (!bank_read[b]),
      .address    (bank_read[b] ? read_row : copy_here ? copy_row : fill_row),
      .write_data (copy_here ? staging_data : fill_data),
      .read_data  (bank_data[b])
    );
  end

  assign fill_written = fill_valid && !bank_read[fill_beat] && !(copy_valid && copy_beat == fill_beat);
  assign copy_written = copy_valid && !bank_read[copy_beat];

  // note bank writes for the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done <= 1'b0;
      copy_done <= 1'b0;
    end else begin
      fill_done <= fill_written;
      copy_done <= copy_written;
    end
  end

  always_ff @(posedge clk) begin
    fill_done_row  <= fill_row;
    fill_done_beat <= fill_beat;
    copy_done_row  <= copy_row;
    copy_done_beat <= copy_beat;
  end

  // keep the per-vertex valid bits
  // A bank write sets its bit one cycle late to keep the decode off the bank
  // arbitration path. The entry's written bit lags the same way, so the entry
  // outlives the gap and a lookup that finds the bit clear joins the entry.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 256; r++) begin
      for (int b = 0; b < 4; b++) begin
        if (!rst_n || clear_pending || (tag_write && {tag_write_way, tag_write_set} == 8'(r)))
          vertex_bits_row[r][b] <= 1'b0;
        else if ((fill_done && fill_done_row == 8'(r) && fill_done_beat == 2'(b))
                 || (copy_done && copy_done_row == 8'(r) && copy_done_beat == 2'(b)))
          vertex_bits_row[r][b] <= 1'b1;
      end
    end
  end

  // register where the data comes from
  always_ff @(posedge clk) begin
    if (!rst_n)
      data_valid <= 1'b0;
    else
      data_valid <= direct || head_issue;
  end

  always_ff @(posedge clk) begin
    if (direct) begin
      data_present <= !compare_bypass;
      data_staging <= 1'b0;
      data_beat    <= compare_beat;
      data_info    <= compare_info;
    end else begin
      data_present <= head_present;
      data_staging <= head_staging;
      data_beat    <= head_beat;
      data_info    <= head_info;
    end
  end

  // select the bank or staging
  always_comb begin
    if (!data_present)
      data_pos = 128'd0;
    else if (data_staging)
      data_pos = staging_data;
    else
      data_pos = bank_data[data_beat];
  end

  // buffer three vertices so that issue needs no vertex_ready
  assign credit      = {1'b0, output_count} + {2'b0, data_valid} <= 3'(OUTPUT_DEPTH - 1);
  assign output_push = data_valid;
  assign output_pop  = vertex_valid && vertex_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      output_count <= 2'd0;
    else
      output_count <= output_count + {1'b0, output_push} - {1'b0, output_pop};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      if (output_push && 2'(i) == output_count - {1'b0, output_pop}) begin
        output_pos[i]     <= data_pos;
        output_present[i] <= data_present;
        output_info[i]    <= data_info;
      end else if (output_pop && i < OUTPUT_DEPTH - 1) begin
        output_pos[i]     <= output_pos[i+1];
        output_present[i] <= output_present[i+1];
        output_info[i]    <= output_info[i+1];
      end
    end
  end

  assign vertex_valid   = output_count != 2'd0;
  assign vertex_pos     = output_pos[0];
  assign vertex_present = output_present[0];
  assign vertex_info    = output_info[0];

  // register the status outputs; idle from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle         <= 1'b1;
      retire_stall <= 1'b0;
    end else begin
      idle         <= !compare_valid && !resolve_valid && queue_empty && !data_valid && output_count == 2'd0
                      && tracker_idle && !tag_write && !lookup_accept;
      retire_stall <= lookup_valid && !slot_room;
    end
  end

  // keep the chunk bits visible to lint
  logic unused;
  assign unused = &{1'b0, lookup_index[15:8]};

endmodule
