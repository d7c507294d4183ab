// March C- memory test controller

module mbist_controller #(
  parameter int MACROS = 4,
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = 8,
  parameter int WORDS = 256,
  parameter logic [MACROS-1:0] SHORT_MACROS = '0,
  parameter int SHORT_WORDS = WORDS
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         start,
  output logic                         bist_sel,
  output logic [MACROS-1:0]            bist_ce,
  output logic                         bist_we,
  output logic [ADDR_BITS-1:0]         bist_addr,
  output logic                         bist_data,
  input  logic [MACROS-1:0][WIDTH-1:0] rdata,
  output logic [MACROS-1:0]            fail,
  output logic                         done
);

  localparam logic [ADDR_BITS-1:0] LAST_ADDRESS = ADDR_BITS'(WORDS - 1);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                 running;
  logic                 finished;
  logic [2:0]           element;
  logic                 second_op;
  logic                 running_next;
  logic [2:0]           element_next;
  logic                 second_op_next;
  logic [ADDR_BITS-1:0] address_next;
  logic                 write_next;
  logic                 data_next;
  logic                 begin_test;
  logic                 element_down;
  logic                 element_two_ops;
  logic                 element_end;
  logic                 read_valid_1;
  logic                 read_valid_2;
  logic                 expect_1;
  logic                 expect_2;
  logic [MACROS-1:0]    read_mask_1;
  logic [MACROS-1:0]    read_mask_2;
  logic [MACROS-1:0]    mismatch;

  // Decode the current March element
  always_comb begin
    element_down = (element == 3'd3) || (element == 3'd4);
    element_two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
    element_end = element_down ? (bist_addr == '0) : (bist_addr == LAST_ADDRESS);
  end

  // Step through operations, addresses and elements
  assign begin_test = start && !running && !finished;

  always_comb begin
    running_next = running;
    element_next = element;
    second_op_next = 1'b0;
    address_next = bist_addr;
    if (begin_test) begin
      running_next = 1'b1;
      element_next = 3'd0;
      address_next = '0;
    end else if (running) begin
      if (element_two_ops && !second_op) begin
        second_op_next = 1'b1;
      end else if (!element_end) begin
        address_next = element_down ? bist_addr - 1'b1 : bist_addr + 1'b1;
      end else if (element == LAST_ELEMENT) begin
        running_next = 1'b0;
      end else begin
        element_next = element + 3'd1;
        address_next = (element == 3'd2) || (element == 3'd3) ? LAST_ADDRESS : '0;
      end
    end
  end

  // Derive the operation from element and position
  always_comb begin
    case (element_next)
      3'd0: write_next = 1'b1;
      3'd5: write_next = 1'b0;
      default: write_next = second_op_next;
    endcase
    case (element_next)
      3'd0: data_next = 1'b0;
      3'd1: data_next = second_op_next;
      3'd2: data_next = !second_op_next;
      3'd3: data_next = second_op_next;
      3'd4: data_next = !second_op_next;
      default: data_next = 1'b0;
    endcase
  end

  // Register the sequence state and the macro inputs
  always_ff @(posedge clk) begin
    if (reset || !start) begin
      running <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      bist_addr <= '0;
      bist_we <= 1'b0;
      bist_data <= 1'b0;
      bist_ce <= '0;
    end else begin
      running <= running_next;
      element <= element_next;
      second_op <= second_op_next;
      bist_addr <= address_next;
      bist_we <= write_next;
      bist_data <= data_next;
      for (int macro = 0; macro < MACROS; macro++) begin
        bist_ce[macro] <= running_next && (!SHORT_MACROS[macro] || ({1'b0, address_next} < (ADDR_BITS + 1)'(SHORT_WORDS)));
      end
    end
  end

  // Hold the collar on test inputs while start is high
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_sel <= 1'b0;
    end else begin
      bist_sel <= start;
    end
  end

  // Track each read until its word is in rdata
  always_ff @(posedge clk) begin
    if (reset || !start) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= running && !bist_we;
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    expect_1 <= bist_data;
    expect_2 <= expect_1;
    read_mask_1 <= bist_ce;
    read_mask_2 <= read_mask_1;
  end

  // Compare every macro against the background
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      mismatch[macro] = read_valid_2 && read_mask_2[macro] && (rdata[macro] != {WIDTH{expect_2}});
    end
  end

  // Keep fail bits until the next test starts
  always_ff @(posedge clk) begin
    if (reset || begin_test) begin
      fail <= '0;
    end else begin
      fail <= fail | mismatch;
    end
  end

  // Finish once the last read has been compared
  always_ff @(posedge clk) begin
    if (reset || !start) begin
      finished <= 1'b0;
      done <= 1'b0;
    end else begin
      if (running && !running_next) begin
        finished <= 1'b1;
      end
      done <= finished && !read_valid_1 && !read_valid_2;
    end
  end

endmodule
