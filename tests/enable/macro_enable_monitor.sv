// Enable monitor of one memory macro, for the macro enable check (tools/enable.mk).
//
// The specification's Reset and Memory BIST sections allow a macro to be enabled only in a cycle that
// accesses it: no macro acts at a rising edge that follows three edges in a row with rst_n sampled low, or
// one with mbist_start and mbist_done sampled high. The check binds this module into every macro model
// under the project's testbench (macro_enable_bind.sv). It samples the testbench's ports at each rising
// edge and reads the macro enable at the falling edge after it, when the enable that the macro acts on at
// the next rising edge has settled, so that neither read races the rising edge's updates. A breach is
// reported through the testbench, whose run then ends in BENCH FAIL, and as an $error.

module macro_enable_monitor (
  input logic ce_in
);

  int reset_low_edges = 0;
  logic quiet = 1'b0;
  string reason = "";

  // Sample the ports at the rising edge
  always @(posedge ilminster_rfe_tb.clk) begin
    if (ilminster_rfe_tb.rst_n === 1'b0) begin
      reset_low_edges <= reset_low_edges + 1;
    end else begin
      reset_low_edges <= 0;
    end
    if (ilminster_rfe_tb.rst_n === 1'b0 && reset_low_edges + 1 >= 3) begin
      quiet <= 1'b1;
      reason <= $sformatf("rst_n has been low for %0d edges", reset_low_edges + 1);
    end else if (ilminster_rfe_tb.mbist_start === 1'b1 && ilminster_rfe_tb.mbist_done === 1'b1) begin
      quiet <= 1'b1;
      reason <= "mbist_start and mbist_done are high";
    end else begin
      quiet <= 1'b0;
      reason <= "";
    end
  end

  // Read the enable that the macro acts on at the next rising edge
  always @(negedge ilminster_rfe_tb.clk) begin
    if (quiet && ce_in !== 1'b0) begin
      ilminster_rfe_tb.report_error($sformatf("%m: macro enable is %b while %s", ce_in, reason));
      $error("%m: macro enable is %b while %s", ce_in, reason);
    end
  end

endmodule
