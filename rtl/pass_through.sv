// Pass-through bus

module pass_through
  import rfe_pkg::*;
(
  input  logic                 clk,
  input  logic [PASS_BITS-1:0] pass_in,
  output logic [PASS_BITS-1:0] pass_out
);

  logic [PASS_BITS-1:0] west_stage;

  // The flow places the first stage at the west edge and the second at the east edge.
  always_ff @(posedge clk) begin
    west_stage <= pass_in;
    pass_out <= west_stage;
  end

endmodule
