// AHB-Lite slave on fabric_clk
module bfe_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gpu_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        request,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    ISSUE,
    WAIT,
    ERROR_FIRST
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   address_phase;
  logic   malformed;

  bfe_sync2 u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign malformed     = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);

  // The response registers keep working in reset. A transfer in its data phase when the reset
  // falls, or whose address phase meets the reset or the two synchronizer cycles after it, gets
  // the two-cycle ERROR response. A write cut in WRITE_DATA is not issued; one cut in ISSUE or
  // WAIT keeps its held fields, so the gpu_clk side does it whole or not at all.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      if (state == ERROR_FIRST) begin
        state         <= IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b1;
      end else if (state != IDLE || address_phase) begin
        state         <= ERROR_FIRST;
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b1;
      end else begin
        state         <= IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b0;
      end
    end else begin
      case (state)
        WRITE_DATA: begin
          if (!gpu_rst_n) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!acknowledge_sync) begin
            state   <= WAIT;
            request <= 1'b1;
          end else begin
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (!gpu_rst_n) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!acknowledge_sync) begin
            state   <= WAIT;
            request <= 1'b1;
          end
        end

        WAIT: begin
          if (!gpu_rst_n) begin
            state     <= ERROR_FIRST;
            request   <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (acknowledge_sync) begin
            state         <= IDLE;
            request       <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
          end
        end

        ERROR_FIRST: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b1;
        end

        default: begin
          if (!address_phase) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
          end else if (malformed | ~gpu_rst_n) begin
            state         <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else if (ahb_hwrite) begin
            state         <= WRITE_DATA;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b0;
          end else if (!acknowledge_sync) begin
            state         <= WAIT;
            request       <= 1'b1;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b0;
          end else begin
            state         <= ISSUE;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b0;
          end
        end
      endcase
    end
  end

  // Hold the request fields without reset, so that a fabric reset cannot change them under
  // an access that the gpu_clk side has already started.
  always_ff @(posedge clk) begin
    if (rst_n & (state == IDLE) & address_phase) begin
      request_write   <= ahb_hwrite;
      request_address <= ahb_haddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & (state == WRITE_DATA))
      request_wdata <= ahb_hwdata;
  end

  // capture read data
  always_ff @(posedge clk) begin
    if (rst_n & (state == WAIT) & gpu_rst_n & acknowledge_sync & ~request_write)
      ahb_hrdata <= read_data;
  end

endmodule
