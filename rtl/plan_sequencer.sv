// Channel-plan change sequence: drain the core, switch its clock, reopen.
module plan_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic plan_requested,
  input  logic inputs_valid,
  input  logic core_ready,
  input  logic drain_ack,
  output logic drain_req,
  output logic plan_active,
  output logic busy
);

  // The switch completes within eight clk_b cycles (72.7 ns) of plan_active reaching its
  // synchronizers. Eight hclk cycles (106.7 ns) cover that and leave 34 ns for the select
  // wire and for an hclk that runs fast.
  localparam logic [2:0] SWITCH_WAIT_LAST = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SWITCH,
    RELEASE
  } state_t;

  state_t     state;
  logic [2:0] wait_count;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      wait_count  <= 3'd0;
      drain_req   <= 1'b0;
      plan_active <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (plan_requested != plan_active) begin
            state     <= DRAIN;
            drain_req <= 1'b1;
          end
        end

        DRAIN: begin
          if (inputs_valid && (drain_ack || !core_ready)) begin
            state       <= SWITCH;
            plan_active <= plan_requested;
            wait_count  <= 3'd0;
          end
        end

        // A PLAN write during the wait keeps the request up and goes straight to the next switch.
        // Dropping it here would reopen the core on a clock that the neighbours do not use yet.
        SWITCH: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == SWITCH_WAIT_LAST && plan_requested != plan_active) begin
            state <= DRAIN;
          end else if (wait_count == SWITCH_WAIT_LAST) begin
            state     <= RELEASE;
            drain_req <= 1'b0;
          end
        end

        default: begin
          if (inputs_valid && (!drain_ack || !core_ready)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE || plan_requested != plan_active;

endmodule
