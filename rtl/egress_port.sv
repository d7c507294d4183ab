// Replica egress port

module egress_port
  import rfe_pkg::*;
#(
  parameter int DESC_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Port state
  input  logic                 port_up,
  input  logic                 fence,
  input  logic                 timeout_tick,
  output logic                 blocked_fence_req,

  // Descriptors from the descriptor pipeline
  input  logic                 desc_push,
  input  logic [DESC_BITS-1:0] desc_data,
  input  logic [15:0]          desc_namespace,
  output logic                 desc_full,

  // Beats from the fan-out
  input  logic                 beat_valid,
  input  logic                 beat_last,
  input  logic [BEAT_BITS-1:0] beat_data,
  output logic [6:0]           space_words,
  output logic                 pack_open,
  output logic                 write_phase,

  // Replica streams
  output logic                 port_desc_valid,
  input  logic                 port_desc_ready,
  output logic [DESC_BITS-1:0] port_desc_data,
  output logic                 port_data_valid,
  input  logic                 port_data_ready,
  output logic [BEAT_BITS-1:0] port_data_data,
  output logic                 port_data_last,

  // Memory test
  input  logic                 bist_sel,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [5:0]           bist_addr,
  input  logic                 bist_data,
  output logic [255:0]         bist_rdata_0,
  output logic [255:0]         bist_rdata_1,
  output logic [255:0]         bist_rdata_2,
  output logic [255:0]         bist_rdata_3
);

  localparam int WORDS = 64;
  localparam int PTR_BITS = 7;
  localparam int DESC_PTR_BITS = $clog2(DESC_DEPTH);

  logic flush;

  // Flush on a fence and hold everything empty while the port is down
  assign flush = fence || !port_up;

  // Queue descriptors
  logic [DESC_BITS-1:0]     desc_entry [DESC_DEPTH];
  logic [DESC_DEPTH-1:0]    desc_entry_clock;
  logic [DESC_PTR_BITS-1:0] desc_read_pointer;
  logic [DESC_PTR_BITS-1:0] desc_write_pointer;
  logic [DESC_PTR_BITS:0]   desc_count;
  logic                     desc_take;
  logic                     desc_out_free;
  logic                     desc_load;
  logic                     desc_out_clock;

  assign desc_take = desc_push && !flush;
  assign desc_full = (desc_count == DESC_DEPTH[DESC_PTR_BITS:0]);
  assign desc_out_free = !port_desc_valid || port_desc_ready;
  assign desc_load = desc_out_free && (desc_count != '0);

  // Store the descriptor with this replica's namespace
  for (genvar entry = 0; entry < DESC_DEPTH; entry++) begin : g_desc
    clock_gate u_desc_gate (
      .clk       (clk),
      .enable    (desc_take && desc_write_pointer == entry[DESC_PTR_BITS-1:0]),
      .scan_en   (scan_en),
      .gated_clk (desc_entry_clock[entry])
    );

    logic [DESC_BITS-1:0] entry_data;

    always_ff @(posedge desc_entry_clock[entry]) begin
      entry_data <= {desc_data[DESC_BITS-1:32], desc_namespace, desc_data[15:0]};
    end

    assign desc_entry[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      desc_read_pointer <= '0;
      desc_write_pointer <= '0;
      desc_count <= '0;
    end else begin
      if (desc_take) begin
        desc_write_pointer <= (desc_write_pointer == DESC_PTR_BITS'(DESC_DEPTH - 1)) ? '0 : desc_write_pointer + 1'b1;
      end
      if (desc_load) begin
        desc_read_pointer <= (desc_read_pointer == DESC_PTR_BITS'(DESC_DEPTH - 1)) ? '0 : desc_read_pointer + 1'b1;
      end
      desc_count <= desc_count + {{DESC_PTR_BITS{1'b0}}, desc_take} - {{DESC_PTR_BITS{1'b0}}, desc_load};
    end
  end

  // Load the descriptor output register
  clock_gate u_desc_out_gate (
    .clk       (clk),
    .enable    (desc_load),
    .scan_en   (scan_en),
    .gated_clk (desc_out_clock)
  );

  always_ff @(posedge desc_out_clock) begin
    port_desc_data <= desc_entry[desc_read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      port_desc_valid <= 1'b0;
    end else if (desc_out_free) begin
      port_desc_valid <= (desc_count != '0);
    end
  end

  // Alternate write and read cycles
  logic write_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_cycle <= 1'b1;
    end else begin
      write_cycle <= !write_cycle;
    end
  end

  // Pack beats into words of two
  logic                 beat_take;
  logic                 load_low;
  logic                 load_high;
  logic                 pack_low_valid;
  logic                 pack_high_valid;
  logic                 pack_low_last;
  logic                 pack_high_last;
  logic [BEAT_BITS-1:0] pack_low;
  logic [BEAT_BITS-1:0] pack_high;
  logic                 pack_low_clock;
  logic                 pack_high_clock;

  // A write cycle always empties the pack register, so a beat that arrives in
  // it starts the next word. A beat in an odd cycle completes a started word.
  assign beat_take = beat_valid && !flush;
  assign load_low = beat_take && (write_cycle || !pack_low_valid);
  assign load_high = beat_take && !write_cycle && pack_low_valid;

  clock_gate u_pack_low_gate (
    .clk       (clk),
    .enable    (load_low),
    .scan_en   (scan_en),
    .gated_clk (pack_low_clock)
  );

  clock_gate u_pack_high_gate (
    .clk       (clk),
    .enable    (load_high),
    .scan_en   (scan_en),
    .gated_clk (pack_high_clock)
  );

  always_ff @(posedge pack_low_clock) begin
    pack_low <= beat_data;
  end

  always_ff @(posedge pack_high_clock) begin
    pack_high <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pack_low_valid <= 1'b0;
      pack_high_valid <= 1'b0;
      pack_low_last <= 1'b0;
      pack_high_last <= 1'b0;
    end else begin
      pack_low_valid <= write_cycle ? beat_take : (pack_low_valid || beat_take);
      pack_high_valid <= load_high;
      if (load_low) begin
        pack_low_last <= beat_last;
      end
      if (load_high) begin
        pack_high_last <= beat_last;
      end
    end
  end

  // Advance the write pointer and keep half-word flags
  logic [PTR_BITS-1:0] write_pointer;
  logic [PTR_BITS-1:0] write_pointer_next;
  logic [PTR_BITS-1:0] read_pointer;
  logic [PTR_BITS-1:0] issue_pointer;
  logic [WORDS-1:0]    flag_high_valid;
  logic [WORDS-1:0]    flag_low_last;
  logic [WORDS-1:0]    flag_high_last;
  logic                sram_ce_low;
  logic                sram_ce_high;
  logic                sram_we;
  logic [5:0]          sram_addr;
  logic                writing;
  logic                reading;
  logic                read_next;
  logic                read_wait;
  logic                read_arrive;
  logic                landing;
  logic                read_fail;
  logic                data_ready_sampled;
  logic                hold_valid;
  logic                hold_last;

  // The low half of a stored word always holds a beat, so only the high half
  // needs a valid flag.
  assign writing = write_cycle && sram_ce_low && sram_we;
  assign reading = !write_cycle && sram_ce_low && !sram_we;
  assign write_pointer_next = write_pointer + {{(PTR_BITS - 1){1'b0}}, writing};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      flag_high_valid <= '0;
      flag_low_last <= '0;
      flag_high_last <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      if (writing) begin
        flag_high_valid[write_pointer[5:0]] <= pack_high_valid;
        flag_low_last[write_pointer[5:0]] <= pack_low_last;
        flag_high_last[write_pointer[5:0]] <= pack_high_last;
      end
    end
  end

  // Read the next word unless both output registers are stuck behind a stalled receiver
  assign read_next = (issue_pointer != write_pointer_next)
                  && !(port_data_valid && hold_valid && !data_ready_sampled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ready_sampled <= 1'b0;
    end else begin
      data_ready_sampled <= port_data_ready;
    end
  end

  // Drive the macros, a write in even cycles and a read in odd ones
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sram_ce_low <= 1'b0;
      sram_ce_high <= 1'b0;
      sram_we <= 1'b0;
    end else if (write_cycle) begin
      sram_ce_low <= read_next;
      sram_ce_high <= read_next;
      sram_we <= 1'b0;
    end else begin
      sram_ce_low <= pack_low_valid || beat_take;
      sram_ce_high <= load_high;
      sram_we <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= write_cycle ? issue_pointer[5:0] : write_pointer[5:0];
  end

  // Reads are issued ahead of the output registers. A word that finds them
  // full is dropped with the read behind it, and both are read again.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      issue_pointer <= '0;
    end else if (read_fail) begin
      issue_pointer <= read_pointer;
    end else if (write_cycle && read_next) begin
      issue_pointer <= issue_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_wait <= 1'b0;
      read_arrive <= 1'b0;
    end else begin
      read_wait <= reading && !read_fail;
      read_arrive <= read_wait;
    end
  end

  // Connect the buffer macros
  logic [255:0] rdata [4];

  sram_64x256 u_buffer0 (
    .clk       (clk),
    .ce        (sram_ce_low),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (pack_low[255:0]),
    .rdata     (rdata[0]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  sram_64x256 u_buffer1 (
    .clk       (clk),
    .ce        (sram_ce_low),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (pack_low[511:256]),
    .rdata     (rdata[1]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  sram_64x256 u_buffer2 (
    .clk       (clk),
    .ce        (sram_ce_high),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (pack_high[255:0]),
    .rdata     (rdata[2]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  sram_64x256 u_buffer3 (
    .clk       (clk),
    .ce        (sram_ce_high),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (pack_high[511:256]),
    .rdata     (rdata[3]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  assign bist_rdata_0 = rdata[0];
  assign bist_rdata_1 = rdata[1];
  assign bist_rdata_2 = rdata[2];
  assign bist_rdata_3 = rdata[3];

  // Land a word in the output registers
  logic                 data_out_free;
  logic                 data_load;
  logic                 land_high;
  logic [BEAT_BITS-1:0] hold_data;
  logic                 hold_clock;
  logic                 data_out_clock;

  assign data_out_free = !port_data_valid || port_data_ready;
  assign landing = read_arrive && !hold_valid && data_out_free;
  assign read_fail = read_arrive && !landing;
  assign land_high = landing && flag_high_valid[read_pointer[5:0]];
  assign data_load = data_out_free && (hold_valid || landing);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_pointer <= '0;
    end else if (landing) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (land_high),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= {rdata[3], rdata[2]};
  end

  clock_gate u_data_out_gate (
    .clk       (clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_out_clock)
  );

  always_ff @(posedge data_out_clock) begin
    port_data_data <= hold_valid ? hold_data : {rdata[1], rdata[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      hold_valid <= 1'b0;
      hold_last <= 1'b0;
      port_data_valid <= 1'b0;
      port_data_last <= 1'b0;
    end else begin
      if (landing) begin
        hold_valid <= flag_high_valid[read_pointer[5:0]];
        hold_last <= flag_high_last[read_pointer[5:0]];
      end else if (data_out_free) begin
        hold_valid <= 1'b0;
      end
      if (data_out_free) begin
        port_data_valid <= hold_valid || landing;
      end
      if (data_load) begin
        port_data_last <= hold_valid ? hold_last : flag_low_last[read_pointer[5:0]];
      end
    end
  end

  // Tell the fan-out how many words are free
  // A started word in the pack register counts as used. A word that lands in
  // the output registers is freed a cycle late, which keeps the receiver's
  // ready out of the count.
  logic [PTR_BITS-1:0] words_used_next;
  logic                pack_low_valid_next;

  assign pack_low_valid_next = write_cycle ? beat_take : (pack_low_valid || beat_take);
  assign words_used_next = write_pointer_next - read_pointer + {{(PTR_BITS - 1){1'b0}}, pack_low_valid_next};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      space_words <= 7'(WORDS);
    end else begin
      space_words <= 7'(WORDS) - words_used_next;
    end
  end

  assign pack_open = pack_low_valid;
  assign write_phase = write_cycle;

  // Time a blocked port
  logic       holding;
  logic       handshake;
  logic [3:0] blocked_ticks;
  logic       blocked_request;

  assign holding = port_desc_valid || (desc_count != '0) || port_data_valid || pack_low_valid
                || (write_pointer != read_pointer);
  assign handshake = (port_desc_valid && port_desc_ready) || (port_data_valid && port_data_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || flush || !holding || handshake) begin
      blocked_ticks <= '0;
    end else if (timeout_tick && blocked_ticks != 4'(TIMEOUT_TICKS)) begin
      blocked_ticks <= blocked_ticks + 4'd1;
    end
  end

  // Withdraw the request if the port moves in the cycle that presents it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_request <= 1'b0;
    end else begin
      blocked_request <= !flush && holding && !handshake && timeout_tick
                      && blocked_ticks == 4'(TIMEOUT_TICKS - 1);
    end
  end

  assign blocked_fence_req = blocked_request && !handshake;

  // Check the buffer and queue limits
  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!(writing && (write_pointer - read_pointer) == PTR_BITS'(WORDS)));
      assert (words_used_next - PTR_BITS'(landing) <= PTR_BITS'(WORDS));
      assert (!(desc_take && desc_full));
    end
  end

endmodule
