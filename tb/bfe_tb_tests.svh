// Testbench runs

  // ------------------------------------------------------------------
  // workload
  task automatic test_workload();
    real lowest;
    read_latency_min = 60;
    read_latency_max = 120;
    load_case(case_name);
    run_pass(0);
    run_pass(1);

    // report the slowest slice
    lowest = 1.0e9;
    for (int k = 0; k < 6; k++) begin
      real rate;
      longint span;
      span = last_beat_cycle[k] - first_packet_cycle[k];
      rate = span > 0 ? real'(triangle_beats[k]) / real'(span) : 0.0;
      $display("slice %0d: %0d triangles in %0d cycles from the first packet, %0.3f a cycle", k, triangle_beats[k],
               span, rate);

      // measure the sustained rate from the first triangle, after the first L2 round trip
      span = last_beat_cycle[k] - first_beat_cycle[k] + 1;
      rate = span > 0 ? real'(triangle_beats[k]) / real'(span) : 0.0;
      $display("slice %0d: %0d triangles in %0d cycles from the first triangle, %0.3f a cycle", k, triangle_beats[k],
               span, rate);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE triangles_per_cycle %0.3f", lowest);
  endtask

  // ------------------------------------------------------------------
  // hit latency
  task automatic test_latency();
    read_latency_min = 20;
    read_latency_max = 40;
    load_case(case_name);
    run_pass(0);
    lane_gap = 6;
    measure_latency = 1;
    run_pass(1);
    measure_latency = 0;
    lane_gap = 0;
    $display("%0d triangles measured", latency_count);
    $display("FIGURE hit_latency_cycles %0d", latency_worst);
    if (latency_count == 0)
      fail("no hit latency measured");
    if (latency_worst > 9)
      fail($sformatf("hit latency %0d cycles is over the specification's limit of 9", latency_worst));
  endtask

  // ------------------------------------------------------------------
  // render rules
  task automatic test_render();
    read_latency_min = 20;
    read_latency_max = 120;
    load_case(case_name);
    run_pass(0);

    // stall rasterizer 1 while its long tile is in flight
    for (int k = 0; k < 6; k++)
      ready_percent[k] = 70;
    pass_load(1);
    pass_configure();
    pass_start();
    fork
      begin
        wait_gpu(150);
        $display("[%0t] tri1 ready held low", $time);
        ready_hold[1] = 1;
        wait_gpu(900);
        ready_hold[1] = 0;
        $display("[%0t] tri1 ready released", $time);
      end
    join_none
    pass_wait_fed(40000);
    pass_request_end();
    pass_wait_done(20000);
    pass_check();

    run_pass(2);
    run_pass(3);
    $display("[%0t] positions rewritten at addresses read before", $time);
    run_pass(4);
    run_pass(5);
    for (int k = 0; k < 6; k++)
      ready_percent[k] = 100;
  endtask

  // ------------------------------------------------------------------
  // cache thrashing
  task automatic test_thrash();
    load_case(case_name);
    run_pass(0);

    $display("[%0t] out-of-order misses with error responses", $time);
    read_latency_min = 60;
    read_latency_max = 120;
    read_error_percent = 15;
    r_gap_percent = 20;
    ar_ready_percent = 70;
    for (int k = 0; k < 6; k++)
      ready_percent[k] = 60;
    run_pass(1);
    for (int k = 0; k < 6; k++)
      ready_percent[k] = 100;

    $display("[%0t] every read at the longest latency", $time);
    read_latency_min = 120;
    read_latency_max = 120;
    read_error_percent = 0;
    r_gap_percent = 0;
    ar_ready_percent = 100;
    run_pass(2);

    $display("[%0t] retire queue pressure", $time);
    read_latency_min = 250;
    read_latency_max = 300;
    for (int k = 0; k < 6; k++)
      ready_percent[k] = 80;
    run_pass(3);
    for (int k = 0; k < 6; k++)
      ready_percent[k] = 100;

    $display("[%0t] fills racing lookups, and set conflicts behind waiting hits", $time);
    read_latency_min = 20;
    read_latency_max = 300;
    r_gap_percent = 25;
    run_pass(4);
    run_pass(5);
    r_gap_percent = 0;

    $display("[%0t] old lines left in every way after their positions are rewritten", $time);
    read_latency_min = 20;
    read_latency_max = 120;
    for (int number = 6; number <= 9; number++)
      run_pass(number);
  endtask

  // ------------------------------------------------------------------
  // binning
  task automatic test_binning();
    load_case(case_name);
    aw_ready_percent = 50;
    w_ready_percent = 60;
    write_latency_min = 20;
    write_latency_max = 300;
    write_error_percent = 10;
    fork
      begin
        wait_gpu(300);
        $display("[%0t] l2_0 stalled", $time);
        hold_responses[0] = 2;
        wait_gpu(600);
        hold_responses[0] = 0;
        $display("[%0t] l2_1 responses held", $time);
        hold_responses[1] = 1;
        wait_gpu(400);
        hold_responses[1] = 0;
      end
    join_none
    run_pass(0);

    $display("[%0t] every write response held at the end request", $time);
    write_error_percent = 0;
    pass_load(1);
    pass_configure();
    pass_start();
    pass_wait_fed(20000);
    hold_responses[0] = 1;
    hold_responses[1] = 1;
    pass_request_end();
    wait_gpu(200);
    if (writes_open[0] + writes_open[1] == 0)
      fail("no write outstanding while the responses were held");
    $display("[%0t] %0d and %0d writes wait for B", $time, writes_open[0], writes_open[1]);
    hold_responses[0] = 0;
    hold_responses[1] = 0;
    pass_wait_done(20000);
    pass_check();

    // Offer the first half of each lane, which holds slots 0 and 1 of every
    // line, and the rest after a pause. No two lines of a slice share an
    // id[8:3] place, so no line may be written before the end marker and each
    // exactly once.
    $display("[%0t] lines completed after a pause of 400 cycles", $time);
    aw_ready_percent = 100;
    w_ready_percent = 100;
    write_latency_min = 4;
    write_latency_max = 30;
    pass_load(2);
    pass_configure();
    for (int lane = 0; lane < 2; lane++)
      lane_hold[lane] = lane_tail[lane] / 2;
    pass_start();
    while (lane_head[0] < lane_hold[0] || lane_head[1] < lane_hold[1])
      @(posedge gpu_clk);
    wait_gpu(400);
    for (int k = 0; k < 6; k++) begin
      if (line_writes[k] != 0)
        fail($sformatf("slice %0d wrote %0d lines before the end marker with no place shared", k, line_writes[k]));
    end
    for (int lane = 0; lane < 2; lane++)
      lane_hold[lane] = RECORDS_MOST;
    pass_wait_fed(20000);
    pass_request_end();
    pass_wait_done(20000);
    pass_check();
  endtask

  // ------------------------------------------------------------------
  // register access
  task automatic test_ahb();
    logic [31:0] value;
    logic [11:0] unmapped [$];

    load_case(case_name);
    $display("[%0t] reset values", $time);
    check_reset_values("after reset");

    $display("[%0t] unmapped addresses", $time);
    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h128, 12'h1FC, 12'h3A0, 12'h6FC, 12'h700, 12'h800, 12'hFFC};
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hFFFFFFFF);
      reg_expect(unmapped[k], 32'hFFFFFFFF, 0, "unmapped address");
    end

    $display("[%0t] writable registers", $time);
    reg_write(REG_ID_WINDOW, 32'hFFFFFFFF);
    reg_expect(REG_ID_WINDOW, 32'hFFFFFFFF, 32'h0000FFFF, "ID_WINDOW after all ones");
    reg_write(REG_ID_WINDOW, 32'h5A5AA5C3);
    reg_expect(REG_ID_WINDOW, 32'hFFFFFFFF, 32'h0000A5C3, "ID_WINDOW");
    reg_write(REG_POOL_BASE, 32'hFFFFFFFF);
    reg_expect(REG_POOL_BASE, 32'hFFFFFFFF, 32'h0FFFFFFF, "POOL_BASE after all ones");
    reg_write(REG_POOL_BASE, 32'h01234567);
    reg_expect(REG_POOL_BASE, 32'hFFFFFFFF, 32'h01234567, "POOL_BASE");
    reg_expect(REG_CTRL, 32'hFFFFFFFF, 0, "CTRL reads zero");

    $display("[%0t] read-only registers", $time);
    for (int offset = 4; offset <= 'h18; offset += 4) begin
      if (offset != 'h8 && offset != 'hC)
        reg_write(12'(offset), 32'hFFFFFFFF);
    end
    for (int k = 0; k < 6; k++) begin
      for (int offset = 0; offset <= 'h24; offset += 4)
        reg_write(12'(256 * (k + 1) + offset), 32'hFFFFFFFF);
    end
    check_reset_registers_but_config();

    $display("[%0t] wrong size and misaligned accesses", $time);
    ahb_expect_error(1, REG_ID_WINDOW, 32'h00001111, 3'd0, "byte write");
    ahb_expect_error(1, REG_ID_WINDOW, 32'h00002222, 3'd1, "halfword write");
    ahb_expect_error(1, REG_ID_WINDOW, 32'h00003333, 3'd3, "doubleword write");
    ahb_expect_error(1, 12'h009, 32'h00004444, 3'd2, "misaligned write");
    ahb_expect_error(1, 12'h00A, 32'h00005555, 3'd2, "misaligned write");
    ahb_expect_error(1, 12'h00B, 32'h00006666, 3'd0, "misaligned byte write");
    ahb_expect_error(0, REG_ID_WINDOW, 0, 3'd1, "halfword read");
    ahb_expect_error(0, 12'h006, 0, 3'd2, "misaligned read");
    ahb_expect_error(1, REG_CTRL, CTRL_START, 3'd0, "byte write of START");
    ahb_expect_error(1, 12'h002, CTRL_START, 3'd2, "misaligned write of START");
    reg_expect(REG_ID_WINDOW, 32'hFFFFFFFF, 32'h0000A5C3, "ID_WINDOW after refused writes");
    reg_expect(REG_STATUS, 32'h0000000F, 0, "STATUS after refused START");

    // END while idle does nothing
    reg_write(REG_CTRL, CTRL_END);
    reg_expect(REG_STATUS, 32'h0000000F, 0, "STATUS after END while idle");

    $display("[%0t] binning pass with register traffic", $time);
    pass_load(0);
    pass_configure();
    clear_traffic();
    l2_written.delete();
    l2_writer.delete();
    ahb_pipelined(REG_CTRL, CTRL_START, REG_STATUS, value);
    lane_enable = 1;
    if (value[0] !== 1'b1 || value[1] !== 1'b0 || value[3] !== 1'b0)
      fail($sformatf("STATUS %h read right after START: pass not seen", value));
    for (int k = 0; k < 6; k++) begin
      reg_read(12'(256 * (k + 1)) + SLICE_STATUS, value);
      if (value[0] !== 1'b0)
        fail($sformatf("slice %0d DRAINED during a pass before END", k));
    end
    reg_write(REG_ID_WINDOW, 32'h00000BAD);
    reg_write(REG_POOL_BASE, 32'h0000BAD0);
    reg_write(REG_CTRL, CTRL_START | CTRL_RENDER);
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b0 || value[0] !== 1'b1)
      fail($sformatf("STATUS %h after START during a pass", value));
    reg_expect(REG_ID_WINDOW, 32'hFFFFFFFF, 32'h000000C3, "ID_WINDOW written during a pass");
    reg_expect(REG_POOL_BASE, 32'hFFFFFFFF, 32'h00004000, "POOL_BASE written during a pass");
    pass_wait_fed(20000);

    // START and END in one write during a pass is an END
    ahb_pipelined(REG_CTRL, CTRL_START | CTRL_END | CTRL_RENDER, REG_STATUS, value);
    if (!(value[2] === 1'b1 || value[3] === 1'b1))
      fail($sformatf("STATUS %h right after END: no END_REQUESTED and no DONE", value));
    reg_write(REG_CTRL, CTRL_END);
    pass_wait_done(20000);
    pass_check();
    reg_write(REG_CTRL, CTRL_END);
    reg_expect(REG_STATUS, 32'h0000000F, 32'h00000008, "STATUS after END when done");

    $display("[%0t] render pass started by START and END in one write", $time);
    pass_load(1);
    clear_traffic();
    reg_write(REG_CTRL, CTRL_START | CTRL_END | CTRL_RENDER);
    lane_enable = 1;
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b1 || value[2] !== 1'b0 || value[3] !== 1'b0)
      fail($sformatf("STATUS %h after START with END while idle", value));
    pass_wait_fed(20000);
    pass_request_end();
    pass_wait_done(20000);
    pass_check();
    reg_expect(REG_CHUNKS, 32'hFFFFFFFF, 2, "CHUNKS after the render pass");
  endtask

  task automatic check_reset_registers_but_config();
    reg_expect(REG_CTRL, 32'hFFFFFFFF, 0, "CTRL");
    reg_expect(REG_STATUS, 32'h0000001F, 0, "STATUS after writes");
    reg_expect(REG_CHUNKS, 32'hFFFFFFFF, 0, "CHUNKS after writes");
    reg_expect(REG_ID_ERRORS, 32'hFFFFFFFF, 0, "ID_ERRORS after writes");
    reg_expect(REG_LANE_ERRORS, 32'hFFFFFFFF, 0, "LANE_ERRORS after writes");
    for (int k = 0; k < 6; k++) begin
      reg_expect(12'(256 * (k + 1)) + SLICE_STATUS, 32'h00000002, 0, $sformatf("slice %0d SLICE_STATUS after writes", k));
      for (int offset = 4; offset <= 'h24; offset += 4)
        reg_expect(12'(256 * (k + 1) + offset), 32'hFFFFFFFF, 0, $sformatf("slice %0d register %h after writes", k, offset));
    end
  endtask

  // ------------------------------------------------------------------
  // gpu_clk domain reset alone
  task automatic reset_gpu_with_waiting_access();
    logic [31:0] value;
    int result;
    bit reset_done;
    realtime reset_fall;
    reset_done = 0;
    reset_fall = 0.0;
    @(posedge fabric_clk);
    fork
      begin
        // allow OKAY only for an access done before the reset acts in fabric_clk
        ahb_call(0, REG_STATUS, 0, 3'd2, value, result);
        if (result != AHB_ERROR && (reset_fall == 0.0 || $realtime > reset_fall + 3.0 * 2.5 + 0.1))
          fail($sformatf("access waiting when gpu_rst_n fell ended with response %0d", result));
        ahb_call(1, REG_CTRL, CTRL_START, 3'd2, value, result);
        if (result != AHB_ERROR)
          fail($sformatf("START during gpu reset ended with response %0d", result));
        ahb_call(0, REG_ID_WINDOW, 0, 3'd2, value, result);
        if (result != AHB_ERROR && !reset_done)
          fail($sformatf("read during gpu reset ended with response %0d", result));
      end
      begin
        @(posedge fabric_clk);
        @(posedge fabric_clk);
        #0.4;
        $display("[%0t] gpu_rst_n low", $time);
        reset_fall = $realtime;
        gpu_reset(40.0);
        reset_done = 1;
        $display("[%0t] gpu_rst_n high", $time);
      end
    join
    flush_after_reset();
  endtask

  // Make the first access at the first fabric_clk edge after the reset. An
  // ERROR is allowed while the release crosses its two-flop synchronizer.
  task automatic first_access_after_gpu_reset(input logic [11:0] address, output logic [31:0] value);
    int result;
    int tries;
    tries = 0;
    forever begin
      ahb_call(0, address, 0, 3'd2, value, result);
      tries++;
      if (result == AHB_OKAY)
        break;
      if (tries > 2) begin
        fail($sformatf("access %0d after gpu reset still ended with response %0d", tries, result));
        break;
      end
      $display("[%0t] access %0d after the gpu reset answered ERROR", $time, tries);
    end
  endtask

  task automatic test_reset_gpu();
    logic [31:0] value;
    load_case(case_name);
    read_latency_min = 40;
    read_latency_max = 120;
    write_latency_min = 10;
    write_latency_max = 80;

    $display("[%0t] gpu reset in a binning pass", $time);
    pass_load(0);
    pass_configure();
    pass_start();
    while (lane_taken[0] + lane_taken[1] < 200)
      @(posedge gpu_clk);
    hold_responses[0] = 1;
    hold_responses[1] = 1;
    while (lane_taken[0] + lane_taken[1] < 300)
      @(posedge gpu_clk);
    $display("[%0t] %0d and %0d writes outstanding at the reset", $time, writes_open[0], writes_open[1]);
    reset_gpu_with_waiting_access();
    hold_responses[0] = 0;
    hold_responses[1] = 0;

    // offer the next pass's vertices from the first cycle after the reset
    pass_load(1);
    lane_enable = 1;
    first_access_after_gpu_reset(REG_ID_WINDOW, value);
    if (value != 0)
      fail($sformatf("ID_WINDOW %h after gpu reset", value));
    check_reset_values("after gpu reset");
    pass_configure();
    pass_start();
    pass_wait_fed(20000);
    pass_request_end();
    pass_wait_done(20000);
    pass_check();

    $display("[%0t] gpu reset in a render pass", $time);
    pass_load(2);
    pass_start();
    while (beats_seen < 400)
      @(posedge gpu_clk);
    $display("[%0t] %0d and %0d reads outstanding at the reset", $time, reads_open[0], reads_open[1]);
    reset_gpu_with_waiting_access();
    pass_load(3);
    lane_enable = 1;
    first_access_after_gpu_reset(REG_STATUS, value);
    if (value[4:0] != 0)
      fail($sformatf("STATUS %h after gpu reset", value));
    check_reset_values("after gpu reset in a render pass");
    $display("[%0t] render pass after the reset, every chunk unmapped", $time);
    pass_start();
    pass_wait_fed(20000);
    pass_request_end();
    pass_wait_done(20000);
    pass_check();
    run_pass(4);
    run_pass(5);
  endtask

  // ------------------------------------------------------------------
  // fabric_clk domain reset alone
  task automatic fabric_reset_in_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    int result;
    ahb_abort_on_reset = 1;
    @(posedge fabric_clk);
    fork
      begin
        ahb_call(write, address, data, 3'd2, value, result);
        if (result != AHB_ABORTED)
          $display("[%0t] access ended with response %0d before the reset", $time, result);
      end
      begin
        @(posedge fabric_clk);
        @(posedge fabric_clk);
        #0.3;
        fabric_rst_n = 0;
      end
    join
    ahb_abort_on_reset = 0;
  endtask

  // Release fabric_rst_n and start an access whose address phase falls at
  // the given fabric_clk edge after the release.
  task automatic fabric_release_then_access(input int edge_number, input bit write, input logic [11:0] address,
                                            input logic [31:0] data, output int result, output logic [31:0] value);
    @(posedge fabric_clk);
    #0.2;
    fabric_rst_n = 1;
    repeat (edge_number - 1) @(posedge fabric_clk);
    ahb_call(write, address, data, 3'd2, value, result);
  endtask

  task automatic fabric_reset_sequence();
    logic [31:0] value;
    int result;
    longint fallen;

    // an address phase inside the reset has no effect
    fabric_reset_in_access(1, REG_ID_WINDOW, 32'h00001111);
    fallen = longint'(fabric_cycle);
    wait_fabric(3);
    ahb_call(1, REG_CTRL, CTRL_END, 3'd2, value, result);
    $display("[%0t] END written in fabric reset: response %0d", $time, result);
    while (longint'(fabric_cycle) - fallen < 17)
      @(posedge fabric_clk);
    fabric_release_then_access(1, 1, REG_CTRL, CTRL_END, result, value);
    if (result != AHB_ERROR)
      fail($sformatf("END with its address phase at the first edge after fabric reset: response %0d", result));

    // second synchronizer cycle
    fabric_reset_in_access(0, REG_STATUS, 0);
    fallen = longint'(fabric_cycle);
    while (longint'(fabric_cycle) - fallen < 17)
      @(posedge fabric_clk);
    fabric_release_then_access(2, 1, REG_CTRL, CTRL_END, result, value);
    if (result != AHB_ERROR)
      fail($sformatf("END with its address phase at the second edge after fabric reset: response %0d", result));

    // first cycle after the synchronizer
    fabric_rst_n = 0;
    wait_fabric(17);
    fabric_release_then_access(3, 0, REG_STATUS, 0, result, value);
    if (result != AHB_OKAY)
      fail($sformatf("STATUS read at the third edge after fabric reset: response %0d", result));
    else if (value[0] !== 1'b1 || value[2] !== 1'b0)
      fail($sformatf("STATUS %h after fabric resets: pass not active or END taken", value));
    ahb_abort_on_reset = 1;
  endtask

  task automatic test_reset_fabric();
    load_case(case_name);
    read_latency_min = 40;
    read_latency_max = 120;

    // an interrupted write before the pass is done whole or not at all
    reg_write(REG_ID_WINDOW, 32'h00001234);
    reg_write(REG_POOL_BASE, 32'h00077000);
    fabric_reset_in_access(1, REG_ID_WINDOW, 32'h0000ABCD);
    ahb_abort_on_reset = 1;
    wait_fabric(17);
    fabric_rst_n = 1;
    wait_fabric(3);
    begin
      logic [31:0] value;
      reg_read(REG_ID_WINDOW, value);
      if (value != 32'h00001234 && value != 32'h0000ABCD)
        fail($sformatf("ID_WINDOW %h after a write cut by fabric reset", value));
      reg_expect(REG_POOL_BASE, 32'hFFFFFFFF, 32'h00077000, "POOL_BASE after fabric reset");
    end

    $display("[%0t] fabric resets in a binning pass", $time);
    pass_load(0);
    pass_configure();
    pass_start();
    while (lane_taken[0] + lane_taken[1] < 100)
      @(posedge gpu_clk);
    fabric_reset_sequence();
    pass_wait_fed(20000);
    pass_request_end();
    pass_wait_done(20000);
    pass_check();
    reg_expect(REG_ID_WINDOW, 32'hFFFFFFFF, 32'h00000F0F, "ID_WINDOW after the pass");
    reg_expect(REG_POOL_BASE, 32'hFFFFFFFF, 32'h00070000, "POOL_BASE after the pass");

    $display("[%0t] fabric resets in a render pass", $time);
    pass_load(1);
    pass_start();
    while (beats_seen < 300)
      @(posedge gpu_clk);
    fabric_reset_sequence();
    pass_wait_fed(20000);
    pass_request_end();
    pass_wait_done(20000);
    pass_check();

    test_mode_resets();
  endtask

  // ------------------------------------------------------------------
  // resets in test mode
  // With scan_mode high and scan_en low the design keeps its function, but each reset acts
  // straight from its pin. An access at the first fabric_clk edge after a release is then
  // served, where the synchronizers of the functional mode answer ERROR.
  task automatic test_mode_resets();
    logic [31:0] value;
    int result;

    $display("[%0t] test mode: resets straight from their pins", $time);
    scan_mode = 1;
    wait_fabric(4);
    reg_write(REG_ID_WINDOW, 32'h00002D2D);

    // fabric reset alone, while idle
    @(posedge fabric_clk);
    #0.3;
    fabric_rst_n = 0;
    wait_fabric(17);
    fabric_release_then_access(1, 0, REG_ID_WINDOW, 0, result, value);
    if (result != AHB_OKAY)
      fail($sformatf("test mode: read at the first edge after fabric reset ended with response %0d", result));
    else if (value != 32'h00002D2D)
      fail($sformatf("test mode: ID_WINDOW %h after fabric reset, expected 00002d2d", value));

    // gpu reset in a binning pass
    $display("[%0t] test mode: gpu reset in a binning pass", $time);
    pass_load(2);
    pass_configure();
    pass_start();
    while (lane_taken[0] + lane_taken[1] < 60)
      @(posedge gpu_clk);
    @(posedge fabric_clk);
    #0.4;
    gpu_rst_n = 0;
    ahb_call(0, REG_STATUS, 0, 3'd2, value, result);
    if (result != AHB_ERROR)
      fail($sformatf("test mode: access at the first edge in gpu reset ended with response %0d", result));

    // hold the reset for the minimum length, then access at the first edge
    wait_fabric(16);
    @(posedge fabric_clk);
    #0.2;
    gpu_rst_n = 1;
    flush_after_reset();
    ahb_call(0, REG_ID_WINDOW, 0, 3'd2, value, result);
    if (result != AHB_OKAY)
      fail($sformatf("test mode: read at the first edge after gpu reset ended with response %0d", result));
    else if (value != 0)
      fail($sformatf("test mode: ID_WINDOW %h after gpu reset", value));
    reg_expect(REG_STATUS, 32'h0000001F, 0, "STATUS after gpu reset in test mode");
    reg_expect(REG_CHUNKS, 32'hFFFFFFFF, 0, "CHUNKS after gpu reset in test mode");
  endtask

  // ------------------------------------------------------------------
  // resets at their minimum length, swept over an access
  // Each step asserts the reset one gpu_clk period later, from a cycle before
  // the address phase of a write through the end of the read that follows it.
  task automatic test_reset_both();
    logic [31:0] held;
    load_case(case_name);
    check_reset_values("after reset from a random start");
    held = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 38; step++) begin
        logic [31:0] value;
        logic [31:0] read_value;
        logic [31:0] data;
        int write_result;
        int read_result;
        realtime fell;
        realtime ended;
        data = 32'h00008000 | 32'(256 * kind + step);
        write_result = AHB_ABORTED;
        read_result = AHB_ABORTED;
        @(posedge fabric_clk);
        fork
          begin
            #2.5;
            ahb_call(1, REG_ID_WINDOW, data, 3'd2, value, write_result);
            ended = $realtime;
            if (write_result != AHB_ABORTED)
              ahb_call(0, REG_ID_WINDOW, 0, 3'd2, read_value, read_result);
          end
          begin
            #(real'(step) * gpu_period + 0.1);
            fell = $realtime;
            if (kind == 0)
              both_resets(40.0);
            else if (kind == 1)
              gpu_reset(40.0);
            else
              fabric_reset(40.0);
          end
        join
        wait_fabric(3);

        // judge the interrupted accesses
        if (kind == 1 && write_result == AHB_ERROR && ended < fell)
          fail($sformatf("sweep gpu step %0d: ERROR before the reset", step));
        if (read_result == AHB_OKAY && read_value != held && read_value != data && !(kind < 2 && read_value == 0))
          fail($sformatf("sweep kind %0d step %0d: read %h, expected %h or %h", kind, step, read_value, held, data));
        reg_read(REG_ID_WINDOW, value);
        if (kind < 2 && value != 0)
          fail($sformatf("sweep kind %0d step %0d: ID_WINDOW %h after gpu reset", kind, step, value));
        if (kind == 2 && value != held && value != data)
          fail($sformatf("sweep fabric step %0d: ID_WINDOW %h, expected %h or %h", step, value, held, data));

        // a correct access afterwards
        held = 32'h00001200 + 32'(step);
        reg_write(REG_ID_WINDOW, held);
        reg_expect(REG_ID_WINDOW, 32'hFFFFFFFF, held, "ID_WINDOW after a swept reset");
      end
      $display("[%0t] reset sweep %0d done", $time, kind);
    end
    errors_since_reset = 0;
    run_pass(0);
    run_pass(1);
  endtask

  // ------------------------------------------------------------------
  // pass end
  task automatic test_pass_end();
    logic [31:0] value;
    bit waited_on_writes;
    load_case(case_name);
    read_latency_min = 40;
    read_latency_max = 120;
    write_latency_min = 10;
    write_latency_max = 60;

    $display("[%0t] binning end with the write responses of l2_0 held", $time);
    pass_load(0);
    pass_configure();
    pass_start();
    pass_wait_fed(20000);
    hold_responses[0] = 1;
    reg_write(REG_CTRL, CTRL_END);
    waited_on_writes = 0;
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(REG_STATUS, value);
      if (writes_open[0] > 0)
        waited_on_writes = 1;
      if (value[3] && writes_open[0] > 0)
        fail($sformatf("DONE with %0d writes on l2_0 without B", writes_open[0]));
    end
    if (!waited_on_writes)
      fail("no write of l2_0 was outstanding at the end request");
    $display("[%0t] DONE stayed low for 40 reads of STATUS with %0d writes open", $time, writes_open[0]);
    hold_responses[0] = 0;
    pass_wait_done(20000);
    pass_check();

    $display("[%0t] render end with open tiles and tri5 held", $time);
    pass_load(1);
    pass_start();
    while (lane_left(1) > 3)
      @(posedge gpu_clk);
    ready_hold[5] = 1;
    pass_wait_fed(20000);
    pass_request_end();
    for (int poll = 0; poll < 60; poll++) begin
      reg_read(REG_STATUS, value);
      if (value[3])
        fail($sformatf("STATUS %h: DONE while tri5 holds %0d beats", value, expected_size(5)));
      if (value[2] !== 1'b1 || value[0] !== 1'b1)
        fail($sformatf("STATUS %h while draining: expected ACTIVE and END_REQUESTED", value));
      if (poll == 59 && value[13] !== 1'b0)
        fail($sformatf("STATUS %h: slice 5 drained with its rasterizer held", value));
    end
    if (expected_size(5) == 0)
      fail("tri5 had no beat left to hold");
    $display("[%0t] DONE stayed low for 60 reads of STATUS with %0d beats held at tri5", $time, expected_size(5));
    ready_hold[5] = 0;
    pass_wait_done(20000);
    pass_check();

    run_pass(2);
  endtask

  // ------------------------------------------------------------------
  // DONE after the last beats of a render pass
  task automatic clear_pass(int number, bit render);
    pass_number = number;
    pass_render = render;
    register_checks.delete();
    image.delete();
    for (int lane = 0; lane < 2; lane++) begin
      lane_head[lane] = 0;
      lane_tail[lane] = 0;
      lane_hold[lane] = RECORDS_MOST;
      lane_taken[lane] = 0;
    end
    for (int k = 0; k < 6; k++) begin
      expected_head[k] = 0;
      expected_tail[k] = 0;
      triangle_beats[k] = 0;
      first_packet_cycle[k] = -1;
      last_beat_cycle[k] = 0;
    end
    beats_seen = 0;
  endtask

  task automatic test_done_after_beats();
    localparam logic [127:0] POSITION = 128'h3F800000_3F000000_42C80000_41200000;
    localparam logic [39:0] BLOCK = 40'h0000100000;
    logic [31:0] value;
    lane_record_t record;
    image_entry_t entry;
    beat_t beat;
    read_latency_min = 20;
    read_latency_max = 40;

    // bin vertex 0x0500 of chunk 5 into the block at POOL_BASE 0x100
    $display("[%0t] binning pass: one record of chunk 5 on lane 0", $time);
    block_map.delete();
    clear_pass(0, 0);
    reg_write(REG_POOL_BASE, 32'h00000100);
    record.wait_other = 0;
    record.wait_beats = 0;
    record.id = 32'h00000500;
    record.data = POSITION;
    lane_records[0][0] = record;
    lane_tail[0] = 1;
    entry.address = BLOCK;
    entry.data = POSITION;
    entry.slice = 2;
    entry.chunk = 5;
    image.push_back(entry);
    pass_start();
    pass_wait_fed(2000);
    pass_request_end();
    pass_wait_done(4000);
    pass_check();

    for (int raster = 0; raster < 6; raster++) begin
      int waited;
      bit done_seen;
      bit slice_drained_seen;
      logic [11:0] window;
      logic [31:0] slice_value;
      $display("[%0t] render pass with tri%0d_ready held low", $time, raster);
      clear_pass(raster + 1, 1);

      // one strip triangle of indices 0x0500 to 0x0502 that closes tile (7, 9)
      record.id = {8'd9, 8'd7, 7'd0, 1'b1, 3'd2, 1'b1, 1'b1, 3'(raster)};
      record.data = {80'd0, 16'h0502, 16'h0501, 16'h0500};
      lane_records[raster / 3][0] = record;
      lane_tail[raster / 3] = 1;
      beat.end_beat = 0;
      beat.place = 4'(PLACE_NONE);
      beat.record = 0;
      beat.address_a = BLOCK;
      beat.address_b = BLOCK | 40'h10;
      beat.address_c = BLOCK | 40'h20;
      beat.tile = 0;
      expected_beats[raster][0] = beat;
      beat.end_beat = 1;
      beat.tile = 16'h0907;
      expected_beats[raster][1] = beat;
      expected_tail[raster] = 2;
      ready_hold[raster] = 1;
      pass_start();

      // request the end 50 cycles after the triangle is offered
      waited = 0;
      while (tri_valid[raster] !== 1'b1 && waited < 2000) begin
        @(posedge gpu_clk);
        waited++;
      end
      if (tri_valid[raster] !== 1'b1)
        fail($sformatf("tri%0d: no triangle offered after %0d cycles", raster, waited));
      wait_gpu(50);
      pass_request_end();

      // poll STATUS and the slice's SLICE_STATUS while both beats wait at the pins
      done_seen = 0;
      slice_drained_seen = 0;
      window = 12'(256 * (raster + 1));
      for (int poll = 0; poll < 30 && !done_seen; poll++) begin
        reg_read(REG_STATUS, value);
        if (value[3] === 1'b1) begin
          done_seen = 1;
          fail($sformatf("STATUS %h: DONE while %0d beats of the pass wait at tri%0d with ready low", value,
                         expected_size(raster), raster));
        end else if (value[2] !== 1'b1 || value[0] !== 1'b1) begin
          fail($sformatf("STATUS %h with beats held at tri%0d: expected ACTIVE and END_REQUESTED", value, raster));
        end
        reg_read(window + SLICE_STATUS, slice_value);
        if (slice_value[0] !== 1'b0 && expected_size(raster) != 0 && !slice_drained_seen) begin
          slice_drained_seen = 1;
          fail($sformatf("slice %0d SLICE_STATUS %h at read %0d: DRAINED while %0d beats of the pass wait at tri%0d",
                         raster, slice_value, poll, expected_size(raster), raster));
        end
      end
      if (!done_seen && value[8 + raster] !== 1'b0)
        fail($sformatf("STATUS %h: slice %0d drained while tri%0d holds its beats", value, raster, raster));
      if (expected_size(raster) != 2 || tri_valid[raster] !== 1'b1)
        fail($sformatf("tri%0d: %0d beats left and valid %b while ready was held low", raster, expected_size(raster),
                       tri_valid[raster]));
      $display("[%0t] STATUS %h and slice %0d SLICE_STATUS %h after 30 reads with tri%0d held", $time, value, raster,
               slice_value, raster);

      // release the rasterizer, and both beats must come out before DONE
      ready_hold[raster] = 0;
      pass_wait_done(4000);
      reg_expect(window + SLICE_STATUS, 32'h00000001, 32'h00000001,
                 $sformatf("slice %0d SLICE_STATUS after DONE", raster));
      pass_check();
    end
  endtask

  // ------------------------------------------------------------------
  // drained status after reset
  // Release the reset that the caller holds at the given time after a
  // fabric_clk edge, with the address phase of a STATUS read at the given
  // edge after the release.
  task automatic release_then_status(input bit both, input real delay, input int edge_number, output int result,
                                     output logic [31:0] value);
    @(posedge fabric_clk);
    fork
      begin
        #(delay);
        gpu_rst_n = 1;
        if (both)
          fabric_rst_n = 1;
      end
      begin
        repeat (edge_number - 1) @(posedge fabric_clk);
        #0.05;
        ahb_call(0, REG_STATUS, 0, 3'd2, value, result);
      end
    join
  endtask

  // Find the first edge after the release at which STATUS is answered OKAY,
  // with one reset for each edge tried.
  task automatic status_trial(input bit both, input real delay, output int okay_edge);
    string kind;
    kind = both ? "both resets" : "gpu reset";
    okay_edge = 0;
    for (int edge_number = 1; edge_number <= 6 && okay_edge == 0; edge_number++) begin
      logic [31:0] value;
      int result;

      // assert off a gpu_clk rising edge, where the closed-port monitor samples
      @(negedge gpu_clk);
      gpu_rst_n = 0;
      if (both)
        fabric_rst_n = 0;
      #40.0;
      flush_after_reset();
      release_then_status(both, delay, edge_number, result, value);
      if (result == AHB_OKAY) begin
        okay_edge = edge_number;
        if (value !== 32'h00003F00)
          fail($sformatf("%s released %0.3f ns after a fabric_clk edge: STATUS %h at edge %0d, expected 00003f00",
                         kind, delay, value, edge_number));
        for (int again = 0; again < 2; again++) begin
          reg_read(REG_STATUS, value);
          if (value !== 32'h00003F00)
            fail($sformatf("%s released %0.3f ns after a fabric_clk edge: STATUS %h on read %0d, expected 00003f00",
                           kind, delay, value, again + 2));
        end
      end else if (result != AHB_ERROR) begin
        fail($sformatf("STATUS read at edge %0d after a reset ended with response %0d", edge_number, result));
      end
    end
    if (okay_edge == 0)
      fail($sformatf("%s released %0.3f ns after a fabric_clk edge: no STATUS read OKAY up to edge 6",
                     kind, delay));
  endtask

  // Read STATUS from the third fabric_clk edge after the power-up release,
  // the first that the fabric reset synchronizer leaves open.
  task automatic status_after_power_up();
    logic [31:0] value;
    int result;
    int reads;
    repeat (2) @(posedge fabric_clk);
    #0.05;
    reads = 0;
    do begin
      ahb_call(0, REG_STATUS, 0, 3'd2, value, result);
      reads++;
      if (result == AHB_OKAY && value !== 32'h00003F00)
        fail($sformatf("STATUS %h on read %0d after power-up reset, expected 00003f00", value, reads));
    end while (result != AHB_OKAY && reads < 4);
    if (result != AHB_OKAY)
      fail($sformatf("STATUS read %0d after power-up reset ended with response %0d", reads, result));
    $display("[%0t] power-up: STATUS %h on read %0d", $time, value, reads);
  endtask

  task automatic test_reset_status();
    int first_okay [7];
    int okay_edge;
    for (int k = 0; k < 7; k++)
      first_okay[k] = 0;

    // step the release over a fabric_clk period, about a twentieth of gpu_clk at a time
    $display("[%0t] gpu reset alone, release swept", $time);
    for (int step = 0; step < 40; step++) begin
      status_trial(0, 0.06 + 0.06 * real'(step), okay_edge);
      first_okay[okay_edge]++;
    end
    $display("[%0t] both resets, release swept", $time);
    for (int step = 0; step < 20; step++) begin
      status_trial(1, 0.09 + 0.12 * real'(step), okay_edge);
      first_okay[okay_edge]++;
    end
    $display("first STATUS answered OKAY at edge 1 to 6 after the release: %0d %0d %0d %0d %0d %0d", first_okay[1],
             first_okay[2], first_okay[3], first_okay[4], first_okay[5], first_okay[6]);
  endtask

  // ------------------------------------------------------------------
  // transfer cut by a fabric reset
  // The master is not reset with the slave, so it waits for the cut
  // transfer's response. The fall is swept over the data phase a quarter of
  // a gpu_clk period at a time, and kept off the fabric_clk edges.
  task automatic test_reset_fabric_cut();
    int cut_count;
    int cut_done;
    ahb_abort_on_reset = 0;
    for (int write = 1; write >= 0; write--) begin
      string kind;
      kind = write ? "write" : "read";
      cut_count = 0;
      cut_done = 0;
      $display("[%0t] fabric reset swept over a %s of ID_WINDOW", $time, kind);
      for (int step = 0; step < 64; step++) begin
        logic [31:0] held;
        logic [31:0] data;
        logic [31:0] value;
        int result;
        bit cut;
        real offset;
        real phase;
        held = 32'h00001200 + 32'(step);
        data = 32'h0000A500 + 32'(step);
        reg_write(REG_ID_WINDOW, held);
        offset = 0.03 + real'(step) * gpu_period / 4.0;
        phase = offset - 2.5 * $floor(offset / 2.5);
        if (phase < 0.02 || phase > 2.48)
          offset += 0.05;
        cut = 0;
        result = AHB_ABORTED;

        // address phase at the next edge, the fall after it
        @(posedge fabric_clk);
        fork
          begin
            #0.05;
            ahb_call(write, REG_ID_WINDOW, data, 3'd2, value, result);
          end
          begin
            #(2.5 + offset);
            cut = ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0;
            fabric_rst_n = 0;
            #40.0;
            fabric_rst_n = 1;
          end
        join
        wait_fabric(3);

        // judge the response and the register
        if (cut) begin
          cut_count++;
          if (result != AHB_ERROR)
            fail($sformatf("%s of ID_WINDOW cut by fabric reset %0.3f ns into its data phase ended with response %0d, expected ERROR",
                           kind, offset, result));
        end else if (result == AHB_OKAY && !write && value != held) begin
          fail($sformatf("read of ID_WINDOW before fabric reset returned %h, expected %h", value, held));
        end
        reg_read(REG_ID_WINDOW, value);
        if (write && value != held && value != data)
          fail($sformatf("ID_WINDOW %h after a write of %h cut by fabric reset, expected %h or %h", value, data, held,
                         data));
        else if (write && result == AHB_OKAY && value != data)
          fail($sformatf("ID_WINDOW %h after a write of %h answered OKAY", value, data));
        else if (!write && value != held)
          fail($sformatf("ID_WINDOW %h after a read cut by fabric reset, expected %h", value, held));
        if (write && cut && value == data)
          cut_done++;
      end
      $display("[%0t] %0d of 64 %ss cut in their data phase", $time, cut_count, kind);
      if (write)
        $display("[%0t] %0d of the cut writes done, %0d not done", $time, cut_done, cut_count - cut_done);
      if (cut_count < 16)
        fail($sformatf("only %0d %ss cut in their data phase", cut_count, kind));
    end
    ahb_abort_on_reset = 1;
  endtask
