// L2 port model
module bfe_tb_l2 #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,

  input  logic         awvalid,
  output logic         awready,
  input  logic [7:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [7:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [7:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [7:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import bfe_tb_pkg::*;

  typedef struct {
    logic [7:0] id;
    logic [39:0] address;
    longint due;
  } request_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] strobe;
    logic last;
  } write_beat_t;

  request_t reads[$];
  request_t writes[$];
  request_t responses[$];
  write_beat_t write_beats[$];

  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;
  logic [7:0] bid_q;
  logic [1:0] bresp_q;
  logic [7:0] rid_q;
  logic [255:0] rdata_q;
  logic [1:0] rresp_q;
  logic rlast_q;

  // writes of each slice on the port since gpu_rst_n, for the ID order
  int write_number [3];

  request_t burst;
  logic burst_active;
  int burst_beat;
  logic finishing;

  // previous cycle, for the stability checks
  logic aw_waiting;
  logic w_waiting;
  logic ar_waiting;
  logic [7:0] awid_last;
  logic [39:0] awaddr_last;
  logic [255:0] wdata_last;
  logic [31:0] wstrb_last;
  logic [7:0] arid_last;
  logic [39:0] araddr_last;

  // Drive the port 0.3 ns after each edge, so that the testbench sees a
  // valid that follows a ready within the cycle.
  logic awready_late;
  logic wready_late;
  logic arready_late;
  logic bvalid_late;
  logic rvalid_late;

  always @(posedge clk) begin
    #0.3;
    awready_late = awready_q;
    wready_late = wready_q;
    arready_late = arready_q;
    bvalid_late = bvalid_q;
    rvalid_late = rvalid_q;
    bid = bid_q;
    bresp = bresp_q;
    rid = rid_q;
    rdata = rdata_q;
    rresp = rresp_q;
    rlast = rlast_q;
  end

  // close every channel while the domain is in reset
  assign awready = awready_late & rst_n;
  assign wready = wready_late & rst_n;
  assign arready = arready_late & rst_n;
  assign bvalid = bvalid_late & rst_n;
  assign rvalid = rvalid_late & rst_n;

  function automatic int slice_of(logic [7:0] id);
    return 3 * PORT + int'(id[7:6]);
  endfunction

  function automatic bit older_with_id(ref request_t list[$], int position);
    for (int k = 0; k < position; k++) begin
      if (list[k].id == list[position].id)
        return 1;
    end
    return 0;
  endfunction

  initial begin
    awready_late = 0;
    wready_late = 0;
    arready_late = 0;
    bvalid_late = 0;
    rvalid_late = 0;
    bid = 0;
    bresp = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    awready_q = 0;
    wready_q = 0;
    arready_q = 0;
    bvalid_q = 0;
    rvalid_q = 0;
    bid_q = 0;
    bresp_q = 0;
    rid_q = 0;
    rdata_q = 0;
    rresp_q = 0;
    rlast_q = 0;
    burst_active = 0;
    burst_beat = 0;
    aw_waiting = 0;
    w_waiting = 0;
    ar_waiting = 0;
    for (int s = 0; s < 3; s++)
      write_number[s] = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // drop every outstanding transaction
      reads.delete();
      writes.delete();
      responses.delete();
      write_beats.delete();
      burst_active <= 0;
      awready_q <= 0;
      wready_q <= 0;
      arready_q <= 0;
      bvalid_q <= 0;
      rvalid_q <= 0;
      aw_waiting <= 0;
      w_waiting <= 0;
      ar_waiting <= 0;
      writes_open[PORT] = 0;
      reads_open[PORT] = 0;
      for (int s = 0; s < 3; s++)
        write_number[s] = 0;
    end else begin
      // check held requests
      if (aw_waiting && (!awvalid || awid != awid_last || awaddr != awaddr_last))
        fail($sformatf("l2_%0d: write address changed before awready", PORT));
      if (w_waiting && (!wvalid || wdata != wdata_last || wstrb != wstrb_last))
        fail($sformatf("l2_%0d: write data changed before wready", PORT));
      if (ar_waiting && (!arvalid || arid != arid_last || araddr != araddr_last))
        fail($sformatf("l2_%0d: read address changed before arready", PORT));
      aw_waiting <= awvalid && !awready;
      w_waiting <= wvalid && !wready;
      ar_waiting <= arvalid && !arready;
      awid_last <= awid;
      awaddr_last <= awaddr;
      wdata_last <= wdata;
      wstrb_last <= wstrb;
      arid_last <= arid;
      araddr_last <= araddr;

      // take a read address
      if (arvalid && arready) begin
        request_t request;
        if (arlen != 8'd1 || arsize != 3'd5 || arburst != 2'd1 || araddr[5:0] != 0)
          fail($sformatf("l2_%0d: read burst len %0d size %0d burst %0d address %h", PORT, arlen, arsize, arburst, araddr));
        if (arid[7:6] == 2'd3 || arid[5:0] > 6'd31)
          fail($sformatf("l2_%0d: read ID %h", PORT, arid));
        request.id = arid;
        request.address = araddr;
        if (latency_override > 0)
          request.due = longint'(cycle) + longint'(latency_override);
        else
          request.due = longint'(cycle) + longint'(random_range(read_latency_min, read_latency_max));
        reads.push_back(request);
        reads_open[PORT]++;
        line_reads[slice_of(arid)]++;
      end

      // take a write address
      if (awvalid && awready) begin
        request_t request;
        if (awlen != 8'd1 || awsize != 3'd5 || awburst != 2'd1 || awaddr[5:0] != 0)
          fail($sformatf("l2_%0d: write burst len %0d size %0d burst %0d address %h", PORT, awlen, awsize, awburst, awaddr));
        if (awid[7:6] == 2'd3 || awid[5:0] < 6'd32)
          fail($sformatf("l2_%0d: write ID %h", PORT, awid));

        // check that write n of a slice carries ID 32 + (n mod 32)
        if (awid[7:6] != 2'd3) begin
          if (awid[5:0] != 6'(32 + write_number[awid[7:6]] % 32))
            fail($sformatf("l2_%0d: write %0d of slice %0d since gpu_rst_n has ID %0d, expected %0d", PORT,
                           write_number[awid[7:6]], slice_of(awid), awid[5:0], 32 + write_number[awid[7:6]] % 32));
          write_number[awid[7:6]]++;
        end
        request.id = awid;
        request.address = awaddr;
        request.due = 0;
        writes.push_back(request);
        writes_open[PORT]++;
        line_writes[slice_of(awid)]++;
      end

      // take write data
      if (wvalid && wready) begin
        write_beat_t beat;
        for (int k = 0; k < 2; k++) begin
          if (wstrb[16 * k +: 16] != 16'h0000 && wstrb[16 * k +: 16] != 16'hFFFF)
            fail($sformatf("l2_%0d: strobes %h cover part of a position", PORT, wstrb));
        end
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        write_beats.push_back(beat);
      end

      // match write data to addresses in order
      while (writes.size() > 0 && write_beats.size() >= 2) begin
        request_t request;
        request = writes.pop_front();
        for (int b = 0; b < 2; b++) begin
          write_beat_t beat;
          beat = write_beats.pop_front();
          if (beat.last != (b == 1))
            fail($sformatf("l2_%0d: wlast %0d on beat %0d", PORT, beat.last, b));
          l2_write(request.address[39:5] + 35'(b), beat.data, beat.strobe);
          for (int half = 0; half < 2; half++) begin
            if (beat.strobe[16 * half +: 16] != 0)
              l2_writer[{request.address[39:5] + 35'(b), 1'(half)}] = slice_of(request.id);
          end
        end
        request.due = longint'(cycle) + longint'(random_range(write_latency_min, write_latency_max));
        responses.push_back(request);
      end

      // write response
      if (bvalid && bready) begin
        bvalid_q <= 0;
        writes_open[PORT]--;
        if (bresp_q != 2'b00)
          axi_errors[slice_of(bid_q)]++;
      end
      if ((!bvalid_q || bready) && hold_responses[PORT] == 0) begin
        int pick;
        pick = -1;
        for (int k = 0; k < responses.size(); k++) begin
          if (responses[k].due <= longint'(cycle) && !older_with_id(responses, k) && (pick < 0 || chance(50)))
            pick = k;
        end
        if (pick >= 0) begin
          bvalid_q <= 1;
          bid_q <= responses[pick].id;
          bresp_q <= error_response(responses[pick].address, write_error_percent, 7);
          responses.delete(pick);
        end
      end

      // read data, one whole burst at a time
      finishing = rvalid && rready && rlast_q;
      if (rvalid && rready) begin
        rvalid_q <= 0;
        // count the two positions of an L2 beat, as the slice does
        if (rresp_q != 2'b00)
          axi_errors[slice_of(rid_q)] += 2;
        if (rlast_q) begin
          burst_active <= 0;
          reads_open[PORT]--;
        end
      end
      if ((!rvalid_q || rready) && hold_responses[PORT] == 0) begin
        if (burst_active && !finishing) begin
          if (burst_beat < 2 && !chance(r_gap_percent)) begin
            burst_beat <= burst_beat + 1;
            rvalid_q <= 1;
            rid_q <= burst.id;
            rdata_q <= l2_read(burst.address[39:5] + 35'(burst_beat));
            rresp_q <= burst_beat == 1 ? error_response(burst.address, read_error_percent, 3) : 2'b00;
            rlast_q <= burst_beat == 1;
          end
        end else begin
          int pick;
          pick = -1;
          for (int k = 0; k < reads.size(); k++) begin
            if (reads[k].due <= longint'(cycle) && !older_with_id(reads, k) && (pick < 0 || chance(40)))
              pick = k;
          end
          if (pick >= 0) begin
            burst = reads[pick];
            reads.delete(pick);
            burst_active <= 1;
            burst_beat <= 1;
            rvalid_q <= 1;
            rid_q <= burst.id;
            rdata_q <= l2_read(burst.address[39:5]);
            rresp_q <= 2'b00;
            rlast_q <= 0;
          end
        end
      end

      // random readies
      arready_q <= hold_responses[PORT] < 2 && chance(ar_ready_percent);
      awready_q <= hold_responses[PORT] < 2 && chance(aw_ready_percent);
      wready_q <= hold_responses[PORT] < 2 && chance(w_ready_percent);
    end
  end

endmodule
