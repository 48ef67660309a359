// Three slice AXI masters onto one L2 port
module bfe_axi_arbiter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // slice masters
  input  logic [2:0]         slice_awvalid,
  output logic [2:0]         slice_awready,
  input  logic [2:0][5:0]    slice_awid,
  input  logic [2:0][39:0]   slice_awaddr,
  input  logic [2:0]         slice_wvalid,
  output logic [2:0]         slice_wready,
  input  logic [2:0][127:0]  slice_wdata,
  input  logic [2:0][15:0]   slice_wstrb,
  input  logic [2:0]         slice_wlast,
  output logic [2:0]         slice_bvalid,
  input  logic [2:0]         slice_bready,
  output logic [2:0][5:0]    slice_bid,
  output logic [2:0][1:0]    slice_bresp,
  input  logic [2:0]         slice_arvalid,
  output logic [2:0]         slice_arready,
  input  logic [2:0][5:0]    slice_arid,
  input  logic [2:0][39:0]   slice_araddr,
  output logic [2:0]         slice_rvalid,
  input  logic [2:0]         slice_rready,
  output logic [2:0][5:0]    slice_rid,
  output logic [2:0][127:0]  slice_rdata,
  output logic [2:0][1:0]    slice_rresp,
  output logic [2:0]         slice_rlast,

  // L2 port
  output logic               l2_awvalid,
  input  logic               l2_awready,
  output logic [7:0]         l2_awid,
  output logic [39:0]        l2_awaddr,
  output logic [7:0]         l2_awlen,
  output logic [2:0]         l2_awsize,
  output logic [1:0]         l2_awburst,
  output logic               l2_wvalid,
  input  logic               l2_wready,
  output logic [255:0]       l2_wdata,
  output logic [31:0]        l2_wstrb,
  output logic               l2_wlast,
  input  logic               l2_bvalid,
  output logic               l2_bready,
  input  logic [7:0]         l2_bid,
  input  logic [1:0]         l2_bresp,
  output logic               l2_arvalid,
  input  logic               l2_arready,
  output logic [7:0]         l2_arid,
  output logic [39:0]        l2_araddr,
  output logic [7:0]         l2_arlen,
  output logic [2:0]         l2_arsize,
  output logic [1:0]         l2_arburst,
  input  logic               l2_rvalid,
  output logic               l2_rready,
  input  logic [7:0]         l2_rid,
  input  logic [255:0]       l2_rdata,
  input  logic [1:0]         l2_rresp,
  input  logic               l2_rlast
);

  // first requester after the last grant
  function automatic logic [1:0] round_robin(input logic [2:0] request, input logic [1:0] last);
    logic [1:0] first;
    logic [1:0] second;
    first  = (last == 2'd0) ? 2'd1 : ((last == 2'd1) ? 2'd2 : 2'd0);
    second = (last == 2'd0) ? 2'd2 : ((last == 2'd1) ? 2'd0 : 2'd1);
    if (request[first])
      return first;
    else if (request[second])
      return second;
    else
      return last;
  endfunction

  // Every burst is one 64-byte line, two beats of 32 bytes.
  assign l2_awlen   = 8'd1;
  assign l2_awsize  = 3'd5;
  assign l2_awburst = 2'b01;
  assign l2_arlen   = 8'd1;
  assign l2_arsize  = 3'd5;
  assign l2_arburst = 2'b01;

  logic [2:0]         ar_valid;
  logic [2:0]         ar_take;
  logic [2:0][45:0]   ar_request;
  logic [2:0]         ar_grant;
  logic [1:0]         ar_index;
  logic [1:0]         ar_last;
  logic               ar_move;

  logic [2:0]         aw_valid;
  logic [2:0]         aw_take;
  logic [2:0][45:0]   aw_request;
  logic [2:0]         aw_grant;
  logic [1:0]         aw_index;
  logic [1:0]         aw_last;
  logic               aw_move;

  logic [1:0]         order_slice [2];
  logic               order_write;
  logic               order_read;
  logic [1:0]         order_count;
  logic               order_push;
  logic               order_pop;

  logic [2:0][1:0]    pair_count;
  logic [2:0][1:0]    pair_count_next;
  logic [2:0][143:0]  pair_low;
  logic [2:0][144:0]  pair_high;
  logic [2:0]         pair_load;
  logic [1:0]         w_slice;
  logic               w_move;
  logic               w_load;

  logic [2:0]         b_push;
  logic [2:0]         b_valid_next;
  logic [2:0]         r_push;
  logic [2:0]         r_room_next;
  logic [2:0]         r_room;
  logic               r_intake_valid;
  logic               r_intake_take;
  logic [265:0]       r_intake_record;
  logic [7:0]         r_intake_id;
  logic [1:0]         r_intake_resp;
  logic               r_intake_last;
  logic [255:0]       r_intake_data;

  // read address
  for (genvar s = 0; s < 3; s++) begin : g_ar_intake
    bfe_skid_buffer #(.WIDTH(46), .SKID(1'b0)) u_intake (
      .clk       (clk),
      .rst_n     (rst_n),
      .open_next (1'b1),
      .in_valid  (slice_arvalid[s]),
      .in_ready  (slice_arready[s]),
      .in_data   ({slice_arid[s], slice_araddr[s]}),
      .out_valid (ar_valid[s]),
      .out_ready (ar_take[s]),
      .out_data  (ar_request[s])
    );
  end

  assign ar_move  = ~l2_arvalid | l2_arready;
  assign ar_index = round_robin(ar_valid, ar_last);
  assign ar_grant = (|ar_valid) ? (3'd1 << ar_index) : 3'd0;
  assign ar_take  = ar_move ? ar_grant : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_arvalid <= 1'b0;
      ar_last    <= 2'd2;
    end else if (ar_move) begin
      l2_arvalid <= |ar_valid;
      if (|ar_valid)
        ar_last <= ar_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      l2_arid <= '0;
    else if (ar_move & (|ar_valid))
      l2_arid <= {ar_index, ar_request[ar_index][45:40]};
  end

  always_ff @(posedge clk) begin
    if (ar_move & (|ar_valid)) begin
      l2_araddr <= ar_request[ar_index][39:0];
    end
  end

  // write address
  for (genvar s = 0; s < 3; s++) begin : g_aw_intake
    bfe_skid_buffer #(.WIDTH(46), .SKID(1'b0)) u_intake (
      .clk       (clk),
      .rst_n     (rst_n),
      .open_next (1'b1),
      .in_valid  (slice_awvalid[s]),
      .in_ready  (slice_awready[s]),
      .in_data   ({slice_awid[s], slice_awaddr[s]}),
      .out_valid (aw_valid[s]),
      .out_ready (aw_take[s]),
      .out_data  (aw_request[s])
    );
  end

  // The write order queue keeps the data in address order, as AXI4 requires.
  assign aw_move    = (~l2_awvalid | l2_awready) & (order_count != 2'd2);
  assign aw_index   = round_robin(aw_valid, aw_last);
  assign aw_grant   = (|aw_valid) ? (3'd1 << aw_index) : 3'd0;
  assign aw_take    = aw_move ? aw_grant : 3'd0;
  assign order_push = aw_move & (|aw_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_awvalid <= 1'b0;
      aw_last    <= 2'd2;
    end else begin
      if (~l2_awvalid | l2_awready)
        l2_awvalid <= order_push;
      if (order_push)
        aw_last <= aw_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      l2_awid <= '0;
    else if (order_push)
      l2_awid <= {aw_index, aw_request[aw_index][45:40]};
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      l2_awaddr <= aw_request[aw_index][39:0];
    end
  end

  // write order queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 1'b0;
      order_read  <= 1'b0;
      order_count <= 2'd0;
    end else begin
      order_count <= order_count + 2'(order_push) - 2'(order_pop);
      if (order_push)
        order_write <= ~order_write;
      if (order_pop)
        order_read <= ~order_read;
    end
  end

  always_ff @(posedge clk) begin
    if (order_push)
      order_slice[order_write] <= aw_index;
  end

  // Collect each slice's beats in pairs, one L2 beat for each pair. A slice can send two
  // beats in three cycles, and only the slice at the head of the order queue is drained.
  for (genvar s = 0; s < 3; s++) begin : g_w_pair
    logic take;

    assign take            = slice_wvalid[s] & slice_wready[s];
    assign pair_count_next[s] = pair_load[s] ? 2'd0 : pair_count[s] + 2'(take);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_count[s]   <= 2'd0;
        slice_wready[s] <= 1'b0;
      end else begin
        pair_count[s]   <= pair_count_next[s];
        slice_wready[s] <= (pair_count_next[s] != 2'd2);
      end
    end

    always_ff @(posedge clk) begin
      if (take & (pair_count[s] == 2'd0))
        pair_low[s] <= {slice_wstrb[s], slice_wdata[s]};
      if (take & (pair_count[s] == 2'd1))
        pair_high[s] <= {slice_wlast[s], slice_wstrb[s], slice_wdata[s]};
    end
  end

  assign w_slice  = order_slice[order_read];
  assign w_move   = ~l2_wvalid | l2_wready;
  assign w_load   = w_move & (order_count != 2'd0) & (pair_count[w_slice] == 2'd2);
  assign order_pop = w_load & pair_high[w_slice][144];

  always_comb begin
    for (int s = 0; s < 3; s++)
      pair_load[s] = w_load & (w_slice == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      l2_wvalid <= 1'b0;
    else if (w_move)
      l2_wvalid <= w_load;
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      l2_wdata <= {pair_high[w_slice][127:0], pair_low[w_slice][127:0]};
      l2_wstrb <= {pair_high[w_slice][143:128], pair_low[w_slice][143:128]};
      l2_wlast <= pair_high[w_slice][144];
    end
  end

  // write responses
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      b_push[s]       = l2_bvalid & l2_bready & (l2_bid[7:6] == 2'(s));
      b_valid_next[s] = b_push[s] | (slice_bvalid[s] & ~slice_bready[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_bvalid <= 3'd0;
      l2_bready    <= 1'b0;
    end else begin
      slice_bvalid <= b_valid_next;
      l2_bready    <= ~|b_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (b_push[s]) begin
        slice_bid[s]   <= l2_bid[5:0];
        slice_bresp[s] <= l2_bresp;
      end
    end
  end

  // read return intake
  // The R channel is registered where it enters, because its pins lie beyond the north slice row and
  // the slot decode would follow that wire in the same cycle. A beat waits in the intake until its
  // slice's splitter has room.
  bfe_bus_stage #(.WIDTH(266)) u_read_intake (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (l2_rvalid),
    .in_ready  (l2_rready),
    .in_flag   (l2_rlast),
    .in_data   ({l2_rid, l2_rresp, l2_rdata}),
    .out_valid (r_intake_valid),
    .out_ready (r_intake_take),
    .out_flag  (r_intake_last),
    .out_data  (r_intake_record)
  );

  assign r_intake_id   = r_intake_record[265:258];
  assign r_intake_resp = r_intake_record[257:256];
  assign r_intake_data = r_intake_record[255:0];
  assign r_intake_take = |r_push;

  // splitter room for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      r_room <= '0;
    else
      r_room <= r_room_next;
  end

  // read data
  for (genvar s = 0; s < 3; s++) begin : g_read_return
    assign r_push[s] = r_intake_valid & r_room[s] & (r_intake_id[7:6] == 2'(s));

    bfe_read_splitter u_splitter (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (r_push[s]),
      .push_id   (r_intake_id[5:0]),
      .push_resp (r_intake_resp),
      .push_last (r_intake_last),
      .push_data (r_intake_data),
      .room_next (r_room_next[s]),
      .rvalid    (slice_rvalid[s]),
      .rready    (slice_rready[s]),
      .rid       (slice_rid[s]),
      .rdata     (slice_rdata[s]),
      .rresp     (slice_rresp[s]),
      .rlast     (slice_rlast[s])
    );
  end

endmodule
