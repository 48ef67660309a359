// Milkfish-BFE testbench
`timescale 1ns / 1ps
`include "tb/bfe_tb_pkg.sv"
`include "tb/bfe_tb_l2.sv"

module bfe_tb;

  import bfe_tb_pkg::*;

  // clocks and resets
  real gpu_period;
  logic gpu_clk;
  logic fabric_clk;
  logic gpu_rst_n;
  logic fabric_rst_n;
  logic [63:0] cycle;
  logic [63:0] fabric_cycle;
  bit checks_on;

  // vertex lanes
  logic vtx_valid_next [2];
  logic [31:0] vtx_id_next [2];
  logic [127:0] vtx_pos_next [2];
  logic tri_ready_next [6];
  logic vtx_valid [2];
  logic vtx_ready [2];
  logic [31:0] vtx_id [2];
  logic [127:0] vtx_pos [2];

  // triangle outputs
  logic tri_valid [6];
  logic tri_ready [6];
  logic tri_end [6];
  logic [383:0] tri_data [6];

  // L2 ports
  logic awvalid [2];
  logic awready [2];
  logic [7:0] awid [2];
  logic [39:0] awaddr [2];
  logic [7:0] awlen [2];
  logic [2:0] awsize [2];
  logic [1:0] awburst [2];
  logic wvalid [2];
  logic wready [2];
  logic [255:0] wdata [2];
  logic [31:0] wstrb [2];
  logic wlast [2];
  logic bvalid [2];
  logic bready [2];
  logic [7:0] bid [2];
  logic [1:0] bresp [2];
  logic arvalid [2];
  logic arready [2];
  logic [7:0] arid [2];
  logic [39:0] araddr [2];
  logic [7:0] arlen [2];
  logic [2:0] arsize [2];
  logic [1:0] arburst [2];
  logic rvalid [2];
  logic rready [2];
  logic [7:0] rid [2];
  logic [255:0] rdata [2];
  logic [1:0] rresp [2];
  logic rlast [2];

  // AHB-Lite
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // scan
  logic scan_mode = 1'b0;
  logic [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  bfe_top dut (
    .gpu_clk      (gpu_clk),
    .gpu_rst_n    (gpu_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .vtx0_valid   (vtx_valid[0]),
    .vtx0_ready   (vtx_ready[0]),
    .vtx0_id      (vtx_id[0]),
    .vtx0_pos     (vtx_pos[0]),
    .vtx1_valid   (vtx_valid[1]),
    .vtx1_ready   (vtx_ready[1]),
    .vtx1_id      (vtx_id[1]),
    .vtx1_pos     (vtx_pos[1]),
    .tri0_valid   (tri_valid[0]),
    .tri0_ready   (tri_ready[0]),
    .tri0_end     (tri_end[0]),
    .tri0_data    (tri_data[0]),
    .tri1_valid   (tri_valid[1]),
    .tri1_ready   (tri_ready[1]),
    .tri1_end     (tri_end[1]),
    .tri1_data    (tri_data[1]),
    .tri2_valid   (tri_valid[2]),
    .tri2_ready   (tri_ready[2]),
    .tri2_end     (tri_end[2]),
    .tri2_data    (tri_data[2]),
    .tri3_valid   (tri_valid[3]),
    .tri3_ready   (tri_ready[3]),
    .tri3_end     (tri_end[3]),
    .tri3_data    (tri_data[3]),
    .tri4_valid   (tri_valid[4]),
    .tri4_ready   (tri_ready[4]),
    .tri4_end     (tri_end[4]),
    .tri4_data    (tri_data[4]),
    .tri5_valid   (tri_valid[5]),
    .tri5_ready   (tri_ready[5]),
    .tri5_end     (tri_end[5]),
    .tri5_data    (tri_data[5]),
    .l2_0_awvalid (awvalid[0]),
    .l2_0_awready (awready[0]),
    .l2_0_awid    (awid[0]),
    .l2_0_awaddr  (awaddr[0]),
    .l2_0_awlen   (awlen[0]),
    .l2_0_awsize  (awsize[0]),
    .l2_0_awburst (awburst[0]),
    .l2_0_wvalid  (wvalid[0]),
    .l2_0_wready  (wready[0]),
    .l2_0_wdata   (wdata[0]),
    .l2_0_wstrb   (wstrb[0]),
    .l2_0_wlast   (wlast[0]),
    .l2_0_bvalid  (bvalid[0]),
    .l2_0_bready  (bready[0]),
    .l2_0_bid     (bid[0]),
    .l2_0_bresp   (bresp[0]),
    .l2_0_arvalid (arvalid[0]),
    .l2_0_arready (arready[0]),
    .l2_0_arid    (arid[0]),
    .l2_0_araddr  (araddr[0]),
    .l2_0_arlen   (arlen[0]),
    .l2_0_arsize  (arsize[0]),
    .l2_0_arburst (arburst[0]),
    .l2_0_rvalid  (rvalid[0]),
    .l2_0_rready  (rready[0]),
    .l2_0_rid     (rid[0]),
    .l2_0_rdata   (rdata[0]),
    .l2_0_rresp   (rresp[0]),
    .l2_0_rlast   (rlast[0]),
    .l2_1_awvalid (awvalid[1]),
    .l2_1_awready (awready[1]),
    .l2_1_awid    (awid[1]),
    .l2_1_awaddr  (awaddr[1]),
    .l2_1_awlen   (awlen[1]),
    .l2_1_awsize  (awsize[1]),
    .l2_1_awburst (awburst[1]),
    .l2_1_wvalid  (wvalid[1]),
    .l2_1_wready  (wready[1]),
    .l2_1_wdata   (wdata[1]),
    .l2_1_wstrb   (wstrb[1]),
    .l2_1_wlast   (wlast[1]),
    .l2_1_bvalid  (bvalid[1]),
    .l2_1_bready  (bready[1]),
    .l2_1_bid     (bid[1]),
    .l2_1_bresp   (bresp[1]),
    .l2_1_arvalid (arvalid[1]),
    .l2_1_arready (arready[1]),
    .l2_1_arid    (arid[1]),
    .l2_1_araddr  (araddr[1]),
    .l2_1_arlen   (arlen[1]),
    .l2_1_arsize  (arsize[1]),
    .l2_1_arburst (arburst[1]),
    .l2_1_rvalid  (rvalid[1]),
    .l2_1_rready  (rready[1]),
    .l2_1_rid     (rid[1]),
    .l2_1_rdata   (rdata[1]),
    .l2_1_rresp   (rresp[1]),
    .l2_1_rlast   (rlast[1]),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (1'b0),
    .scan_mode    (scan_mode),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  for (genvar p = 0; p < 2; p++) begin : l2
    bfe_tb_l2 #(.PORT(p)) u_port (
      .clk     (gpu_clk),
      .rst_n   (gpu_rst_n),
      .cycle   (cycle),
      .awvalid (awvalid[p]),
      .awready (awready[p]),
      .awid    (awid[p]),
      .awaddr  (awaddr[p]),
      .awlen   (awlen[p]),
      .awsize  (awsize[p]),
      .awburst (awburst[p]),
      .wvalid  (wvalid[p]),
      .wready  (wready[p]),
      .wdata   (wdata[p]),
      .wstrb   (wstrb[p]),
      .wlast   (wlast[p]),
      .bvalid  (bvalid[p]),
      .bready  (bready[p]),
      .bid     (bid[p]),
      .bresp   (bresp[p]),
      .arvalid (arvalid[p]),
      .arready (arready[p]),
      .arid    (arid[p]),
      .araddr  (araddr[p]),
      .arlen   (arlen[p]),
      .arsize  (arsize[p]),
      .arburst (arburst[p]),
      .rvalid  (rvalid[p]),
      .rready  (rready[p]),
      .rid     (rid[p]),
      .rdata   (rdata[p]),
      .rresp   (rresp[p]),
      .rlast   (rlast[p])
    );
  end

  // run options
  string test_name;
  string case_name;
  int seed;
  bit ahb_trace;
  bit lane_trace;

  initial begin
    ahb_trace = $test$plusargs("ahb_trace");
    lane_trace = $test$plusargs("lane_trace");
  end

  // generate clocks
  initial begin
    gpu_period = 1.176;
    void'($value$plusargs("period_ns=%f", gpu_period));
    gpu_clk = 0;
    forever begin
      #(gpu_period / 2.0);
      gpu_clk = ~gpu_clk;
    end
  end

  initial begin
    fabric_clk = 0;
    #0.37;
    forever begin
      #1.25;
      fabric_clk = ~fabric_clk;
    end
  end

  always @(posedge gpu_clk)
    cycle <= cycle + 1;

  always @(posedge fabric_clk)
    fabric_cycle <= fabric_cycle + 1;

  // ------------------------------------------------------------------
  // case file
  logic [255:0] case_words [CASE_WORDS];
  int pass_word [$];

  task automatic load_case(string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int k = 0; k < CASE_WORDS; k++)
      case_words[k] = '0;
    $readmemh(path, case_words);
    pass_word.delete();
    for (int k = 0; k < CASE_WORDS; k++) begin
      if (case_words[k][7:0] == TAG_PASS)
        pass_word.push_back(k);
      if (case_words[k][7:0] == TAG_END)
        break;
    end
    $display("case %s: %0d passes", path, pass_word.size());
    if (pass_word.size() == 0)
      fail({"no passes in ", path});
  endtask

  // ------------------------------------------------------------------
  // lane drivers
  localparam int RECORDS_MOST = 16384;
  lane_record_t lane_records [2][RECORDS_MOST];
  int lane_head [2];
  int lane_tail [2];
  // first record of each lane held back
  int lane_hold [2];

  function automatic int lane_left(int lane);
    return lane_tail[lane] - lane_head[lane];
  endfunction

  longint lane_taken_cycle [2][RECORDS_MOST];
  int lane_taken [2];
  bit lane_enable;
  int lane_gap;
  int lane_gap_count [2];
  bit pass_render;
  bit start_issued;
  longint first_packet_cycle [6];
  int beats_seen;

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      vtx_valid[lane] = 0;
      vtx_id[lane] = 0;
      vtx_pos[lane] = 0;
      vtx_valid_next[lane] = 0;
      vtx_id_next[lane] = 0;
      vtx_pos_next[lane] = 0;
      lane_taken[lane] = 0;
      lane_gap_count[lane] = 0;
      lane_head[lane] = 0;
      lane_tail[lane] = 0;
      lane_hold[lane] = RECORDS_MOST;
    end
    lane_enable = 0;
    lane_gap = 0;
    pass_render = 0;
    start_issued = 0;
    beats_seen = 0;
    cycle = 0;
    fabric_cycle = 0;
    checks_on = 0;
  end

  always @(posedge gpu_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      bit offered;
      offered = vtx_valid[lane];
      if (vtx_valid[lane] && vtx_ready[lane] && checks_on) begin
        lane_record_t taken;
        if (!gpu_rst_n)
          fail($sformatf("vtx%0d record taken in reset", lane));
        if (!start_issued)
          fail($sformatf("vtx%0d record taken before a pass was started", lane));
        if (lane_left(lane) == 0) begin
          fail($sformatf("vtx%0d handshake with no record offered", lane));
        end else begin
          taken = lane_records[lane][lane_head[lane]];
          lane_head[lane]++;
          if (lane_trace)
            $display("[%0t] vtx%0d took %h %h", $time, lane, taken.id, taken.data);
          if (lane_taken[lane] < RECORDS_MOST)
            lane_taken_cycle[lane][lane_taken[lane]] = longint'(cycle);
          lane_taken[lane]++;
          if (pass_render && taken.id[2:0] < 6 && int'(taken.id[2:0]) / 3 == lane && first_packet_cycle[taken.id[2:0]] < 0)
            first_packet_cycle[taken.id[2:0]] = longint'(cycle);
        end
        offered = 0;
      end
      // drop the offer in reset, as an upstream reset by gpu_rst_n does
      if (!lane_enable || !gpu_rst_n) begin
        vtx_valid_next[lane] <= 0;
      end else if (!offered) begin
        bit go;
        go = 0;
        if (lane_left(lane) > 0 && lane_head[lane] < lane_hold[lane]) begin
          lane_record_t head;
          head = lane_records[lane][lane_head[lane]];
          go = lane_taken[1 - lane] >= int'(head.wait_other) && beats_seen >= int'(head.wait_beats);
          if (go && lane_gap > 0) begin
            if (lane_gap_count[lane] < lane_gap) begin
              lane_gap_count[lane]++;
              go = 0;
            end else begin
              lane_gap_count[lane] = 0;
            end
          end
          if (go) begin
            vtx_id_next[lane] <= head.id;
            vtx_pos_next[lane] <= head.data;
          end
        end
        vtx_valid_next[lane] <= go;
      end
    end
  end

  // ------------------------------------------------------------------
  // rasterizer monitors

  // Keep expected beats in plain arrays, because Verilator 5.046 loses the
  // contents of packed structs in an array of queues.
  localparam int BEATS_MOST = 8192;
  beat_t expected_beats [6][BEATS_MOST];
  int expected_head [6];
  int expected_tail [6];

  function automatic int expected_size(int k);
    return expected_tail[k] - expected_head[k];
  endfunction

  function automatic beat_t expected_front(int k);
    return expected_beats[k][expected_head[k]];
  endfunction

  function automatic int beats_left();
    int total;
    total = 0;
    for (int k = 0; k < 6; k++)
      total += expected_size(k);
    return total;
  endfunction

  int ready_percent [6];
  bit ready_hold [6];
  bit measure_latency;
  int latency_worst;
  int latency_count;
  int triangle_beats [6];
  longint last_beat_cycle [6];
  longint first_beat_cycle [6];
  logic tri_waiting [6];
  logic [384:0] tri_last [6];
  longint valid_since [6];

  initial begin
    for (int k = 0; k < 6; k++) begin
      tri_ready[k] = 0;
      tri_ready_next[k] = 0;
      ready_percent[k] = 100;
      ready_hold[k] = 0;
      triangle_beats[k] = 0;
      last_beat_cycle[k] = 0;
      tri_waiting[k] = 0;
      valid_since[k] = 0;
      first_packet_cycle[k] = -1;
      expected_head[k] = 0;
      expected_tail[k] = 0;
    end
    measure_latency = 0;
    latency_worst = 0;
    latency_count = 0;
  end

  function automatic logic [383:0] beat_data(beat_t beat);
    if (beat.end_beat)
      return {368'b0, beat.tile};
    return {l2_position(mapped(beat.address_c)), l2_position(mapped(beat.address_b)),
            l2_position(mapped(beat.address_a))};
  endfunction

  function automatic string beat_text(beat_t beat);
    if (beat.end_beat)
      return $sformatf("end of tile x %0d y %0d", beat.tile[7:0], beat.tile[15:8]);
    return $sformatf("triangle %h %h %h (record %0d place %0d)", beat.address_a, beat.address_b, beat.address_c,
                     beat.record, beat.place);
  endfunction

  always @(posedge gpu_clk) begin
    for (int k = 0; k < 6; k++) begin
      if (!gpu_rst_n || !checks_on) begin
        tri_waiting[k] <= 0;
        if (checks_on && tri_valid[k])
          fail($sformatf("tri%0d valid in reset", k));
      end else begin
        if (tri_waiting[k] && (!tri_valid[k] || {tri_end[k], tri_data[k]} != tri_last[k]))
          fail($sformatf("tri%0d beat changed before it was taken", k));
        if (tri_valid[k] && !tri_waiting[k])
          valid_since[k] = longint'(cycle);
        tri_waiting[k] <= tri_valid[k] && !tri_ready[k];
        tri_last[k] <= {tri_end[k], tri_data[k]};
        if (tri_valid[k] && tri_ready[k]) begin
          beats_seen++;
          if (expected_size(k) == 0) begin
            fail($sformatf("tri%0d unexpected beat, end %0d", k, tri_end[k]));
          end else begin
            beat_t beat;
            logic [383:0] want;
            beat = expected_front(k);
            expected_head[k]++;
            want = beat_data(beat);
            if (tri_end[k] != beat.end_beat || tri_data[k] != want) begin
              fail($sformatf("tri%0d beat %0d: expected %s, got end %0d data %h", k, triangle_beats[k], beat_text(beat),
                             tri_end[k], tri_data[k]));
              $display("  expected data %h", want);
            end
            if (!beat.end_beat) begin
              if (triangle_beats[k] == 0)
                first_beat_cycle[k] = longint'(cycle);
              triangle_beats[k]++;
              last_beat_cycle[k] = longint'(cycle);
            end
            if (measure_latency && !beat.end_beat && beat.place != 4'(PLACE_NONE)) begin
              int lane;
              int latency;
              lane = k / 3;
              if (int'(beat.record) < lane_taken[lane]) begin
                latency = int'(valid_since[k] - (lane_taken_cycle[lane][beat.record[13:0]] + longint'(beat.place)));
                latency_count++;
                if (latency > latency_worst)
                  latency_worst = latency;
              end else begin
                fail($sformatf("tri%0d triangle of record %0d before the record was taken", k, beat.record));
              end
            end
          end
        end
      end
      tri_ready_next[k] <= !ready_hold[k] && chance(ready_percent[k]);
    end
  end

  // Apply inputs 0.3 ns after each edge. An output that follows one of them
  // within the cycle then differs between the two samples below.
  always @(posedge gpu_clk) begin
    #0.3;
    for (int lane = 0; lane < 2; lane++) begin
      vtx_valid[lane] = vtx_valid_next[lane];
      vtx_id[lane] = vtx_id_next[lane];
      vtx_pos[lane] = vtx_pos_next[lane];
    end
    for (int k = 0; k < 6; k++)
      tri_ready[k] = tri_ready_next[k];
  end

  function automatic logic [13:0] cycle_outputs();
    return {vtx_ready[0], vtx_ready[1], tri_valid[0], tri_valid[1], tri_valid[2], tri_valid[3], tri_valid[4],
            tri_valid[5], awvalid[0], awvalid[1], wvalid[0], wvalid[1], arvalid[0], arvalid[1]};
  endfunction

  always @(posedge gpu_clk) begin
    logic [13:0] early;
    logic reset_early;
    #0.1;
    early = cycle_outputs();
    reset_early = gpu_rst_n;
    #0.4;
    if (checks_on && reset_early && gpu_rst_n && cycle_outputs() !== early)
      fail($sformatf("a valid or vtx ready changed within a cycle, after an input changed: %b to %b", early,
                     cycle_outputs()));
  end

  // ------------------------------------------------------------------
  // ports closed in reset
  function automatic void check_gpu_closed(string when);
    for (int lane = 0; lane < 2; lane++) begin
      if (vtx_ready[lane] !== 1'b0)
        fail($sformatf("vtx%0d_ready not low %s", lane, when));
    end
    for (int k = 0; k < 6; k++) begin
      if (tri_valid[k] !== 1'b0)
        fail($sformatf("tri%0d_valid not low %s", k, when));
    end
    for (int p = 0; p < 2; p++) begin
      if (awvalid[p] !== 1'b0 || wvalid[p] !== 1'b0 || arvalid[p] !== 1'b0 || rready[p] !== 1'b0 || bready[p] !== 1'b0)
        fail($sformatf("l2_%0d valid or ready not low %s", p, when));
    end
  endfunction

  always @(negedge gpu_rst_n) begin
    start_issued = 0;
    if (checks_on) begin
      #0.05;
      check_gpu_closed("just after gpu_rst_n fell");
    end
  end

  always @(posedge gpu_clk) begin
    if (checks_on && !gpu_rst_n)
      check_gpu_closed("in gpu reset");
  end

  // The slave answers from registers, so it is judged from the second
  // fabric_clk edge in reset, and not while an address phase of the last
  // two edges may still be getting its ERROR response. A transfer still
  // waiting in its data phase when the reset falls must get the two-cycle
  // ERROR response at the first two edges of the reset.
  int fabric_reset_edges;
  logic [1:0] recent_address_phase;
  bit reset_cut_transfer;

  initial begin
    fabric_reset_edges = 0;
    recent_address_phase = 0;
    reset_cut_transfer = 0;
  end

  always @(posedge fabric_clk) begin
    if (checks_on && !fabric_rst_n) begin
      if (fabric_reset_edges == 0) begin
        reset_cut_transfer = ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0;
      end else if (fabric_reset_edges == 1 && reset_cut_transfer) begin
        if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1)
          fail($sformatf("transfer cut by fabric reset: hreadyout %b hresp %b after the first edge, expected ERROR 0 1",
                         ahb_hreadyout, ahb_hresp));
      end else if (fabric_reset_edges == 2 && reset_cut_transfer) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
          fail($sformatf("transfer cut by fabric reset: hreadyout %b hresp %b after the second edge, expected ERROR 1 1",
                         ahb_hreadyout, ahb_hresp));
      end else if (fabric_reset_edges >= 2 && recent_address_phase == 0
                   && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail("ahb_hreadyout low or ahb_hresp high in fabric reset");
      end
      fabric_reset_edges <= fabric_reset_edges + 1;
    end else begin
      fabric_reset_edges <= 0;
    end
    recent_address_phase <= {recent_address_phase[0], ahb_hsel & ahb_htrans[1] & ahb_hready};
  end

  // ------------------------------------------------------------------
  // AHB-Lite master
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_WAIT_LIMIT = 2000;
  bit ahb_abort_on_reset;
  longint address_phase_cycle;

  initial begin
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 2;
    ahb_hwdata = 0;
    ahb_abort_on_reset = 1;
    address_phase_cycle = 0;
  end

  // The master drives 0.1 ns after a fabric_clk edge and samples the
  // slave 0.15 ns before the next one, so that no output races an edge.
  realtime fabric_edge_time;

  always @(posedge fabric_clk)
    fabric_edge_time = $realtime;

  task automatic ahb_align();
    realtime since;
    since = $realtime - fabric_edge_time;
    if (since == 0.0)
      #0.1;
    else if (since >= 1.0) begin
      @(posedge fabric_clk);
      #0.1;
    end
  endtask

  task automatic ahb_next_edge(output logic ready, output logic response, output logic [31:0] data);
    @(negedge fabric_clk);
    #1.1;
    ready = ahb_hready;
    response = ahb_hresp;
    data = ahb_hrdata;
    @(posedge fabric_clk);
    #0.1;
  endtask

  // Drive an address phase, which is sampled at the next fabric_clk edge.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output int result);
    logic ready;
    logic response;
    logic [31:0] data;
    bit previous_wait;
    bit previous_error;
    int waits;
    ahb_align();
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    read_data = 0;
    waits = 0;
    forever begin
      ahb_next_edge(ready, response, data);
      if (!fabric_rst_n && ahb_abort_on_reset) begin
        ahb_hsel = 0;
        ahb_htrans = 0;
        result = AHB_ABORTED;
        return;
      end
      if (ready)
        break;
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail("AHB address phase never accepted");
        result = AHB_ABORTED;
        return;
      end
    end
    address_phase_cycle = longint'(fabric_cycle);
    if (write && address == REG_CTRL && write_data[0])
      start_issued = 1;
    ahb_hsel = 0;
    ahb_htrans = 0;
    ahb_hwdata = write_data;
    previous_wait = 0;
    previous_error = 0;
    waits = 0;
    forever begin
      ahb_next_edge(ready, response, data);
      if (!fabric_rst_n && ahb_abort_on_reset) begin
        result = AHB_ABORTED;
        return;
      end
      if (ready)
        break;
      if (response && previous_error)
        fail("AHB ERROR held for more than one wait state");
      if (!response && previous_error)
        fail("AHB ERROR response dropped before its second cycle");
      previous_wait = 1;
      previous_error = response;
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB access to %h never completed", address));
        result = AHB_ABORTED;
        return;
      end
    end
    if (response) begin
      result = AHB_ERROR;
      if (!previous_wait || !previous_error)
        fail($sformatf("AHB ERROR to %h without its first cycle", address));
    end else begin
      result = AHB_OKAY;
      if (previous_error)
        fail($sformatf("AHB access to %h ended OKAY after an ERROR cycle", address));
      read_data = data;
    end
  endtask

  // Issue a write and, in its data phase, the address phase of a read.
  task automatic ahb_write_then_read(input logic [11:0] write_address, input logic [31:0] value,
                                     input logic [11:0] read_address, output logic [31:0] read_data);
    logic ready;
    logic response;
    logic [31:0] data;
    int waits;
    ahb_align();
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = write_address;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    do
      ahb_next_edge(ready, response, data);
    while (!ready);
    if (write_address == REG_CTRL && value[0])
      start_issued = 1;
    ahb_hwdata = value;
    ahb_haddr = read_address;
    ahb_hwrite = 0;
    waits = 0;
    do begin
      ahb_next_edge(ready, response, data);
      waits++;
    end while (!ready && waits < AHB_WAIT_LIMIT);
    if (response)
      fail("pipelined write ended with ERROR");
    ahb_hsel = 0;
    ahb_htrans = 0;
    waits = 0;
    do begin
      ahb_next_edge(ready, response, data);
      waits++;
    end while (!ready && waits < AHB_WAIT_LIMIT);
    if (response || waits >= AHB_WAIT_LIMIT)
      fail("pipelined read did not end OKAY");
    read_data = data;
  endtask

  // Every access goes through one server process, so that the transfer
  // code is compiled once rather than at each call.
  typedef struct {
    int ticket;
    bit pipelined;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
    logic [11:0] read_address;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  int ahb_pushed;
  int ahb_served;
  logic [31:0] ahb_result_data [int];
  int ahb_result_code [int];

  task automatic ahb_call(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data, output int result,
                          input bit pipelined = 0, input logic [11:0] read_address = 0);
    ahb_request_t request;
    request.ticket = ahb_pushed;
    request.pipelined = pipelined;
    request.write = write;
    request.address = address;
    request.data = data;
    request.size = size;
    request.read_address = read_address;
    ahb_requests.push_back(request);
    ahb_pushed++;
    wait (ahb_served > request.ticket);
    read_data = ahb_result_data[request.ticket];
    result = ahb_result_code[request.ticket];
    ahb_result_data.delete(request.ticket);
    ahb_result_code.delete(request.ticket);
  endtask

  initial begin : ahb_server
    ahb_request_t request;
    logic [31:0] read_data;
    int result;
    ahb_pushed = 0;
    ahb_served = 0;
    forever begin
      wait (ahb_served < ahb_pushed);
      request = ahb_requests.pop_front();
      if (request.pipelined) begin
        ahb_write_then_read(request.address, request.data, request.read_address, read_data);
        result = AHB_OKAY;
      end else begin
        ahb_transfer(request.write, request.address, request.data, request.size, read_data, result);
      end
      ahb_result_data[request.ticket] = read_data;
      ahb_result_code[request.ticket] = result;
      ahb_served++;
    end
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    int result;
    ahb_call(1, address, value, 3'd2, ignored, result);
    if (result != AHB_OKAY)
      fail($sformatf("write of %h to %h ended with response %0d", value, address, result));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    int result;
    ahb_call(0, address, 0, 3'd2, value, result);
    if (result != AHB_OKAY)
      fail($sformatf("read of %h ended with response %0d", address, result));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string name);
    logic [31:0] seen;
    reg_read(address, seen);
    if ((seen & mask) !== (value & mask))
      fail($sformatf("%s at %h: expected %h, read %h (mask %h)", name, address, value, seen, mask));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] value,
                                  input logic [2:0] size, input string name);
    logic [31:0] ignored;
    int result;
    ahb_call(write, address, value, size, ignored, result);
    if (result != AHB_ERROR)
      fail($sformatf("%s: expected ERROR, got response %0d", name, result));
  endtask

  task automatic ahb_pipelined(input logic [11:0] write_address, input logic [31:0] value,
                               input logic [11:0] read_address, output logic [31:0] read_data);
    int result;
    ahb_call(1, write_address, value, 3'd2, read_data, result, 1, read_address);
  endtask

  // trace AHB-Lite on request

  always @(posedge fabric_clk) begin
    if (ahb_trace)
      $display("[%0t] ahb sel %0d trans %0d write %0d address %h wdata %h | readyout %0d resp %0d rdata %h", $time,
               ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hwdata, ahb_hreadyout, ahb_hresp, ahb_hrdata);
  end

  task automatic wait_gpu(int cycles);
    repeat (cycles) @(posedge gpu_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // ------------------------------------------------------------------
  // pass engine
  typedef struct {
    int op;
    logic [11:0] offset;
    logic [31:0] value;
  } register_check_t;

  typedef struct {
    logic [39:0] address;
    logic [127:0] data;
    int slice;
    int chunk;
  } image_entry_t;

  // Blocks of the model's chunk order, mapped to the blocks that the design
  // gave, because the order between the two lanes is free.
  logic [27:0] block_map [logic [27:0]];

  function automatic logic [39:0] mapped(logic [39:0] address);
    if (block_map.exists(address[39:12]))
      return {block_map[address[39:12]], address[11:0]};
    return address;
  endfunction

  register_check_t register_checks [$];
  image_entry_t image [$];
  int pass_number;
  bit pass_aborted;
  bit pass_sequential;
  bit errors_since_reset;

  task automatic serve_pass_load(int number);
    int k;
    logic [255:0] word;
    word = case_words[pass_word[number]];
    pass_number = number;
    pass_render = word[8];
    pass_aborted = word[9];
    pass_sequential = word[10];
    register_checks.delete();
    image.delete();
    for (int lane = 0; lane < 2; lane++) begin
      lane_head[lane] = 0;
      lane_tail[lane] = 0;
      lane_hold[lane] = RECORDS_MOST;
      lane_taken[lane] = 0;
    end
    for (int r = 0; r < 6; r++) begin
      expected_head[r] = 0;
      expected_tail[r] = 0;
      triangle_beats[r] = 0;
      first_packet_cycle[r] = -1;
      last_beat_cycle[r] = 0;
    end
    beats_seen = 0;
    k = pass_word[number] + 1;
    while (k < CASE_WORDS && case_words[k][7:0] != TAG_PASS && case_words[k][7:0] != TAG_END) begin
      word = case_words[k];
      case (word[7:0])
        TAG_LANE: begin
          lane_record_t record;
          int lane;
          lane = int'(word[8]);
          record.wait_other = word[31:16];
          record.wait_beats = word[63:32];
          record.id = word[95:64];
          record.data = word[223:96];
          if (lane_tail[lane] < RECORDS_MOST) begin
            lane_records[lane][lane_tail[lane]] = record;
            lane_tail[lane]++;
          end
        end
        TAG_BEAT: begin
          beat_t beat;
          beat.end_beat = word[11];
          beat.place = word[15:12];
          beat.record = word[31:16];
          beat.address_a = word[71:32];
          beat.address_b = word[111:72];
          beat.address_c = word[151:112];
          beat.tile = word[47:32];
          if (expected_tail[word[10:8]] < BEATS_MOST) begin
            expected_beats[word[10:8]][expected_tail[word[10:8]]] = beat;
            expected_tail[word[10:8]]++;
          end else begin
            fail("too many expected beats for one rasterizer");
          end
        end
        TAG_IMAGE: begin
          image_entry_t entry;
          entry.address = word[47:8];
          entry.data = word[175:48];
          entry.slice = int'(word[183:176]);
          entry.chunk = int'(word[191:184]);
          image.push_back(entry);
        end
        TAG_REGISTER: begin
          register_check_t check;
          check.op = int'(word[11:8]);
          check.offset = word[27:16];
          check.value = word[63:32];
          register_checks.push_back(check);
        end
        default: fail($sformatf("unknown case word %h", word));
      endcase
      k++;
    end
    $display("[%0t] pass %0d: %s, %0d + %0d records, %0d beats expected", $time, number,
             pass_render ? "render" : "binning", lane_left(0), lane_left(1),
             beats_left());
  endtask

  task automatic serve_pass_configure();
    foreach (register_checks[k]) begin
      if (register_checks[k].op == OP_WRITE)
        reg_write(register_checks[k].offset, register_checks[k].value);
    end
  endtask

  task automatic serve_pass_start();
    logic [31:0] status;
    clear_traffic();
    if (!pass_render) begin
      l2_written.delete();
      l2_writer.delete();
    end
    reg_write(REG_CTRL, pass_render ? (CTRL_START | CTRL_RENDER) : CTRL_START);
    lane_enable = 1;
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[1] !== pass_render || status[3] !== 1'b0 || status[2] !== 1'b0)
      fail($sformatf("STATUS %h after START: expected ACTIVE, KIND %0d, no END_REQUESTED, no DONE", status,
                     pass_render));
  endtask

  task automatic serve_pass_wait_fed(int limit);
    int waited;
    waited = 0;
    while ((lane_left(0) > 0 || lane_left(1) > 0) && waited < limit) begin
      @(posedge gpu_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("lanes not drained after %0d cycles: %0d and %0d records left", limit, lane_left(0),
                     lane_left(1)));
  endtask


  task automatic serve_pass_wait_done(int limit_fabric);
    logic [31:0] status;
    int polls;
    longint started;
    started = longint'(fabric_cycle);
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      polls++;
      if (status[3]) begin
        if (status[0])
          fail($sformatf("STATUS %h: DONE with ACTIVE", status));
        if (beats_left() != 0)
          fail($sformatf("DONE with %0d beats still expected", beats_left()));
        if (writes_open[0] != 0 || writes_open[1] != 0)
          fail($sformatf("DONE with %0d and %0d writes without B", writes_open[0], writes_open[1]));
        break;
      end
      if (longint'(fabric_cycle) - started > longint'(limit_fabric)) begin
        fail($sformatf("pass %0d not DONE after %0d fabric cycles, STATUS %h, %0d beats left", pass_number,
                       limit_fabric, status, beats_left()));
        for (int k = 0; k < 6; k++) begin
          if (expected_size(k) > 0)
            $display("  tri%0d: %0d beats left, next %s", k, expected_size(k), beat_text(expected_front(k)));
        end
        break;
      end
    end
    lane_enable = 0;
    start_issued = 0;
  endtask

  // Find the block of each chunk among POOL_BASE to POOL_BASE + CHUNKS - 1
  // from where its positions landed.
  task automatic learn_blocks();
    logic [31:0] pool_base;
    logic [31:0] chunks;
    int block_of [256];
    bit chunk_seen [256];
    int owner [256];
    block_map.delete();
    reg_read(REG_POOL_BASE, pool_base);
    reg_read(REG_CHUNKS, chunks);
    for (int c = 0; c < 256; c++) begin
      block_of[c] = -1;
      chunk_seen[c] = 0;
      owner[c] = -1;
    end
    foreach (image[k]) begin
      int c;
      c = image[k].chunk;
      chunk_seen[c] = 1;
      for (int n = 0; n < int'(chunks) && n < 256 && block_of[c] < 0; n++) begin
        logic [39:0] address;
        address = {pool_base[27:0] + 28'(n), image[k].address[11:0]};
        if (l2_written.exists(address[39:5]) && l2_position(address) == image[k].data)
          block_of[c] = n;
      end
    end

    // every chunk in a block of its own
    for (int c = 0; c < 256; c++) begin
      if (chunk_seen[c] && block_of[c] < 0) begin
        fail($sformatf("chunk %h: none of its positions is in the %0d blocks from %h", c, chunks, pool_base));
      end else if (chunk_seen[c] && owner[block_of[c]] >= 0) begin
        fail($sformatf("chunks %h and %h both in block %h", owner[block_of[c]], c, pool_base[27:0] + 28'(block_of[c])));
      end else if (chunk_seen[c]) begin
        owner[block_of[c]] = c;
      end
    end
    foreach (image[k]) begin
      if (block_of[image[k].chunk] >= 0)
        block_map[image[k].address[39:12]] = pool_base[27:0] + 28'(block_of[image[k].chunk]);
    end
  endtask

  task automatic serve_pass_check();
    logic [31:0] value;
    int any_error;
    int slice_error [6];
    int missing;
    int extra;
    int written_bytes;
    int expected_bytes;

    for (int k = 0; k < 6; k++) begin
      if (expected_size(k) > 0)
        fail($sformatf("tri%0d: %0d beats never came, next %s", k, expected_size(k), beat_text(expected_front(k))));
    end

    // image of a binning pass
    if (!pass_render) begin
      learn_blocks();
      missing = 0;
      foreach (image[k]) begin
        logic [127:0] stored;
        logic [31:0] strobe;
        logic [39:0] address;
        address = mapped(image[k].address);
        stored = l2_position(address);
        strobe = l2_written.exists(address[39:5]) ? l2_written[address[39:5]] : 32'h0;
        if (address[4])
          strobe = strobe >> 16;
        if (stored !== image[k].data || strobe[15:0] !== 16'hFFFF) begin
          missing++;
          if (missing <= 5) begin
            fail($sformatf("L2 %h: expected %h, holds %h, written bytes %h", address, image[k].data,
                           stored, strobe[15:0]));
            foreach (l2_written[beat]) begin
              if (l2_data[beat][127:0] == image[k].data)
                $display("  expected position found at %h", {beat, 5'h00});
              if (l2_data[beat][255:128] == image[k].data)
                $display("  expected position found at %h", {beat, 5'h10});
            end
          end
        end
      end
      foreach (image[k]) begin
        int writer;
        logic [39:0] address;
        address = mapped(image[k].address);
        writer = l2_writer.exists(address[39:4]) ? l2_writer[address[39:4]] : -1;
        if (writer != image[k].slice) begin
          missing++;
          if (missing <= 5)
            fail($sformatf("L2 %h written by slice %0d, its line belongs to slice %0d", address, writer,
                           image[k].slice));
        end
      end
      written_bytes = 0;
      foreach (l2_written[beat])
        written_bytes += $countones(l2_written[beat]);
      expected_bytes = 16 * image.size();
      extra = written_bytes - expected_bytes;
      if (missing > 0 || extra != 0)
        fail($sformatf("L2 image: %0d positions wrong or missing, %0d bytes written, %0d expected", missing,
                       written_bytes, expected_bytes));
      else
        $display("[%0t] L2 image: %0d positions as expected", $time, image.size());
    end

    // counters the model decides
    any_error = 0;
    foreach (register_checks[k]) begin
      if (register_checks[k].op == OP_EQUAL) begin
        reg_expect(register_checks[k].offset, 32'hFFFFFFFF, register_checks[k].value,
                   $sformatf("pass %0d register", pass_number));
        if (register_checks[k].value != 0 && register_checks[k].offset != REG_CHUNKS
            && register_checks[k].offset[7:0] != SLICE_TRIANGLES[7:0]
            && !(register_checks[k].offset >= 12'h100 && register_checks[k].offset[7:0] == SLICE_LINE_READS[7:0])
            && !(register_checks[k].offset >= 12'h100 && register_checks[k].offset[7:0] == SLICE_LINE_WRITES[7:0]))
          any_error = 1;

        // compare line writes seen at the L2 port as well
        if (register_checks[k].offset >= 12'h100 && register_checks[k].offset[7:0] == SLICE_LINE_WRITES[7:0]
            && line_writes[int'(register_checks[k].offset[11:8]) - 1] != int'(register_checks[k].value))
          fail($sformatf("pass %0d: slice %0d wrote %0d lines to L2, expected %0d", pass_number,
                         int'(register_checks[k].offset[11:8]) - 1,
                         line_writes[int'(register_checks[k].offset[11:8]) - 1], register_checks[k].value));
      end else if (register_checks[k].op == OP_NONZERO) begin
        reg_read(register_checks[k].offset, value);
        if (value == 0)
          fail($sformatf("pass %0d register %h: expected nonzero", pass_number, register_checks[k].offset));
        else
          $display("[%0t] register %h = %0d", $time, register_checks[k].offset, value);
      end
    end

    // counters of L2 traffic
    for (int k = 0; k < 6; k++) begin
      logic [11:0] window;
      window = 12'(256 * (k + 1));
      reg_expect(window + SLICE_LINE_READS, 32'hFFFFFFFF, line_reads[k], $sformatf("slice %0d LINE_READS", k));
      reg_expect(window + SLICE_LINE_WRITES, 32'hFFFFFFFF, line_writes[k], $sformatf("slice %0d LINE_WRITES", k));
      reg_expect(window + SLICE_AXI_ERRORS, 32'hFFFFFFFF, axi_errors[k] > 65535 ? 65535 : axi_errors[k],
                 $sformatf("slice %0d AXI_ERRORS", k));
      slice_error[k] = axi_errors[k];
      if (axi_errors[k] > 0)
        any_error = 1;
    end

    // error and drained flags
    foreach (register_checks[k]) begin
      if (register_checks[k].op == OP_EQUAL && register_checks[k].offset >= 12'h100 && register_checks[k].value != 0
          && (register_checks[k].offset[7:0] == SLICE_REMAP_MISSES[7:0]
              || register_checks[k].offset[7:0] == SLICE_TILE_ERRORS[7:0]))
        slice_error[int'(register_checks[k].offset[11:8]) - 1] += 1;
    end
    for (int k = 0; k < 6; k++) begin
      reg_read(12'(256 * (k + 1)) + SLICE_STATUS, value);
      if (value[0] !== 1'b1)
        fail($sformatf("slice %0d SLICE_STATUS %h: not DRAINED after DONE", k, value));
      if (axi_errors[k] > 0 && value[1] !== 1'b1)
        fail($sformatf("slice %0d SLICE_STATUS %h: no ERROR after AXI errors", k, value));
      if (slice_error[k] == 0 && value[1] !== 1'b0)
        fail($sformatf("slice %0d SLICE_STATUS %h: ERROR without an error count", k, value));
    end
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0 || value[3] !== 1'b1 || value[13:8] !== 6'h3F)
      fail($sformatf("STATUS %h after the pass: expected DONE, not ACTIVE, every slice drained", value));
    if ((axi_errors[0] + axi_errors[1] + axi_errors[2] + axi_errors[3] + axi_errors[4] + axi_errors[5]) > 0
        && value[4] !== 1'b1)
      fail($sformatf("STATUS %h: ERROR not set after AXI errors", value));
    if (any_error != 0)
      errors_since_reset = 1;
    if (!errors_since_reset && value[4] !== 1'b0)
      fail($sformatf("STATUS %h: ERROR set with no error counted since reset", value));
    $display("[%0t] pass %0d checked, triangles %0d %0d %0d %0d %0d %0d, reads %0d %0d %0d %0d %0d %0d", $time,
             pass_number, triangle_beats[0], triangle_beats[1], triangle_beats[2], triangle_beats[3],
             triangle_beats[4], triangle_beats[5], line_reads[0], line_reads[1], line_reads[2], line_reads[3],
             line_reads[4], line_reads[5]);
  endtask

  // Pass steps also run in one server process, for the same reason.
  localparam int STEP_LOAD = 1;
  localparam int STEP_CONFIGURE = 2;
  localparam int STEP_START = 3;
  localparam int STEP_WAIT_FED = 4;
  localparam int STEP_END = 5;
  localparam int STEP_WAIT_DONE = 6;
  localparam int STEP_CHECK = 7;
  localparam int STEP_RUN = 8;
  localparam int STEP_RESET_VALUES = 9;
  int step_code;
  int step_argument;
  string step_text;
  bit step_request;

  task automatic pass_step(int code, int argument = 0, string text = "");
    step_code = code;
    step_argument = argument;
    step_text = text;
    step_request = 1;
    wait (!step_request);
  endtask

  initial begin : pass_server
    step_request = 0;
    forever begin
      wait (step_request);
      case (step_code)
        STEP_LOAD: serve_pass_load(step_argument);
        STEP_CONFIGURE: serve_pass_configure();
        STEP_START: serve_pass_start();
        STEP_WAIT_FED: serve_pass_wait_fed(step_argument);
        STEP_END: reg_write(REG_CTRL, CTRL_END);
        STEP_WAIT_DONE: serve_pass_wait_done(step_argument);
        STEP_CHECK: serve_pass_check();
        STEP_RUN: begin
          serve_pass_load(step_argument);
          serve_pass_configure();
          serve_pass_start();
          serve_pass_wait_fed(40000);
          reg_write(REG_CTRL, CTRL_END);
          serve_pass_wait_done(20000);
          serve_pass_check();
        end
        STEP_RESET_VALUES: serve_check_reset_values(step_text);
        default: fail($sformatf("unknown pass step %0d", step_code));
      endcase
      step_request = 0;
    end
  end

  task automatic pass_load(int number);
    pass_step(STEP_LOAD, number);
  endtask

  task automatic pass_configure();
    pass_step(STEP_CONFIGURE);
  endtask

  task automatic pass_start();
    pass_step(STEP_START);
  endtask

  task automatic pass_wait_fed(int limit);
    pass_step(STEP_WAIT_FED, limit);
  endtask

  task automatic pass_request_end();
    pass_step(STEP_END);
  endtask

  task automatic pass_wait_done(int limit);
    pass_step(STEP_WAIT_DONE, limit);
  endtask

  task automatic pass_check();
    pass_step(STEP_CHECK);
  endtask

  // Run one pass from its case words with the current knobs.
  task automatic run_pass(int number);
    pass_step(STEP_RUN, number);
  endtask

  task automatic check_reset_values(string when);
    pass_step(STEP_RESET_VALUES, 0, when);
  endtask

  task automatic flush_after_reset();
    lane_enable = 0;
    start_issued = 0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_head[lane] = 0;
      lane_tail[lane] = 0;
    end
    for (int k = 0; k < 6; k++) begin
      expected_head[k] = 0;
      expected_tail[k] = 0;
    end
    errors_since_reset = 0;
  endtask

  // ------------------------------------------------------------------
  // resets
  // leave test mode and reset both domains before the next test of a run
  task automatic fresh_start();
    scan_mode = 0;
    both_resets(40.0);
    flush_after_reset();
    wait_fabric(4);
    $display("[%0t] both resets before the next test", $time);
  endtask

  task automatic both_resets(real length_ns);
    gpu_rst_n = 0;
    fabric_rst_n = 0;
    #(length_ns);
    gpu_rst_n = 1;
    fabric_rst_n = 1;
  endtask

  task automatic gpu_reset(real length_ns);
    gpu_rst_n = 0;
    #(length_ns);
    gpu_rst_n = 1;
  endtask

  task automatic fabric_reset(real length_ns);
    fabric_rst_n = 0;
    #(length_ns);
    fabric_rst_n = 1;
  endtask

  task automatic serve_check_reset_values(string when);
    reg_expect(REG_CTRL, 32'hFFFFFFFF, 0, {"CTRL ", when});
    reg_expect(REG_STATUS, 32'h0000001F, 0, {"STATUS ", when});
    reg_expect(REG_ID_WINDOW, 32'hFFFFFFFF, 0, {"ID_WINDOW ", when});
    reg_expect(REG_POOL_BASE, 32'hFFFFFFFF, 0, {"POOL_BASE ", when});
    reg_expect(REG_CHUNKS, 32'hFFFFFFFF, 0, {"CHUNKS ", when});
    reg_expect(REG_ID_ERRORS, 32'hFFFFFFFF, 0, {"ID_ERRORS ", when});
    reg_expect(REG_LANE_ERRORS, 32'hFFFFFFFF, 0, {"LANE_ERRORS ", when});
    for (int k = 0; k < 6; k++) begin
      logic [11:0] window;
      window = 12'(256 * (k + 1));
      reg_expect(window + SLICE_STATUS, 32'h00000002, 0, $sformatf("slice %0d SLICE_STATUS %s", k, when));
      for (int offset = 4; offset <= 'h24; offset += 4)
        reg_expect(window + 12'(offset), 32'hFFFFFFFF, 0, $sformatf("slice %0d register %h %s", k, offset, when));
    end
  endtask

  `include "tb/bfe_tb_tests.svh"

  // ------------------------------------------------------------------
  // main sequence
  longint watchdog_ns;

  initial begin
    gpu_rst_n = 0;
    fabric_rst_n = 0;
    errors_since_reset = 0;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("l2_latency=%d", latency_override));
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    void'($urandom(seed));
    $display("test %s, case %s, seed %0d, gpu_clk period %0.3f ns", test_name, case_name, seed, gpu_period);

    // Hold both resets for exactly the minimum length from the random start.
    #40.0;
    gpu_rst_n = 1;
    fabric_rst_n = 1;
    checks_on = 1;
    if (test_name == "reset_status" || test_name == "reset_both")
      status_after_power_up();
    else
      wait_fabric(4);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "render": test_render();
      "thrash": test_thrash();
      "binning": test_binning();
      "ahb": test_ahb();
      "reset_gpu": test_reset_gpu();
      "reset_fabric": begin
        test_reset_fabric();
        fresh_start();
        test_reset_fabric_cut();
      end
      "reset_both": begin
        test_reset_both();
        fresh_start();
        test_reset_status();
      end
      "pass_end": begin
        test_pass_end();
        fresh_start();
        test_done_after_beats();
      end
      "done_after_beats": test_done_after_beats();
      "reset_status": test_reset_status();
      "reset_fabric_cut": test_reset_fabric_cut();
      default: fail({"unknown test ", test_name});
    endcase

    wait_gpu(20);
    if (errors == 0) begin
      $display("test %s finished with no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s finished with %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    watchdog_ns = 40000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(real'(watchdog_ns));
    $display("watchdog: no verdict after %0d ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
