// Wide bus register stage
module bfe_bus_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_flag,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic             out_flag,
  output logic [WIDTH-1:0] out_data
);

  // Two entries written and read in turn keep the full rate behind a registered ready. Each entry's
  // data registers sit behind a clock gate, so that a bit costs two registers and one multiplexer.
  logic [1:0]       entry_valid;
  logic [1:0]       entry_flag;
  logic             write_pointer;
  logic             read_pointer;
  logic             take;
  logic             give;
  logic [1:0]       entry_valid_next;
  logic [1:0]       entry_clk;
  logic [WIDTH-1:0] entry_data0;
  logic [WIDTH-1:0] entry_data1;

  assign take = in_valid & in_ready;
  assign give = out_valid & out_ready;

  assign out_valid = entry_valid[read_pointer];
  assign out_flag  = entry_flag[read_pointer];
  assign out_data  = read_pointer ? entry_data1 : entry_data0;

  // entry state
  always_comb begin
    entry_valid_next = entry_valid;
    if (give)
      entry_valid_next[read_pointer] = 1'b0;
    if (take)
      entry_valid_next[write_pointer] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_flag    <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      if (take)
        entry_flag[write_pointer] <= in_flag;
      if (take)
        write_pointer <= ~write_pointer;
      if (give)
        read_pointer <= ~read_pointer;
      in_ready <= ~&entry_valid_next;
    end
  end

  // entry data
  // While ready is high the entry at the write pointer is free, so it loads on ready alone. That
  // keeps the incoming valid, which crosses the die, off the clock gate's enable.
  bfe_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (in_ready && !write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[0])
  );

  bfe_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (in_ready && write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry_data0 <= in_data;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry_data1 <= in_data;
  end

endmodule
