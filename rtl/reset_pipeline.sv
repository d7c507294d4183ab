// Reset pipeline

module reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_start,
  output logic reset,
  output logic test_reset,
  output logic mbist_active
);

  logic reset_stage;

  // Sample the reset and test pins
  always_ff @(posedge clk) begin
    reset_stage <= !rst_n;
    mbist_active <= mbist_start;
  end

  // Hold functional logic in reset during the memory test
  always_ff @(posedge clk) begin
    reset <= reset_stage || mbist_active;
    test_reset <= reset_stage;
  end

endmodule
