module opb_pattern_table (
  input  logic         clk,
  input  logic         rst_n,
  // the core reset synchronizer's output, which the pin clears asynchronously
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         test_mbist,

  // sequencer read, pattern two cycles after the read is on the pins
  input  logic         seq_read,
  input  logic [6:0]   seq_index,
  output logic [127:0] pattern,

  // register access from the apb crossing
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [6:0]   access_index,
  input  logic [1:0]   access_word,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,

  // table engine
  input  logic         bist_start,
  input  logic [95:0]  bist_program,
  input  logic [2:0]   bist_select,
  output logic         bist_busy,
  output logic         bist_fail,
  output logic [16:0]  bist_result
);

  logic [31:0]  held_word_q;
  logic         pending_q;
  logic         pending_write_q;
  logic         pending_high_q;
  logic [6:0]   pending_index_q;
  logic [1:0]   pending_word_q;
  logic [63:0]  pending_wdata_q;
  logic         macro_access;

  logic         pin_ce_lo_q;
  logic         pin_ce_hi_q;
  logic         pin_we_q;
  logic [6:0]   pin_addr_q;
  logic [63:0]  pin_wdata_q;
  logic         seq_issue_q;
  logic         seq_data_q;
  logic         access_issue_q;
  logic         access_data_q;

  logic         bist_ce;
  logic         bist_we;
  logic [6:0]   bist_addr;
  logic [63:0]  bist_wdata;
  logic         pin_enable_q;
  logic         macro_ce_lo;
  logic         macro_ce_hi;
  logic         macro_we;
  logic [6:0]   macro_addr;
  logic [63:0]  macro_wdata;
  logic [63:0]  rdata_lo;
  logic [63:0]  rdata_hi;

  // held even word of a pattern write
  always_ff @(posedge clk) begin
    if (access_valid && access_write && !access_word[0]) begin
      held_word_q <= access_wdata;
    end
  end

  // access waiting for a cycle without a sequencer read
  assign macro_access = access_valid && !(access_write && !access_word[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (macro_access) begin
      pending_q <= 1'b1;
    end else if (!seq_read) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_access) begin
      pending_write_q <= access_write;
      pending_high_q <= access_word[1];
      pending_index_q <= access_index;
      pending_word_q <= access_word;
      pending_wdata_q <= {access_wdata, held_word_q};
    end
  end

  // macro pins, the sequencer first
  // A core reset drops a write that has not reached the macro pins, and the crossing acknowledges a write only after
  // its macro edge. The pin registers are scanned, so after scan they hold the chains' values until the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ce_lo_q <= 1'b0;
      pin_ce_hi_q <= 1'b0;
      seq_issue_q <= 1'b0;
      access_issue_q <= 1'b0;
    end else if (seq_read) begin
      pin_ce_lo_q <= 1'b1;
      pin_ce_hi_q <= 1'b1;
      seq_issue_q <= 1'b1;
      access_issue_q <= 1'b0;
    end else begin
      pin_ce_lo_q <= pending_q && !(pending_write_q && pending_high_q);
      pin_ce_hi_q <= pending_q && !(pending_write_q && !pending_high_q);
      seq_issue_q <= 1'b0;
      access_issue_q <= pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_read && rst_n) begin
      pin_we_q <= 1'b0;
      pin_addr_q <= seq_index;
    end else begin
      pin_we_q <= pending_write_q;
      pin_addr_q <= pending_index_q;
    end
    pin_wdata_q <= pending_wdata_q;
  end

  // read data, one cycle after the macro edge; an access is done in the cycle after that, a write too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_data_q <= 1'b0;
      access_data_q <= 1'b0;
      access_done <= 1'b0;
    end else begin
      seq_data_q <= seq_issue_q;
      access_data_q <= access_issue_q;
      access_done <= access_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_data_q) begin
      pattern <= {rdata_hi, rdata_lo};
    end
  end

  always_ff @(posedge clk) begin
    if (access_data_q) begin
      case (pending_word_q)
        2'd0: access_rdata <= rdata_lo[31:0];
        2'd1: access_rdata <= rdata_lo[63:32];
        2'd2: access_rdata <= rdata_hi[31:0];
        default: access_rdata <= rdata_hi[63:32];
      endcase
    end
  end

  // The pin registers' enables reach the macros only while this register is high. Test mode clears it, and it samples
  // the core reset, so after scan it keeps the chains' values in the pin registers off the macros until the core
  // reset has cleared them. In functional use a core reset lowers it at the reset's first edge, so an access issued
  // before that edge is still made and none after it; the run flag clears the pin registers one edge later.
  always_ff @(posedge clk or posedge test_mode) begin
    if (test_mode) begin
      pin_enable_q <= 1'b0;
    end else begin
      pin_enable_q <= reset_n;
    end
  end

  // the engine owns the macros in mbist, and neither owns them while scan shifts
  // The run flag resets the engine one edge after a core reset starts, when the engine has issued once more, so its
  // enables pass only while the flag is high. Test mode leaves the flag alone, so an engine loaded by scan runs on.
  assign macro_ce_lo = !scan_en && (test_mbist ? bist_ce && rst_n : pin_enable_q && pin_ce_lo_q);
  assign macro_ce_hi = !scan_en && (test_mbist ? bist_ce && rst_n : pin_enable_q && pin_ce_hi_q);
  assign macro_we = test_mbist ? bist_we : pin_we_q;
  assign macro_addr = test_mbist ? bist_addr : pin_addr_q;
  assign macro_wdata = test_mbist ? bist_wdata : pin_wdata_q;

  opb_sram_128x64 u_table_lo (
    .clk   (clk),
    .ce    (macro_ce_lo),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (rdata_lo)
  );

  opb_sram_128x64 u_table_hi (
    .clk   (clk),
    .ce    (macro_ce_hi),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (rdata_hi)
  );

  opb_bist_engine #(
    .ADDR_BITS (7),
    .DATA_BITS (64),
    .MACROS    (2)
  ) u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (test_mbist),
    .start        (bist_start),
    .program_bits (bist_program),
    .select       (bist_select),
    .busy         (bist_busy),
    .fail         (bist_fail),
    .result       (bist_result),
    .mem_ce       (bist_ce),
    .mem_we       (bist_we),
    .mem_addr     (bist_addr),
    .mem_wdata    (bist_wdata),
    .mem_rdata    ({rdata_hi, rdata_lo})
  );

endmodule
