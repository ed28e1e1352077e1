module opb_clocking (
  input  logic       clk_core,
  input  logic       clk_apb,
  input  logic       clk_scan,
  input  logic       rst_core_n,
  input  logic       rst_apb_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] clk_part,
  output logic [3:0] clk_group,
  output logic       clk_apb_group,
  output logic       rst_core_sync_n,
  output logic       rst_apb_sync_n,
  output logic       rst_core_held_n,
  output logic [3:0] rst_part_sync_n,
  output logic [3:0] scan_en_phase,
  output logic       scan_phase
);

  logic       test_mode_scan;
  logic       phase0_q;
  logic       phase1_q;
  logic [3:0] clk_shift;
  logic [3:0] scan_en_q;
  logic       rst_apb_clear_n;
  logic       rst_apb_stage_n;

  // test mode seen on the scan clock
  // the pin also clears both stages, so the divider stops at once and stays defined without a scan clock
  opb_sync #(
    .WIDTH(1)
  ) u_test_mode_sync (
    .clk   (clk_scan),
    .rst_n (test_mode),
    .d     (test_mode),
    .q     (test_mode_scan)
  );

  // johnson counter
  always_ff @(posedge clk_scan or negedge test_mode_scan) begin
    if (!test_mode_scan) begin
      phase0_q <= 1'b0;
      phase1_q <= 1'b0;
    end else begin
      phase0_q <= ~phase1_q;
      phase1_q <= phase0_q;
    end
  end

  // test_mode also gates the outputs, because a reset that is low from power-up gives no event to the registers
  // of a stopped divider, and their power-up value must never reach a scan enable
  assign scan_phase = phase0_q && test_mode;

  // shift phases, generated clocks are declared on these outputs
  (* keep *)
  BUFx4_ASAP7_75t_R u_phase0 (
    .A (phase0_q),
    .Y (clk_shift[0])
  );

  (* keep *)
  BUFx4_ASAP7_75t_R u_phase1 (
    .A (phase1_q),
    .Y (clk_shift[1])
  );

  (* keep *)
  INVx4_ASAP7_75t_R u_phase2 (
    .A (phase0_q),
    .Y (clk_shift[2])
  );

  (* keep *)
  INVx4_ASAP7_75t_R u_phase3 (
    .A (phase1_q),
    .Y (clk_shift[3])
  );

  // partition clocks
  opb_clock_mux u_clock_mux_part0 (
    .clk_func    (clk_core),
    .clk_test    (clk_shift[0]),
    .select_test (test_mode),
    .clk_out     (clk_part[0])
  );

  opb_clock_mux u_clock_mux_part1 (
    .clk_func    (clk_core),
    .clk_test    (clk_shift[1]),
    .select_test (test_mode),
    .clk_out     (clk_part[1])
  );

  opb_clock_mux u_clock_mux_part2 (
    .clk_func    (clk_core),
    .clk_test    (clk_shift[2]),
    .select_test (test_mode),
    .clk_out     (clk_part[2])
  );

  opb_clock_mux u_clock_mux_part3 (
    .clk_func    (clk_core),
    .clk_test    (clk_shift[3]),
    .select_test (test_mode),
    .clk_out     (clk_part[3])
  );

  // top register group clocks
  opb_clock_mux u_clock_mux_group0 (
    .clk_func    (clk_core),
    .clk_test    (clk_shift[0]),
    .select_test (test_mode),
    .clk_out     (clk_group[0])
  );

  opb_clock_mux u_clock_mux_group1 (
    .clk_func    (clk_core),
    .clk_test    (clk_shift[1]),
    .select_test (test_mode),
    .clk_out     (clk_group[1])
  );

  opb_clock_mux u_clock_mux_group2 (
    .clk_func    (clk_core),
    .clk_test    (clk_shift[2]),
    .select_test (test_mode),
    .clk_out     (clk_group[2])
  );

  opb_clock_mux u_clock_mux_group3 (
    .clk_func    (clk_core),
    .clk_test    (clk_shift[3]),
    .select_test (test_mode),
    .clk_out     (clk_group[3])
  );

  opb_clock_mux u_clock_mux_apb (
    .clk_func    (clk_apb),
    .clk_test    (clk_shift[3]),
    .select_test (test_mode),
    .clk_out     (clk_apb_group)
  );

  // reset synchronizers
  opb_reset_sync u_reset_sync_core (
    .clk       (clk_group[0]),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  // a copy beside each partition closes its ports at once, without a long wire from the top strip
  for (genvar k = 0; k < 4; k++) begin : g_reset_sync_part
    opb_reset_sync u_reset_sync (
      .clk       (clk_group[k]),
      .rst_in_n  (rst_core_n),
      .test_mode (test_mode),
      .rst_out_n (rst_part_sync_n[k])
    );
  end

  // Test mode also clears the stages, so leaving test mode resets the apb side as rst_apb_n does, for two clk_apb edges,
  // and no state that scan loaded into it remains. In shift and capture the pin drives the reset, as for the core.
  assign rst_apb_clear_n = rst_apb_n && !test_mode;

  opb_reset_sync u_reset_sync_apb (
    .clk       (clk_apb_group),
    .rst_in_n  (rst_apb_clear_n),
    .test_mode (1'b0),
    .rst_out_n (rst_apb_stage_n)
  );

  assign rst_apb_sync_n = test_mode ? rst_apb_n : rst_apb_stage_n;

  // the core reset as the apb side sees it
  opb_reset_hold #(
    .STAGES(6)
  ) u_reset_hold_core (
    .clk       (clk_apb_group),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_held_n)
  );

  // scan enable, one register per phase
  // Cleared while test_mode is low, so no scan flop can shift in func or mbist. Each register is clocked from its
  // group's mux like the flops it enables, since on the bare phase it led their tree by about 440 ps and missed hold.
  for (genvar k = 0; k < 4; k++) begin : g_scan_enable
    always_ff @(posedge clk_group[k] or negedge test_mode) begin
      if (!test_mode) begin
        scan_en_q[k] <= 1'b0;
      end else begin
        scan_en_q[k] <= scan_en;
      end
    end
  end

  assign scan_en_phase = scan_en_q & {4{test_mode}};

endmodule
