module opb_core_run (
  input  logic       clk,
  input  logic       rst_sync_n,
  output logic       run,
  output logic [3:0] spine_run
);

  logic [3:0] count_q;

  // cycles since the synchronizer released
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count_q <= 4'd0;
    end else if (count_q != 4'd15) begin
      count_q <= count_q + 4'd1;
    end
  end

  // run flags, all rising 12 cycles after release
  // the copy for partition k starts k + 1 cycles early, because it then passes spine stages 0 to k
  // The top's flag falls only in a reset, also when scan loaded it high with the count below 11, because the apb side's
  // view of the core reset follows it and must not fall and rise again without a core reset.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      run <= 1'b0;
      spine_run <= 4'd0;
    end else begin
      run <= run || count_q >= 4'd11;
      spine_run[0] <= count_q >= 4'd10;
      spine_run[1] <= count_q >= 4'd9;
      spine_run[2] <= count_q >= 4'd8;
      spine_run[3] <= count_q >= 4'd7;
    end
  end

endmodule
