module opb_apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_held_n,
  input  logic        sync_clear_n,

  // apb
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // crossing to the core registers
  output logic        request,
  output logic [11:2] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata,
  input  logic        acknowledge_error,
  input  logic        core_run,
  output logic        core_reset
);

  localparam logic [31:0] ID = 32'h4F504231;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK_LOW,
    REQUEST,
    STATUS_WAIT,
    RESPOND
  } state_t;

  state_t      state_q;
  logic        core_reset_state;
  logic        acknowledge_sync;
  logic        core_run_sync;
  logic        setup;
  logic        local_hit;
  logic        status_read;
  logic [1:0]  status_wait_q;
  logic        core_hit;
  logic [31:0] local_rdata;

  // core domain signals
  // Only test mode acts on these, never the core reset, so no clk_apb register changes next to its edge when a core
  // reset starts, and an apb reset leaves them running, so the first access after it sees the true state. Test mode
  // clears the acknowledge's and the run flag's copies and sets the core reset state, because a scan unload or load
  // toggles test mode without a core reset: after test mode the state reads high until the run flag has been seen high
  // through the synchronizer, and the core side waits for it to fall before it takes a request again.
  opb_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (sync_clear_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  opb_sync #(
    .WIDTH(1)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (sync_clear_n),
    .d     (core_run),
    .q     (core_run_sync)
  );

  // core reset state
  // core_held_n falls with the core reset pin and rises six apb edges after the pin rises. The synchronized run flag
  // can still show the run from before a short reset for three edges, so without the hold the state could read clear
  // while the core is still in reset. The core side of the crossing takes no request while it sees this state high,
  // and after its own reset only once it has seen the state rise and fall, so it never performs a request that this
  // side ends with pslverr for the reset.
  assign core_reset_state = !core_held_n || !core_run_sync;

  opb_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_core_reset_sync (
    .clk   (clk),
    .rst_n (sync_clear_n),
    .d     (core_reset_state),
    .q     (core_reset)
  );

  // address decode
  // an access phase seen in idle had its setup cycle hidden by the reset synchronizer, so it is taken as a setup
  assign setup = psel;
  assign local_hit = paddr[11:4] == 8'h00 && paddr[3:2] != 2'd3;
  assign status_read = paddr[11:2] == 10'h001 && !pwrite;
  assign core_hit = paddr[11]
                 || paddr[11:2] == 10'h004
                 || paddr[11:2] == 10'h005
                 || (paddr[11:4] == 8'h02)
                 || (paddr[11:4] == 8'h03 && paddr[3:2] != 2'd3);

  always_comb begin
    case (paddr[3:2])
      2'd0: local_rdata = ID;
      2'd1: local_rdata = {31'd0, core_reset};
      default: local_rdata = {28'd0, 4'(opb_pkg::LANE_WINDOW)};
    endcase
  end

  // access
  // rst_n is also asserted for two edges after test mode, so no state that scan loaded here remains
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (setup && core_hit && !core_reset && acknowledge_sync) begin
            state_q <= WAIT_ACK_LOW;
          end else if (setup && core_hit && !core_reset) begin
            state_q <= REQUEST;
            request <= 1'b1;
          end else if (setup && status_read) begin
            state_q <= STATUS_WAIT;
          end else if (setup) begin
            state_q <= RESPOND;
            pready <= 1'b1;
            pslverr <= !local_hit;
            prdata <= local_hit && !pwrite ? local_rdata : 32'd0;
          end
        end
        WAIT_ACK_LOW: begin
          if (core_reset) begin
            state_q <= RESPOND;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (!acknowledge_sync) begin
            state_q <= REQUEST;
            request <= 1'b1;
          end
        end
        // a core reset asserted before the access began has passed the synchronizer when the wait ends
        STATUS_WAIT: begin
          if (status_wait_q == 2'd0) begin
            state_q <= RESPOND;
            pready <= 1'b1;
            prdata <= {31'd0, core_reset};
          end
        end
        REQUEST: begin
          if (core_reset) begin
            state_q <= RESPOND;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (acknowledge_sync) begin
            state_q <= RESPOND;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= acknowledge_error;
            prdata <= request_write ? 32'd0 : acknowledge_rdata;
          end
        end
        default: begin
          state_q <= IDLE;
          pready <= 1'b0;
          pslverr <= 1'b0;
          prdata <= 32'd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == STATUS_WAIT) begin
      status_wait_q <= status_wait_q - 2'd1;
    end else begin
      status_wait_q <= 2'd2;
    end
  end

  // request fields, held until the acknowledge
  always_ff @(posedge clk) begin
    if (state_q == IDLE && setup) begin
      request_addr <= paddr[11:2];
      request_write <= pwrite;
      request_wdata <= pwdata;
    end
  end

endmodule
