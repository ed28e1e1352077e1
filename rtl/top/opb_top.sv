module opb_top (
  input  logic           clk_core,
  input  logic           clk_apb,
  input  logic           clk_scan,
  input  logic           rst_core_n,
  input  logic           rst_apb_n,
  input  logic           wop_valid,
  output logic           wop_ready,
  input  logic [1:0]     wop_simd,
  input  logic [6:0]     wop_pattern,
  input  logic [3:0]     wop_tiles,
  input  logic [9:0]     wop_wb_base,
  input  logic [7:0]     wop_code,
  input  logic           simd0_rd_valid,
  output logic           simd0_rd_ready,
  input  logic [511:0]   simd0_rd_data,
  input  logic           simd0_rd_half,
  input  logic           simd0_rd_last,
  output logic           simd0_wb_valid,
  input  logic           simd0_wb_grant,
  output logic [511:0]   simd0_wb_data,
  output logic [9:0]     simd0_wb_addr,
  output logic           mc0_feed_valid,
  input  logic           mc0_feed_ready,
  output logic [255:0]   mc0_feed_data,
  output logic           mc0_feed_first,
  output logic           mc0_feed_last,
  output logic [7:0]     mc0_op_code,
  input  logic           mc0_res_valid,
  output logic           mc0_res_ready,
  input  logic [255:0]   mc0_res_data,
  input  logic           mc0_res_last,
  input  logic           simd1_rd_valid,
  output logic           simd1_rd_ready,
  input  logic [511:0]   simd1_rd_data,
  input  logic           simd1_rd_half,
  input  logic           simd1_rd_last,
  output logic           simd1_wb_valid,
  input  logic           simd1_wb_grant,
  output logic [511:0]   simd1_wb_data,
  output logic [9:0]     simd1_wb_addr,
  output logic           mc1_feed_valid,
  input  logic           mc1_feed_ready,
  output logic [255:0]   mc1_feed_data,
  output logic           mc1_feed_first,
  output logic           mc1_feed_last,
  output logic [7:0]     mc1_op_code,
  input  logic           mc1_res_valid,
  output logic           mc1_res_ready,
  input  logic [255:0]   mc1_res_data,
  input  logic           mc1_res_last,
  input  logic           simd2_rd_valid,
  output logic           simd2_rd_ready,
  input  logic [511:0]   simd2_rd_data,
  input  logic           simd2_rd_half,
  input  logic           simd2_rd_last,
  output logic           simd2_wb_valid,
  input  logic           simd2_wb_grant,
  output logic [511:0]   simd2_wb_data,
  output logic [9:0]     simd2_wb_addr,
  output logic           mc2_feed_valid,
  input  logic           mc2_feed_ready,
  output logic [255:0]   mc2_feed_data,
  output logic           mc2_feed_first,
  output logic           mc2_feed_last,
  output logic [7:0]     mc2_op_code,
  input  logic           mc2_res_valid,
  output logic           mc2_res_ready,
  input  logic [255:0]   mc2_res_data,
  input  logic           mc2_res_last,
  input  logic           simd3_rd_valid,
  output logic           simd3_rd_ready,
  input  logic [511:0]   simd3_rd_data,
  input  logic           simd3_rd_half,
  input  logic           simd3_rd_last,
  output logic           simd3_wb_valid,
  input  logic           simd3_wb_grant,
  output logic [511:0]   simd3_wb_data,
  output logic [9:0]     simd3_wb_addr,
  output logic           mc3_feed_valid,
  input  logic           mc3_feed_ready,
  output logic [255:0]   mc3_feed_data,
  output logic           mc3_feed_first,
  output logic           mc3_feed_last,
  output logic [7:0]     mc3_op_code,
  input  logic           mc3_res_valid,
  output logic           mc3_res_ready,
  input  logic [255:0]   mc3_res_data,
  input  logic           mc3_res_last,
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [11:0]    apb_paddr,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,
  input  logic           test_mode,
  input  logic           test_mbist,
  input  logic           scan_en,
  input  logic [35:0]    scan_in,
  output logic [35:0]    scan_out,
  output logic           scan_phase
);

  // clocks and resets
  logic [3:0]   clk_part;
  logic [3:0]   clk_group;
  logic         clk_apb_group;
  logic         rst_core_sync_n;
  logic         rst_apb_sync_n;
  logic         rst_core_held_n;
  logic [3:0]   scan_en_phase;
  logic         core_run;
  logic         apb_core_reset;
  logic [3:0]   spine_run_source;
  logic         test_clear_n;
  logic         apb_side_clear_n;

  // sequencer and pattern table
  logic         wop_ready_q;
  logic         table_read;
  logic [6:0]   table_index;
  logic [127:0] table_pattern;
  logic [3:0]   seq_op_valid;
  logic [7:0]   seq_op_code;
  logic [3:0]   seq_op_tiles;
  logic [9:0]   seq_op_wb_base;
  logic [3:0]   queue_busy;
  logic [31:0]  op_done_count;

  // apb crossing and core registers
  logic         request;
  logic [11:2]  request_addr;
  logic         request_write;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  acknowledge_rdata;
  logic         acknowledge_error;
  logic         table_access;
  logic         table_write;
  logic [6:0]   table_access_index;
  logic [1:0]   table_word;
  logic [31:0]  table_wdata;
  logic         table_done;
  logic [31:0]  table_rdata;
  logic         write_ctrl;
  logic         write_select;
  logic [2:0]   write_program;
  logic [31:0]  write_data;
  logic [31:0]  bist_ctrl_value;
  logic [31:0]  bist_status_value;
  logic [31:0]  bist_select_value;
  logic [31:0]  bist_result_value;
  logic         bist_result_settled;

  // bist
  logic [3:0]   bist_part_start;
  logic         bist_table_start;
  logic [95:0]  bist_program;
  logic [2:0]   bist_macro_select;
  logic         table_bist_busy;
  logic         table_bist_fail;
  logic [16:0]  table_bist_result;

  // spine, indexed by stage
  logic         spine_reset_n [4];
  logic [3:0]   spine_run [4];
  logic [3:0]   spine_op_valid [4];
  logic [7:0]   spine_op_code [4];
  logic [3:0]   spine_op_tiles [4];
  logic [9:0]   spine_op_wb_base [4];
  logic [127:0] spine_op_pattern [4];
  logic [3:0]   spine_bist_start [4];
  logic [95:0]  spine_bist_program [4];
  logic [2:0]   spine_bist_select [4];
  logic [3:0]   up_taken [4];
  logic [3:0]   up_done [4];
  logic [3:0]   up_error [4];
  logic [3:0]   up_bist_busy [4];
  logic [3:0]   up_bist_fail [4];
  logic [59:0]  up_bist_result [4];

  // partition pins, indexed by partition
  logic [3:0]   part_reset_n;
  logic [3:0]   part_run;
  logic [3:0]   rst_part_sync_n;
  logic [3:0]   part_op_valid;
  logic [7:0]   part_op_code [4];
  logic [3:0]   part_op_tiles [4];
  logic [9:0]   part_op_wb_base [4];
  logic [127:0] part_op_pattern [4];
  logic [3:0]   part_bist_start;
  logic [95:0]  part_bist_program [4];
  logic [2:0]   part_bist_select [4];
  logic [3:0]   part_taken;
  logic [3:0]   part_done;
  logic [3:0]   part_error;
  logic [3:0]   part_bist_busy;
  logic [3:0]   part_bist_fail;
  logic [14:0]  part_bist_result [4];

  opb_clocking u_clocking (
    .clk_core        (clk_core),
    .clk_apb         (clk_apb),
    .clk_scan        (clk_scan),
    .rst_core_n      (rst_core_n),
    .rst_apb_n       (rst_apb_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .clk_part        (clk_part),
    .clk_group       (clk_group),
    .clk_apb_group   (clk_apb_group),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_apb_sync_n  (rst_apb_sync_n),
    .rst_core_held_n (rst_core_held_n),
    .rst_part_sync_n (rst_part_sync_n),
    .scan_en_phase   (scan_en_phase),
    .scan_phase      (scan_phase)
  );

  // the crossing's synchronizers are not scanned, so they are held clear in test mode and leave shift empty
  assign test_clear_n = !test_mode;
  assign apb_side_clear_n = rst_apb_sync_n && test_clear_n;

  // the top's core logic waits for the run flag, by then no status from before the reset is left on the spine
  opb_core_run u_core_run (
    .clk        (clk_group[0]),
    .rst_sync_n (rst_core_sync_n),
    .run        (core_run),
    .spine_run  (spine_run_source)
  );

  opb_sequencer u_sequencer (
    .clk           (clk_group[0]),
    .rst_n         (core_run),
    .test_mbist    (test_mbist),
    .wop_valid     (wop_valid),
    .wop_ready     (wop_ready_q),
    .wop_simd      (wop_simd),
    .wop_pattern   (wop_pattern),
    .wop_tiles     (wop_tiles),
    .wop_wb_base   (wop_wb_base),
    .wop_code      (wop_code),
    .taken         (up_taken[0]),
    .done          (up_done[0]),
    .table_read    (table_read),
    .table_index   (table_index),
    .op_valid      (seq_op_valid),
    .op_code       (seq_op_code),
    .op_tiles      (seq_op_tiles),
    .op_wb_base    (seq_op_wb_base),
    .queue_busy    (queue_busy),
    .op_done_count (op_done_count)
  );

  opb_pattern_table u_pattern_table (
    .clk              (clk_group[0]),
    .rst_n            (core_run),
    .reset_n          (rst_core_sync_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en_phase[0]),
    .test_mbist       (test_mbist),
    .seq_read         (table_read),
    .seq_index        (table_index),
    .pattern          (table_pattern),
    .access_valid     (table_access),
    .access_write     (table_write),
    .access_index     (table_access_index),
    .access_word      (table_word),
    .access_wdata     (table_wdata),
    .access_done      (table_done),
    .access_rdata     (table_rdata),
    .bist_start       (bist_table_start),
    .bist_program     (bist_program),
    .bist_select      (bist_macro_select),
    .bist_busy        (table_bist_busy),
    .bist_fail        (table_bist_fail),
    .bist_result      (table_bist_result)
  );

  opb_apb_slave u_apb_slave (
    .clk               (clk_apb_group),
    .rst_n             (rst_apb_sync_n),
    .core_held_n       (rst_core_held_n),
    .sync_clear_n      (test_clear_n),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .request           (request),
    .request_addr      (request_addr),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .acknowledge_error (acknowledge_error),
    .core_run          (core_run),
    .core_reset        (apb_core_reset)
  );

  opb_apb_core u_apb_core (
    .clk               (clk_group[0]),
    .rst_n             (core_run),
    .apb_clear_n       (apb_side_clear_n),
    .sync_clear_n      (test_clear_n),
    .test_mbist        (test_mbist),
    .apb_core_reset    (apb_core_reset),
    .request           (request),
    .request_addr      (request_addr),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .acknowledge_error (acknowledge_error),
    .table_access      (table_access),
    .table_write       (table_write),
    .table_index       (table_access_index),
    .table_word        (table_word),
    .table_wdata       (table_wdata),
    .table_done        (table_done),
    .table_rdata       (table_rdata),
    .write_ctrl        (write_ctrl),
    .write_select      (write_select),
    .write_program     (write_program),
    .write_data        (write_data),
    .core_status       ({24'd0, queue_busy, up_error[0]}),
    .op_done           (op_done_count),
    .bist_ctrl         (bist_ctrl_value),
    .bist_status       (bist_status_value),
    .bist_select       (bist_select_value),
    .bist_result       (bist_result_value),
    .bist_result_settled (bist_result_settled),
    .bist_program      (bist_program)
  );

  opb_bist_control u_bist_control (
    .clk           (clk_group[0]),
    .rst_n         (core_run),
    .test_mbist    (test_mbist),
    .write_ctrl    (write_ctrl),
    .write_select  (write_select),
    .write_program (write_program),
    .write_data    (write_data),
    .part_start    (bist_part_start),
    .table_start   (bist_table_start),
    .program_bits  (bist_program),
    .macro_select  (bist_macro_select),
    .part_busy     (up_bist_busy[0]),
    .part_fail     (up_bist_fail[0]),
    .part_result   (up_bist_result[0]),
    .table_busy    (table_bist_busy),
    .table_fail    (table_bist_fail),
    .table_result  (table_bist_result),
    .ctrl_value    (bist_ctrl_value),
    .status_value  (bist_status_value),
    .select_value  (bist_select_value),
    .result_value  (bist_result_value),
    .result_settled (bist_result_settled)
  );

  // spine
  opb_spine_stage #(
    .INDEX(0)
  ) u_spine_stage0 (
    .clk               (clk_group[0]),
    .local_reset_n     (rst_part_sync_n[0]),
    .down_reset_n      (rst_core_sync_n),
    .down_run          (spine_run_source),
    .down_op_valid     (seq_op_valid),
    .down_op_code      (seq_op_code),
    .down_op_tiles     (seq_op_tiles),
    .down_op_wb_base   (seq_op_wb_base),
    .down_op_pattern   (table_pattern),
    .down_bist_start   (bist_part_start),
    .down_bist_program (bist_program),
    .down_bist_select  (bist_macro_select),
    .reset_n_q         (spine_reset_n[0]),
    .run_q             (spine_run[0]),
    .op_valid_q        (spine_op_valid[0]),
    .op_code_q         (spine_op_code[0]),
    .op_tiles_q        (spine_op_tiles[0]),
    .op_wb_base_q      (spine_op_wb_base[0]),
    .op_pattern_q      (spine_op_pattern[0]),
    .bist_start_q      (spine_bist_start[0]),
    .bist_program_q    (spine_bist_program[0]),
    .bist_select_q     (spine_bist_select[0]),
    .part_taken        (part_taken[0]),
    .part_done         (part_done[0]),
    .part_error        (part_error[0]),
    .part_bist_busy    (part_bist_busy[0]),
    .part_bist_fail    (part_bist_fail[0]),
    .part_bist_result  (part_bist_result[0]),
    .up_taken          (up_taken[1]),
    .up_done           (up_done[1]),
    .up_error          (up_error[1]),
    .up_bist_busy      (up_bist_busy[1]),
    .up_bist_fail      (up_bist_fail[1]),
    .up_bist_result    (up_bist_result[1]),
    .taken_q           (up_taken[0]),
    .done_q            (up_done[0]),
    .error_q           (up_error[0]),
    .bist_busy_q       (up_bist_busy[0]),
    .bist_fail_q       (up_bist_fail[0]),
    .bist_result_q     (up_bist_result[0])
  );

  opb_spine_stage #(
    .INDEX(1)
  ) u_spine_stage1 (
    .clk               (clk_group[1]),
    .local_reset_n     (rst_part_sync_n[1]),
    .down_reset_n      (spine_reset_n[0]),
    .down_run          (spine_run[0]),
    .down_op_valid     (spine_op_valid[0]),
    .down_op_code      (spine_op_code[0]),
    .down_op_tiles     (spine_op_tiles[0]),
    .down_op_wb_base   (spine_op_wb_base[0]),
    .down_op_pattern   (spine_op_pattern[0]),
    .down_bist_start   (spine_bist_start[0]),
    .down_bist_program (spine_bist_program[0]),
    .down_bist_select  (spine_bist_select[0]),
    .reset_n_q         (spine_reset_n[1]),
    .run_q             (spine_run[1]),
    .op_valid_q        (spine_op_valid[1]),
    .op_code_q         (spine_op_code[1]),
    .op_tiles_q        (spine_op_tiles[1]),
    .op_wb_base_q      (spine_op_wb_base[1]),
    .op_pattern_q      (spine_op_pattern[1]),
    .bist_start_q      (spine_bist_start[1]),
    .bist_program_q    (spine_bist_program[1]),
    .bist_select_q     (spine_bist_select[1]),
    .part_taken        (part_taken[1]),
    .part_done         (part_done[1]),
    .part_error        (part_error[1]),
    .part_bist_busy    (part_bist_busy[1]),
    .part_bist_fail    (part_bist_fail[1]),
    .part_bist_result  (part_bist_result[1]),
    .up_taken          (up_taken[2]),
    .up_done           (up_done[2]),
    .up_error          (up_error[2]),
    .up_bist_busy      (up_bist_busy[2]),
    .up_bist_fail      (up_bist_fail[2]),
    .up_bist_result    (up_bist_result[2]),
    .taken_q           (up_taken[1]),
    .done_q            (up_done[1]),
    .error_q           (up_error[1]),
    .bist_busy_q       (up_bist_busy[1]),
    .bist_fail_q       (up_bist_fail[1]),
    .bist_result_q     (up_bist_result[1])
  );

  opb_spine_stage #(
    .INDEX(2)
  ) u_spine_stage2 (
    .clk               (clk_group[2]),
    .local_reset_n     (rst_part_sync_n[2]),
    .down_reset_n      (spine_reset_n[1]),
    .down_run          (spine_run[1]),
    .down_op_valid     (spine_op_valid[1]),
    .down_op_code      (spine_op_code[1]),
    .down_op_tiles     (spine_op_tiles[1]),
    .down_op_wb_base   (spine_op_wb_base[1]),
    .down_op_pattern   (spine_op_pattern[1]),
    .down_bist_start   (spine_bist_start[1]),
    .down_bist_program (spine_bist_program[1]),
    .down_bist_select  (spine_bist_select[1]),
    .reset_n_q         (spine_reset_n[2]),
    .run_q             (spine_run[2]),
    .op_valid_q        (spine_op_valid[2]),
    .op_code_q         (spine_op_code[2]),
    .op_tiles_q        (spine_op_tiles[2]),
    .op_wb_base_q      (spine_op_wb_base[2]),
    .op_pattern_q      (spine_op_pattern[2]),
    .bist_start_q      (spine_bist_start[2]),
    .bist_program_q    (spine_bist_program[2]),
    .bist_select_q     (spine_bist_select[2]),
    .part_taken        (part_taken[2]),
    .part_done         (part_done[2]),
    .part_error        (part_error[2]),
    .part_bist_busy    (part_bist_busy[2]),
    .part_bist_fail    (part_bist_fail[2]),
    .part_bist_result  (part_bist_result[2]),
    .up_taken          (up_taken[3]),
    .up_done           (up_done[3]),
    .up_error          (up_error[3]),
    .up_bist_busy      (up_bist_busy[3]),
    .up_bist_fail      (up_bist_fail[3]),
    .up_bist_result    (up_bist_result[3]),
    .taken_q           (up_taken[2]),
    .done_q            (up_done[2]),
    .error_q           (up_error[2]),
    .bist_busy_q       (up_bist_busy[2]),
    .bist_fail_q       (up_bist_fail[2]),
    .bist_result_q     (up_bist_result[2])
  );

  opb_spine_stage #(
    .INDEX(3)
  ) u_spine_stage3 (
    .clk               (clk_group[3]),
    .local_reset_n     (rst_part_sync_n[3]),
    .down_reset_n      (spine_reset_n[2]),
    .down_run          (spine_run[2]),
    .down_op_valid     (spine_op_valid[2]),
    .down_op_code      (spine_op_code[2]),
    .down_op_tiles     (spine_op_tiles[2]),
    .down_op_wb_base   (spine_op_wb_base[2]),
    .down_op_pattern   (spine_op_pattern[2]),
    .down_bist_start   (spine_bist_start[2]),
    .down_bist_program (spine_bist_program[2]),
    .down_bist_select  (spine_bist_select[2]),
    .reset_n_q         (spine_reset_n[3]),
    .run_q             (spine_run[3]),
    .op_valid_q        (spine_op_valid[3]),
    .op_code_q         (spine_op_code[3]),
    .op_tiles_q        (spine_op_tiles[3]),
    .op_wb_base_q      (spine_op_wb_base[3]),
    .op_pattern_q      (spine_op_pattern[3]),
    .bist_start_q      (spine_bist_start[3]),
    .bist_program_q    (spine_bist_program[3]),
    .bist_select_q     (spine_bist_select[3]),
    .part_taken        (part_taken[3]),
    .part_done         (part_done[3]),
    .part_error        (part_error[3]),
    .part_bist_busy    (part_bist_busy[3]),
    .part_bist_fail    (part_bist_fail[3]),
    .part_bist_result  (part_bist_result[3]),
    .up_taken          (4'd0),
    .up_done           (4'd0),
    .up_error          (4'd0),
    .up_bist_busy      (4'd0),
    .up_bist_fail      (4'd0),
    .up_bist_result    (60'd0),
    .taken_q           (up_taken[3]),
    .done_q            (up_done[3]),
    .error_q           (up_error[3]),
    .bist_busy_q       (up_bist_busy[3]),
    .bist_fail_q       (up_bist_fail[3]),
    .bist_result_q     (up_bist_result[3])
  );

  for (genvar k = 0; k < 4; k++) begin : g_part_pins
    assign part_reset_n[k] = spine_reset_n[k];
    assign part_run[k] = spine_run[k][k] && rst_part_sync_n[k];
    assign part_op_valid[k] = spine_op_valid[k][k];
    assign part_op_code[k] = spine_op_code[k];
    assign part_op_tiles[k] = spine_op_tiles[k];
    assign part_op_wb_base[k] = spine_op_wb_base[k];
    assign part_op_pattern[k] = spine_op_pattern[k];
    assign part_bist_start[k] = spine_bist_start[k][k];
    assign part_bist_program[k] = spine_bist_program[k];
    assign part_bist_select[k] = spine_bist_select[k];
  end

  // partitions
  opb_part u_part0 (
    .clk            (clk_part[0]),
    .rst_n          (part_reset_n[0]),
    .simd_rd_valid  (simd0_rd_valid),
    .simd_rd_ready  (simd0_rd_ready),
    .simd_rd_data   (simd0_rd_data),
    .simd_rd_half   (simd0_rd_half),
    .simd_rd_last   (simd0_rd_last),
    .simd_wb_valid  (simd0_wb_valid),
    .simd_wb_grant  (simd0_wb_grant),
    .simd_wb_data   (simd0_wb_data),
    .simd_wb_addr   (simd0_wb_addr),
    .mc_feed_valid  (mc0_feed_valid),
    .mc_feed_ready  (mc0_feed_ready),
    .mc_feed_data   (mc0_feed_data),
    .mc_feed_first  (mc0_feed_first),
    .mc_feed_last   (mc0_feed_last),
    .mc_op_code     (mc0_op_code),
    .mc_res_valid   (mc0_res_valid),
    .mc_res_ready   (mc0_res_ready),
    .mc_res_data    (mc0_res_data),
    .mc_res_last    (mc0_res_last),
    .seq_run        (part_run[0]),
    .seq_op_valid   (part_op_valid[0]),
    .seq_op_code    (part_op_code[0]),
    .seq_op_tiles   (part_op_tiles[0]),
    .seq_op_wb_base (part_op_wb_base[0]),
    .seq_op_pattern (part_op_pattern[0]),
    .seq_taken      (part_taken[0]),
    .seq_done       (part_done[0]),
    .seq_error      (part_error[0]),
    .bist_start     (part_bist_start[0]),
    .bist_program   (part_bist_program[0]),
    .bist_select    (part_bist_select[0]),
    .bist_busy      (part_bist_busy[0]),
    .bist_fail      (part_bist_fail[0]),
    .bist_result    (part_bist_result[0]),
    .test_mbist     (test_mbist),
    .scan_en        (scan_en_phase[0]),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  opb_part u_part1 (
    .clk            (clk_part[1]),
    .rst_n          (part_reset_n[1]),
    .simd_rd_valid  (simd1_rd_valid),
    .simd_rd_ready  (simd1_rd_ready),
    .simd_rd_data   (simd1_rd_data),
    .simd_rd_half   (simd1_rd_half),
    .simd_rd_last   (simd1_rd_last),
    .simd_wb_valid  (simd1_wb_valid),
    .simd_wb_grant  (simd1_wb_grant),
    .simd_wb_data   (simd1_wb_data),
    .simd_wb_addr   (simd1_wb_addr),
    .mc_feed_valid  (mc1_feed_valid),
    .mc_feed_ready  (mc1_feed_ready),
    .mc_feed_data   (mc1_feed_data),
    .mc_feed_first  (mc1_feed_first),
    .mc_feed_last   (mc1_feed_last),
    .mc_op_code     (mc1_op_code),
    .mc_res_valid   (mc1_res_valid),
    .mc_res_ready   (mc1_res_ready),
    .mc_res_data    (mc1_res_data),
    .mc_res_last    (mc1_res_last),
    .seq_run        (part_run[1]),
    .seq_op_valid   (part_op_valid[1]),
    .seq_op_code    (part_op_code[1]),
    .seq_op_tiles   (part_op_tiles[1]),
    .seq_op_wb_base (part_op_wb_base[1]),
    .seq_op_pattern (part_op_pattern[1]),
    .seq_taken      (part_taken[1]),
    .seq_done       (part_done[1]),
    .seq_error      (part_error[1]),
    .bist_start     (part_bist_start[1]),
    .bist_program   (part_bist_program[1]),
    .bist_select    (part_bist_select[1]),
    .bist_busy      (part_bist_busy[1]),
    .bist_fail      (part_bist_fail[1]),
    .bist_result    (part_bist_result[1]),
    .test_mbist     (test_mbist),
    .scan_en        (scan_en_phase[1]),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  opb_part u_part2 (
    .clk            (clk_part[2]),
    .rst_n          (part_reset_n[2]),
    .simd_rd_valid  (simd2_rd_valid),
    .simd_rd_ready  (simd2_rd_ready),
    .simd_rd_data   (simd2_rd_data),
    .simd_rd_half   (simd2_rd_half),
    .simd_rd_last   (simd2_rd_last),
    .simd_wb_valid  (simd2_wb_valid),
    .simd_wb_grant  (simd2_wb_grant),
    .simd_wb_data   (simd2_wb_data),
    .simd_wb_addr   (simd2_wb_addr),
    .mc_feed_valid  (mc2_feed_valid),
    .mc_feed_ready  (mc2_feed_ready),
    .mc_feed_data   (mc2_feed_data),
    .mc_feed_first  (mc2_feed_first),
    .mc_feed_last   (mc2_feed_last),
    .mc_op_code     (mc2_op_code),
    .mc_res_valid   (mc2_res_valid),
    .mc_res_ready   (mc2_res_ready),
    .mc_res_data    (mc2_res_data),
    .mc_res_last    (mc2_res_last),
    .seq_run        (part_run[2]),
    .seq_op_valid   (part_op_valid[2]),
    .seq_op_code    (part_op_code[2]),
    .seq_op_tiles   (part_op_tiles[2]),
    .seq_op_wb_base (part_op_wb_base[2]),
    .seq_op_pattern (part_op_pattern[2]),
    .seq_taken      (part_taken[2]),
    .seq_done       (part_done[2]),
    .seq_error      (part_error[2]),
    .bist_start     (part_bist_start[2]),
    .bist_program   (part_bist_program[2]),
    .bist_select    (part_bist_select[2]),
    .bist_busy      (part_bist_busy[2]),
    .bist_fail      (part_bist_fail[2]),
    .bist_result    (part_bist_result[2]),
    .test_mbist     (test_mbist),
    .scan_en        (scan_en_phase[2]),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  opb_part u_part3 (
    .clk            (clk_part[3]),
    .rst_n          (part_reset_n[3]),
    .simd_rd_valid  (simd3_rd_valid),
    .simd_rd_ready  (simd3_rd_ready),
    .simd_rd_data   (simd3_rd_data),
    .simd_rd_half   (simd3_rd_half),
    .simd_rd_last   (simd3_rd_last),
    .simd_wb_valid  (simd3_wb_valid),
    .simd_wb_grant  (simd3_wb_grant),
    .simd_wb_data   (simd3_wb_data),
    .simd_wb_addr   (simd3_wb_addr),
    .mc_feed_valid  (mc3_feed_valid),
    .mc_feed_ready  (mc3_feed_ready),
    .mc_feed_data   (mc3_feed_data),
    .mc_feed_first  (mc3_feed_first),
    .mc_feed_last   (mc3_feed_last),
    .mc_op_code     (mc3_op_code),
    .mc_res_valid   (mc3_res_valid),
    .mc_res_ready   (mc3_res_ready),
    .mc_res_data    (mc3_res_data),
    .mc_res_last    (mc3_res_last),
    .seq_run        (part_run[3]),
    .seq_op_valid   (part_op_valid[3]),
    .seq_op_code    (part_op_code[3]),
    .seq_op_tiles   (part_op_tiles[3]),
    .seq_op_wb_base (part_op_wb_base[3]),
    .seq_op_pattern (part_op_pattern[3]),
    .seq_taken      (part_taken[3]),
    .seq_done       (part_done[3]),
    .seq_error      (part_error[3]),
    .bist_start     (part_bist_start[3]),
    .bist_program   (part_bist_program[3]),
    .bist_select    (part_bist_select[3]),
    .bist_busy      (part_bist_busy[3]),
    .bist_fail      (part_bist_fail[3]),
    .bist_result    (part_bist_result[3]),
    .test_mbist     (test_mbist),
    .scan_en        (scan_en_phase[3]),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  // handshakes at the ports
  // the partitions gate their own handshakes with the run flag
  assign wop_ready = wop_ready_q && rst_core_sync_n && core_run && !test_mbist;

  // top chains are stitched after placement
  assign scan_out[35:32] = 4'd0;

endmodule
