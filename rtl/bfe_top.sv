// Binning front end top level
module bfe_top (
  // clocks and resets
  input  logic         gpu_clk,
  input  logic         gpu_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // vertex lanes
  input  logic         vtx0_valid,
  output logic         vtx0_ready,
  input  logic [31:0]  vtx0_id,
  input  logic [127:0] vtx0_pos,
  input  logic         vtx1_valid,
  output logic         vtx1_ready,
  input  logic [31:0]  vtx1_id,
  input  logic [127:0] vtx1_pos,

  // triangle outputs
  output logic         tri0_valid,
  input  logic         tri0_ready,
  output logic         tri0_end,
  output logic [383:0] tri0_data,
  output logic         tri1_valid,
  input  logic         tri1_ready,
  output logic         tri1_end,
  output logic [383:0] tri1_data,
  output logic         tri2_valid,
  input  logic         tri2_ready,
  output logic         tri2_end,
  output logic [383:0] tri2_data,
  output logic         tri3_valid,
  input  logic         tri3_ready,
  output logic         tri3_end,
  output logic [383:0] tri3_data,
  output logic         tri4_valid,
  input  logic         tri4_ready,
  output logic         tri4_end,
  output logic [383:0] tri4_data,
  output logic         tri5_valid,
  input  logic         tri5_ready,
  output logic         tri5_end,
  output logic [383:0] tri5_data,

  // L2 port 0
  output logic         l2_0_awvalid,
  input  logic         l2_0_awready,
  output logic [7:0]   l2_0_awid,
  output logic [39:0]  l2_0_awaddr,
  output logic [7:0]   l2_0_awlen,
  output logic [2:0]   l2_0_awsize,
  output logic [1:0]   l2_0_awburst,
  output logic         l2_0_wvalid,
  input  logic         l2_0_wready,
  output logic [255:0] l2_0_wdata,
  output logic [31:0]  l2_0_wstrb,
  output logic         l2_0_wlast,
  input  logic         l2_0_bvalid,
  output logic         l2_0_bready,
  input  logic [7:0]   l2_0_bid,
  input  logic [1:0]   l2_0_bresp,
  output logic         l2_0_arvalid,
  input  logic         l2_0_arready,
  output logic [7:0]   l2_0_arid,
  output logic [39:0]  l2_0_araddr,
  output logic [7:0]   l2_0_arlen,
  output logic [2:0]   l2_0_arsize,
  output logic [1:0]   l2_0_arburst,
  input  logic         l2_0_rvalid,
  output logic         l2_0_rready,
  input  logic [7:0]   l2_0_rid,
  input  logic [255:0] l2_0_rdata,
  input  logic [1:0]   l2_0_rresp,
  input  logic         l2_0_rlast,

  // L2 port 1
  output logic         l2_1_awvalid,
  input  logic         l2_1_awready,
  output logic [7:0]   l2_1_awid,
  output logic [39:0]  l2_1_awaddr,
  output logic [7:0]   l2_1_awlen,
  output logic [2:0]   l2_1_awsize,
  output logic [1:0]   l2_1_awburst,
  output logic         l2_1_wvalid,
  input  logic         l2_1_wready,
  output logic [255:0] l2_1_wdata,
  output logic [31:0]  l2_1_wstrb,
  output logic         l2_1_wlast,
  input  logic         l2_1_bvalid,
  output logic         l2_1_bready,
  input  logic [7:0]   l2_1_bid,
  input  logic [1:0]   l2_1_bresp,
  output logic         l2_1_arvalid,
  input  logic         l2_1_arready,
  output logic [7:0]   l2_1_arid,
  output logic [39:0]  l2_1_araddr,
  output logic [7:0]   l2_1_arlen,
  output logic [2:0]   l2_1_arsize,
  output logic [1:0]   l2_1_arburst,
  input  logic         l2_1_rvalid,
  output logic         l2_1_rready,
  input  logic [7:0]   l2_1_rid,
  input  logic [255:0] l2_1_rdata,
  input  logic [1:0]   l2_1_rresp,
  input  logic         l2_1_rlast,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic                gpu_port_rst_n;
  logic                gpu_logic_rst_n;
  logic [5:0]          slice_rst_n;
  logic                fabric_logic_rst_n;
  logic                gpu_rst_fabric_n;
  logic                fabric_rst_gpu_n;

  // vertex lanes behind the port gate
  logic                vtx0_valid_gated;
  logic                vtx1_valid_gated;
  logic                vtx0_ready_internal;
  logic                vtx1_ready_internal;

  // pass control and status
  logic                start_request;
  logic                end_request;
  logic                kind_request;
  logic [15:0]         id_window;
  logic [27:0]         pool_base;
  logic                pass_active;
  logic                pass_kind;
  logic                end_requested;
  logic                pass_done;
  logic                pass_failed;
  logic [5:0]          drained;
  logic [8:0]          chunk_count;
  logic [15:0]         id_errors;
  logic [15:0]         lane_errors;

  // slice links
  logic [5:0][1:0]     lane_valid;
  logic [1:0]          lane0_kind;
  logic [31:0]         lane0_id;
  logic [127:0]        lane0_data;
  logic [1:0]          lane1_kind;
  logic [31:0]         lane1_id;
  logic [127:0]        lane1_data;
  logic [5:0]          lane_credit;
  logic                pass_start;
  logic [5:0]          pass_drained;
  logic [5:0]          slice_drained;
  logic [5:0]          pass_error;

  // slice register windows
  logic [5:0]          cfg_sel;
  logic                cfg_write;
  logic [5:0]          cfg_addr;
  logic [31:0]         cfg_wdata;
  logic [5:0][31:0]    cfg_rdata;
  logic [5:0][31:0]    window_rdata;

  // slice AXI masters
  logic [5:0]          axi_awvalid;
  logic [5:0]          axi_awready;
  logic [5:0][5:0]     axi_awid;
  logic [5:0][39:0]    axi_awaddr;
  logic [5:0]          axi_wvalid;
  logic [5:0]          axi_wready;
  logic [5:0][127:0]   axi_wdata;
  logic [5:0][15:0]    axi_wstrb;
  logic [5:0]          axi_wlast;
  logic [5:0]          axi_bvalid;
  logic [5:0]          axi_bready;
  logic [5:0][5:0]     axi_bid;
  logic [5:0][1:0]     axi_bresp;
  logic [5:0]          axi_arvalid;
  logic [5:0]          axi_arready;
  logic [5:0][5:0]     axi_arid;
  logic [5:0][39:0]    axi_araddr;
  logic [5:0]          axi_rvalid;
  logic [5:0]          axi_rready;
  logic [5:0][5:0]     axi_rid;
  logic [5:0][127:0]   axi_rdata;
  logic [5:0][1:0]     axi_rresp;
  logic [5:0]          axi_rlast;

  // slice triangle outputs
  logic [5:0]          tri_valid;
  logic [5:0]          tri_ready;
  logic [5:0]          tri_end;
  logic [5:0][383:0]   tri_data;
  logic [5:0]          tri_port_valid;
  logic [5:0]          tri_port_ready;
  logic [5:0]          tri_port_end;
  logic [5:0][383:0]   tri_port_data;

  // slice scan chains
  logic [5:0][7:0]     slice_scan_in;
  logic [5:0][7:0]     slice_scan_out;

  // L2 handshakes on the arbiter side of the port gate
  logic                l2_0_awvalid_internal;
  logic                l2_0_awready_gated;
  logic                l2_0_wvalid_internal;
  logic                l2_0_wready_gated;
  logic                l2_0_bvalid_gated;
  logic                l2_0_bready_internal;
  logic                l2_0_arvalid_internal;
  logic                l2_0_arready_gated;
  logic                l2_0_rvalid_gated;
  logic                l2_0_rready_internal;
  logic                l2_1_awvalid_internal;
  logic                l2_1_awready_gated;
  logic                l2_1_wvalid_internal;
  logic                l2_1_wready_gated;
  logic                l2_1_bvalid_gated;
  logic                l2_1_bready_internal;
  logic                l2_1_arvalid_internal;
  logic                l2_1_arready_gated;
  logic                l2_1_rvalid_gated;
  logic                l2_1_rready_internal;

  // reset synchronizers and pipeline
  bfe_reset_ctrl u_reset_ctrl (
    .gpu_clk            (gpu_clk),
    .gpu_rst_n          (gpu_rst_n),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .scan_mode          (scan_mode),
    .gpu_port_rst_n     (gpu_port_rst_n),
    .gpu_logic_rst_n    (gpu_logic_rst_n),
    .slice_rst_n        (slice_rst_n),
    .fabric_logic_rst_n (fabric_logic_rst_n),
    .gpu_rst_fabric_n   (gpu_rst_fabric_n),
    .fabric_rst_gpu_n   (fabric_rst_gpu_n)
  );

  // Gate every valid and ready of the gpu_clk ports with the asynchronously asserted reset, so
  // that no transfer completes from the moment gpu_rst_n falls. These gates are the only logic
  // between a register and a port.
  assign vtx0_valid_gated = vtx0_valid & gpu_port_rst_n;
  assign vtx1_valid_gated = vtx1_valid & gpu_port_rst_n;
  assign vtx0_ready       = vtx0_ready_internal & gpu_port_rst_n;
  assign vtx1_ready       = vtx1_ready_internal & gpu_port_rst_n;

  assign tri0_valid        = tri_port_valid[0] & gpu_port_rst_n;
  assign tri1_valid        = tri_port_valid[1] & gpu_port_rst_n;
  assign tri2_valid        = tri_port_valid[2] & gpu_port_rst_n;
  assign tri3_valid        = tri_port_valid[3] & gpu_port_rst_n;
  assign tri4_valid        = tri_port_valid[4] & gpu_port_rst_n;
  assign tri5_valid        = tri_port_valid[5] & gpu_port_rst_n;
  assign tri_port_ready[0] = tri0_ready & gpu_port_rst_n;
  assign tri_port_ready[1] = tri1_ready & gpu_port_rst_n;
  assign tri_port_ready[2] = tri2_ready & gpu_port_rst_n;
  assign tri_port_ready[3] = tri3_ready & gpu_port_rst_n;
  assign tri_port_ready[4] = tri4_ready & gpu_port_rst_n;
  assign tri_port_ready[5] = tri5_ready & gpu_port_rst_n;

  assign tri0_end  = tri_port_end[0];
  assign tri1_end  = tri_port_end[1];
  assign tri2_end  = tri_port_end[2];
  assign tri3_end  = tri_port_end[3];
  assign tri4_end  = tri_port_end[4];
  assign tri5_end  = tri_port_end[5];
  assign tri0_data = tri_port_data[0];
  assign tri1_data = tri_port_data[1];
  assign tri2_data = tri_port_data[2];
  assign tri3_data = tri_port_data[3];
  assign tri4_data = tri_port_data[4];
  assign tri5_data = tri_port_data[5];

  // east-edge triangle stage
  // A slice's triangle bus crosses up to 420 um of the die to its pins, more than a cycle leaves after
  // the rasterizer's budget. Each bus is registered next to its pins in a two-entry stage, whose
  // registered ready also takes tri_ready off the die-wide path. It adds one cycle of latency.
  for (genvar s = 0; s < 6; s++) begin : g_tri_stage
    bfe_bus_stage #(.WIDTH(384)) u_stage (
      .clk       (gpu_clk),
      .rst_n     (gpu_logic_rst_n),
      .scan_en   (scan_en),
      .in_valid  (tri_valid[s]),
      .in_ready  (tri_ready[s]),
      .in_flag   (tri_end[s]),
      .in_data   (tri_data[s]),
      .out_valid (tri_port_valid[s]),
      .out_ready (tri_port_ready[s]),
      .out_flag  (tri_port_end[s]),
      .out_data  (tri_port_data[s])
    );
  end

  // A slice counts as drained only while its east-edge stage holds no beat either, so that the
  // pass ends after its last beat has been taken at the pins. The stage is a queue: it holds a
  // beat exactly when its output valid is high.
  assign slice_drained = pass_drained & ~tri_port_valid;

  // the window's DRAINED bit waits for the east-edge stage as well
  always_comb begin
    window_rdata = cfg_rdata;
    for (int s = 0; s < 6; s++)
      if (cfg_addr == 6'd0)
        window_rdata[s][0] = cfg_rdata[s][0] & ~tri_port_valid[s];
  end

  assign l2_0_awvalid       = l2_0_awvalid_internal & gpu_port_rst_n;
  assign l2_0_awready_gated = l2_0_awready & gpu_port_rst_n;
  assign l2_0_wvalid        = l2_0_wvalid_internal & gpu_port_rst_n;
  assign l2_0_wready_gated  = l2_0_wready & gpu_port_rst_n;
  assign l2_0_bvalid_gated  = l2_0_bvalid & gpu_port_rst_n;
  assign l2_0_bready        = l2_0_bready_internal & gpu_port_rst_n;
  assign l2_0_arvalid       = l2_0_arvalid_internal & gpu_port_rst_n;
  assign l2_0_arready_gated = l2_0_arready & gpu_port_rst_n;
  assign l2_0_rvalid_gated  = l2_0_rvalid & gpu_port_rst_n;
  assign l2_0_rready        = l2_0_rready_internal & gpu_port_rst_n;

  assign l2_1_awvalid       = l2_1_awvalid_internal & gpu_port_rst_n;
  assign l2_1_awready_gated = l2_1_awready & gpu_port_rst_n;
  assign l2_1_wvalid        = l2_1_wvalid_internal & gpu_port_rst_n;
  assign l2_1_wready_gated  = l2_1_wready & gpu_port_rst_n;
  assign l2_1_bvalid_gated  = l2_1_bvalid & gpu_port_rst_n;
  assign l2_1_bready        = l2_1_bready_internal & gpu_port_rst_n;
  assign l2_1_arvalid       = l2_1_arvalid_internal & gpu_port_rst_n;
  assign l2_1_arready_gated = l2_1_arready & gpu_port_rst_n;
  assign l2_1_rvalid_gated  = l2_1_rvalid & gpu_port_rst_n;
  assign l2_1_rready        = l2_1_rready_internal & gpu_port_rst_n;

  // scheduler
  bfe_scheduler u_scheduler (
    .clk           (gpu_clk),
    .rst_n         (gpu_logic_rst_n),
    .vtx0_valid    (vtx0_valid_gated),
    .vtx0_ready    (vtx0_ready_internal),
    .vtx0_id       (vtx0_id),
    .vtx0_pos      (vtx0_pos),
    .vtx1_valid    (vtx1_valid_gated),
    .vtx1_ready    (vtx1_ready_internal),
    .vtx1_id       (vtx1_id),
    .vtx1_pos      (vtx1_pos),
    .start_request (start_request),
    .end_request   (end_request),
    .kind_request  (kind_request),
    .id_window     (id_window),
    .pool_base     (pool_base),
    .pass_active   (pass_active),
    .pass_kind     (pass_kind),
    .end_requested (end_requested),
    .pass_done     (pass_done),
    .pass_failed   (pass_failed),
    .drained       (drained),
    .chunk_count   (chunk_count),
    .id_errors     (id_errors),
    .lane_errors   (lane_errors),
    .lane_valid    (lane_valid),
    .lane0_kind    (lane0_kind),
    .lane0_id      (lane0_id),
    .lane0_data    (lane0_data),
    .lane1_kind    (lane1_kind),
    .lane1_id      (lane1_id),
    .lane1_data    (lane1_data),
    .lane_credit   (lane_credit),
    .pass_start    (pass_start),
    .pass_drained  (slice_drained),
    .pass_error    (pass_error)
  );

  // registers
  bfe_ahb_regs u_ahb_regs (
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_logic_rst_n),
    .gpu_rst_fabric_n (gpu_rst_fabric_n),
    .gpu_clk          (gpu_clk),
    .gpu_rst_n        (gpu_logic_rst_n),
    .fabric_rst_gpu_n (fabric_rst_gpu_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .start_request    (start_request),
    .end_request      (end_request),
    .kind_request     (kind_request),
    .id_window        (id_window),
    .pool_base        (pool_base),
    .pass_active      (pass_active),
    .pass_kind        (pass_kind),
    .end_requested    (end_requested),
    .pass_done        (pass_done),
    .pass_failed      (pass_failed),
    .drained          (drained),
    .chunk_count      (chunk_count),
    .id_errors        (id_errors),
    .lane_errors      (lane_errors),
    .cfg_sel          (cfg_sel),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (window_rdata)
  );

  // L2 port 0, slices 0 to 2
  bfe_axi_arbiter u_arbiter0 (
    .clk           (gpu_clk),
    .rst_n         (gpu_logic_rst_n),
    .scan_en       (scan_en),
    .slice_awvalid (axi_awvalid[2:0]),
    .slice_awready (axi_awready[2:0]),
    .slice_awid    (axi_awid[2:0]),
    .slice_awaddr  (axi_awaddr[2:0]),
    .slice_wvalid  (axi_wvalid[2:0]),
    .slice_wready  (axi_wready[2:0]),
    .slice_wdata   (axi_wdata[2:0]),
    .slice_wstrb   (axi_wstrb[2:0]),
    .slice_wlast   (axi_wlast[2:0]),
    .slice_bvalid  (axi_bvalid[2:0]),
    .slice_bready  (axi_bready[2:0]),
    .slice_bid     (axi_bid[2:0]),
    .slice_bresp   (axi_bresp[2:0]),
    .slice_arvalid (axi_arvalid[2:0]),
    .slice_arready (axi_arready[2:0]),
    .slice_arid    (axi_arid[2:0]),
    .slice_araddr  (axi_araddr[2:0]),
    .slice_rvalid  (axi_rvalid[2:0]),
    .slice_rready  (axi_rready[2:0]),
    .slice_rid     (axi_rid[2:0]),
    .slice_rdata   (axi_rdata[2:0]),
    .slice_rresp   (axi_rresp[2:0]),
    .slice_rlast   (axi_rlast[2:0]),
    .l2_awvalid    (l2_0_awvalid_internal),
    .l2_awready    (l2_0_awready_gated),
    .l2_awid       (l2_0_awid),
    .l2_awaddr     (l2_0_awaddr),
    .l2_awlen      (l2_0_awlen),
    .l2_awsize     (l2_0_awsize),
    .l2_awburst    (l2_0_awburst),
    .l2_wvalid     (l2_0_wvalid_internal),
    .l2_wready     (l2_0_wready_gated),
    .l2_wdata      (l2_0_wdata),
    .l2_wstrb      (l2_0_wstrb),
    .l2_wlast      (l2_0_wlast),
    .l2_bvalid     (l2_0_bvalid_gated),
    .l2_bready     (l2_0_bready_internal),
    .l2_bid        (l2_0_bid),
    .l2_bresp      (l2_0_bresp),
    .l2_arvalid    (l2_0_arvalid_internal),
    .l2_arready    (l2_0_arready_gated),
    .l2_arid       (l2_0_arid),
    .l2_araddr     (l2_0_araddr),
    .l2_arlen      (l2_0_arlen),
    .l2_arsize     (l2_0_arsize),
    .l2_arburst    (l2_0_arburst),
    .l2_rvalid     (l2_0_rvalid_gated),
    .l2_rready     (l2_0_rready_internal),
    .l2_rid        (l2_0_rid),
    .l2_rdata      (l2_0_rdata),
    .l2_rresp      (l2_0_rresp),
    .l2_rlast      (l2_0_rlast)
  );

  // L2 port 1, slices 3 to 5
  bfe_axi_arbiter u_arbiter1 (
    .clk           (gpu_clk),
    .rst_n         (gpu_logic_rst_n),
    .scan_en       (scan_en),
    .slice_awvalid (axi_awvalid[5:3]),
    .slice_awready (axi_awready[5:3]),
    .slice_awid    (axi_awid[5:3]),
    .slice_awaddr  (axi_awaddr[5:3]),
    .slice_wvalid  (axi_wvalid[5:3]),
    .slice_wready  (axi_wready[5:3]),
    .slice_wdata   (axi_wdata[5:3]),
    .slice_wstrb   (axi_wstrb[5:3]),
    .slice_wlast   (axi_wlast[5:3]),
    .slice_bvalid  (axi_bvalid[5:3]),
    .slice_bready  (axi_bready[5:3]),
    .slice_bid     (axi_bid[5:3]),
    .slice_bresp   (axi_bresp[5:3]),
    .slice_arvalid (axi_arvalid[5:3]),
    .slice_arready (axi_arready[5:3]),
    .slice_arid    (axi_arid[5:3]),
    .slice_araddr  (axi_araddr[5:3]),
    .slice_rvalid  (axi_rvalid[5:3]),
    .slice_rready  (axi_rready[5:3]),
    .slice_rid     (axi_rid[5:3]),
    .slice_rdata   (axi_rdata[5:3]),
    .slice_rresp   (axi_rresp[5:3]),
    .slice_rlast   (axi_rlast[5:3]),
    .l2_awvalid    (l2_1_awvalid_internal),
    .l2_awready    (l2_1_awready_gated),
    .l2_awid       (l2_1_awid),
    .l2_awaddr     (l2_1_awaddr),
    .l2_awlen      (l2_1_awlen),
    .l2_awsize     (l2_1_awsize),
    .l2_awburst    (l2_1_awburst),
    .l2_wvalid     (l2_1_wvalid_internal),
    .l2_wready     (l2_1_wready_gated),
    .l2_wdata      (l2_1_wdata),
    .l2_wstrb      (l2_1_wstrb),
    .l2_wlast      (l2_1_wlast),
    .l2_bvalid     (l2_1_bvalid_gated),
    .l2_bready     (l2_1_bready_internal),
    .l2_bid        (l2_1_bid),
    .l2_bresp      (l2_1_bresp),
    .l2_arvalid    (l2_1_arvalid_internal),
    .l2_arready    (l2_1_arready_gated),
    .l2_arid       (l2_1_arid),
    .l2_araddr     (l2_1_araddr),
    .l2_arlen      (l2_1_arlen),
    .l2_arsize     (l2_1_arsize),
    .l2_arburst    (l2_1_arburst),
    .l2_rvalid     (l2_1_rvalid_gated),
    .l2_rready     (l2_1_rready_internal),
    .l2_rid        (l2_1_rid),
    .l2_rdata      (l2_1_rdata),
    .l2_rresp      (l2_1_rresp),
    .l2_rlast      (l2_1_rlast)
  );

  // Stitch top chain c through slice c/2, chains 4(c mod 2) to 4(c mod 2)+3 in series. The
  // top's own chains 12 to 15 are stitched after placement.
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int j = 0; j < 8; j++) begin
        if (j % 4 == 0)
          slice_scan_in[k][j] = scan_in[2*k + j/4];
        else
          slice_scan_in[k][j] = slice_scan_out[k][j-1];
      end
    end
    for (int c = 0; c < 12; c++)
      scan_out[c] = slice_scan_out[c/2][4*(c%2) + 3];
    scan_out[15:12] = 4'd0;
  end

  // slice 0
  bfe_slice u_slice0 (
    .gpu_clk      (gpu_clk),
    .rst_n        (slice_rst_n[0]),
    .lane_valid   (lane_valid[0]),
    .lane0_kind   (lane0_kind),
    .lane0_id     (lane0_id),
    .lane0_data   (lane0_data),
    .lane1_kind   (lane1_kind),
    .lane1_id     (lane1_id),
    .lane1_data   (lane1_data),
    .lane_credit  (lane_credit[0]),
    .pass_start   (pass_start),
    .pass_render  (pass_kind),
    .pass_drained (pass_drained[0]),
    .pass_error   (pass_error[0]),
    .cfg_sel      (cfg_sel[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[0]),
    .axi_awvalid  (axi_awvalid[0]),
    .axi_awready  (axi_awready[0]),
    .axi_awid     (axi_awid[0]),
    .axi_awaddr   (axi_awaddr[0]),
    .axi_wvalid   (axi_wvalid[0]),
    .axi_wready   (axi_wready[0]),
    .axi_wdata    (axi_wdata[0]),
    .axi_wstrb    (axi_wstrb[0]),
    .axi_wlast    (axi_wlast[0]),
    .axi_bvalid   (axi_bvalid[0]),
    .axi_bready   (axi_bready[0]),
    .axi_bid      (axi_bid[0]),
    .axi_bresp    (axi_bresp[0]),
    .axi_arvalid  (axi_arvalid[0]),
    .axi_arready  (axi_arready[0]),
    .axi_arid     (axi_arid[0]),
    .axi_araddr   (axi_araddr[0]),
    .axi_rvalid   (axi_rvalid[0]),
    .axi_rready   (axi_rready[0]),
    .axi_rid      (axi_rid[0]),
    .axi_rdata    (axi_rdata[0]),
    .axi_rresp    (axi_rresp[0]),
    .axi_rlast    (axi_rlast[0]),
    .tri_valid    (tri_valid[0]),
    .tri_ready    (tri_ready[0]),
    .tri_end      (tri_end[0]),
    .tri_data     (tri_data[0]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[0]),
    .scan_out     (slice_scan_out[0])
  );

  // slice 1
  bfe_slice u_slice1 (
    .gpu_clk      (gpu_clk),
    .rst_n        (slice_rst_n[1]),
    .lane_valid   (lane_valid[1]),
    .lane0_kind   (lane0_kind),
    .lane0_id     (lane0_id),
    .lane0_data   (lane0_data),
    .lane1_kind   (lane1_kind),
    .lane1_id     (lane1_id),
    .lane1_data   (lane1_data),
    .lane_credit  (lane_credit[1]),
    .pass_start   (pass_start),
    .pass_render  (pass_kind),
    .pass_drained (pass_drained[1]),
    .pass_error   (pass_error[1]),
    .cfg_sel      (cfg_sel[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[1]),
    .axi_awvalid  (axi_awvalid[1]),
    .axi_awready  (axi_awready[1]),
    .axi_awid     (axi_awid[1]),
    .axi_awaddr   (axi_awaddr[1]),
    .axi_wvalid   (axi_wvalid[1]),
    .axi_wready   (axi_wready[1]),
    .axi_wdata    (axi_wdata[1]),
    .axi_wstrb    (axi_wstrb[1]),
    .axi_wlast    (axi_wlast[1]),
    .axi_bvalid   (axi_bvalid[1]),
    .axi_bready   (axi_bready[1]),
    .axi_bid      (axi_bid[1]),
    .axi_bresp    (axi_bresp[1]),
    .axi_arvalid  (axi_arvalid[1]),
    .axi_arready  (axi_arready[1]),
    .axi_arid     (axi_arid[1]),
    .axi_araddr   (axi_araddr[1]),
    .axi_rvalid   (axi_rvalid[1]),
    .axi_rready   (axi_rready[1]),
    .axi_rid      (axi_rid[1]),
    .axi_rdata    (axi_rdata[1]),
    .axi_rresp    (axi_rresp[1]),
    .axi_rlast    (axi_rlast[1]),
    .tri_valid    (tri_valid[1]),
    .tri_ready    (tri_ready[1]),
    .tri_end      (tri_end[1]),
    .tri_data     (tri_data[1]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[1]),
    .scan_out     (slice_scan_out[1])
  );

  // slice 2
  bfe_slice u_slice2 (
    .gpu_clk      (gpu_clk),
    .rst_n        (slice_rst_n[2]),
    .lane_valid   (lane_valid[2]),
    .lane0_kind   (lane0_kind),
    .lane0_id     (lane0_id),
    .lane0_data   (lane0_data),
    .lane1_kind   (lane1_kind),
    .lane1_id     (lane1_id),
    .lane1_data   (lane1_data),
    .lane_credit  (lane_credit[2]),
    .pass_start   (pass_start),
    .pass_render  (pass_kind),
    .pass_drained (pass_drained[2]),
    .pass_error   (pass_error[2]),
    .cfg_sel      (cfg_sel[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[2]),
    .axi_awvalid  (axi_awvalid[2]),
    .axi_awready  (axi_awready[2]),
    .axi_awid     (axi_awid[2]),
    .axi_awaddr   (axi_awaddr[2]),
    .axi_wvalid   (axi_wvalid[2]),
    .axi_wready   (axi_wready[2]),
    .axi_wdata    (axi_wdata[2]),
    .axi_wstrb    (axi_wstrb[2]),
    .axi_wlast    (axi_wlast[2]),
    .axi_bvalid   (axi_bvalid[2]),
    .axi_bready   (axi_bready[2]),
    .axi_bid      (axi_bid[2]),
    .axi_bresp    (axi_bresp[2]),
    .axi_arvalid  (axi_arvalid[2]),
    .axi_arready  (axi_arready[2]),
    .axi_arid     (axi_arid[2]),
    .axi_araddr   (axi_araddr[2]),
    .axi_rvalid   (axi_rvalid[2]),
    .axi_rready   (axi_rready[2]),
    .axi_rid      (axi_rid[2]),
    .axi_rdata    (axi_rdata[2]),
    .axi_rresp    (axi_rresp[2]),
    .axi_rlast    (axi_rlast[2]),
    .tri_valid    (tri_valid[2]),
    .tri_ready    (tri_ready[2]),
    .tri_end      (tri_end[2]),
    .tri_data     (tri_data[2]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[2]),
    .scan_out     (slice_scan_out[2])
  );

  // slice 3
  bfe_slice u_slice3 (
    .gpu_clk      (gpu_clk),
    .rst_n        (slice_rst_n[3]),
    .lane_valid   (lane_valid[3]),
    .lane0_kind   (lane0_kind),
    .lane0_id     (lane0_id),
    .lane0_data   (lane0_data),
    .lane1_kind   (lane1_kind),
    .lane1_id     (lane1_id),
    .lane1_data   (lane1_data),
    .lane_credit  (lane_credit[3]),
    .pass_start   (pass_start),
    .pass_render  (pass_kind),
    .pass_drained (pass_drained[3]),
    .pass_error   (pass_error[3]),
    .cfg_sel      (cfg_sel[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[3]),
    .axi_awvalid  (axi_awvalid[3]),
    .axi_awready  (axi_awready[3]),
    .axi_awid     (axi_awid[3]),
    .axi_awaddr   (axi_awaddr[3]),
    .axi_wvalid   (axi_wvalid[3]),
    .axi_wready   (axi_wready[3]),
    .axi_wdata    (axi_wdata[3]),
    .axi_wstrb    (axi_wstrb[3]),
    .axi_wlast    (axi_wlast[3]),
    .axi_bvalid   (axi_bvalid[3]),
    .axi_bready   (axi_bready[3]),
    .axi_bid      (axi_bid[3]),
    .axi_bresp    (axi_bresp[3]),
    .axi_arvalid  (axi_arvalid[3]),
    .axi_arready  (axi_arready[3]),
    .axi_arid     (axi_arid[3]),
    .axi_araddr   (axi_araddr[3]),
    .axi_rvalid   (axi_rvalid[3]),
    .axi_rready   (axi_rready[3]),
    .axi_rid      (axi_rid[3]),
    .axi_rdata    (axi_rdata[3]),
    .axi_rresp    (axi_rresp[3]),
    .axi_rlast    (axi_rlast[3]),
    .tri_valid    (tri_valid[3]),
    .tri_ready    (tri_ready[3]),
    .tri_end      (tri_end[3]),
    .tri_data     (tri_data[3]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[3]),
    .scan_out     (slice_scan_out[3])
  );

  // slice 4
  bfe_slice u_slice4 (
    .gpu_clk      (gpu_clk),
    .rst_n        (slice_rst_n[4]),
    .lane_valid   (lane_valid[4]),
    .lane0_kind   (lane0_kind),
    .lane0_id     (lane0_id),
    .lane0_data   (lane0_data),
    .lane1_kind   (lane1_kind),
    .lane1_id     (lane1_id),
    .lane1_data   (lane1_data),
    .lane_credit  (lane_credit[4]),
    .pass_start   (pass_start),
    .pass_render  (pass_kind),
    .pass_drained (pass_drained[4]),
    .pass_error   (pass_error[4]),
    .cfg_sel      (cfg_sel[4]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[4]),
    .axi_awvalid  (axi_awvalid[4]),
    .axi_awready  (axi_awready[4]),
    .axi_awid     (axi_awid[4]),
    .axi_awaddr   (axi_awaddr[4]),
    .axi_wvalid   (axi_wvalid[4]),
    .axi_wready   (axi_wready[4]),
    .axi_wdata    (axi_wdata[4]),
    .axi_wstrb    (axi_wstrb[4]),
    .axi_wlast    (axi_wlast[4]),
    .axi_bvalid   (axi_bvalid[4]),
    .axi_bready   (axi_bready[4]),
    .axi_bid      (axi_bid[4]),
    .axi_bresp    (axi_bresp[4]),
    .axi_arvalid  (axi_arvalid[4]),
    .axi_arready  (axi_arready[4]),
    .axi_arid     (axi_arid[4]),
    .axi_araddr   (axi_araddr[4]),
    .axi_rvalid   (axi_rvalid[4]),
    .axi_rready   (axi_rready[4]),
    .axi_rid      (axi_rid[4]),
    .axi_rdata    (axi_rdata[4]),
    .axi_rresp    (axi_rresp[4]),
    .axi_rlast    (axi_rlast[4]),
    .tri_valid    (tri_valid[4]),
    .tri_ready    (tri_ready[4]),
    .tri_end      (tri_end[4]),
    .tri_data     (tri_data[4]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[4]),
    .scan_out     (slice_scan_out[4])
  );

  // slice 5
  bfe_slice u_slice5 (
    .gpu_clk      (gpu_clk),
    .rst_n        (slice_rst_n[5]),
    .lane_valid   (lane_valid[5]),
    .lane0_kind   (lane0_kind),
    .lane0_id     (lane0_id),
    .lane0_data   (lane0_data),
    .lane1_kind   (lane1_kind),
    .lane1_id     (lane1_id),
    .lane1_data   (lane1_data),
    .lane_credit  (lane_credit[5]),
    .pass_start   (pass_start),
    .pass_render  (pass_kind),
    .pass_drained (pass_drained[5]),
    .pass_error   (pass_error[5]),
    .cfg_sel      (cfg_sel[5]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[5]),
    .axi_awvalid  (axi_awvalid[5]),
    .axi_awready  (axi_awready[5]),
    .axi_awid     (axi_awid[5]),
    .axi_awaddr   (axi_awaddr[5]),
    .axi_wvalid   (axi_wvalid[5]),
    .axi_wready   (axi_wready[5]),
    .axi_wdata    (axi_wdata[5]),
    .axi_wstrb    (axi_wstrb[5]),
    .axi_wlast    (axi_wlast[5]),
    .axi_bvalid   (axi_bvalid[5]),
    .axi_bready   (axi_bready[5]),
    .axi_bid      (axi_bid[5]),
    .axi_bresp    (axi_bresp[5]),
    .axi_arvalid  (axi_arvalid[5]),
    .axi_arready  (axi_arready[5]),
    .axi_arid     (axi_arid[5]),
    .axi_araddr   (axi_araddr[5]),
    .axi_rvalid   (axi_rvalid[5]),
    .axi_rready   (axi_rready[5]),
    .axi_rid      (axi_rid[5]),
    .axi_rdata    (axi_rdata[5]),
    .axi_rresp    (axi_rresp[5]),
    .axi_rlast    (axi_rlast[5]),
    .tri_valid    (tri_valid[5]),
    .tri_ready    (tri_ready[5]),
    .tri_end      (tri_end[5]),
    .tri_data     (tri_data[5]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[5]),
    .scan_out     (slice_scan_out[5])
  );
endmodule
