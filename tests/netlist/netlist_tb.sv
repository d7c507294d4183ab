// Netlist testbench

`timescale 1ns/1ps

module netlist_tb;

  localparam int CHAINS = 16;
  localparam int MACROS = 19;
  localparam int CONTROLS = 35;
  localparam int RESET_CYCLES = 8;
  localparam int XCHECK_FROM = 5;
  localparam int READY_LIMIT = 300;
  localparam int MBIST_LIMIT = 40000;
  localparam int SCAN_MARGIN = 128;

  logic clk = 1'b0;
  logic rst_n;
  logic host_desc_valid;
  logic [127:0] host_desc_data;
  logic host_pay_valid;
  logic [511:0] host_pay_data;
  logic host_cpl_ready;
  logic local_desc_ready;
  logic local_data_ready;
  logic local_ack_valid;
  logic [63:0] local_ack_data;
  logic remote0_desc_ready;
  logic remote0_data_ready;
  logic remote0_ack_valid;
  logic [63:0] remote0_ack_data;
  logic remote1_desc_ready;
  logic remote1_data_ready;
  logic remote1_ack_valid;
  logic [63:0] remote1_ack_data;
  logic [527:0] pass_in;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic mbist_start;

  wire host_desc_ready;
  wire host_pay_ready;
  wire host_cpl_valid;
  wire [127:0] host_cpl_data;
  wire local_desc_valid;
  wire [127:0] local_desc_data;
  wire local_data_valid;
  wire [511:0] local_data_data;
  wire local_data_last;
  wire local_ack_ready;
  wire remote0_desc_valid;
  wire [127:0] remote0_desc_data;
  wire remote0_data_valid;
  wire [511:0] remote0_data_data;
  wire remote0_data_last;
  wire remote0_ack_ready;
  wire remote1_desc_valid;
  wire [127:0] remote1_desc_data;
  wire remote1_data_valid;
  wire [511:0] remote1_data_data;
  wire remote1_data_last;
  wire remote1_ack_ready;
  wire [527:0] pass_out;
  wire [CHAINS-1:0] scan_out;
  wire mbist_done;
  wire [MACROS-1:0] mbist_fail;

  ilminster_rfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .host_desc_valid(host_desc_valid),
    .host_desc_ready(host_desc_ready),
    .host_desc_data(host_desc_data),
    .host_pay_valid(host_pay_valid),
    .host_pay_ready(host_pay_ready),
    .host_pay_data(host_pay_data),
    .host_cpl_valid(host_cpl_valid),
    .host_cpl_ready(host_cpl_ready),
    .host_cpl_data(host_cpl_data),
    .local_desc_valid(local_desc_valid),
    .local_desc_ready(local_desc_ready),
    .local_desc_data(local_desc_data),
    .local_data_valid(local_data_valid),
    .local_data_ready(local_data_ready),
    .local_data_data(local_data_data),
    .local_data_last(local_data_last),
    .local_ack_valid(local_ack_valid),
    .local_ack_ready(local_ack_ready),
    .local_ack_data(local_ack_data),
    .remote0_desc_valid(remote0_desc_valid),
    .remote0_desc_ready(remote0_desc_ready),
    .remote0_desc_data(remote0_desc_data),
    .remote0_data_valid(remote0_data_valid),
    .remote0_data_ready(remote0_data_ready),
    .remote0_data_data(remote0_data_data),
    .remote0_data_last(remote0_data_last),
    .remote0_ack_valid(remote0_ack_valid),
    .remote0_ack_ready(remote0_ack_ready),
    .remote0_ack_data(remote0_ack_data),
    .remote1_desc_valid(remote1_desc_valid),
    .remote1_desc_ready(remote1_desc_ready),
    .remote1_desc_data(remote1_desc_data),
    .remote1_data_valid(remote1_data_valid),
    .remote1_data_ready(remote1_data_ready),
    .remote1_data_data(remote1_data_data),
    .remote1_data_last(remote1_data_last),
    .remote1_ack_valid(remote1_ack_valid),
    .remote1_ack_ready(remote1_ack_ready),
    .remote1_ack_data(remote1_ack_data),
    .pass_in(pass_in),
    .pass_out(pass_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  real half_period_ns = 5.0;
  int errors = 0;
  longint cycle = 0;

  always #(half_period_ns) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Control outputs and their names
  wire [CONTROLS-1:0] controls = {
    host_desc_ready, host_pay_ready, host_cpl_valid,
    local_desc_valid, local_data_valid, local_data_last, local_ack_ready,
    remote0_desc_valid, remote0_data_valid, remote0_data_last, remote0_ack_ready,
    remote1_desc_valid, remote1_data_valid, remote1_data_last, remote1_ack_ready,
    mbist_done, mbist_fail
  };

  function automatic string control_name(int index);
    string names[16] = '{
      "host_desc_ready", "host_pay_ready", "host_cpl_valid",
      "local_desc_valid", "local_data_valid", "local_data_last", "local_ack_ready",
      "remote0_desc_valid", "remote0_data_valid", "remote0_data_last", "remote0_ack_ready",
      "remote1_desc_valid", "remote1_data_valid", "remote1_data_last", "remote1_ack_ready",
      "mbist_done"
    };
    if (index < MACROS) begin
      return $sformatf("mbist_fail[%0d]", index);
    end
    return names[CONTROLS - 1 - index];
  endfunction

  task automatic report_error(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("NETSIM PASS");
    end else begin
      $display("NETSIM FAIL, %0d error%s", errors, errors == 1 ? "" : "s");
      $error("netlist check failed");
    end
    $finish;
  endtask

  // Drive the functional inputs idle and every sink ready
  task automatic drive_idle();
    host_desc_valid = 1'b0;
    host_desc_data = '0;
    host_pay_valid = 1'b0;
    host_pay_data = '0;
    host_cpl_ready = 1'b1;
    local_desc_ready = 1'b1;
    local_data_ready = 1'b1;
    local_ack_valid = 1'b0;
    local_ack_data = '0;
    remote0_desc_ready = 1'b1;
    remote0_data_ready = 1'b1;
    remote0_ack_valid = 1'b0;
    remote0_ack_data = '0;
    remote1_desc_ready = 1'b1;
    remote1_data_ready = 1'b1;
    remote1_ack_valid = 1'b0;
    remote1_ack_data = '0;
    pass_in = '0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_start = 1'b0;
  endtask

  // Move to the middle of the next cycle, where inputs change and outputs are sampled
  task automatic next_cycle();
    @(negedge clk);
  endtask

  longint first_unknown[CONTROLS];
  int unknown_cycles[CONTROLS];

  // Report each control output the first time it is unknown, and count the cycles
  task automatic check_controls_known(string phase);
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        unknown_cycles[index]++;
        if (first_unknown[index] < 0) begin
          first_unknown[index] = cycle;
          report_error($sformatf("%s is %b during %s", control_name(index), controls[index], phase));
        end
      end
    end
  endtask

  // Reset from X and check the control outputs through the initialisation sweep and beyond
  task automatic run_xcheck();
    int run_cycles;
    int unknown_at_start = 0;
    longint release_cycle;
    longint ready_cycle = -1;

    if (!$value$plusargs("xcheck_cycles=%d", run_cycles)) begin
      run_cycles = 600;
    end
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
    end
    $display("NOTE xcheck: rst_n low for %0d cycles, %0d control outputs checked from the %0dth rising edge of reset",
             RESET_CYCLES, CONTROLS, XCHECK_FROM);
    rst_n = 1'b0;
    for (int step = 1; step <= RESET_CYCLES; step++) begin
      next_cycle();
      if (step == 1) begin
        for (int index = 0; index < CONTROLS; index++) begin
          unknown_at_start += int'($isunknown(controls[index]));
        end
        $display("NOTE xcheck: %0d control outputs unknown after the first edge", unknown_at_start);
      end
      if (step >= XCHECK_FROM) begin
        check_controls_known("reset");
      end
    end

    // An all-known start would make the check empty
    if (unknown_at_start == 0) begin
      report_error("no control output is unknown after the first edge, so the run did not start from X");
    end

    rst_n = 1'b1;
    release_cycle = cycle;
    for (int step = 0; step < run_cycles; step++) begin
      next_cycle();
      check_controls_known(ready_cycle < 0 ? "initialisation" : "idle operation");
      if (ready_cycle < 0 && host_desc_ready === 1'b1) begin
        ready_cycle = cycle;
        $display("NOTE xcheck: host_desc_ready rose %0d cycles after the release", ready_cycle - release_cycle);
      end
      if (step % 100 == 99) begin
        $display("NOTE xcheck: %0d cycles after the release checked", step + 1);
      end
    end
    if (ready_cycle < 0 || ready_cycle - release_cycle > READY_LIMIT) begin
      report_error($sformatf("host_desc_ready did not rise within %0d cycles of the release", READY_LIMIT));
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] > 0) begin
        $display("NOTE xcheck: %s unknown in %0d checked cycles from cycle %0d", control_name(index),
                 unknown_cycles[index], first_unknown[index]);
      end
    end
  endtask

  // Run the memory test from reset and compare the fail map
  task automatic run_mbist();
    logic [MACROS-1:0] expected_fail = '0;
    logic [MACROS-1:0] fail_at_done;
    longint start_cycle;
    longint done_cycle = -1;

    void'($value$plusargs("mbist_expect=%h", expected_fail));
    rst_n = 1'b0;
    repeat (RESET_CYCLES) next_cycle();
    rst_n = 1'b1;
    repeat (4) next_cycle();
    $display("NOTE mbist: mbist_start raised, expecting mbist_fail 0x%05h", expected_fail);
    mbist_start = 1'b1;
    next_cycle();
    start_cycle = cycle;
    while (cycle - start_cycle < MBIST_LIMIT) begin
      if (mbist_done === 1'b1) begin
        done_cycle = cycle;
        break;
      end
      if ((cycle - start_cycle) % 5000 == 0) begin
        $display("NOTE mbist: cycle %0d, mbist_done %b", cycle - start_cycle, mbist_done);
      end
      next_cycle();
    end
    if (done_cycle < 0) begin
      report_error($sformatf("mbist_done did not rise within %0d cycles", MBIST_LIMIT));
      return;
    end
    $display("FIGURE mbist_cycles %0d", done_cycle - start_cycle + 1);
    $display("NOTE mbist: mbist_fail 0x%05h", mbist_fail);
    if (mbist_fail !== expected_fail) begin
      for (int index = 0; index < MACROS; index++) begin
        if (mbist_fail[index] !== expected_fail[index]) begin
          report_error($sformatf("mbist_fail[%0d] is %b, expected %b", index, mbist_fail[index],
                                 expected_fail[index]));
        end
      end
    end
    fail_at_done = mbist_fail;
    repeat (8) begin
      next_cycle();
      if (mbist_done !== 1'b1 || mbist_fail !== fail_at_done) begin
        report_error("mbist_done or mbist_fail changed while mbist_start is high");
        break;
      end
    end
  endtask

  // Fill the shift stream: alternating, then a walking one, then pseudo-random
  function automatic void fill_stream(ref logic [CHAINS-1:0] stream[]);
    logic [15:0] state[CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 16'hACE1 ^ 16'(chain * 4099);
    end
    for (int step = 0; step < stream.size(); step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step < 32) begin
          stream[step][chain] = logic'((step + chain) % 2);
        end else if (step < 96) begin
          stream[step][chain] = logic'(step == 32 + 3 * chain);
        end else begin
          state[chain] = {state[chain][14:0], state[chain][15] ^ state[chain][13] ^ state[chain][12] ^ state[chain][10]};
          stream[step][chain] = state[chain][0];
        end
      end
    end
  endfunction

  // Shift every chain and compare each scan_out with its scan_in, delayed by the chain length
  task automatic run_scan();
    int lengths[CHAINS];
    int inversions[CHAINS];
    int longest = 0;
    int shift_cycles;
    int matched_bits[CHAINS];
    int wrong_bits[CHAINS];
    logic [CHAINS-1:0] stream[];

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), lengths[chain])
          || !$value$plusargs($sformatf("chain%0d_inversions=%%d", chain), inversions[chain])) begin
        report_error($sformatf("no length or inversion count given for chain %0d", chain));
        return;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      matched_bits[chain] = 0;
      wrong_bits[chain] = 0;
    end
    shift_cycles = longest + SCAN_MARGIN;
    stream = new[shift_cycles];
    fill_stream(stream);

    $display("NOTE scan: %0d chains, longest %0d flip-flops, shifting %0d cycles", CHAINS, longest,
             shift_cycles);
    rst_n = 1'b1;
    scan_en = 1'b1;
    for (int step = 0; step < shift_cycles; step++) begin
      scan_in = stream[step];
      next_cycle();
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source = step + 1 - lengths[chain];
        logic expected;
        string problem = "";
        if (source < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            problem = $sformatf("scan_out[%0d] is %b after %0d shifts, before a bit can have crossed its %0d flip-flops",
                                chain, scan_out[chain], step + 1, lengths[chain]);
          end
        end else begin
          expected = stream[source][chain] ^ logic'(inversions[chain] % 2);
          if (scan_out[chain] !== expected) begin
            problem = $sformatf("scan_out[%0d] is %b after %0d shifts, expected %b (bit %0d of scan_in[%0d])",
                                chain, scan_out[chain], step + 1, expected, source, chain);
          end else begin
            matched_bits[chain]++;
          end
        end
        if (problem != "") begin
          wrong_bits[chain]++;
          if (wrong_bits[chain] == 1) begin
            report_error(problem);
          end
        end
      end
      if (step % 500 == 499) begin
        $display("NOTE scan: %0d shifts done", step + 1);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("NOTE scan: chain %0d, %0d flip-flops, %0d inversions, %0d bits matched, %0d wrong", chain,
               lengths[chain], inversions[chain], matched_bits[chain], wrong_bits[chain]);
      if (wrong_bits[chain] == 0 && matched_bits[chain] != shift_cycles + 1 - lengths[chain]) begin
        report_error($sformatf("chain %0d matched %0d bits, expected %0d", chain, matched_bits[chain],
                               shift_cycles + 1 - lengths[chain]));
      end
    end
  endtask

  initial begin
    string test;
    real period_ns;

    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period_ns = period_ns / 2.0;
    end
    drive_idle();
    rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      report_error("no +test given");
      finish_run();
    end
    $display("NOTE %s: clock period %0.4f ns", test, 2.0 * half_period_ns);
    case (test)
      "scan": run_scan();
      "xcheck": run_xcheck();
      "mbist": run_mbist();
      default: report_error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
