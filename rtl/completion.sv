// Completion queue and host completion port

module completion
  import rfe_pkg::*;
#(
  parameter  int CONTEXTS = 256,
  localparam int CTX_BITS = $clog2(CONTEXTS)
) (
  input  logic                 clk,
  input  logic                 reset,

  // Head completions from the descriptor pipeline. head_cpl_full is a
  // register, so a push in the cycle after it was seen low always fits.
  input  logic                 head_cpl_valid,
  input  logic [DESC_BITS-1:0] head_cpl_data,
  output logic                 head_cpl_full,

  // Write completions from ack_collector. write_cpl_ready is a register.
  input  logic                 write_cpl_valid,
  output logic                 write_cpl_ready,
  input  logic [CTX_BITS-1:0]  write_cpl_context,
  input  logic [11:0]          write_cpl_status,
  input  logic [PORTS-1:0]     write_cpl_success,
  input  logic [PORTS-1:0]     write_cpl_failed,

  // Context word read for the command ID, data two cycles after the grant
  output logic                 ctx_read_req,
  output logic [CTX_BITS-1:0]  ctx_read_context,
  input  logic                 ctx_read_grant,
  input  logic                 ctx_read_valid,
  input  logic [127:0]         ctx_read_word,

  // Write completions taken by the host, one-cycle pulse to ack_collector
  output logic                 cpl_accepted_valid,
  output logic [CTX_BITS-1:0]  cpl_accepted_context,

  // Host completion port
  output logic                 host_cpl_valid,
  input  logic                 host_cpl_ready,
  output logic [DESC_BITS-1:0] host_cpl_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic [CTX_BITS-1:0] context_index;
    logic [11:0]         status;
    logic [PORTS-1:0]    success;
    logic [PORTS-1:0]    failed;
  } write_request_t;

  typedef struct packed {
    write_request_t request;
    logic [15:0]    command_id;
  } write_entry_t;

  logic                 head_valid;
  logic [DESC_BITS-1:0] head_data;

  write_request_t       request;
  logic                 request_valid;
  logic                 request_taken;
  logic                 read_room;

  write_request_t       inflight [2];
  logic [1:0]           inflight_valid;

  write_entry_t         queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0]  queue_count;
  logic                 queue_push;
  logic                 queue_pop;
  write_entry_t         queue_out;

  logic                 output_free;
  logic                 take_head;
  logic                 choose_write;
  logic                 choose_head;
  logic                 take_write;
  logic                 prefer_write;
  logic                 output_write;
  logic [CTX_BITS-1:0]  output_context;
  logic [63:0]          write_dw;

  // Hold one head completion
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_cpl_valid) begin
      head_valid <= 1'b1;
    end else if (take_head) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_cpl_valid) begin
      head_data <= head_cpl_data;
    end
  end

  assign head_cpl_full = head_valid;

  // Take one write request
  assign write_cpl_ready = !request_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else if (write_cpl_valid && write_cpl_ready) begin
      request_valid <= 1'b1;
    end else if (request_taken) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_cpl_valid && write_cpl_ready) begin
      request.context_index <= write_cpl_context;
      request.status <= write_cpl_status;
      request.success <= write_cpl_success;
      request.failed <= write_cpl_failed;
    end
  end

  // Read the context word
  // A read is asked for only while the queue has room for every read in
  // flight, because the word cannot be held back once it returns.
  always_comb begin
    read_room = (queue_count + (QUEUE_BITS+1)'(inflight_valid[0]) + (QUEUE_BITS+1)'(inflight_valid[1])) < (QUEUE_BITS+1)'(QUEUE_DEPTH);
    ctx_read_req = request_valid && read_room;
    ctx_read_context = request.context_index;
    request_taken = ctx_read_req && ctx_read_grant;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inflight_valid <= '0;
    end else begin
      inflight_valid <= {inflight_valid[0], request_taken};
    end
  end

  always_ff @(posedge clk) begin
    inflight[0] <= request;
    inflight[1] <= inflight[0];
  end

  // Queue write completions with their command ID
  assign queue_push = inflight_valid[1];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= '{request: inflight[1], command_id: ctx_read_word[15:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(queue_push) - (QUEUE_BITS+1)'(queue_pop);
    end
  end

  assign queue_out = queue[queue_head];

  // Choose the next completion
  // Head and write completions alternate when both wait, so neither starves.
  // The choice does not depend on host_cpl_ready, which only enables the
  // output register, to keep the input path short.
  always_comb begin
    choose_write = queue_count != '0 && (prefer_write || !head_valid);
    choose_head = head_valid && !choose_write;
    output_free = !host_cpl_valid || host_cpl_ready;
    take_write = output_free && choose_write;
    take_head = output_free && choose_head;
    queue_pop = take_write;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_write <= 1'b0;
    end else if (take_head) begin
      prefer_write <= 1'b1;
    end else if (take_write) begin
      prefer_write <= 1'b0;
    end
  end

  // Build a write completion
  always_comb begin
    write_dw = '0;
    write_dw[PORTS-1:0] = queue_out.request.success;
    write_dw[2*PORTS-1:PORTS] = queue_out.request.failed;
  end

  // Drive the host completion port
  always_ff @(posedge clk) begin
    if (reset) begin
      host_cpl_valid <= 1'b0;
    end else if (output_free) begin
      host_cpl_valid <= take_head || take_write;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      host_cpl_data <= choose_write ? make_completion(queue_out.command_id, queue_out.request.status, write_dw) : head_data;
      output_write <= choose_write;
      output_context <= queue_out.request.context_index;
    end
  end

  // Report accepted write completions
  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_accepted_valid <= 1'b0;
    end else begin
      cpl_accepted_valid <= host_cpl_valid && host_cpl_ready && output_write;
    end
  end

  always_ff @(posedge clk) begin
    cpl_accepted_context <= output_context;
  end

  // Check the read timing and the head push rule
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!inflight_valid[1] || ctx_read_valid);
      assert (!(head_cpl_valid && head_valid && !take_head));
    end
  end

endmodule
