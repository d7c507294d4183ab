// Monitors of two rules inside the block that the ports do not show, for the macro enable and internal rules
// check (tools/enable.mk). Sign-off's testbench may not reach inside the block, so these rules have no place
// there; the check binds these modules into the RTL units under the project's testbench
// (internal_rules_bind.sv) and repeats every run. A breach is reported through the testbench, whose run then
// ends in BENCH FAIL, and as an $error.

// A context is freed only after the order table has retired its ordering entry (the specification's
// Acks, completion and fencing). An early free shows at the ports only if the context came round again before the
// retire, which the reuse spacing prevents, so the testbench cannot see it.
module retire_order_monitor #(
  parameter int CONTEXTS = 128,
  parameter int CTX_BITS = 7
) (
  input logic                clk,
  input logic                reset,
  input logic                retire_done_valid,
  input logic [CTX_BITS-1:0] retire_done_context,
  input logic                free_valid,
  input logic [CTX_BITS-1:0] free_context
);

  logic [CONTEXTS-1:0] retired;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      retired <= '0;
    end else begin
      if (retire_done_valid === 1'b1) begin
        retired[retire_done_context] <= 1'b1;
      end
      if (free_valid === 1'b1) begin
        if (!retired[free_context] && !(retire_done_valid === 1'b1 && retire_done_context == free_context)) begin
          ilminster_rfe_tb.report_error($sformatf("%m: internal rule: context %0d freed before its ordering entry was retired",
                                                  free_context));
          $error("%m: internal rule: context %0d freed before its ordering entry was retired", free_context);
        end
        retired[free_context] <= 1'b0;
      end
    end
  end

endmodule

// The payload pin register never parks a second beat: the pins take a beat only while every port of the
// writes in flight has room for it, so the fan-out never stalls one (the specification's Fan-out and
// egress). The descriptor pin register may fill both entries and is not held to this.
module payload_skid_monitor #(
  parameter int WIDTH = 128
) (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] skid_count
);

  always @(posedge clk) begin
    if (WIDTH == rfe_pkg::BEAT_BITS && rst_n === 1'b1 && skid_count === 2'd2) begin
      ilminster_rfe_tb.report_error($sformatf("%m: internal rule: the payload pin register holds two parked beats"));
      $error("%m: internal rule: the payload pin register holds two parked beats");
    end
  end

endmodule
