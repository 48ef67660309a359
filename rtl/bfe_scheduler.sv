// Batch and tile scheduler
module bfe_scheduler (
  input  logic               clk,
  input  logic               rst_n,

  // vertex lanes, already gated by the port reset
  input  logic               vtx0_valid,
  output logic               vtx0_ready,
  input  logic [31:0]        vtx0_id,
  input  logic [127:0]       vtx0_pos,
  input  logic               vtx1_valid,
  output logic               vtx1_ready,
  input  logic [31:0]        vtx1_id,
  input  logic [127:0]       vtx1_pos,

  // pass control from the register file
  input  logic               start_request,
  input  logic               end_request,
  input  logic               kind_request,
  input  logic [15:0]        id_window,
  input  logic [27:0]        pool_base,

  // status to the register file
  output logic               pass_active,
  output logic               pass_kind,
  output logic               end_requested,
  output logic               pass_done,
  output logic               pass_failed,
  output logic [5:0]         drained,
  output logic [8:0]         chunk_count,
  output logic [15:0]        id_errors,
  output logic [15:0]        lane_errors,

  // slice links
  output logic [5:0][1:0]    lane_valid,
  output logic [1:0]         lane0_kind,
  output logic [31:0]        lane0_id,
  output logic [127:0]       lane0_data,
  output logic [1:0]         lane1_kind,
  output logic [31:0]        lane1_id,
  output logic [127:0]       lane1_data,
  input  logic [5:0]         lane_credit,
  output logic               pass_start,
  input  logic [5:0]         pass_drained,
  input  logic [5:0]         pass_error
);

  localparam logic [1:0] KIND_VERTEX = 2'd0;
  localparam logic [1:0] KIND_PACKET = 2'd1;
  localparam logic [1:0] KIND_REMAP  = 2'd2;
  localparam logic [1:0] KIND_END    = 2'd3;

  // sum of two residues modulo 3
  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // One-hot slice of a vertex line, line modulo 6. The residue modulo 3 adds the base-4 digits
  // of the line in a tree, because 4 is 1 modulo 3, and the residue modulo 2 is the low bit.
  function automatic logic [5:0] line_slice(input logic [15:2] line);
    logic [1:0] digit [7];
    logic [1:0] level1 [4];
    logic [1:0] level2 [2];
    logic [1:0] residue;
    for (int i = 0; i < 7; i++)
      digit[i] = (line[2*i+3 -: 2] == 2'd3) ? 2'd0 : line[2*i+3 -: 2];
    level1[0] = add_mod3(digit[0], digit[1]);
    level1[1] = add_mod3(digit[2], digit[3]);
    level1[2] = add_mod3(digit[4], digit[5]);
    level1[3] = digit[6];
    level2[0] = add_mod3(level1[0], level1[1]);
    level2[1] = add_mod3(level1[2], level1[3]);
    residue = add_mod3(level2[0], level2[1]);
    line_slice[0] = (residue == 2'd0) & ~line[2];
    line_slice[1] = (residue == 2'd1) &  line[2];
    line_slice[2] = (residue == 2'd2) & ~line[2];
    line_slice[3] = (residue == 2'd0) &  line[2];
    line_slice[4] = (residue == 2'd1) & ~line[2];
    line_slice[5] = (residue == 2'd2) &  line[2];
  endfunction

  // one-hot rasterizer of a packet
  function automatic logic [5:0] raster_slice(input logic [2:0] raster);
    for (int k = 0; k < 6; k++)
      raster_slice[k] = (raster == 3'(k));
  endfunction

  logic         lanes_open;
  logic         lanes_open_next;
  logic         start_accept;
  logic         end_accept;
  logic         pass_complete;

  logic         intake0_valid;
  logic         intake0_take;
  logic [159:0] intake0_record;
  logic         intake1_valid;
  logic         intake1_take;
  logic [159:0] intake1_record;

  logic [31:0]  id0;
  logic [31:0]  id1;
  logic         binning;
  logic         window0_ok;
  logic         window1_ok;
  logic         allocated0;
  logic         allocated1;
  logic [5:0]   target0;
  logic [5:0]   target1;
  logic         bad0;
  logic         bad1;
  logic         remap0_needed;
  logic         remap1_needed;
  logic         remap_pending;
  logic         remap_issue;
  logic [7:0]   remap_chunk;
  logic         ready0;
  logic         ready1;
  logic         can0;
  logic         can1;
  logic         conflict;
  logic         favor_lane1;
  logic         send0;
  logic         send1;
  logic         drop0;
  logic         drop1;

  logic [255:0] chunk_allocated;
  logic [27:0]  next_block;

  logic [5:0][2:0] credit_count;
  logic [5:0]   has_credit;
  logic [5:0]   marker_sent;
  logic         markers_due;
  logic [5:0]   marker_send;
  logic [5:0]   valid0_next;
  logic [5:0]   valid1_next;
  logic [5:0]   spend;

  logic [1:0]   id_error_step;
  logic [1:0]   lane_error_step;
  logic [16:0]  id_error_sum;
  logic [16:0]  lane_error_sum;

  // lane intake
  bfe_skid_buffer #(.WIDTH(160)) u_lane0_intake (
    .clk       (clk),
    .rst_n     (rst_n),
    .open_next (lanes_open_next),
    .in_valid  (vtx0_valid),
    .in_ready  (vtx0_ready),
    .in_data   ({vtx0_id, vtx0_pos}),
    .out_valid (intake0_valid),
    .out_ready (intake0_take),
    .out_data  (intake0_record)
  );

  bfe_skid_buffer #(.WIDTH(160)) u_lane1_intake (
    .clk       (clk),
    .rst_n     (rst_n),
    .open_next (lanes_open_next),
    .in_valid  (vtx1_valid),
    .in_ready  (vtx1_ready),
    .in_data   ({vtx1_id, vtx1_pos}),
    .out_valid (intake1_valid),
    .out_ready (intake1_take),
    .out_data  (intake1_record)
  );

  // classify records
  assign id0     = intake0_record[159:128];
  assign id1     = intake1_record[159:128];
  assign binning = ~pass_kind;

  assign window0_ok = (id0[31:16] == id_window);
  assign window1_ok = (id1[31:16] == id_window);
  assign allocated0 = chunk_allocated[id0[15:8]];
  assign allocated1 = chunk_allocated[id1[15:8]];

  // Lane 0 carries rasterizers 0 to 2 and lane 1 carries 3 to 5.
  assign target0 = binning ? line_slice(id0[15:2]) : raster_slice(id0[2:0]);
  assign target1 = binning ? line_slice(id1[15:2]) : raster_slice(id1[2:0]);
  assign bad0    = binning ? ~window0_ok : (id0[2:0] > 3'd2);
  assign bad1    = binning ? ~window1_ok : ((id1[2:0] < 3'd3) | (id1[2:0] > 3'd5));

  // allocate chunks
  assign remap0_needed = intake0_valid & binning & window0_ok & ~allocated0;
  assign remap1_needed = intake1_valid & binning & window1_ok & ~allocated1;
  assign remap_pending = remap0_needed | remap1_needed;
  assign remap_issue   = remap_pending & (&has_credit);
  assign remap_chunk   = remap0_needed ? id0[15:8] : id1[15:8];

  // Hold both lanes while a remap write waits for credits, so that the other lane cannot
  // keep one slice's credits at zero and starve it.
  assign ready0 = intake0_valid & ~bad0 & ~(binning & ~allocated0) & ~remap_pending;
  assign ready1 = intake1_valid & ~bad1 & ~(binning & ~allocated1) & ~remap_pending;
  assign can0   = ready0 & |(target0 & has_credit);
  assign can1   = ready1 & |(target1 & has_credit);

  // send one record a cycle to each slice
  assign conflict = can0 & can1 & |(target0 & target1);
  assign send0    = can0 & ~(conflict & favor_lane1);
  assign send1    = can1 & ~(conflict & ~favor_lane1);

  // drop records outside the window or on the wrong lane
  assign drop0 = intake0_valid & bad0;
  assign drop1 = intake1_valid & bad1;

  assign intake0_take = send0 | drop0;
  assign intake1_take = send1 | drop1;

  // send end markers behind the last record
  assign markers_due = end_requested & ~intake0_valid & ~intake1_valid;
  assign marker_send = {6{markers_due}} & ~marker_sent & has_credit;

  // count credits
  assign valid0_next = ({6{remap_issue}}) | marker_send | ({6{send0}} & target0);
  assign valid1_next = {6{send1}} & target1;
  assign spend       = valid0_next | valid1_next;

  always_comb begin
    for (int k = 0; k < 6; k++)
      has_credit[k] = (credit_count[k] != 3'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++)
        credit_count[k] <= 3'd4;
    end else begin
      for (int k = 0; k < 6; k++)
        credit_count[k] <= credit_count[k] - 3'(spend[k]) + 3'(lane_credit[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      favor_lane1 <= 1'b0;
    else if (conflict)
      favor_lane1 <= ~favor_lane1;
  end

  // route register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      for (int k = 0; k < 6; k++)
        lane_valid[k] <= {valid1_next[k], valid0_next[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (remap_issue) begin
      lane0_kind <= KIND_REMAP;
      lane0_id   <= {24'd0, remap_chunk};
      lane0_data <= {100'd0, next_block};
    end else if (markers_due) begin
      lane0_kind <= KIND_END;
    end else if (send0) begin
      lane0_kind <= pass_kind ? KIND_PACKET : KIND_VERTEX;
      lane0_id   <= id0;
      lane0_data <= intake0_record[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (send1) begin
      lane1_kind <= pass_kind ? KIND_PACKET : KIND_VERTEX;
      lane1_id   <= id1;
      lane1_data <= intake1_record[127:0];
    end
  end

  // give chunks their blocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_allocated <= '0;
      chunk_count     <= 9'd0;
      next_block      <= 28'd0;
    end else if (start_accept & ~kind_request) begin
      chunk_allocated <= '0;
      chunk_count     <= 9'd0;
      next_block      <= pool_base;
    end else if (remap_issue) begin
      chunk_allocated[remap_chunk] <= 1'b1;
      chunk_count                  <= chunk_count + 9'd1;
      next_block                   <= next_block + 28'd1;
    end
  end

  // pass sequencing
  assign start_accept    = start_request & ~pass_active;
  assign end_accept      = end_request & pass_active & ~end_requested;
  assign pass_complete   = pass_active & end_requested & (&marker_sent) & (&drained);
  assign lanes_open_next = start_accept | (lanes_open & ~end_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active   <= 1'b0;
      pass_kind     <= 1'b0;
      end_requested <= 1'b0;
      pass_done     <= 1'b0;
      lanes_open    <= 1'b0;
      marker_sent   <= '0;
      pass_start    <= 1'b0;
    end else begin
      lanes_open <= lanes_open_next;
      pass_start <= start_accept;
      if (start_accept) begin
        pass_active   <= 1'b1;
        pass_kind     <= kind_request;
        end_requested <= 1'b0;
        pass_done     <= 1'b0;
        marker_sent   <= '0;
      end else begin
        if (end_accept)
          end_requested <= 1'b1;
        marker_sent <= marker_sent | marker_send;
        if (pass_complete) begin
          pass_active   <= 1'b0;
          pass_done     <= 1'b1;
          end_requested <= 1'b0;
        end
      end
    end
  end

  // register slice status; every slice is drained in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained     <= '1;
      pass_failed <= 1'b0;
    end else begin
      drained     <= pass_drained;
      pass_failed <= |pass_error;
    end
  end

  // count dropped records
  assign id_error_step   = binning ? (2'(drop0) + 2'(drop1)) : 2'd0;
  assign lane_error_step = binning ? 2'd0 : (2'(drop0) + 2'(drop1));
  assign id_error_sum    = {1'b0, id_errors} + {15'd0, id_error_step};
  assign lane_error_sum  = {1'b0, lane_errors} + {15'd0, lane_error_step};

  always_ff @(posedge clk) begin
    if (!rst_n || start_accept) begin
      id_errors   <= 16'd0;
      lane_errors <= 16'd0;
    end else begin
      id_errors   <= id_error_sum[16] ? 16'hffff : id_error_sum[15:0];
      lane_errors <= lane_error_sum[16] ? 16'hffff : lane_error_sum[15:0];
    end
  end

endmodule
