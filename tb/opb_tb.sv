`timescale 1ns/1ps

module opb_tb;
  import opb_bench_pkg::*;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] APB_STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h008;
  localparam logic [11:0] CORE_STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] OP_DONE_ADDRESS = 12'h014;
  localparam logic [11:0] BIST_CTRL_ADDRESS = 12'h020;
  localparam logic [11:0] BIST_STATUS_ADDRESS = 12'h024;
  localparam logic [11:0] BIST_SELECT_ADDRESS = 12'h028;
  localparam logic [11:0] BIST_RESULT_ADDRESS = 12'h02c;
  localparam logic [11:0] BIST_PROGRAM_ADDRESS = 12'h030;
  localparam logic [11:0] PATTERN_ADDRESS = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h4f504231;
  localparam logic [95:0] MARCH_C_MINUS = 96'h000000000330c60c83100805;
  localparam logic [1:0] W0 = 2'b01;
  localparam logic [1:0] W1 = 2'b11;
  localparam logic [1:0] R0 = 2'b00;
  localparam logic [1:0] R1 = 2'b10;

  real core_period;
  real core_period_stated;
  real core_high;
  bit core_stopped;
  bit apb_stopped;
  bit scan_stopped;
  bit core_parked;
  bit apb_parked;
  bit scan_parked;
  logic clk_core;
  logic clk_apb;
  logic clk_scan;
  logic rst_core_n;
  logic rst_apb_n;
  logic test_mode;
  logic test_mbist;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;
  logic scan_phase;

  logic wop_valid;
  logic wop_ready;
  logic [1:0] wop_simd;
  logic [6:0] wop_pattern;
  logic [3:0] wop_tiles;
  logic [9:0] wop_wb_base;
  logic [7:0] wop_code;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic rd_valid [4];
  logic rd_ready [4];
  logic [511:0] rd_data [4];
  logic rd_half [4];
  logic rd_last [4];
  logic wb_valid [4];
  logic wb_grant [4];
  logic [511:0] wb_data [4];
  logic [9:0] wb_addr [4];
  logic feed_valid [4];
  logic feed_ready [4];
  logic [255:0] feed_data [4];
  logic feed_first [4];
  logic feed_last [4];
  logic [7:0] op_code [4];
  logic res_valid [4];
  logic res_ready [4];
  logic [255:0] res_data [4];
  logic res_last [4];

  opb_top dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .wop_valid(wop_valid),
    .wop_ready(wop_ready),
    .wop_simd(wop_simd),
    .wop_pattern(wop_pattern),
    .wop_tiles(wop_tiles),
    .wop_wb_base(wop_wb_base),
    .wop_code(wop_code),
    .simd0_rd_valid(rd_valid[0]),
    .simd0_rd_ready(rd_ready[0]),
    .simd0_rd_data(rd_data[0]),
    .simd0_rd_half(rd_half[0]),
    .simd0_rd_last(rd_last[0]),
    .simd0_wb_valid(wb_valid[0]),
    .simd0_wb_grant(wb_grant[0]),
    .simd0_wb_data(wb_data[0]),
    .simd0_wb_addr(wb_addr[0]),
    .mc0_feed_valid(feed_valid[0]),
    .mc0_feed_ready(feed_ready[0]),
    .mc0_feed_data(feed_data[0]),
    .mc0_feed_first(feed_first[0]),
    .mc0_feed_last(feed_last[0]),
    .mc0_op_code(op_code[0]),
    .mc0_res_valid(res_valid[0]),
    .mc0_res_ready(res_ready[0]),
    .mc0_res_data(res_data[0]),
    .mc0_res_last(res_last[0]),
    .simd1_rd_valid(rd_valid[1]),
    .simd1_rd_ready(rd_ready[1]),
    .simd1_rd_data(rd_data[1]),
    .simd1_rd_half(rd_half[1]),
    .simd1_rd_last(rd_last[1]),
    .simd1_wb_valid(wb_valid[1]),
    .simd1_wb_grant(wb_grant[1]),
    .simd1_wb_data(wb_data[1]),
    .simd1_wb_addr(wb_addr[1]),
    .mc1_feed_valid(feed_valid[1]),
    .mc1_feed_ready(feed_ready[1]),
    .mc1_feed_data(feed_data[1]),
    .mc1_feed_first(feed_first[1]),
    .mc1_feed_last(feed_last[1]),
    .mc1_op_code(op_code[1]),
    .mc1_res_valid(res_valid[1]),
    .mc1_res_ready(res_ready[1]),
    .mc1_res_data(res_data[1]),
    .mc1_res_last(res_last[1]),
    .simd2_rd_valid(rd_valid[2]),
    .simd2_rd_ready(rd_ready[2]),
    .simd2_rd_data(rd_data[2]),
    .simd2_rd_half(rd_half[2]),
    .simd2_rd_last(rd_last[2]),
    .simd2_wb_valid(wb_valid[2]),
    .simd2_wb_grant(wb_grant[2]),
    .simd2_wb_data(wb_data[2]),
    .simd2_wb_addr(wb_addr[2]),
    .mc2_feed_valid(feed_valid[2]),
    .mc2_feed_ready(feed_ready[2]),
    .mc2_feed_data(feed_data[2]),
    .mc2_feed_first(feed_first[2]),
    .mc2_feed_last(feed_last[2]),
    .mc2_op_code(op_code[2]),
    .mc2_res_valid(res_valid[2]),
    .mc2_res_ready(res_ready[2]),
    .mc2_res_data(res_data[2]),
    .mc2_res_last(res_last[2]),
    .simd3_rd_valid(rd_valid[3]),
    .simd3_rd_ready(rd_ready[3]),
    .simd3_rd_data(rd_data[3]),
    .simd3_rd_half(rd_half[3]),
    .simd3_rd_last(rd_last[3]),
    .simd3_wb_valid(wb_valid[3]),
    .simd3_wb_grant(wb_grant[3]),
    .simd3_wb_data(wb_data[3]),
    .simd3_wb_addr(wb_addr[3]),
    .mc3_feed_valid(feed_valid[3]),
    .mc3_feed_ready(feed_ready[3]),
    .mc3_feed_data(feed_data[3]),
    .mc3_feed_first(feed_first[3]),
    .mc3_feed_last(feed_last[3]),
    .mc3_op_code(op_code[3]),
    .mc3_res_valid(res_valid[3]),
    .mc3_res_ready(res_ready[3]),
    .mc3_res_data(res_data[3]),
    .mc3_res_last(res_last[3]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .test_mbist(test_mbist),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_phase(scan_phase)
  );

  // clocks at unrelated phases
  // a stopped clock parks low before its next rising edge
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.943;
    core_period_stated = core_period;
    core_high = real'(longint'(core_period * 500.0)) / 1000.0;
    #0.1;
    forever begin
      if (core_stopped) begin
        core_parked = 1'b1;
        wait (!core_stopped);
        core_parked = 1'b0;
      end
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_period - core_high);
    end
  end

  initial begin
    clk_apb = 1'b0;
    #3.217;
    forever begin
      if (apb_stopped) begin
        apb_parked = 1'b1;
        wait (!apb_stopped);
        apb_parked = 1'b0;
      end
      clk_apb = 1'b1;
      #5.0;
      clk_apb = 1'b0;
      #5.0;
    end
  end

  initial begin
    clk_scan = 1'b0;
    #0.611;
    forever begin
      if (scan_stopped) begin
        scan_parked = 1'b1;
        wait (!scan_stopped);
        scan_parked = 1'b0;
      end
      clk_scan = 1'b1;
      #1.25;
      clk_scan = 1'b0;
      #1.25;
    end
  end

  // the new period takes effect at the next rising edge
  task automatic set_core_period(real period);
    @(negedge clk_core);
    core_period = period;
    core_high = real'(longint'(core_period * 500.0)) / 1000.0;
  endtask

  // bench state
  typedef struct packed {
    logic [1:0] simd;
    logic [6:0] pattern;
    logic [3:0] tiles;
    logic [9:0] base;
    logic [7:0] code;
  } wave_op_t;

  OpbLink links [4];
  OpbTile last_tiles [$];
  wave_op_t wop_queue [$];
  wave_op_t wop_drive;
  bit wop_drive_valid;
  bit wop_noise;
  bit wop_ready_seen;
  int cycle_count;
  int quiet_count;
  int settle_count;
  int next_op_id;
  int window;
  int stages;
  logic [127:0] table_model [128];
  OpbBistModel bist_model;
  logic [31:0] bist_expected [5][6];
  string test_name;
  event cycle_event;

  // reset and test mode state
  bit run_flag_seen;
  int core_hold_edges;
  int test_exit_edges;
  bit status_read_in_reset;
  int core_reset_history [4] = '{2, 2, 2, 2};
  int shift_edges;
  bit group_scan_enable [4];
  event scan_edge_event;

  // the divider leaves its first state at the third clk_scan edge that sees test_mode, and is back every fourth edge
  function automatic bit divider_first_state();
    return shift_edges <= 2 || (shift_edges - 2) % 4 == 0;
  endfunction

  // core cycle: sample the design, check, and choose the next inputs
  always @(posedge clk_core) begin
    bit noise;
    bit quiet;
    cycle_count++;
    cycle = cycle_count;
    for (int k = 0; k < 4; k++) begin
      links[k].rd_ready = rd_ready[k];
      links[k].feed_valid = feed_valid[k];
      links[k].feed_data = feed_data[k];
      links[k].feed_first = feed_first[k];
      links[k].feed_last = feed_last[k];
      links[k].op_code = op_code[k];
      links[k].res_ready = res_ready[k];
      links[k].wb_valid = wb_valid[k];
      links[k].wb_data = wb_data[k];
      links[k].wb_address = wb_addr[k];
    end
    // the first edges only let the reset act on the design's random start
    if (test_mode || cycle_count <= 4) begin
      wop_drive_valid = 1'b0;
      for (int k = 0; k < 4; k++)
        links[k].drive_idle();
    end else begin
      noise = !rst_core_n || test_mbist;
      quiet = noise || quiet_count > 0;
      if (quiet && wop_ready)
        fail("wop_ready high in reset or mbist");
      if (noise) begin
        wop_drive_valid = 1'b1;
        wop_noise = wop_queue.size() == 0;
        if (!wop_noise)
          wop_drive = wop_queue[0];
        else
          wop_drive = wave_op_t'(31'(random32()));
        for (int k = 0; k < 4; k++)
          links[k].step_quiet();
      end else begin
        step_wave_ops();
        for (int k = 0; k < 4; k++) begin
          if (quiet)
            links[k].check_quiet();
          links[k].settling = settle_count > 0;
          links[k].step();
        end
      end
      if (wop_ready)
        wop_ready_seen = 1'b1;
    end
    if (wop_ready === 1'b1)
      run_flag_seen = 1'b1;
    if (!rst_core_n || test_mbist) begin
      quiet_count = 12;
      settle_count = 24;
    end else begin
      if (quiet_count > 0)
        quiet_count--;
      if (settle_count > 0)
        settle_count--;
    end
    -> cycle_event;
  end

  always @(negedge clk_core) begin
    wop_valid = wop_drive_valid;
    wop_simd = wop_drive.simd;
    wop_pattern = wop_drive.pattern;
    wop_tiles = wop_drive.tiles;
    wop_wb_base = wop_drive.base;
    wop_code = wop_drive.code;
    for (int k = 0; k < 4; k++) begin
      rd_valid[k] = links[k].rd_valid;
      rd_data[k] = links[k].rd_data;
      rd_half[k] = links[k].rd_half;
      rd_last[k] = links[k].rd_last;
      feed_ready[k] = links[k].feed_ready;
      res_valid[k] = links[k].res_valid;
      res_data[k] = links[k].res_data;
      res_last[k] = links[k].res_last;
      wb_grant[k] = links[k].wb_grant;
    end
  end

  // a core reset loses everything in flight
  // A pulse shorter than a core cycle can fall between two edges, where the cycle process never sees it, yet the reset
  // synchronizer acts on it.
  always @(negedge rst_core_n) begin
    core_hold_edges = 0;
    run_flag_seen = 1'b0;
    quiet_count = 12;
    settle_count = 24;
    if (links[0] != null)
      flush_core();
  end

  // assertions
  // No table macro is enabled at an edge while rst_core_n is low, so that a core reset keeps the table's contents.
  // The one exception is the core's first edge after the reset fell, if the core ran before it: that edge still makes
  // an access issued before the reset. After test mode the core has not run, and the scanned values in the table's
  // pin registers must reach no macro at that edge either. At power-up the registers' state is unknown, as after a
  // run.
  bit core_ran = 1'b1;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && test_mode === 1'b0)
      core_ran = 1'b1;
  end

  always @(posedge test_mode) begin
    core_ran = 1'b0;
  end

  always @(rst_core_n) begin
    if (rst_core_n === 1'b0) begin
      if (core_ran) begin
        core_ran = 1'b0;
        fork
          begin
            @(posedge clk_core);
            #0.05;
            if (rst_core_n === 1'b0)
              fakeram_faults::watch_reset(1'b1);
          end
        join_none
      end else begin
        fakeram_faults::watch_reset(1'b1);
      end
    end else if (fakeram_faults::reset_watching) begin
      if (fakeram_faults::enabled_in_reset != 0)
        fail($sformatf("%0d table macro accesses while rst_core_n was low, the first in %s",
                       fakeram_faults::enabled_in_reset, fakeram_faults::reset_path));
      fakeram_faults::watch_reset(1'b0);
    end
  end

  always @(test_mbist) begin
    assert (rst_core_n === 1'b0)
    else
      fail("test_mbist changed while rst_core_n was not asserted");
  end

  // The shift constraints time test_mbist from a clk_scan edge over one shift cycle, so with test_mode high it may
  // change only while clk_scan has been stopped for 10 ns and stays stopped for 10 ns after.
  realtime test_mbist_change_time = -1000.0;
  realtime scan_rise_time = -1000.0;

  always @(test_mbist) begin
    test_mbist_change_time = $realtime;
    assert (test_mode !== 1'b1 || $realtime - scan_rise_time >= 10.0)
    else
      fail("test_mbist changed within 10 ns after a clk_scan edge in test mode");
  end

  always @(posedge clk_scan) begin
    scan_rise_time = $realtime;
    assert (test_mode !== 1'b1 || $realtime - test_mbist_change_time >= 10.0)
    else
      fail("clk_scan rose within 10 ns after test_mbist changed in test mode");
  end

  // While test_mbist is high every functional valid and ready output is low, in every mode. A rise of either is
  // judged one picosecond later, so that the outputs' response to test_mbist in the same time step does not count.
  wire [16:0] handshake_outputs = {wop_ready, rd_ready[0], wb_valid[0], feed_valid[0], res_ready[0], rd_ready[1],
                                   wb_valid[1], feed_valid[1], res_ready[1], rd_ready[2], wb_valid[2], feed_valid[2],
                                   res_ready[2], rd_ready[3], wb_valid[3], feed_valid[3], res_ready[3]};

  for (genvar b = 0; b < 17; b++) begin : g_mbist_outputs
    always @(posedge handshake_outputs[b]) begin
      if (test_mbist)
        fork
          check_mbist_outputs();
        join_none
    end
  end

  always @(posedge test_mbist) begin
    fork
      check_mbist_outputs();
    join_none
  end

  task automatic check_mbist_outputs();
    #0.001;
    if (test_mbist === 1'b1 && handshake_outputs !== 17'h0)
      fail($sformatf("handshake outputs %05h with test_mbist high (wop_ready first, then partitions 0 to 3)",
                     handshake_outputs));
  endtask

  // test_mode changes only with the clocks stopped: clk_core and clk_apb high before it rises and low before it
  // falls, clk_scan with the divider in its first state, and no clock edge within this window of the change
  localparam real TEST_MODE_QUIET_NS = 2.0;
  realtime clock_edge_time [3] = '{-1000.0, -1000.0, -1000.0};
  realtime test_mode_time = -1000.0;
  realtime core_rise_time = -1000.0;
  bit test_mode_before;

  function automatic string clock_name(int index);
    case (index)
      0: return "clk_core";
      1: return "clk_apb";
      default: return "clk_scan";
    endcase
  endfunction

  function automatic void clock_edge(int index);
    if ($realtime - test_mode_time < TEST_MODE_QUIET_NS)
      fail($sformatf("%s edge %0.3f ns after test_mode changed", clock_name(index), $realtime - test_mode_time));
    clock_edge_time[index] = $realtime;
    if (index == 0 && clk_core)
      core_rise_time = $realtime;
  endfunction

  // wop_ready and mc_res_ready are registered, so outside test mode they rise only with a rising edge of clk_core
  wire [4:0] registered_readies = {wop_ready, res_ready[0], res_ready[1], res_ready[2], res_ready[3]};

  for (genvar b = 0; b < 5; b++) begin : g_registered_readies
    always @(posedge registered_readies[b]) begin
      if (!test_mode && $realtime > 0.0 && $realtime != core_rise_time)
        fail($sformatf("%s rose %0.3f ns after the last rising edge of clk_core",
                       (b == 4) ? "wop_ready" : $sformatf("mc%0d_res_ready", 3 - b), $realtime - core_rise_time));
    end
  end

  always @(clk_core) clock_edge(0);
  always @(clk_apb) clock_edge(1);
  always @(clk_scan) clock_edge(2);

  always @(test_mode) begin
    if ($realtime > 0.0 && test_mode != test_mode_before) begin
      for (int i = 0; i < 3; i++) begin
        if ($realtime - clock_edge_time[i] < TEST_MODE_QUIET_NS)
          fail($sformatf("test_mode changed %0.3f ns after an edge of %s", $realtime - clock_edge_time[i],
                         clock_name(i)));
      end
      if (test_mode) begin
        if (clk_core !== 1'b1 || clk_apb !== 1'b1)
          fail("test_mode rose with clk_core or clk_apb not stopped high");
      end else begin
        if (clk_core !== 1'b0 || clk_apb !== 1'b0)
          fail("test_mode fell with clk_core or clk_apb not stopped low");
        if (!divider_first_state() || scan_phase !== 1'b0)
          fail($sformatf("test_mode fell %0d clk_scan edges after it rose, with the divider not in its first state",
                         shift_edges));
        shift_edges = 0;
        test_exit_edges = 0;
        for (int k = 0; k < 4; k++) begin
          group_scan_enable[k] = 1'b0;
          fakeram_faults::idle_required[k] = 1'b0;
        end
      end
      test_mode_time = $realtime;
    end
    test_mode_before = test_mode;
  end

  function automatic void flush_core();
    wop_queue.delete();
    for (int k = 0; k < 4; k++)
      links[k].clear();
  endfunction

  function automatic void step_wave_ops();
    if (wop_noise && wop_drive_valid) begin
      if (wop_ready)
        fail("a wave op offered in reset or mbist was accepted");
      wop_drive_valid = 1'b0;
    end
    wop_noise = 1'b0;
    if (wop_drive_valid && wop_ready) begin
      if (wop_queue.size() == 0) begin
        fail("wave op accepted with none offered");
      end else begin
        wave_op_t op;
        op = wop_queue.pop_front();
        links[op.simd].accepted(cycle_count, 64 * (int'(op.tiles) + 1));
      end
    end
    if (wop_drive_valid && !wop_ready)
      return;
    wop_drive_valid = wop_queue.size() > 0;
    if (wop_drive_valid)
      wop_drive = wop_queue[0];
  endfunction

  function automatic int issue_op(int simd, int pattern_index, int tiles, int base, int code);
    wave_op_t op;
    int id;
    id = next_op_id;
    next_op_id++;
    op.simd = 2'(simd);
    op.pattern = 7'(pattern_index);
    op.tiles = 4'(tiles - 1);
    op.base = 10'(base);
    op.code = 8'(code);
    last_tiles.delete();
    for (int t = 0; t < tiles; t++) begin
      OpbTile tile;
      tile = new(id, simd, t, tiles, table_model[pattern_index], 8'(code), 10'(base), window);
      links[simd].add_tile(tile);
      last_tiles.push_back(tile);
    end
    wop_queue.push_back(op);
    return id;
  endfunction

  function automatic void issue_random_op(int simd, int pattern_index, int max_tiles);
    void'(issue_op(simd, pattern_index, random_range(1, max_tiles), random_range(0, 1023), random_range(0, 255)));
  endfunction

  function automatic bit all_idle();
    if (wop_queue.size() > 0 || wop_drive_valid)
      return 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (!links[k].idle())
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_event);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!all_idle()) begin
      @(cycle_event);
      waited++;
      if (waited > limit) begin
        fail("traffic did not drain");
        for (int k = 0; k < 4; k++)
          $display("  simd%0d: send %0d feed %0d result %0d writeback %0d", k, links[k].send_queue.size(),
                   links[k].feed_queue.size(), links[k].result_queue.size(), links[k].writeback_queue.size());
        finish_bench();
      end
    end
  endtask

  function automatic void check_outputs_low();
    if (wop_ready)
      fail("wop_ready high at once after rst_core_n fell");
    for (int k = 0; k < 4; k++) begin
      if (rd_ready[k] || res_ready[k] || feed_valid[k] || wb_valid[k])
        fail($sformatf("partition %0d handshake output high at once after rst_core_n fell", k));
    end
  endfunction

  // apb master
  event apb_edge;
  event apb_setup;
  logic [31:0] apb_sample_data;
  bit apb_sample_ready;
  bit apb_sample_error;
  bit apb_abort;
  realtime apb_complete_time;

  always @(posedge clk_apb) begin
    apb_sample_data = apb_prdata;
    apb_sample_ready = apb_pready;
    apb_sample_error = apb_pslverr;
    if (!rst_apb_n && apb_psel && apb_penable && apb_pready === 1'b1 && !test_mode)
      fail("an APB access completed in the APB reset");
    if (apb_psel && !apb_penable)
      status_read_in_reset = !rst_core_n;
    if (rst_apb_n && !test_mode && apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite
        && apb_paddr == APB_STATUS_ADDRESS)
      check_core_reset_flag(apb_prdata[0]);
    for (int i = 3; i > 0; i--)
      core_reset_history[i] = core_reset_history[i - 1];
    core_reset_history[0] = core_reset_expected();
    if (!test_mode) begin
      if (rst_core_n && core_hold_edges < 1000)
        core_hold_edges++;
      if (test_exit_edges < 1000)
        test_exit_edges++;
    end
    -> apb_edge;
  end

  // CORE_RESET as the interface derives it: a synchronizer on clk_apb that rst_core_n clears and that releases six
  // edges after rst_core_n rises, then two flops. A read samples it as it stands at the edge that ends its three wait
  // states, which shows the state before the edge after the access was seen. The rise after rst_core_n falls may be
  // seen an edge either way, and a few edges after test mode are not judged.
  function automatic int core_reset_expected();
    if (test_mode)
      return 2;
    if (!rst_core_n || core_hold_edges < 6)
      return 1;
    if (test_exit_edges < 4)
      return 2;
    return 0;
  endfunction

  function automatic void check_core_reset_flag(logic value);
    if (status_read_in_reset && value !== 1'b1)
      fail("an APB_STATUS read that started with rst_core_n asserted read CORE_RESET 0");
    if (core_reset_history[2] != 2 && !(core_reset_history[3] == 0 && core_reset_history[2] == 1)
        && !(core_reset_history[2] == 0 && core_reset_history[1] == 1) && int'(value) != core_reset_history[2])
      fail($sformatf("CORE_RESET reads %b with rst_core_n %s, %0d APB edges after it rose", value,
                     rst_core_n ? "high" : "low", core_hold_edges));
    if (value === 1'b0 && !test_mbist && !run_flag_seen)
      fail("CORE_RESET reads 0 before the core's run flag rose");
  endfunction

  always @(negedge rst_apb_n) begin
    apb_abort = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  // one process performs every APB access, so that callers stay small
  bit apb_pending;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit apb_request_now;
  logic [31:0] apb_reply_data;
  bit apb_reply_error;
  int apb_reply_waits;
  bit apb_reply_aborted;

  initial begin
    apb_pending = 1'b0;
    forever begin
      wait (apb_pending);
      apb_reply_data = '0;
      apb_reply_error = 1'b0;
      apb_reply_waits = 0;
      apb_reply_aborted = 1'b0;
      if (!apb_request_now)
        @(negedge clk_apb);
      apb_abort = 1'b0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      -> apb_setup;
      @(negedge clk_apb);
      if (apb_abort) begin
        apb_reply_aborted = 1'b1;
      end else begin
        apb_penable = 1'b1;
        forever begin
          @(apb_edge);
          if (apb_abort) begin
            apb_reply_aborted = 1'b1;
            break;
          end
          if (apb_sample_ready)
            break;
          apb_reply_waits++;
          if (apb_reply_waits > 300) begin
            fail($sformatf("APB access to %03h never completed", apb_request_address));
            apb_reply_aborted = 1'b1;
            break;
          end
        end
        if (!apb_reply_aborted) begin
          apb_complete_time = $realtime;
          apb_reply_data = apb_sample_data;
          apb_reply_error = apb_sample_error;
          @(negedge clk_apb);
          if (!apb_abort) begin
            apb_psel = 1'b0;
            apb_penable = 1'b0;
          end
        end
      end
      apb_pending = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit now,
                            output logic [31:0] read_data, output bit error, output int waits, output bit aborted);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_now = now;
    apb_pending = 1'b1;
    wait (!apb_pending);
    read_data = apb_reply_data;
    error = apb_reply_error;
    waits = apb_reply_waits;
    aborted = apb_reply_aborted;
  endtask

  // An access still open after limit APB cycles is returned as hung and left open, so that the caller can report it
  // and end it by a core reset before the master's own limit.
  task automatic apb_access_within(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input int limit, output logic [31:0] read_data, output bit error, output bit hung,
                                   input bit now = 1'b0);
    int cycles;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_now = now;
    apb_pending = 1'b1;
    cycles = 0;
    while (apb_pending && cycles < limit) begin
      @(posedge clk_apb);
      cycles++;
    end
    hung = apb_pending;
    read_data = apb_reply_data;
    error = apb_reply_error || apb_reply_aborted;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    int waits;
    apb_access(1'b1, address, data, 1'b0, unused, error, waits, aborted);
    if (error || aborted)
      fail($sformatf("APB write of %08h to %03h ended with apb_pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    apb_access(1'b0, address, 32'h0, 1'b0, data, error, waits, aborted);
    if (error || aborted)
      fail($sformatf("APB read of %03h ended with apb_pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("APB read of %03h gave %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input bit at_once);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    apb_access(write, address, 32'hdeadbeef, 1'b0, data, error, waits, aborted);
    if (!error)
      fail($sformatf("APB %s of %03h ended without apb_pslverr", write ? "write" : "read", address));
    if (!write && data != 32'h0)
      fail($sformatf("failed APB read of %03h returned %08h", address, data));
    if (at_once && waits != 0)
      fail($sformatf("APB access to %03h took %0d wait states instead of ending at once", address, waits));
  endtask

  task automatic apb_expect_at_once(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    apb_access(1'b0, address, 32'h0, 1'b0, data, error, waits, aborted);
    if (error || aborted || data != expected)
      fail($sformatf("APB read of %03h gave %08h error %0b, expected %08h", address, data, error, expected));
    if (waits != 0)
      fail($sformatf("APB register %03h took %0d wait states", address, waits));
  endtask

  // APB_STATUS takes three wait states, so that a read shows CORE_RESET after the synchronizer
  task automatic apb_expect_status(input logic [31:0] expected);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    apb_access(1'b0, APB_STATUS_ADDRESS, 32'h0, 1'b0, data, error, waits, aborted);
    if (error || aborted || data != expected)
      fail($sformatf("APB_STATUS read gave %08h error %0b, expected %08h", data, error, expected));
    if (waits != 3)
      fail($sformatf("APB_STATUS read took %0d wait states instead of three", waits));
  endtask

  // an APB_STATUS read seen at the given APB edge after rst_core_n rose, which shows the state before the next edge
  task automatic read_core_reset_at(int seen_edge, logic [31:0] expected);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    while (core_hold_edges < seen_edge - 1)
      @(apb_edge);
    if (core_hold_edges != seen_edge - 1 || apb_pending)
      fail("the bench missed the APB edge for a CORE_RESET read");
    @(negedge clk_apb);
    apb_access(1'b0, APB_STATUS_ADDRESS, 32'h0, 1'b1, data, error, waits, aborted);
    if (error || aborted || data != expected)
      fail($sformatf("APB_STATUS read seen at APB edge %0d after rst_core_n rose gave %08h, expected %08h",
                     seen_edge, data, expected));
  endtask

  // the APB side's synchronizers restart when test mode ends, so polling waits a few edges after it
  task automatic wait_core_running();
    logic [31:0] status;
    while (test_exit_edges < 4)
      @(apb_edge);
    for (int i = 0; i < 80; i++) begin
      apb_read(APB_STATUS_ADDRESS, status);
      if (status[0] == 1'b0)
        return;
    end
    fail("CORE_RESET stayed set after the core reset ended");
  endtask

  function automatic logic [11:0] pattern_address(int index, int word);
    return PATTERN_ADDRESS + 12'(16 * index + 4 * word);
  endfunction

  task automatic load_pattern(int index, logic [127:0] value);
    for (int w = 0; w < 4; w++)
      apb_write(pattern_address(index, w), value[32*w +: 32]);
    table_model[index] = value;
  endtask

  task automatic check_pattern(int index);
    for (int w = 0; w < 4; w++)
      apb_expect(pattern_address(index, w), table_model[index][32*w +: 32], 32'hffffffff);
  endtask

  task automatic check_op_done();
    logic [31:0] expected;
    for (int k = 0; k < 4; k++)
      expected[8*k +: 8] = 8'(links[k].ops_done);
    apb_expect(OP_DONE_ADDRESS, expected, 32'hffffffff);
  endtask

  // core reset, asserted between clock edges
  task automatic core_reset_assert();
    @(cycle_event);
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    #0.05;
    check_outputs_low();
  endtask

  task automatic core_reset_release();
    rst_core_n = 1'b1;
    wop_ready_seen = 1'b0;
    fork
      begin
        wait_cycles(30);
        if (!wop_ready_seen && !test_mbist)
          fail("wop_ready did not rise within 30 cycles of the core reset ending");
      end
    join_none
  endtask

  task automatic core_reset_pulse(real low_ns);
    core_reset_assert();
    #(low_ns);
    core_reset_release();
  endtask

  // test mode entry and exit
  // clk_scan stops with the divider in its first state, after its most recent rising edge
  task automatic stop_clocks(bit high);
    wait (!apb_pending);
    if (test_mode && !scan_parked) begin
      while (!divider_first_state())
        @(scan_edge_event);
    end
    scan_stopped = 1'b1;
    core_stopped = 1'b1;
    apb_stopped = 1'b1;
    wait (core_parked && apb_parked && scan_parked);
    clk_core = high;
    clk_apb = high;
    #(TEST_MODE_QUIET_NS);
  endtask

  task automatic start_clocks();
    core_stopped = 1'b0;
    apb_stopped = 1'b0;
    scan_stopped = 1'b0;
  endtask

  task automatic set_test_mode(bit value);
    if (value)
      fakeram_faults::watch_enables(1'b1);
    test_mode = value;
    #(TEST_MODE_QUIET_NS);
    if (!value)
      check_macro_watch();
  endtask

  function automatic void check_macro_watch();
    $display("macro accesses in test mode: %0d, %0d of them with the group's scan enable high",
             fakeram_faults::watched_accesses, fakeram_faults::enabled_in_shift);
    if (fakeram_faults::enabled_in_shift != 0)
      fail($sformatf("%0d macro accesses while the scan enable of the macro's group was high, the first in %s",
                     fakeram_faults::enabled_in_shift, fakeram_faults::enabled_path));
    fakeram_faults::watch_enables(1'b0);
  endfunction

  task automatic enter_test_mode();
    stop_clocks(1'b1);
    set_test_mode(1'b1);
    start_clocks();
  endtask

  // both resets are asserted reset_lead ns before test_mode falls, with the clocks stopped, or with the fall
  task automatic leave_test_mode(bit reset, real reset_lead);
    stop_clocks(1'b0);
    if (reset) begin
      rst_core_n = 1'b0;
      rst_apb_n = 1'b0;
      #(reset_lead);
    end
    set_test_mode(1'b0);
    start_clocks();
  endtask

  task automatic shift_scan(int cycles);
    scan_en = 1'b1;
    enter_test_mode();
    repeat (cycles) @(scan_edge_event);
  endtask

  // run frame
  task automatic start_run();
    logic [31:0] config_value;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    test_mode = 1'b0;
    test_mbist = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    repeat (3) @(posedge clk_apb);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    wait_cycles(20);
    #(core_period * 0.4);
    rst_core_n = 1'b1;
    wait_core_running();
    apb_expect_at_once(ID_ADDRESS, ID_VALUE);
    apb_read(CONFIG_ADDRESS, config_value);
    window = int'(config_value[3:0]);
    if (window != 2 && window != 4 && window != 8) begin
      fail($sformatf("CONFIG gives LANE_WINDOW %0d", window));
      window = 4;
    end
    stages = stage_count(window);
    for (int k = 0; k < 4; k++)
      links[k].set_window(window);
    $display("run %s: LANE_WINDOW %0d, %0d permute stages, core period %0.3f ns", test_name, window, stages,
             core_period);
  endtask

  task automatic finish_bench();
    $display("FIGURE cycles %0d", cycle_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic finish_run();
    wait_idle(20000);
    wait_cycles(30);
    apb_expect(CORE_STATUS_ADDRESS, 32'h0, 32'hff);
    check_op_done();
    finish_bench();
  endtask

  function automatic void set_policies(int rd_mode, int rd_percent, int feed_mode, int feed_percent, int grant_mode,
                                       int grant_percent);
    for (int k = 0; k < 4; k++) begin
      links[k].rd_mode = rd_mode;
      links[k].rd_percent = rd_percent;
      links[k].feed_mode = feed_mode;
      links[k].feed_percent = feed_percent;
      links[k].grant_mode = grant_mode;
      links[k].grant_percent = grant_percent;
    end
  endfunction

  function automatic real percent(int words, int first_cycle, int last_cycle);
    return 100.0 * real'(words) / real'(last_cycle - first_cycle + 1);
  endfunction

  // sustained feed workload at the minimum link rate
  task automatic run_workload();
    int patterns [6];
    real feed_rate;
    real result_rate;
    start_run();
    for (int i = 0; i < 6; i++) begin
      patterns[i] = 10 + 7 * i;
      load_pattern(patterns[i], random_pattern());
    end
    set_policies(1, 100, 0, 100, 1, 100);
    for (int k = 0; k < 4; k++) begin
      links[k].result_delay = 4;
      links[k].strict_result_ready = 1'b1;
    end
    for (int op = 0; op < 4; op++) begin
      for (int k = 0; k < 4; k++)
        void'(issue_op(k, patterns[random_range(0, 5)], 4, random_range(0, 1023), random_range(0, 255)));
    end
    wait_idle(20000);
    feed_rate = 1000.0;
    result_rate = 1000.0;
    for (int k = 0; k < 4; k++) begin
      real feed_part;
      real result_part;
      if (links[k].feed_first_cycle.size() < 15 || links[k].result_first_cycle.size() < 15) begin
        fail($sformatf("partition %0d fed %0d tiles, too few to measure", k, links[k].feed_first_cycle.size()));
        continue;
      end
      feed_part = percent(14 * 128, links[k].feed_first_cycle[1], links[k].feed_last_cycle[14]);
      result_part = percent(14 * 128, links[k].result_first_cycle[1], links[k].result_last_cycle[14]);
      $display("partition %0d: feed %0.2f%%, results %0.2f%% over tiles 1 to 14", k, feed_part, result_part);
      if (feed_part < feed_rate)
        feed_rate = feed_part;
      if (result_part < result_rate)
        result_rate = result_part;
    end
    $display("FIGURE feed_rate_pct %0.2f", feed_rate);
    $display("FIGURE result_rate_pct %0.2f", result_rate);
    if (feed_rate < 100.0)
      fail("the feed does not stream one word per cycle across tile boundaries at the minimum link rate");
    if (result_rate < 100.0)
      fail("results are not taken at one word per cycle with grants in half the cycles");
    finish_run();
  endtask

  // uncontended tile latency
  task automatic run_latency();
    int largest;
    start_run();
    for (int i = 0; i < 4; i++)
      load_pattern(20 + i, random_pattern());
    set_policies(0, 100, 0, 100, 0, 100);
    links[1].rd_mode = 1;
    links[2].rd_mode = 2;
    links[2].rd_percent = 60;
    links[3].feed_mode = 1;
    links[3].feed_percent = 70;
    links[3].grant_mode = 2;
    links[3].grant_percent = 50;
    for (int k = 0; k < 4; k++) begin
      links[k].rd_wait_idle = 1'b1;
      void'(issue_op(k, 20 + k, 1, 64 * k, 8'h10 + k));
      void'(issue_op(k, 20 + (k + 1) % 4, 3, 1000, 8'h20 + k));
      void'(issue_op(k, 20 + (k + 2) % 4, 2, 512 + k, 8'h30 + k));
    end
    wait_idle(20000);
    largest = 0;
    for (int k = 0; k < 4; k++) begin
      $display("partition %0d: %0d uncontended tiles, latency %0d to %0d cycles", k, links[k].latency_count,
               links[k].latency_min, links[k].latency_max);
      if (links[k].latency_count < 6)
        fail($sformatf("partition %0d measured only %0d uncontended tiles", k, links[k].latency_count));
      if (links[k].latency_max > largest)
        largest = links[k].latency_max;
    end
    $display("FIGURE tile_latency_cycles %0d", largest);
    finish_run();
  endtask

  // op and first half row together on an idle partition, checked against the model's vectors
  task automatic run_op1();
    logic [511:0] vectors [2][193];
    logic [511:0] file_lines [193];
    int patterns [2];
    start_run();
    patterns[0] = 17;
    patterns[1] = 90;
    for (int n = 0; n < 2; n++) begin
      string name;
      int file;
      name = $sformatf("tests/cases/tile_w%0d_%0d.hex", window, n);
      file = $fopen(name, "r");
      if (file == 0) begin
        fail($sformatf("model vectors %s are missing", name));
        finish_bench();
      end
      $fclose(file);
      $readmemh(name, file_lines);
      vectors[n] = file_lines;
      load_pattern(patterns[n], vectors[n][0][127:0]);
    end
    for (int i = 0; i < 6; i++)
      load_pattern(30 + i, random_pattern());
    set_policies(0, 100, 0, 100, 0, 100);

    for (int n = 0; n < 2; n++) begin
      void'(issue_op(3, patterns[n], 1, 200 + 64 * n, 8'ha0 + n));
      last_tiles[0].use_vectors(vectors[n], window);
    end
    wait_idle(4000);

    for (int k = 0; k < 3; k++) begin
      for (int n = 0; n < 2; n++) begin
        void'(issue_op(k, patterns[1 - n], 1, 64 * k, 8'hb0 + n));
        last_tiles[0].use_vectors(vectors[1 - n], window);
      end
    end
    wait_idle(4000);

    for (int k = 0; k < 4; k++) begin
      void'(issue_op(k, 30 + k, 3, 100 * k, 8'hc0 + k));
      void'(issue_op(k, 31 + k, 2, 1000, 8'hd0 + k));
      void'(issue_op(k, patterns[k % 2], 1, 7, 8'he0 + k));
    end
    wait_idle(8000);
    finish_run();
  endtask

  // withheld grants with the feed stalled, and a feed stall as ready rises for a refill
  task automatic run_stalls();
    int hits;
    start_run();
    for (int i = 0; i < 4; i++)
      load_pattern(40 + i, random_pattern());
    set_policies(0, 100, 0, 100, 3, 100);
    for (int k = 0; k < 4; k++) begin
      links[k].result_capacity = 192;
      links[k].result_delay = 2;
      for (int op = 0; op < 2; op++)
        void'(issue_op(k, 40 + (k + op) % 4, 4, 300 * op + k, 8'h50 + op));
    end
    begin
      int waited;
      waited = 0;
      while (1) begin
        bit all_stalled;
        all_stalled = 1'b1;
        for (int k = 0; k < 4; k++) begin
          if (links[k].result_backpressure == 0)
            all_stalled = 1'b0;
        end
        if (all_stalled)
          break;
        @(cycle_event);
        waited++;
        if (waited > 3000) begin
          fail("mc_res_ready never fell with the grants withheld");
          break;
        end
      end
    end
    wait_cycles(350);
    for (int k = 0; k < 4; k++) begin
      if (links[k].feed_backpressure < 200)
        fail($sformatf("partition %0d feed stalled only %0d cycles", k, links[k].feed_backpressure));
      if (links[k].writeback_words != 0)
        fail($sformatf("partition %0d wrote back without a grant", k));
    end
    set_policies(0, 100, 0, 100, 2, 50);
    wait_idle(20000);

    for (int k = 0; k < 4; k++) begin
      links[k].result_capacity = 100000;
      links[k].grant_mode = 0;
      links[k].stall_length = 110;
      links[k].stall_plan.delete();
      links[k].stall_plan.push_back(-1);
      for (int j = 0; j < 15; j++)
        links[k].stall_plan.push_back(j);
      links[k].stall_tile = -1;
      links[k].tiles_fed = 0;
      void'(issue_op(k, 40 + k, 16, 64 * k, 8'h60 + k));
    end
    wait_idle(20000);
    hits = 0;
    for (int k = 0; k < 4; k++)
      hits += links[k].stall_hits;
    $display("feed stalls that began in the cycle simd_rd_ready rose for a refill: %0d", hits);
    if (hits == 0)
      fail("no feed stall began in the cycle in which simd_rd_ready rose for a refilling tile");
    finish_run();
  endtask

  // four one-tile ops back to back with late results
  task automatic run_queue();
    int simds [2];
    int bases [2][6];
    simds[0] = 2;
    simds[1] = 0;
    bases[0] = '{1000, 5, 512, 960, 100, 700};
    bases[1] = '{1020, 300, 64, 1023, 0, 990};
    start_run();
    for (int i = 0; i < 6; i++)
      load_pattern(60 + i, random_pattern());
    set_policies(0, 100, 0, 100, 0, 100);
    for (int s = 0; s < 2; s++) begin
      links[simds[s]].rd_mode = 1;
      links[simds[s]].grant_mode = 1;
    end
    links[2].result_delay = 150;
    links[0].result_delay = 320;
    for (int i = 0; i < 6; i++) begin
      for (int s = 0; s < 2; s++)
        void'(issue_op(simds[s], 60 + i, (i == 4) ? 2 : 1, bases[s][i], 8'h70 + i));
    end
    wait_cycles(60);
    apb_expect(CORE_STATUS_ADDRESS, 32'h50, 32'hff);
    begin
      int waited;
      waited = 0;
      while (links[2].ops_done < 2 && waited < 5000) begin
        @(cycle_event);
        waited++;
      end
      check_op_done_range();
    end
    wait_idle(20000);
    for (int s = 0; s < 2; s++) begin
      OpbLink link;
      link = links[simds[s]];
      if (simds[s] == 0 && link.queue_full_waits == 0)
        fail("partition 0 never held an op back for a full write-back queue");
      for (int i = 0; i < 4; i++) begin
        if (link.feed_last_cycle[i] - link.feed_first_cycle[i] != 127)
          fail($sformatf("partition %0d tile %0d fed over %0d cycles", simds[s], i,
                         link.feed_last_cycle[i] - link.feed_first_cycle[i] + 1));
        if (i < 3 && link.feed_first_cycle[i + 1] != link.feed_last_cycle[i] + 1)
          fail($sformatf("partition %0d feed gap of %0d cycles after op %0d", simds[s],
                         link.feed_first_cycle[i + 1] - link.feed_last_cycle[i] - 1, i));
      end
    end
    finish_run();
  endtask

  // OP_DONE read while ops complete: between the counts before and after the read
  task automatic check_op_done_range();
    int earlier [4];
    logic [31:0] value;
    for (int k = 0; k < 4; k++)
      earlier[k] = links[k].ops_done;
    apb_read(OP_DONE_ADDRESS, value);
    for (int k = 0; k < 4; k++) begin
      int seen;
      seen = int'(value[8*k +: 8]);
      if (seen < earlier[k] % 256 || seen > links[k].ops_done % 256)
        fail($sformatf("OP_DONE of SIMD %0d reads %0d while %0d to %0d ops completed", k, seen, earlier[k],
                       links[k].ops_done));
    end
  endtask

  // core reset in traffic, across the APB crossing, and with a completion in flight
  task automatic run_reset_core();
    start_run();
    for (int i = 1; i <= 4; i++)
      load_pattern(i, random_pattern());
    set_policies(2, 80, 1, 90, 2, 70);
    core_reset_long();
    core_reset_protocol_errors();
    core_reset_completion_in_flight();
    core_reset_crossing_sweep();
    set_policies(2, 80, 1, 90, 2, 70);
    core_reset_one_cycle();
    core_reset_write_sweep();
    finish_run();
  endtask

  // long reset in traffic, with APB accesses during it
  task automatic core_reset_long();
    apb_write(BIST_SELECT_ADDRESS, 32'h25);
    apb_write(BIST_PROGRAM_ADDRESS + 12'h8, 32'h5a);
    apb_write(BIST_CTRL_ADDRESS, 32'h0a);
    for (int k = 0; k < 4; k++)
      issue_random_op(k, 1 + (k + 2) % 4, 3);
    wait_cycles(300);
    core_reset_assert();
    apb_expect_status(32'h1);
    apb_expect_error(1'b0, OP_DONE_ADDRESS, 1'b1);
    apb_expect_error(1'b1, BIST_SELECT_ADDRESS, 1'b1);
    apb_expect_error(1'b1, pattern_address(1, 1), 1'b1);
    apb_expect_at_once(ID_ADDRESS, ID_VALUE);
    for (int k = 0; k < 4; k++)
      issue_random_op(k, 1 + k, 2);
    wait_cycles(20);
    core_reset_release();
    first_access_after_core_reset(8'h46, 1'b1);
    apb_expect(BIST_PROGRAM_ADDRESS, MARCH_C_MINUS[31:0], 32'hffffffff);
    apb_expect(BIST_PROGRAM_ADDRESS + 12'h4, MARCH_C_MINUS[63:32], 32'hffffffff);
    apb_expect(BIST_PROGRAM_ADDRESS + 12'h8, MARCH_C_MINUS[95:64], 32'hffffffff);
    apb_expect(BIST_CTRL_ADDRESS, 32'h3e, 32'hffffffff);
    for (int i = 1; i <= 4; i++)
      check_pattern(i);
    wait_idle(20000);
    wait_cycles(30);
    check_op_done();
  endtask

  // protocol errors set seq_error, and a core reset clears it
  task automatic core_reset_protocol_errors();
    stray_after_boundary();
    links[0].stray_results = 1;
    void'(issue_op(1, 1, 1, 0, 8'h11));
    last_tiles[0].bad_half_row = 10;
    void'(issue_op(2, 2, 1, 0, 8'h12));
    last_tiles[0].bad_result_last = 50;
    links[2].writeback_check = 1'b0;
    void'(issue_op(3, 3, 1, 0, 8'h13));
    last_tiles[0].bad_last_row = 62;
    wait_idle(4000);
    wait_cycles(40);
    apb_expect(CORE_STATUS_ADDRESS, 32'h0f, 32'hff);
    core_reset_pulse(3 * core_period);
    read_core_reset_at(5, 32'h1);
    wait_core_running();
    apb_expect(CORE_STATUS_ADDRESS, 32'h00, 32'hff);
    for (int k = 0; k < 4; k++)
      issue_random_op(k, 1 + k, 2);
    wait_idle(20000);
    wait_cycles(30);
    check_op_done();
  endtask

  // The first result word of a tile is taken at the edge that takes the next tile's first feed word, so the count
  // of tiles waiting for results must not change there. A stray word afterwards must still find none waiting.
  task automatic stray_after_boundary();
    int rd_mode;
    int feed_mode;
    int result_delay;
    rd_mode = links[0].rd_mode;
    feed_mode = links[0].feed_mode;
    result_delay = links[0].result_delay;
    links[0].rd_mode = 0;
    links[0].feed_mode = 0;
    links[0].result_delay = 0;
    void'(issue_op(0, 4, 3, 200, 8'h14));
    wait_idle(4000);
    $display("partition 0: %0d tile boundaries with the first feed and result words together",
             links[0].boundary_meetings);
    if (links[0].boundary_meetings < 2)
      fail("the first result word of a tile never met the first feed word of the next");
    links[0].rd_mode = rd_mode;
    links[0].feed_mode = feed_mode;
    links[0].result_delay = result_delay;

    links[0].stray_results = 1;
    wait_idle(4000);
    wait_cycles(40);
    apb_expect(CORE_STATUS_ADDRESS, 32'h01, 32'hff);
    core_reset_pulse(3 * core_period);
    read_core_reset_at(6, 32'h0);
    wait_core_running();
  endtask

  // a core reset just after an op's last write-back grant
  task automatic core_reset_completion_in_flight();
    set_policies(0, 100, 0, 100, 0, 100);
    links[3].hold_op_last = 1'b1;
    for (int i = 0; i < 5; i++) begin
      int delay;
      int waited;
      delay = (i == 4) ? 6 : i;
      links[3].op_last_grant_cycle = -1;
      links[3].release_op_last = 1'b0;
      void'(issue_op(3, 2, 1, 64 * i, 8'h40 + i));
      waited = 0;
      while (!(links[3].wb_valid && links[3].writeback_queue.size() == 1 && links[3].writeback_queue[0].op_last)) begin
        @(cycle_event);
        waited++;
        if (waited > 3000) begin
          fail("the last write-back half row of an op was never offered");
          break;
        end
      end
      links[3].release_op_last = 1'b1;
      while (links[3].op_last_grant_cycle < 0)
        @(cycle_event);
      wait_cycles(delay);
      #(core_period * 0.3);
      rst_core_n = 1'b0;
      #0.05;
      check_outputs_low();
      #(core_period - 0.05);
      core_reset_release();
      links[3].hold_op_last = 1'b1;
      wait_core_running();
      apb_expect(OP_DONE_ADDRESS, 32'h0, 32'hffffffff);
    end
    links[3].hold_op_last = 1'b0;
  endtask

  // core reset at every point of a pattern write through the crossing
  task automatic core_reset_crossing_sweep();
    int old_seen;
    int new_with_error;
    old_seen = 0;
    new_with_error = 0;

    // the table is not cleared at power-up, so the old value must be a known one
    load_pattern(5, random_pattern());
    for (int i = 0; i < 16; i++) begin
      logic [63:0] old_low;
      logic [63:0] new_low;
      logic [31:0] words [2];
      logic [31:0] unused;
      bit error;
      bit aborted;
      int waits;
      realtime reset_time;
      realtime complete_time;
      old_low = table_model[5][63:0];
      new_low = {random32(), random32()};
      apb_write(pattern_address(5, 0), new_low[31:0]);
      fork
        begin
          apb_access(1'b1, pattern_address(5, 1), new_low[63:32], 1'b0, unused, error, waits, aborted);
          complete_time = apb_complete_time;
        end
        begin
          @(apb_setup);
          #(2.0 + 2.5 * i);
          @(cycle_event);
          #(core_period * 0.3);
          reset_time = $realtime;
          rst_core_n = 1'b0;
          #0.05;
          check_outputs_low();
          #((i % 2 == 0) ? core_period - 0.05 : 5.95);
          core_reset_release();
        end
      join
      wait_core_running();
      apb_read(pattern_address(5, 0), words[0]);
      apb_read(pattern_address(5, 1), words[1]);
      if ({words[1], words[0]} == new_low) begin
        table_model[5][63:0] = new_low;
        if (error)
          new_with_error++;
      end else if ({words[1], words[0]} == old_low) begin
        old_seen++;
        if (!error)
          fail("a pattern write that ended without apb_pslverr was not performed");
      end else begin
        fail($sformatf("pattern 5 low half reads %h, neither the old %h nor the new %h", {words[1], words[0]},
                       old_low, new_low));
      end
      if (reset_time < complete_time - 30.0 && !error)
        fail("an access overtaken by a core reset ended without apb_pslverr");
      if (reset_time > complete_time && error)
        fail("an access that completed before the core reset ended with apb_pslverr");
    end
    $display("core reset against a pattern write: %0d not performed, %0d performed with apb_pslverr", old_seen,
             new_with_error);
    if (old_seen == 0 || new_with_error == 0)
      fail("the core reset sweep did not reach both sides of the crossing race");
    core_reset_register_sweep();
  endtask

  // A core reset while a register read or write waits for its acknowledge: apb_pslverr, or completion with the
  // register's value, never a hang. A register written is reset either way.
  task automatic core_reset_register_sweep();
    int completed;
    int refused;
    completed = 0;
    refused = 0;
    for (int i = 0; i < 24; i++) begin
      bit write;
      logic [31:0] data;
      bit error;
      bit aborted;
      int waits;
      realtime reset_time;
      realtime complete_time;
      write = (i % 2 == 0);
      complete_time = 0.0;
      fork
        begin
          if (write)
            apb_access(1'b1, BIST_SELECT_ADDRESS, 32'h52, 1'b0, data, error, waits, aborted);
          else
            apb_access(1'b0, BIST_PROGRAM_ADDRESS, 32'h0, 1'b0, data, error, waits, aborted);
          complete_time = apb_complete_time;
        end
        begin
          @(apb_setup);
          #(2.0 + 2.5 * i);
          @(cycle_event);
          #(core_period * 0.3);
          reset_time = $realtime;
          rst_core_n = 1'b0;
          #0.05;
          check_outputs_low();
          #(core_period - 0.05);
          core_reset_release();
        end
      join
      if (aborted)
        fail("a register access overtaken by a core reset never completed");
      if (!write && error && data != 32'h0)
        fail($sformatf("a failed BIST_PROGRAM0 read returned %08h", data));
      if (!write && !error && data != MARCH_C_MINUS[31:0])
        fail($sformatf("a BIST_PROGRAM0 read across a core reset returned %08h", data));
      if (reset_time < complete_time - 30.0 && !error)
        fail("a register access overtaken by a core reset ended without apb_pslverr");
      if (reset_time > complete_time && error)
        fail("a register access that completed before the core reset ended with apb_pslverr");
      if (error)
        refused++;
      else
        completed++;
      wait_core_running();
      apb_expect(BIST_SELECT_ADDRESS, 32'h0, 32'hffffffff);
    end
    $display("core reset against a register access: %0d completed, %0d with apb_pslverr", completed, refused);
    if (completed == 0 || refused == 0)
      fail("the register sweep did not reach both outcomes");
  endtask

  // a one-cycle reset pulse in traffic
  task automatic core_reset_one_cycle();
    for (int k = 0; k < 4; k++) begin
      for (int op = 0; op < 2; op++)
        issue_random_op(k, 1 + (k + op) % 4, 3);
    end
    wait_cycles(400);
    core_reset_assert();
    for (int k = 0; k < 4; k++)
      issue_random_op(k, 1 + k, 2);
    #(core_period);
    core_reset_release();
    first_access_after_core_reset(8'h35, 1'b0);
    wait_idle(20000);
    wait_cycles(30);
    check_op_done();
    apb_expect(CORE_STATUS_ADDRESS, 32'h0, 32'hff);
  endtask

  // An APB write in the first APB cycle after a core reset: performed, or refused while CORE_RESET is set, as it
  // still is after a long reset. Then accesses from the first APB cycle after CORE_RESET reads 0, which complete.
  task automatic first_access_after_core_reset(logic [7:0] value, bit refused);
    logic [31:0] data;
    bit first_error;
    bit error;
    bit aborted;
    int waits;
    apb_access(1'b1, BIST_SELECT_ADDRESS, {24'h0, value}, 1'b0, data, first_error, waits, aborted);
    if (refused && !first_error)
      fail("a core register write in the first APB cycle after a long core reset ended without apb_pslverr");
    wait_core_running();
    apb_access(1'b0, BIST_SELECT_ADDRESS, 32'h0, 1'b1, data, error, waits, aborted);
    if (error || aborted || data != (first_error ? 32'h0 : {24'h0, value}))
      fail($sformatf("BIST_SELECT read in the first APB cycle after CORE_RESET read 0 gave %08h error %0b", data,
                     error));
    apb_access(1'b1, BIST_SELECT_ADDRESS, {24'h0, value ^ 8'h77}, 1'b1, data, error, waits, aborted);
    if (error || aborted)
      fail("BIST_SELECT write just after CORE_RESET read 0 ended with apb_pslverr");
    apb_expect(BIST_SELECT_ADDRESS, {24'h0, value ^ 8'h77}, 32'hffffffff);
  endtask

  // core reset pulses against core writes
  localparam int RACE_PATTERN = 9;
  localparam int RACE_TARGETS = 5;
  localparam int RACE_FINE_STEPS = 120;
  localparam int RACE_STEPS = 130;
  real race_widths [7] = '{0.4, 1.1, 2.4, 3.7, 5.3, 6.8, 7.9};

  function automatic logic [11:0] race_address(int target);
    case (target)
      0, 1, 2: return BIST_PROGRAM_ADDRESS + 12'(4 * target);
      3: return BIST_CTRL_ADDRESS;
      default: return pattern_address(RACE_PATTERN, 1);
    endcase
  endfunction

  function automatic logic [31:0] race_reset_value(int target);
    case (target)
      0, 1, 2: return MARCH_C_MINUS[32*target +: 32];
      default: return 32'h3e;
    endcase
  endfunction

  function automatic logic [31:0] race_data(int target, logic [31:0] avoid);
    logic [31:0] data;
    do begin
      data = random32();
      if (target == 3)
        data = {26'h0, data[4:0], 1'b0};
    end while (data == avoid);
    return data;
  endfunction

  // Offsets count from the APB edge one cycle before the setup phase. Fine steps run to one cycle after the setup
  // phase, and coarse ones on through the next cycle, where the acknowledge can reach the APB side ahead of the reset.
  function automatic real race_offset(int target, int step);
    real shift;
    shift = 0.03 + 0.05 * target;
    if (step < RACE_FINE_STEPS)
      return shift + 0.25 * step;
    return shift + 30.0 + (step - RACE_FINE_STEPS);
  endfunction

  // A reset that falls before the APB edge that takes the setup is in the core ahead of the request, so the write must
  // end with apb_pslverr and leave its target as it was. A later reset can meet the write on either side of the core,
  // and a register is reset either way while a performed table write stays.
  task automatic reset_race_trial(int target, real offset, real width, inout int refused, inout int performed,
                                  inout int early_resets);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] value;
    logic [63:0] old_low;
    logic [63:0] new_low;
    logic [31:0] words [2];
    logic [31:0] unused;
    bit error;
    bit aborted;
    bit early;
    int waits;
    realtime setup_start;
    realtime setup_edge;
    realtime fall_time;
    string trial;

    address = race_address(target);
    if (target == 4) begin
      old_low = table_model[RACE_PATTERN][63:0];
      do
        new_low = {random32(), random32()};
      while (new_low[63:32] == old_low[63:32] || new_low[31:0] == old_low[31:0]);
      apb_write(pattern_address(RACE_PATTERN, 0), new_low[31:0]);
      data = new_low[63:32];
    end else begin
      expected = race_reset_value(target);
      data = race_data(target, expected);
    end

    // the setup phase is the APB cycle after the reference edge
    @(posedge clk_apb);
    fork
      begin
        @(posedge clk_apb);
        setup_start = $realtime;
        apb_access(1'b1, address, data, 1'b0, unused, error, waits, aborted);
      end
      begin
        @(apb_setup);
        @(posedge clk_apb);
        setup_edge = $realtime;
      end
      begin
        #(offset);

        // keep clear of a core edge, where the order of events within one time step would decide
        if ($realtime - core_rise_time < 0.02 || core_rise_time + core_period - $realtime < 0.02)
          #0.04;
        fall_time = $realtime;
        rst_core_n = 1'b0;
        #0.05;
        check_outputs_low();
        #(width - 0.05);
        core_reset_release();
      end
    join
    wait_core_running();

    early = fall_time < setup_edge;
    trial = $sformatf("write of %08h to %03h with a %0.1f ns core reset at %0.2f ns from the setup phase", data,
                      address, width, fall_time - setup_start);
    if (aborted)
      fail($sformatf("%s never completed", trial));
    if (error)
      refused++;
    else
      performed++;
    if (early)
      early_resets++;
    if (early && !error)
      fail($sformatf("%s ended without apb_pslverr", trial));

    if (target == 4) begin
      apb_read(pattern_address(RACE_PATTERN, 0), words[0]);
      apb_read(pattern_address(RACE_PATTERN, 1), words[1]);
      if ({words[1], words[0]} == new_low && !early) begin
        table_model[RACE_PATTERN][63:0] = new_low;
      end else if ({words[1], words[0]} != old_low || (!error && !early)) begin
        fail($sformatf("%s, apb_pslverr %0b: pattern %0d low half reads %h, old %h, new %h", trial, error,
                       RACE_PATTERN, {words[1], words[0]}, old_low, new_low));
        table_model[RACE_PATTERN][63:0] = {words[1], words[0]};
      end
    end else begin
      apb_read(address, value);
      if (value != expected)
        fail($sformatf("%s, apb_pslverr %0b: %03h reads %08h, reset value %08h", trial, error, address, value,
                       expected));
    end
  endtask

  task automatic core_reset_write_sweep();
    int refused;
    int performed;
    int early_resets;
    refused = 0;
    performed = 0;
    early_resets = 0;

    // the table is not cleared at power-up, so the old value must be a known one
    load_pattern(RACE_PATTERN, random_pattern());

    for (int target = 0; target < RACE_TARGETS; target++) begin
      for (int step = 0; step < RACE_STEPS; step++)
        reset_race_trial(target, race_offset(target, step), race_widths[(step + target) % 7], refused, performed,
                         early_resets);
    end
    $display("core reset against core writes: %0d trials, %0d refused, %0d performed, %0d with the reset first",
             RACE_TARGETS * RACE_STEPS, refused, performed, early_resets);
    if (refused == 0 || performed == 0)
      fail("the core reset sweep against writes did not reach both outcomes");
  endtask

  // APB reset alone, with core traffic running
  bit traffic_on;

  task automatic background_traffic();
    while (traffic_on) begin
      for (int k = 0; k < 4; k++) begin
        if (links[k].send_queue.size() < 2)
          issue_random_op(k, 1 + random_range(0, 3), 2);
      end
      wait_cycles(60);
    end
  endtask

  function automatic logic [31:0] bist_select_value(int i);
    return {25'h0, 3'(i % 5), 1'b0, 3'(i % 6)};
  endfunction

  task automatic run_reset_apb();
    int old_seen;
    int new_seen;
    start_run();
    for (int i = 1; i <= 4; i++)
      load_pattern(i, random_pattern());
    load_pattern(9, random_pattern());
    set_policies(2, 70, 1, 85, 2, 70);
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    wait_cycles(200);

    old_seen = 0;
    new_seen = 0;
    for (int i = 0; i < 12; i++) begin
      logic [63:0] old_low;
      logic [63:0] new_low;
      logic [31:0] words [2];
      logic [31:0] first_data;
      logic [31:0] unused;
      bit error;
      bit aborted;
      bit first_error;
      bit first_aborted;
      int waits;
      old_low = table_model[9][63:0];
      new_low = {random32(), random32()};
      apb_write(pattern_address(9, 0), new_low[31:0]);
      fork
        apb_access(1'b1, pattern_address(9, 1), new_low[63:32], 1'b0, unused, error, waits, aborted);
        begin
          @(apb_setup);
          #(3.3 + 3.0 * i);
          rst_apb_n = 1'b0;
        end
      join
      repeat (i % 3) @(negedge clk_apb);
      @(negedge clk_apb);
      rst_apb_n = 1'b1;
      case (i % 3)
        0: begin
          apb_access(1'b0, pattern_address(9, 0), 32'h0, 1'b1, first_data, first_error, waits, first_aborted);
        end
        1: begin
          apb_access(1'b0, BIST_PROGRAM_ADDRESS, 32'h0, 1'b1, first_data, first_error, waits, first_aborted);
          if (first_data != MARCH_C_MINUS[31:0])
            fail($sformatf("first read after the APB reset gave %08h", first_data));
        end
        default: begin
          apb_access(1'b1, BIST_SELECT_ADDRESS, bist_select_value(i), 1'b1, first_data, first_error, waits,
                     first_aborted);
        end
      endcase
      if (first_error || first_aborted)
        fail("the first access after the APB reset was not performed");
      if (i % 3 == 2)
        apb_expect(BIST_SELECT_ADDRESS, bist_select_value(i), 32'hffffffff);
      apb_expect_at_once(ID_ADDRESS, ID_VALUE);
      apb_expect(APB_STATUS_ADDRESS, 32'h0, 32'h1);
      apb_read(pattern_address(9, 0), words[0]);
      apb_read(pattern_address(9, 1), words[1]);
      if (i % 3 == 0 && first_data != words[0])
        fail("the pattern word changed between two reads");
      if ({words[1], words[0]} == new_low) begin
        table_model[9][63:0] = new_low;
        if (aborted)
          new_seen++;
      end else if ({words[1], words[0]} == old_low) begin
        old_seen++;
        if (!aborted)
          fail("a completed pattern write was lost");
      end else begin
        fail($sformatf("pattern 9 low half reads %h, neither the old %h nor the new %h", {words[1], words[0]},
                       old_low, new_low));
      end
    end
    $display("APB reset against a pattern write: %0d abandoned, %0d performed in the core", old_seen, new_seen);
    if (old_seen == 0 || new_seen == 0)
      fail("the APB reset sweep did not reach both sides of the crossing race");
    traffic_on = 1'b0;
    wait_idle(20000);
    for (int i = 1; i <= 4; i++)
      check_pattern(i);
    finish_run();
  endtask

  // registers, pattern table and the sequencer read against an APB write
  task automatic run_apb();
    int indices [8];
    int neighbours [$];
    int old_seen;
    int new_seen;
    logic [31:0] held;
    start_run();
    apb_expect_at_once(ID_ADDRESS, ID_VALUE);
    apb_expect_at_once(CONFIG_ADDRESS, 32'(window));
    apb_expect_status(32'h0);
    apb_expect(CORE_STATUS_ADDRESS, 32'h0, 32'hff);
    apb_expect(OP_DONE_ADDRESS, 32'h0, 32'hffffffff);
    apb_expect(BIST_CTRL_ADDRESS, 32'h3e, 32'hffffffff);
    apb_expect(BIST_SELECT_ADDRESS, 32'h0, 32'hffffffff);
    apb_expect(BIST_STATUS_ADDRESS, 32'h0, 32'h1f1f);
    for (int w = 0; w < 3; w++)
      apb_expect(BIST_PROGRAM_ADDRESS + 12'(4 * w), MARCH_C_MINUS[32*w +: 32], 32'hffffffff);

    apb_write(BIST_SELECT_ADDRESS, 32'h43);
    apb_expect(BIST_SELECT_ADDRESS, 32'h43, 32'hffffffff);
    apb_write(BIST_SELECT_ADDRESS, 32'h04);
    apb_expect(BIST_SELECT_ADDRESS, 32'h04, 32'hffffffff);
    apb_write(BIST_PROGRAM_ADDRESS, 32'h12345605);
    apb_write(BIST_PROGRAM_ADDRESS + 12'h4, 32'h89abcdef);
    apb_write(BIST_PROGRAM_ADDRESS + 12'h8, 32'h00fedcba);
    apb_expect(BIST_PROGRAM_ADDRESS, 32'h12345605, 32'hffffffff);
    apb_expect(BIST_PROGRAM_ADDRESS + 12'h4, 32'h89abcdef, 32'hffffffff);
    apb_expect(BIST_PROGRAM_ADDRESS + 12'h8, 32'h00fedcba, 32'hffffffff);
    for (int w = 0; w < 3; w++)
      apb_write(BIST_PROGRAM_ADDRESS + 12'(4 * w), MARCH_C_MINUS[32*w +: 32]);
    apb_write(BIST_CTRL_ADDRESS, 32'h14);
    apb_expect(BIST_CTRL_ADDRESS, 32'h14, 32'hffffffff);
    apb_write(BIST_CTRL_ADDRESS, 32'h3f);
    apb_expect(BIST_CTRL_ADDRESS, 32'h3e, 32'hffffffff);
    apb_expect(BIST_STATUS_ADDRESS, 32'h0, 32'h1f1f);

    apb_write(ID_ADDRESS, 32'h0);
    apb_write(APB_STATUS_ADDRESS, 32'hffffffff);
    apb_write(CONFIG_ADDRESS, 32'h0);
    apb_write(CORE_STATUS_ADDRESS, 32'hffffffff);
    apb_write(OP_DONE_ADDRESS, 32'hffffffff);
    apb_write(BIST_STATUS_ADDRESS, 32'hffffffff);
    apb_write(BIST_RESULT_ADDRESS, 32'hffffffff);
    apb_expect_at_once(ID_ADDRESS, ID_VALUE);
    apb_expect_at_once(CONFIG_ADDRESS, 32'(window));
    apb_expect_status(32'h0);
    apb_expect(CORE_STATUS_ADDRESS, 32'h0, 32'hff);
    apb_expect(OP_DONE_ADDRESS, 32'h0, 32'hffffffff);
    apb_expect(BIST_RESULT_ADDRESS, 32'h0, 32'h7ffff);

    apb_write(BIST_SELECT_ADDRESS, 32'h21);
    foreach (unmapped_addresses[i]) begin
      apb_expect_error(1'b0, unmapped_addresses[i], 1'b0);
      apb_expect_error(1'b1, unmapped_addresses[i], 1'b0);
    end
    apb_expect(BIST_SELECT_ADDRESS, 32'h21, 32'hffffffff);
    apb_expect(BIST_CTRL_ADDRESS, 32'h3e, 32'hffffffff);
    for (int w = 0; w < 3; w++)
      apb_expect(BIST_PROGRAM_ADDRESS + 12'(4 * w), MARCH_C_MINUS[32*w +: 32], 32'hffffffff);
    apb_expect_at_once(ID_ADDRESS, ID_VALUE);

    indices = '{0, 1, 37, 64, 100, 126, 127, 55};
    foreach (indices[i])
      load_pattern(indices[i], random_pattern());

    // indices one bit away from 0 and from 127, so that every index bit selects its own row
    for (int b = 0; b < 7; b++) begin
      if (!((1 << b) inside {indices}))
        neighbours.push_back(1 << b);
      if (!((127 ^ (1 << b)) inside {indices}))
        neighbours.push_back(127 ^ (1 << b));
    end
    foreach (neighbours[i])
      load_pattern(neighbours[i], random_pattern());
    foreach (indices[i])
      check_pattern(indices[i]);
    foreach (neighbours[i])
      check_pattern(neighbours[i]);

    held = random32();
    apb_write(pattern_address(37, 0), held);
    apb_expect(pattern_address(37, 0), table_model[37][31:0], 32'hffffffff);
    apb_write(pattern_address(37, 1), 32'h600d0001);
    table_model[37][63:0] = {32'h600d0001, held};
    held = random32();
    apb_write(pattern_address(37, 2), held);
    apb_expect(pattern_address(37, 2), table_model[37][95:64], 32'hffffffff);
    apb_expect(pattern_address(37, 1), 32'h600d0001, 32'hffffffff);
    apb_write(pattern_address(37, 3), 32'h600d0003);
    table_model[37][127:64] = {32'h600d0003, held};
    check_pattern(37);
    check_pattern(0);
    check_pattern(127);

    set_policies(0, 100, 0, 100, 0, 100);
    for (int k = 0; k < 4; k++) begin
      void'(issue_op(k, indices[k], 1, 64 * k, 8'h80 + k));
      void'(issue_op(k, indices[k + 4], 2, 1000 - k, 8'h90 + k));
    end
    void'(issue_op(1, 37, 1, 3, 8'h9f));
    wait_idle(20000);

    old_seen = 0;
    new_seen = 0;
    for (int i = 0; i < 24; i++) begin
      logic [127:0] old_value;
      logic [127:0] new_value;
      logic [31:0] unused;
      bit error;
      bit aborted;
      int waits;
      int simd;
      OpbTile tile;
      simd = i % 4;
      old_value = table_model[55];
      new_value = {old_value[127:64], random32(), random32()};
      apb_write(pattern_address(55, 0), new_value[31:0]);
      while (links[simd].send_queue.size() > 0)
        @(cycle_event);
      fork
        begin
          apb_access(1'b1, pattern_address(55, 1), new_value[63:32], 1'b0, unused, error, waits, aborted);
          if (error || aborted)
            fail("pattern write racing a sequencer read ended with apb_pslverr");
        end
        begin
          @(apb_setup);
          wait_cycles(i);
          void'(issue_op(simd, 55, 1, 64 * i, 8'ha0 + i));
          tile = last_tiles[0];
          tile.add_alternative(new_value, window);
        end
      join
      table_model[55] = new_value;
      apb_expect(pattern_address(55, 0), new_value[31:0], 32'hffffffff);
      apb_expect(pattern_address(55, 1), new_value[63:32], 32'hffffffff);
      while (links[simd].send_queue.size() > 0 || links[simd].feed_queue.size() > 0)
        @(cycle_event);
      if (tile.matches_main)
        old_seen++;
      else if (tile.matches_alternative)
        new_seen++;
    end
    $display("sequencer reads against pattern writes: %0d old, %0d new", old_seen, new_seen);
    if (old_seen == 0 || new_seen == 0)
      fail("the sequencer race sweep did not reach both outcomes");
    finish_run();
  endtask

  logic [11:0] unmapped_addresses [8] = '{12'h00c, 12'h018, 12'h01c, 12'h03c, 12'h040, 12'h100, 12'h7fc, 12'h044};

  // memory bist
  function automatic logic [10:0] march_element(bit down, int count, logic [7:0] operations);
    return {operations, 2'(count - 1), down};
  endfunction

  function automatic string macro_path(int engine, int macro);
    string names [6];
    names = '{"u_bank_p_lo", "u_bank_p_hi", "u_bank_q_lo", "u_bank_q_hi", "u_stage_lo", "u_stage_hi"};
    if (engine == 4)
      return (macro == 0) ? "u_pattern_table.u_table_lo" : "u_pattern_table.u_table_hi";
    return $sformatf("u_part%0d.%s", engine, names[macro]);
  endfunction

  function automatic void add_fault(int engine, int macro, int address, int bit_index, bit value);
    bist_model.add_fault(engine, macro, address, bit_index, value);
    fakeram_faults::add_fault(macro_path(engine, macro), address, bit_index, value);
  endfunction

  task automatic enter_mbist();
    core_reset_assert();
    wait_cycles(4);
    test_mbist = 1'b1;
    wait_cycles(4);
    #(core_period * 0.4);
    core_reset_release();
    wait_core_running();
  endtask

  task automatic leave_mbist();
    core_reset_assert();
    wait_cycles(4);
    test_mbist = 1'b0;
    wait_cycles(4);
    #(core_period * 0.4);
    core_reset_release();
    wait_core_running();
  endtask

  task automatic bist_run(logic [95:0] march, logic [4:0] engines);
    logic [31:0] status;
    logic [4:0] fail_bits;
    int polls;
    for (int w = 0; w < 3; w++)
      apb_write(BIST_PROGRAM_ADDRESS + 12'(4 * w), march[32*w +: 32]);
    apb_write(BIST_CTRL_ADDRESS, {26'h0, engines, 1'b1});
    apb_read(BIST_STATUS_ADDRESS, status);
    if (status[16] || !status[4])
      fail($sformatf("BIST_STATUS %08h just after START: the table engine is not busy", status));
    if ((status[4:0] & ~engines) != 0)
      fail($sformatf("BIST_STATUS %08h shows an engine busy that was not started", status));
    polls = 0;
    while (!status[16]) begin
      apb_read(BIST_STATUS_ADDRESS, status);
      polls++;
      if (polls > 200) begin
        fail("BIST never reported done");
        break;
      end
    end
    for (int engine = 0; engine < 5; engine++) begin
      if (engines[engine]) begin
        for (int macro = 0; macro < ((engine == 4) ? 2 : 6); macro++)
          bist_expected[engine][macro] = bist_model.expected_result(march, engine, macro);
      end
    end
    for (int engine = 0; engine < 5; engine++) begin
      fail_bits[engine] = 1'b0;
      for (int macro = 0; macro < ((engine == 4) ? 2 : 6); macro++)
        fail_bits[engine] |= bist_expected[engine][macro][16];
    end
    if (status[4:0] != 5'h0 || status[12:8] != fail_bits)
      fail($sformatf("BIST_STATUS %08h when done, expected fail bits %05b", status, fail_bits));
  endtask

  task automatic bist_check(int engine, int macro);
    apb_write(BIST_SELECT_ADDRESS, {25'h0, 3'(engine), 1'b0, 3'(macro)});
    repeat (2) @(posedge clk_apb);
    apb_expect(BIST_RESULT_ADDRESS, bist_expected[engine][macro], 32'h7ffff);
  endtask

  // BIST_RESULT read in the APB cycle after the BIST_SELECT write
  task automatic bist_check_at_once(int engine, int macro, inout int total_waits);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    apb_write(BIST_SELECT_ADDRESS, {25'h0, 3'(engine), 1'b0, 3'(macro)});
    apb_access(1'b0, BIST_RESULT_ADDRESS, 32'h0, 1'b1, data, error, waits, aborted);
    total_waits += waits;
    if (error || aborted || (data & 32'h7ffff) != (bist_expected[engine][macro] & 32'h7ffff))
      fail($sformatf("BIST_RESULT of engine %0d macro %0d read just after BIST_SELECT: %08h error %0b, expected %08h",
                     engine, macro, data, error, bist_expected[engine][macro]));
  endtask

  // every macro, each selected after one with another result
  task automatic bist_check_each_at_once();
    int total_waits;
    total_waits = 0;
    for (int engine = 0; engine < 5; engine++) begin
      for (int macro = 0; macro < ((engine == 4) ? 2 : 6); macro++) begin
        int other;
        other = -1;
        for (int i = 0; i < 26 && other < 0; i++) begin
          int other_engine;
          int other_macro;
          other_engine = (i < 24) ? i / 6 : 4;
          other_macro = (i < 24) ? i % 6 : i - 24;
          if (bist_expected[other_engine][other_macro] != bist_expected[engine][macro])
            other = i;
        end
        if (other >= 0)
          bist_check_at_once((other < 24) ? other / 6 : 4, (other < 24) ? other % 6 : other - 24, total_waits);
        bist_check_at_once(engine, macro, total_waits);
      end
    end
    $display("BIST_RESULT read at once after BIST_SELECT, core period %0.3f ns: %0d wait states in all", core_period,
             total_waits);
  endtask

  task automatic bist_check_all();
    for (int engine = 0; engine < 5; engine++) begin
      for (int macro = 0; macro < ((engine == 4) ? 2 : 6); macro++)
        bist_check(engine, macro);
    end
  endtask

  function automatic logic [95:0] march_c_minus();
    logic [95:0] march;
    march = '0;
    march[2:0] = 3'd5;
    march[8 +: 11] = march_element(1'b0, 1, {6'h0, W0});
    march[19 +: 11] = march_element(1'b0, 2, {4'h0, W1, R0});
    march[30 +: 11] = march_element(1'b0, 2, {4'h0, W0, R1});
    march[41 +: 11] = march_element(1'b1, 2, {4'h0, W1, R0});
    march[52 +: 11] = march_element(1'b1, 2, {4'h0, W0, R1});
    march[63 +: 11] = march_element(1'b0, 1, {6'h0, R0});
    return march;
  endfunction

  // core resets during a table bist
  task automatic core_reset_table_bist_sweep();
    real offsets [5] = '{0.02, 0.2, 0.45, 0.7, 0.92};
    logic [31:0] status;
    int trials;
    trials = 0;
    enter_mbist();

    foreach (offsets[i]) begin
      apb_write(BIST_CTRL_ADDRESS, 32'h21);
      apb_read(BIST_STATUS_ADDRESS, status);
      if (status[4:0] != 5'h10)
        fail($sformatf("BIST_STATUS %08h after a START of the table engine alone", status));
      wait_cycles(300);

      @(posedge clk_core);
      #(offsets[i]);
      rst_core_n = 1'b0;
      wait_cycles(6);
      #(core_period * 0.4);
      core_reset_release();
      wait_core_running();

      apb_expect(BIST_STATUS_ADDRESS, 32'h0, 32'h11f1f);
      trials++;
    end
    $display("core reset during a table BIST, %0.2f to %0.2f ns after a core edge: %0d trials", offsets[0],
             offsets[4], trials);
    leave_mbist();
  endtask

  task automatic run_mbist();
    logic [127:0] kept;
    start_run();
    if (march_c_minus() != MARCH_C_MINUS)
      fail("bench march encoder disagrees with the March C- reset value");
    kept = random_pattern();
    load_pattern(5, kept);
    enter_mbist();
    wait_cycles(50);
    apb_expect_error(1'b1, pattern_address(5, 0), 1'b0);
    apb_expect_error(1'b1, pattern_address(5, 1), 1'b0);
    apb_expect_error(1'b0, pattern_address(5, 1), 1'b0);
    apb_expect(BIST_STATUS_ADDRESS, 32'h0, 32'h1f1f);
    leave_mbist();
    check_pattern(5);

    enter_mbist();
    for (int engine = 0; engine < 5; engine++) begin
      for (int macro = 0; macro < 6; macro++)
        bist_expected[engine][macro] = 32'h0;
    end
    bist_run(MARCH_C_MINUS, 5'h1f);
    bist_check_all();
    wait_cycles(100);

    // BIST results unloaded by scan with test_mbist held at 1; the macros keep the zeros of the march's last write
    for (int i = 0; i < 128; i++)
      table_model[i] = '0;
    shift_scan(300);
    leave_test_mode(1'b1, 0.0);
    start_run();
    for (int i = 0; i < 16; i++)
      check_pattern(8 * i + i % 8);

    // the same with every engine running as shift starts
    enter_mbist();
    apb_write(BIST_CTRL_ADDRESS, 32'h3f);
    wait_cycles(60);
    shift_scan(200);
    leave_test_mode(1'b1, 5.0);
    start_run();
    core_reset_table_bist_sweep();

    for (int i = 0; i < 4; i++)
      load_pattern(i, random_pattern());
    set_policies(0, 100, 0, 100, 0, 100);
    for (int k = 0; k < 4; k++)
      void'(issue_op(k, k, 2, 64 * k, 8'h33));
    finish_run();
  endtask

  task automatic run_mbist_faults();
    logic [95:0] checkerboard;
    logic [95:0] column_stripe;
    logic [95:0] down_up;
    logic [95:0] up_down;
    bit orders [2] = '{1'b0, 1'b1};
    start_run();
    enter_mbist();
    fakeram_faults::clear_faults();
    bist_model.clear_faults();
    add_fault(1, 3, 10, 7, 1'b1);
    add_fault(1, 3, 40, 200, 1'b0);
    add_fault(2, 4, 5, 0, 1'b1);
    add_fault(2, 4, 20, 255, 1'b1);
    add_fault(2, 4, 63, 128, 1'b1);
    add_fault(4, 0, 100, 5, 1'b0);
    add_fault(4, 0, 7, 63, 1'b1);
    add_fault(4, 0, 7, 0, 1'b1);
    add_fault(4, 1, 127, 63, 1'b0);
    add_fault(4, 1, 0, 1, 1'b0);
    add_fault(4, 1, 64, 32, 1'b0);
    add_fault(3, 1, 33, 77, 1'b0);
    add_fault(0, 2, 12, 31, 1'b1);
    add_fault(0, 2, 21, 100, 1'b1);
    add_fault(0, 2, 45, 200, 1'b0);
    add_fault(3, 5, 62, 255, 1'b1);
    add_fault(3, 5, 29, 3, 1'b0);
    add_fault(3, 5, 50, 128, 1'b1);
    add_fault(1, 0, 63, 0, 1'b1);

    for (int engine = 0; engine < 5; engine++) begin
      for (int macro = 0; macro < 6; macro++)
        bist_expected[engine][macro] = 32'h0;
    end
    bist_run(MARCH_C_MINUS, 5'h1f);
    bist_check_all();

    // the core slowed to 8 ns puts the read within 16 core cycles of the select write
    bist_check_each_at_once();
    set_core_period(8.0);
    bist_check_each_at_once();
    set_core_period(core_period_stated);

    checkerboard = '0;
    checkerboard[2:0] = 3'd3;
    checkerboard[4:3] = 2'd1;
    checkerboard[8 +: 11] = march_element(1'b0, 1, {6'h0, W0});
    checkerboard[19 +: 11] = march_element(1'b0, 3, {2'h0, R1, W1, R0});
    checkerboard[30 +: 11] = march_element(1'b1, 2, {4'h0, W0, R1});
    checkerboard[41 +: 11] = march_element(1'b1, 1, {6'h0, R0});
    bist_run(checkerboard, 5'h1f);
    bist_check(0, 2);
    bist_check(1, 3);
    bist_check(2, 4);
    bist_check(3, 1);
    bist_check(0, 5);
    bist_check(4, 0);
    bist_check(4, 1);

    column_stripe = '0;
    column_stripe[2:0] = 3'd3;
    column_stripe[4:3] = 2'd3;
    column_stripe[8 +: 11] = march_element(1'b1, 1, {6'h0, W1});
    column_stripe[19 +: 11] = march_element(1'b0, 4, {R1, W1, W0, R1});
    column_stripe[30 +: 11] = march_element(1'b0, 2, {4'h0, W0, R1});
    column_stripe[41 +: 11] = march_element(1'b1, 1, {6'h0, R0});
    bist_run(column_stripe, 5'b10100);
    bist_check(1, 3);
    bist_check(2, 4);
    bist_check(2, 0);
    bist_check(4, 0);
    bist_check(4, 1);

    // results survive test_mode toggled with the clocks stopped and no reset (unload by scan)
    stop_clocks(1'b1);
    set_test_mode(1'b1);
    stop_clocks(1'b0);
    set_test_mode(1'b0);
    start_clocks();
    wait_core_running();
    bist_check(1, 3);
    bist_check(2, 4);
    bist_check(2, 0);
    bist_check(4, 0);
    bist_check(4, 1);

    // Each element takes its own address order. The elements alternate their order, and a read element that fails at
    // three or more addresses of a macro records the first two it reaches in its order. Partition 2's stage macro
    // (stuck at 1 at 5, 20 and 63) fails in the up element of the first program and the table's second macro (stuck at
    // 0 at 0, 64 and 127) in the down element of the second, so in both the model must give 5 and 20 for the one and 127
    // and 64 for the other.
    down_up = '0;
    down_up[2:0] = 3'd2;
    down_up[8 +: 11] = march_element(1'b1, 1, {6'h0, W0});
    down_up[19 +: 11] = march_element(1'b0, 2, {4'h0, W1, R0});
    down_up[30 +: 11] = march_element(1'b1, 1, {6'h0, R1});
    up_down = '0;
    up_down[2:0] = 3'd2;
    up_down[8 +: 11] = march_element(1'b0, 1, {6'h0, W1});
    up_down[19 +: 11] = march_element(1'b1, 2, {4'h0, W0, R1});
    up_down[30 +: 11] = march_element(1'b0, 1, {6'h0, R0});
    foreach (orders[i]) begin
      bist_run(orders[i] ? up_down : down_up, 5'h1f);
      if (bist_expected[2][4] != 32'h00071405 || bist_expected[4][1] != 32'h0007407f)
        fail($sformatf("bench model: results %08h and %08h of the address order test, expected 00071405 and 0007407f",
                       bist_expected[2][4], bist_expected[4][1]));
      bist_check_all();
    end

    leave_mbist();
    fakeram_faults::clear_faults();
    bist_model.clear_faults();
    for (int engine = 0; engine < 5; engine++) begin
      for (int macro = 0; macro < 6; macro++)
        bist_expected[engine][macro] = 32'h0;
    end
    apb_expect(BIST_STATUS_ADDRESS, 32'h0, 32'h1f1f);
    bist_check(1, 3);
    bist_check(4, 1);
    finish_run();
  endtask

  // scan shift: phase divider timing
  int scan_edges;
  int scan_first_edge;
  int scan_low_edges;
  int scan_checks;
  bit scan_checking;

  always @(posedge clk_scan) begin
    bit expected;
    scan_edges++;
    if (scan_checking) begin
      if (scan_first_edge >= 0 && test_mode) begin
        int after;
        after = scan_edges - 1 - scan_first_edge;
        expected = (after >= 2) && ((after - 2) % 4 < 2);
        if (scan_phase !== expected)
          fail($sformatf("scan_phase %b %0d clk_scan edges after test_mode was sampled high, expected %b",
                         scan_phase, after, expected));
        scan_checks++;
      end else if (scan_low_edges >= 6) begin
        if (scan_phase !== 1'b0)
          fail("scan_phase high with test_mode low");
        scan_checks++;
      end
    end
    if (test_mode) begin
      if (scan_first_edge < 0 && scan_low_edges >= 6)
        scan_first_edge = scan_edges;
      scan_low_edges = 0;
    end else begin
      scan_first_edge = -1;
      scan_low_edges++;
    end

    // Phase k rises at the third edge that sees test_mode, plus k, and samples scan_en for its group. A macro of the
    // group must stay idle at that edge if the group's enable was already high.
    if (test_mode) begin
      shift_edges++;
      if (shift_edges >= 3) begin
        int k;
        k = (shift_edges - 3) % 4;
        fakeram_faults::idle_required[k] = group_scan_enable[k];
        group_scan_enable[k] = scan_en;
      end
    end
    -> scan_edge_event;
  end

  always @(negedge clk_scan) begin
    if (test_mode)
      scan_in = {4'(random32()), random32()};
  end

  // a 5 ns core reset that enters mbist, with neither edge next to a core edge
  task automatic mbist_core_reset(output realtime release_time);
    if (near_core_edge())
      #0.04;
    rst_core_n = 1'b0;
    #0.05;
    check_outputs_low();
    test_mbist = 1'b1;
    #4.95;
    if (near_core_edge())
      #0.04;
    release_time = $realtime;
    core_reset_release();
  endtask

  // a core reset ends a hung access with apb_pslverr
  task automatic end_hung_access();
    core_reset_pulse(core_period);
    for (int i = 0; i < 30 && apb_pending; i++)
      @(posedge clk_apb);
    if (apb_pending) begin
      fail("a hung APB access did not end after a core reset");
      finish_bench();
    end
    wait_core_running();
  endtask

  // scan in mbist soon after a core reset, then back to mbist with no reset
  localparam int SCAN_RETURN_TRIALS = 14;
  localparam int SCAN_RETURN_LIMIT = 40;

  function automatic bit near_core_edge();
    return $realtime - core_rise_time < 0.02 || core_rise_time + core_period - $realtime < 0.02;
  endfunction

  // A 5 ns core reset ends delay ns before test_mode rises, which can be before the core's side of the crossing has
  // seen CORE_RESET. Once CORE_RESET reads 0 again, BIST_PROGRAM0 must read March C- and take a write.
  task automatic mbist_scan_after_reset_trial(input real delay, output real measured, output bit hung);
    realtime start_time;
    realtime release_time;
    bit chains_moved;
    realtime raise_time;
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    string trial;
    string steps [3];

    // The clocks stop at the APB edge 30 ns after this one, and test_mode rises 2.0 to 2.5 ns after that. The reset
    // ends by 26.3 ns, so the steps run in one thread, which the traced builds need.
    @(posedge clk_apb);
    start_time = $realtime;
    #(27.2 - delay);
    mbist_core_reset(release_time);
    #(start_time + 29.5 - $realtime);
    stop_clocks(1'b1);
    scan_en = 1'b1;
    raise_time = $realtime;
    set_test_mode(1'b1);
    start_clocks();

    // Eight shift cycles with both resets high. Where scan_out moves, the netlist's chains have shifted and loaded
    // BIST_PROGRAM0 too, so its first read is then not compared with March C-.
    chains_moved = 1'b0;
    repeat (32) begin
      @(scan_edge_event);
      if (scan_out != '0)
        chains_moved = 1'b1;
    end
    stop_clocks(1'b0);
    scan_en = 1'b0;
    set_test_mode(1'b0);
    start_clocks();
    wait_core_running();

    // read, write and read back, each with a time limit
    measured = raise_time - release_time;
    trial = $sformatf("BIST_PROGRAM0 after a scan in mbist with test_mode raised %0.1f ns after rst_core_n",
                      measured);
    do
      data = random32();
    while (data == MARCH_C_MINUS[31:0]);
    hung = 1'b0;
    steps = '{"read", "write", "read back"};
    for (int step = 0; step < 3 && !hung; step++) begin
      bit write;
      logic [31:0] expected;
      write = (step == 1);
      expected = (step == 0) ? MARCH_C_MINUS[31:0] : data;
      apb_access_within(write, BIST_PROGRAM_ADDRESS, data, SCAN_RETURN_LIMIT, value, error, hung);
      if (hung)
        fail($sformatf("%s: the %s hung, apb_pready low for %0d APB cycles", trial, steps[step], SCAN_RETURN_LIMIT));
      else if (write && error)
        fail($sformatf("%s: the write of %08h ended with apb_pslverr", trial, data));
      else if (!write && (error || (value != expected && (step == 2 || !chains_moved))))
        fail($sformatf("%s: the %s gave %08h error %0b, expected %08h", trial, steps[step], value, error, expected));
    end

    if (hung)
      end_hung_access();
  endtask

  task automatic mbist_scan_after_reset_sweep();
    int hung_trials;
    real first_delay;
    real measured;
    bit hung;
    hung_trials = 0;
    for (int i = 0; i < SCAN_RETURN_TRIALS; i++) begin
      mbist_scan_after_reset_trial(6.0 + 19.0 * i / (SCAN_RETURN_TRIALS - 1), measured, hung);
      if (i == 0)
        first_delay = measured;
      if (hung)
        hung_trials++;
    end
    $display("scan in mbist after a core reset, test_mode raised %0.1f to %0.1f ns after rst_core_n: %0d of %0d hung",
             first_delay, measured, hung_trials, SCAN_RETURN_TRIALS);
    leave_mbist();
  endtask

  // scan in mbist just after a core reset, then a core write as the APB reset ends
  localparam int SCAN_EXIT_TRIALS = 48;
  localparam int SCAN_EXIT_POLLS = 20;

  // The clocks stop stop_delay ns after rst_core_n rises, before the core's run flag, so after test mode CORE_RESET
  // must read high until the core has run, and must never read 0 and then 1 again. A core write in the first APB cycle
  // after the APB reset is then either refused with apb_pslverr or performed, never both. Where scan_out moved, the
  // netlist's chains have loaded BIST_PROGRAM0, so a refused write is checked there only not to have written its word,
  // and elsewhere also to have left March C-.
  task automatic scan_exit_write_trial(input real stop_delay, input real mode_delay, input real scan_delay,
                                       input int cycles, input real release_delay, inout int refused,
                                       inout int performed);
    realtime start_time;
    bit chains_moved;
    realtime release_time;
    bit now;
    bit hung;
    bit error;
    bit write_error;
    bit seen_low;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    string trial;

    // a 5 ns core reset, then the clocks stop high at the APB edge 20 ns after this one
    @(posedge clk_apb);
    start_time = $realtime;
    #(15.0 - stop_delay);
    mbist_core_reset(release_time);
    if ($realtime < start_time + 19.5)
      #(start_time + 19.5 - $realtime);
    stop_clocks(1'b1);
    #(mode_delay - TEST_MODE_QUIET_NS);
    scan_en = 1'b1;
    set_test_mode(1'b1);
    #(scan_delay - TEST_MODE_QUIET_NS);
    start_clocks();

    // shift with both resets high
    chains_moved = 1'b0;
    repeat (4 * cycles) begin
      @(scan_edge_event);
      if (scan_out != '0)
        chains_moved = 1'b1;
    end

    // APB reset from before the fall of test_mode
    stop_clocks(1'b0);
    rst_apb_n = 1'b0;
    #1.0;
    scan_en = 1'b0;
    set_test_mode(1'b0);

    // A zero delay releases rst_apb_n in the time step of the clocks' first edge but ahead of it, so that its
    // synchronizer takes the release at that edge. Otherwise the write's setup is driven at once when clk_apb is low,
    // so that the first APB edge after the release takes it.
    if (release_delay == 0.0)
      rst_apb_n = 1'b1;
    start_clocks();
    if (release_delay > 0.0) begin
      #(release_delay);
      rst_apb_n = 1'b1;
    end
    now = release_delay > 0.0 && !clk_apb;
    trial = $sformatf("write after scan, stop %0.2f, test_mode %0.2f, clk_scan %0.2f, release %0.2f ns, %0d cycles",
                      stop_delay, mode_delay, scan_delay, release_delay, cycles);
    do
      data = random32();
    while (data == MARCH_C_MINUS[31:0]);
    apb_access_within(1'b1, BIST_PROGRAM_ADDRESS, data, SCAN_RETURN_LIMIT, value, write_error, hung, now);
    if (hung)
      fail($sformatf("%s: the write hung, apb_pready low for %0d APB cycles", trial, SCAN_RETURN_LIMIT));
    else if (write_error)
      refused++;
    else
      performed++;

    // poll, where a performed write counts as CORE_RESET seen low
    seen_low = !write_error;
    status = 32'h1;
    for (int i = 0; i < SCAN_EXIT_POLLS && status[0] && !hung; i++) begin
      apb_access_within(1'b0, APB_STATUS_ADDRESS, 32'h0, SCAN_RETURN_LIMIT, status, error, hung);
      if (hung)
        fail($sformatf("%s: an APB_STATUS read hung", trial));
      else if (error)
        fail($sformatf("%s: an APB_STATUS read ended with apb_pslverr", trial));
      else if (status[0] && seen_low)
        fail($sformatf("%s: CORE_RESET read 0 and then 1 again", trial));
    end
    if (!hung && status[0])
      fail($sformatf("%s: CORE_RESET still set after %0d reads", trial, SCAN_EXIT_POLLS));

    // read back, then CORE_RESET once more
    if (!hung) begin
      apb_access_within(1'b0, BIST_PROGRAM_ADDRESS, 32'h0, SCAN_RETURN_LIMIT, value, error, hung);
      if (hung)
        fail($sformatf("%s: the read back hung", trial));
      else if (error)
        fail($sformatf("%s: the read back ended with apb_pslverr", trial));
      else if (!write_error && value != data)
        fail($sformatf("%s: the write of %08h ended without apb_pslverr and BIST_PROGRAM0 reads %08h", trial, data,
                       value));
      else if (write_error && (value == data || (value != MARCH_C_MINUS[31:0] && !chains_moved)))
        fail($sformatf("%s: the write of %08h ended with apb_pslverr and BIST_PROGRAM0 reads %08h", trial, data,
                       value));
    end
    if (!hung) begin
      apb_access_within(1'b0, APB_STATUS_ADDRESS, 32'h0, SCAN_RETURN_LIMIT, status, error, hung);
      if (hung || error || status[0])
        fail($sformatf("%s: CORE_RESET read 0 and then gave %08h, apb_pslverr %0b, hung %0b", trial, status, error,
                       hung));
    end

    if (hung)
      end_hung_access();
  endtask

  // Each delay takes its own stride through its range, so that the trials meet many combinations. Every eighth release
  // is at the clocks' first edge, the earliest that the APB side can leave its reset.
  task automatic scan_exit_write_sweep();
    int refused;
    int performed;
    int failed;
    refused = 0;
    performed = 0;
    failed = 0;
    for (int i = 0; i < SCAN_EXIT_TRIALS; i++) begin
      int errors_before;
      real stop_delay;
      real mode_delay;
      real scan_delay;
      real release_delay;
      errors_before = errors;
      stop_delay = 0.6 + 3.8 * ((5 * i) % SCAN_EXIT_TRIALS) / (SCAN_EXIT_TRIALS - 1);
      mode_delay = 3.0 + 5.0 * ((11 * i) % SCAN_EXIT_TRIALS) / (SCAN_EXIT_TRIALS - 1);
      scan_delay = 3.0 + 5.0 * ((19 * i) % SCAN_EXIT_TRIALS) / (SCAN_EXIT_TRIALS - 1);
      release_delay = 12.5 * (i % 8) / 8;
      scan_exit_write_trial(stop_delay, mode_delay, scan_delay, 6 + i % 3, release_delay, refused, performed);
      if (errors != errors_before)
        failed++;
    end
    $display("core write after scan in mbist: %0d trials, %0d ended with apb_pslverr, %0d performed, %0d failed",
             SCAN_EXIT_TRIALS, refused, performed, failed);
    leave_mbist();
  endtask

  task automatic run_shift();
    int kept [8];
    start_run();
    for (int i = 0; i < 8; i++) begin
      kept[i] = 11 + 15 * i;
      load_pattern(kept[i], random_pattern());
    end

    // ops in flight as shift starts, so that the sequencer and the partitions would use their macros in it
    set_policies(0, 100, 0, 100, 0, 100);
    for (int k = 0; k < 4; k++) begin
      for (int op = 0; op < 2; op++)
        void'(issue_op(k, kept[2 * k + op], 2, 128 * k, 8'h50 + k));
    end
    wait_cycles(150);
    scan_first_edge = -1;
    scan_checking = 1'b1;
    #13.3;
    scan_en = 1'b1;
    enter_test_mode();
    #2000.7;

    // shift leaves every scanned register as the chains loaded it, so both resets fall with test_mode
    leave_test_mode(1'b1, 0.0);
    start_run();
    #41.9;
    enter_test_mode();
    scan_en = 1'b1;
    #301.1;
    leave_test_mode(1'b1, 10.0);
    start_run();
    $display("scan_phase checked at %0d clk_scan edges", scan_checks);
    if (scan_checks < 800)
      fail("too few scan_phase checks");

    // the pattern table keeps its contents through shift and the resets
    for (int i = 0; i < 8; i++)
      check_pattern(kept[i]);

    // These sweeps stay out of the mbist runs, which are also simulated on the final netlists, where a scan load
    // without a reset leaves scanned data in every register.
    mbist_scan_after_reset_sweep();
    scan_exit_write_sweep();

    // one tile on every partition after the resets
    load_pattern(40, random_pattern());
    set_policies(0, 100, 0, 100, 0, 100);
    for (int k = 0; k < 4; k++)
      void'(issue_op(k, 40, 1, 64 * k, 8'h50 + k));
    finish_run();
  endtask

  // Scan shift with the bench's random fill, entered and left by the interface's rules, for the shift case of the IR
  // check (scripts/ir_levels.py): +shift_cycles=N shift cycles of each phase. It checks nothing of its own.
  task automatic run_shift_fill();
    int cycles;
    if (!$value$plusargs("shift_cycles=%d", cycles))
      cycles = 100;
    start_run();
    shift_scan(4 * cycles);
    leave_test_mode(1'b1, 0.0);
    finish_bench();
  endtask

  // random stalls on every link
  task automatic run_random();
    int patterns [8];
    start_run();
    for (int i = 0; i < 8; i++) begin
      patterns[i] = 3 + 15 * i;
      load_pattern(patterns[i], random_pattern());
    end
    for (int phase = 0; phase < 3; phase++) begin
      for (int k = 0; k < 4; k++) begin
        links[k].rd_mode = 2;
        links[k].rd_percent = random_range(30, 100);
        links[k].feed_mode = 1;
        links[k].feed_percent = random_range(40, 100);
        links[k].result_percent = random_range(40, 100);
        links[k].result_delay = random_range(0, 80);
        links[k].result_capacity = random_range(130, 400);
        links[k].grant_mode = 2;
        links[k].grant_percent = random_range(25, 100);
      end
      for (int n = 0; n < 3; n++) begin
        for (int k = 0; k < 4; k++)
          issue_random_op(k, patterns[random_range(0, 7)], 3);
      end
      wait_cycles(1200);
    end
    wait_idle(30000);
    finish_run();
  endtask

  // run selection and watchdog
  initial begin
    int seed;
    for (int k = 0; k < 4; k++)
      links[k] = new(k);
    bist_model = new();
    if ($value$plusargs("trace_from=%d", seed)) begin
      for (int k = 0; k < 4; k++)
        links[k].trace_from = seed;
    end
    if ($value$plusargs("trace_to=%d", seed)) begin
      for (int k = 0; k < 4; k++)
        links[k].trace_to = seed;
    end
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    test_mode = 1'b0;
    test_mbist = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wop_drive = '0;
    wop_drive_valid = 1'b0;
    wop_noise = 1'b0;
    cycle_count = 0;
    quiet_count = 0;
    settle_count = 0;
    next_op_id = 0;
    window = 4;
    stages = 2;
    traffic_on = 1'b0;
    scan_edges = 0;
    scan_first_edge = -1;
    scan_low_edges = 0;
    scan_checks = 0;
    scan_checking = 1'b0;
    for (int i = 0; i < 128; i++)
      table_model[i] = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed * 7919 + test_name.len() * 104729 + int'(test_name[0]) * 31);
    fork
      begin
        #200000.0;
        fail("watchdog: the run did not finish");
        finish_bench();
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "op1": run_op1();
      "stalls": run_stalls();
      "queue": run_queue();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "apb": run_apb();
      "mbist": run_mbist();
      "mbist_faults": run_mbist_faults();
      "shift": run_shift();
      "shift_fill": run_shift_fill();
      "random": run_random();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_bench();
      end
    endcase
  end

endmodule
