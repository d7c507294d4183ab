// Behavioural model of fakeram_256x64

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];
  logic stuck_bit;
  string fault_text;
  string fault_name;
  string instance_path;
  int name_start;

  // Plant a stuck-at-1 fault on bit 0 of word 5 where a name of the comma-separated list matches
  initial begin
    stuck_bit = 1'b0;
    instance_path = $sformatf("%m");
    if ($value$plusargs("mbist_fault=%s", fault_text) && fault_text.len() > 0) begin
      fault_text = {fault_text, ","};
      name_start = 0;
      for (int index = 0; index < fault_text.len(); index++) begin
        if (fault_text[index] == ",") begin
          fault_name = fault_text.substr(name_start, index - 1);
          name_start = index + 1;
          for (int start = 0; fault_name.len() > 0 && start + fault_name.len() <= instance_path.len(); start++) begin
            if (instance_path.substr(start, start + fault_name.len() - 1) == fault_name) begin
              stuck_bit = 1'b1;
            end
          end
        end
      end
    end
    if (stuck_bit) begin
      $display("%m: bit 0 of word 5 stuck at 1");
    end
  end

  // Write the word or read it out
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (stuck_bit && addr_in == 8'd5) begin
        rd_out[0] <= 1'b1;
      end
    end
  end

endmodule
