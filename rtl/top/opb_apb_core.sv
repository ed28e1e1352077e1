module opb_apb_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_clear_n,
  input  logic        sync_clear_n,
  input  logic        test_mbist,

  // the core reset as the apb side sees it
  input  logic        apb_core_reset,

  // crossing, request fields held by the apb side until the acknowledge
  input  logic        request,
  input  logic [11:2] request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] acknowledge_rdata,
  output logic        acknowledge_error,

  // pattern table
  output logic        table_access,
  output logic        table_write,
  output logic [6:0]  table_index,
  output logic [1:0]  table_word,
  output logic [31:0] table_wdata,
  input  logic        table_done,
  input  logic [31:0] table_rdata,

  // register writes
  output logic        write_ctrl,
  output logic        write_select,
  output logic [2:0]  write_program,
  output logic [31:0] write_data,

  // register values
  input  logic [31:0] core_status,
  input  logic [31:0] op_done,
  input  logic [31:0] bist_ctrl,
  input  logic [31:0] bist_status,
  input  logic [31:0] bist_select,
  input  logic [31:0] bist_result,
  input  logic        bist_result_settled,
  input  logic [95:0] bist_program
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_RESET,
    WAIT_CLEAR,
    PERFORM,
    TABLE,
    ACK
  } state_t;

  state_t      state_q;
  logic        request_sync;
  logic        apb_core_reset_sync;
  logic [11:2] command_addr_q;
  logic        command_write_q;
  logic [31:0] command_wdata_q;
  logic        command_table;
  logic        command_table_wait;
  logic        register_write;
  logic [31:0] register_rdata;
  logic        register_wait;

  // the request is zero while the apb side is in reset, so that reset also clears its synchronizer
  opb_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (apb_clear_n),
    .d     (request),
    .q     (request_sync)
  );

  // Only test mode acts on it, never an apb reset, which leaves the apb side's view of the core reset running. Test
  // mode sets it, as the apb side sets its own copy, so after test mode this side waits for the view to clear.
  opb_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_apb_core_reset_sync (
    .clk   (clk),
    .rst_n (sync_clear_n),
    .d     (apb_core_reset),
    .q     (apb_core_reset_sync)
  );

  // command, taken when the request is seen
  always_ff @(posedge clk) begin
    if (state_q == IDLE && request_sync) begin
      command_addr_q <= request_addr;
      command_write_q <= request_write;
      command_wdata_q <= request_wdata;
    end
  end

  assign command_table = command_addr_q[11];

  // a table read waits for its data, and a write of word 1 or 3 for its macro edge, so that an access acknowledged
  // without an error has been performed; a write of word 0 or 2 is only held
  assign command_table_wait = command_table && !test_mbist && (!command_write_q || command_addr_q[2]);

  // access, performed in the cycle after the request is seen
  assign table_access = state_q == PERFORM && command_table && !test_mbist;
  assign table_write = command_write_q;
  assign table_index = command_addr_q[10:4];
  assign table_word = command_addr_q[3:2];
  assign table_wdata = command_wdata_q;

  assign register_write = state_q == PERFORM && !command_table && command_write_q;
  assign write_ctrl = register_write && command_addr_q[7:2] == 6'h08;
  assign write_select = register_write && command_addr_q[7:2] == 6'h0A;
  assign write_program[0] = register_write && command_addr_q[7:2] == 6'h0C;
  assign write_program[1] = register_write && command_addr_q[7:2] == 6'h0D;
  assign write_program[2] = register_write && command_addr_q[7:2] == 6'h0E;
  assign write_data = command_wdata_q;

  assign register_wait = !command_table && !command_write_q && command_addr_q[7:2] == 6'h0B && !bist_result_settled;

  always_comb begin
    case (command_addr_q[7:2])
      6'h04: register_rdata = core_status;
      6'h05: register_rdata = op_done;
      6'h08: register_rdata = bist_ctrl;
      6'h09: register_rdata = bist_status;
      6'h0A: register_rdata = bist_select;
      6'h0B: register_rdata = bist_result;
      6'h0C: register_rdata = bist_program[31:0];
      6'h0D: register_rdata = bist_program[63:32];
      6'h0E: register_rdata = bist_program[95:64];
      default: register_rdata = 32'd0;
    endcase
  end

  // handshake
  // While the apb side's view of the core reset is high, that side raises no request and ends a raised one with
  // pslverr, so this side drops its access and waits for the view to clear. After its own reset it first waits for the
  // view to rise, so a request from before the reset, or one raised before the apb side saw the reset, is never
  // performed. Test mode sets the view on both sides, so whatever state scan leaves here ends in the same wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= WAIT_RESET;
      acknowledge <= 1'b0;
      acknowledge_error <= 1'b0;
    end else if (apb_core_reset_sync) begin
      state_q <= WAIT_CLEAR;
      acknowledge <= 1'b0;
      acknowledge_error <= 1'b0;
    end else begin
      case (state_q)
        WAIT_RESET: begin
          state_q <= WAIT_RESET;
        end
        WAIT_CLEAR: begin
          state_q <= IDLE;
        end
        IDLE: begin
          if (request_sync) begin
            state_q <= PERFORM;
          end
        end
        PERFORM: begin
          if (register_wait) begin
            state_q <= PERFORM;
          end else if (command_table_wait) begin
            state_q <= TABLE;
          end else begin
            state_q <= ACK;
            acknowledge <= 1'b1;
            acknowledge_error <= command_table && test_mbist;
          end
        end
        TABLE: begin
          if (table_done) begin
            state_q <= ACK;
            acknowledge <= 1'b1;
            acknowledge_error <= 1'b0;
          end
        end
        default: begin
          if (!request_sync) begin
            state_q <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == PERFORM && !register_wait) begin
      acknowledge_rdata <= command_write_q || command_table ? 32'd0 : register_rdata;
    end else if (state_q == TABLE) begin
      acknowledge_rdata <= command_write_q ? 32'd0 : table_rdata;
    end
  end

endmodule
