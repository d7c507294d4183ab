// Ilminster-RFE write-replication fan-out engine

module ilminster_rfe
  import rfe_pkg::*;
#(
  parameter int CONTEXTS = 128
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 host_desc_valid,
  output logic                 host_desc_ready,
  input  logic [DESC_BITS-1:0] host_desc_data,
  input  logic                 host_pay_valid,
  output logic                 host_pay_ready,
  input  logic [BEAT_BITS-1:0] host_pay_data,
  output logic                 host_cpl_valid,
  input  logic                 host_cpl_ready,
  output logic [DESC_BITS-1:0] host_cpl_data,

  output logic                 local_desc_valid,
  input  logic                 local_desc_ready,
  output logic [DESC_BITS-1:0] local_desc_data,
  output logic                 local_data_valid,
  input  logic                 local_data_ready,
  output logic [BEAT_BITS-1:0] local_data_data,
  output logic                 local_data_last,
  input  logic                 local_ack_valid,
  output logic                 local_ack_ready,
  input  logic [ACK_BITS-1:0]  local_ack_data,

  output logic                 remote0_desc_valid,
  input  logic                 remote0_desc_ready,
  output logic [DESC_BITS-1:0] remote0_desc_data,
  output logic                 remote0_data_valid,
  input  logic                 remote0_data_ready,
  output logic [BEAT_BITS-1:0] remote0_data_data,
  output logic                 remote0_data_last,
  input  logic                 remote0_ack_valid,
  output logic                 remote0_ack_ready,
  input  logic [ACK_BITS-1:0]  remote0_ack_data,

  output logic                 remote1_desc_valid,
  input  logic                 remote1_desc_ready,
  output logic [DESC_BITS-1:0] remote1_desc_data,
  output logic                 remote1_data_valid,
  input  logic                 remote1_data_ready,
  output logic [BEAT_BITS-1:0] remote1_data_data,
  output logic                 remote1_data_last,
  input  logic                 remote1_ack_valid,
  output logic                 remote1_ack_ready,
  input  logic [ACK_BITS-1:0]  remote1_ack_data,

  input  logic [PASS_BITS-1:0] pass_in,
  output logic [PASS_BITS-1:0] pass_out,

  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                 mbist_start,
  output logic                 mbist_done,
  output logic [MBIST_MACROS-1:0] mbist_fail
);

  localparam int CTX_BITS = $clog2(CONTEXTS);

  // Reset and initialisation
  logic                        reset;
  logic                        reset_n;
  logic                        test_reset;
  logic                        mbist_active;
  logic                        operational;

  // Descriptors from the ingress
  logic                        desc_valid;
  logic                        desc_ready;
  logic [DESC_BITS-1:0]        desc_data;

  // Volume table
  logic                        volume_access_valid;
  logic                        volume_access_write;
  logic [6:0]                  volume_access_volume;
  logic [63:0]                 volume_access_data;
  logic [63:0]                 volume_entry;

  // Ordering table
  logic                        order_lookup_valid;
  logic                        order_lookup_new;
  logic [6:0]                  order_lookup_volume;
  logic [BLOCK_BITS-1:0]       order_lookup_block;
  logic                        order_match;
  logic                        order_full;
  logic [10:0]                 order_location;
  logic                        order_insert_valid;
  logic [CTX_BITS-1:0]         order_insert_context;
  logic                        order_clear_valid;
  logic [10:0]                 order_clear_location;
  logic                        order_sweep_valid;
  logic [7:0]                  order_sweep_index;

  // Context table
  logic                        context_fill_valid;
  logic [CTX_BITS-1:0]         context_fill_context;
  logic                        free_head_valid;
  logic [CTX_BITS-1:0]         free_head_context;
  logic [GEN_BITS-1:0]         free_head_generation;
  logic                        context_take_valid;
  logic [127:0]                context_take_word;
  logic                        retire_read_valid;
  logic [CTX_BITS-1:0]         retire_read_context;
  logic                        free_valid;
  logic [CTX_BITS-1:0]         free_context;
  logic [GEN_BITS-1:0]         free_generation;
  logic                        head_cooled;
  logic                        ctx_read_req;
  logic [CTX_BITS-1:0]         ctx_read_context;
  logic                        ctx_read_grant;
  logic                        ctx_read_valid;
  logic [127:0]                ctx_read_word;

  // Issue to the fan-out and the egress ports
  logic                        issue_valid;
  logic [PORTS-1:0]            issue_mask;
  logic [6:0]                  issue_beats;
  logic [CTX_BITS-1:0]         issue_context;
  logic                        issue_track;
  logic                        issue_full;
  logic [PORTS-1:0]            desc_push;
  logic [DESC_BITS-1:0]        egress_desc;
  logic [PORTS-1:0][15:0]      egress_namespace;
  logic [PORTS-1:0]            desc_full;

  // Payload beats
  logic                        pay_valid;
  logic                        pay_ready;
  logic [BEAT_BITS-1:0]        pay_data;
  logic [PORTS-1:0]            beat_valid;
  logic [PORTS-1:0]            beat_last;
  logic [PORTS-1:0][BEAT_BITS-1:0] beat_data;
  logic                        pay_pin_taken;
  logic                        pay_skid_empty;
  logic                        pay_room;
  logic [PORTS-1:0][6:0]       space_words;
  logic [PORTS-1:0]            pack_open;
  logic [PORTS-1:0]            write_phase;
  logic                        beats_done_valid;
  logic [CTX_BITS-1:0]         beats_done_context;

  // Port state and registers
  logic [PORTS-1:0]            port_up;
  logic [PORTS-1:0]            fence;
  logic                        timeout_tick;
  logic [PORTS-1:0]            blocked_fence_req;
  logic [PORTS-1:0]            timeout_fence_req;
  logic [PORTS-1:0]            error_fence_req;
  logic [PORTS-1:0]            dropped_ack;
  logic                        reg_write_valid;
  logic [6:0]                  reg_index;
  logic [63:0]                 reg_write_data;
  logic [63:0]                 reg_read_data;

  // Context allocation, retire and completion
  logic                        alloc_valid;
  logic [CTX_BITS-1:0]         alloc_context;
  logic [GEN_BITS-1:0]         alloc_generation;
  logic [PORTS-1:0]            alloc_mask;
  logic [PORTS-1:0]            alloc_failed;
  logic [1:0]                  alloc_quorum;
  logic                        retire_valid;
  logic [CTX_BITS-1:0]         retire_context;
  logic                        retire_done_valid;
  logic [CTX_BITS-1:0]         retire_done_context;
  logic                        head_cpl_valid;
  logic [DESC_BITS-1:0]        head_cpl_data;
  logic                        head_cpl_full;
  logic                        write_cpl_valid;
  logic                        write_cpl_ready;
  logic [CTX_BITS-1:0]         write_cpl_context;
  logic [11:0]                 write_cpl_status;
  logic [PORTS-1:0]            write_cpl_success;
  logic [PORTS-1:0]            write_cpl_failed;
  logic                        cpl_accepted_valid;
  logic [CTX_BITS-1:0]         cpl_accepted_context;

  // Memory test groups
  logic                        order_bist_sel;
  logic                        order_bist_we;
  logic [7:0]                  order_bist_addr;
  logic                        order_bist_data;
  logic [3:0][31:0]            order_bist_rdata;
  logic                        order_bist_done;
  logic                        context_bist_sel;
  logic                        context_bist_we;
  logic [7:0]                  context_bist_addr;
  logic                        context_bist_data;
  logic [2:0][63:0]            context_bist_rdata;
  logic                        context_bist_done;
  logic [PORTS-1:0]            egress_bist_sel;
  logic [PORTS-1:0]            egress_bist_we;
  logic [PORTS-1:0][5:0]       egress_bist_addr;
  logic [PORTS-1:0]            egress_bist_data;
  logic [PORTS-1:0][3:0][255:0] egress_bist_rdata;
  logic [PORTS-1:0]            egress_bist_done;

  // Each controller enables its macros one by one. Only the volume macro of the
  // context group needs its own enable, so the other copies are left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]                  order_bist_ce;
  logic [2:0]                  context_bist_ce;
  logic [PORTS-1:0][3:0]       egress_bist_ce;
  /* verilator lint_on UNUSEDSIGNAL */

  // Replica streams by port index
  logic [PORTS-1:0]            port_desc_valid;
  logic [PORTS-1:0]            port_desc_ready;
  logic [PORTS-1:0][DESC_BITS-1:0] port_desc_data;
  logic [PORTS-1:0]            port_data_valid;
  logic [PORTS-1:0]            port_data_ready;
  logic [PORTS-1:0][BEAT_BITS-1:0] port_data_data;
  logic [PORTS-1:0]            port_data_last;
  logic [PORTS-1:0]            port_ack_valid;
  logic [PORTS-1:0]            port_ack_ready;
  logic [PORTS-1:0][ACK_BITS-1:0] port_ack_data;

  // Gather the replica pins by port index
  assign local_desc_valid = port_desc_valid[PORT_LOCAL];
  assign local_desc_data = port_desc_data[PORT_LOCAL];
  assign local_data_valid = port_data_valid[PORT_LOCAL];
  assign local_data_data = port_data_data[PORT_LOCAL];
  assign local_data_last = port_data_last[PORT_LOCAL];
  assign local_ack_ready = port_ack_ready[PORT_LOCAL];
  assign remote0_desc_valid = port_desc_valid[PORT_REMOTE0];
  assign remote0_desc_data = port_desc_data[PORT_REMOTE0];
  assign remote0_data_valid = port_data_valid[PORT_REMOTE0];
  assign remote0_data_data = port_data_data[PORT_REMOTE0];
  assign remote0_data_last = port_data_last[PORT_REMOTE0];
  assign remote0_ack_ready = port_ack_ready[PORT_REMOTE0];
  assign remote1_desc_valid = port_desc_valid[PORT_REMOTE1];
  assign remote1_desc_data = port_desc_data[PORT_REMOTE1];
  assign remote1_data_valid = port_data_valid[PORT_REMOTE1];
  assign remote1_data_data = port_data_data[PORT_REMOTE1];
  assign remote1_data_last = port_data_last[PORT_REMOTE1];
  assign remote1_ack_ready = port_ack_ready[PORT_REMOTE1];

  assign port_desc_ready = {remote1_desc_ready, remote0_desc_ready, local_desc_ready};
  assign port_data_ready = {remote1_data_ready, remote0_data_ready, local_data_ready};
  assign port_ack_valid = {remote1_ack_valid, remote0_ack_valid, local_ack_valid};
  assign port_ack_data = {remote1_ack_data, remote0_ack_data, local_ack_data};

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Reset and initialisation
  reset_pipeline u_reset_pipeline (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_start  (mbist_start),
    .reset        (reset),
    .test_reset   (test_reset),
    .mbist_active (mbist_active)
  );

  assign reset_n = !reset;

  // Host descriptors and payload
  ingress u_ingress (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .operational     (operational),
    .host_desc_valid (host_desc_valid),
    .host_desc_ready (host_desc_ready),
    .host_desc_data  (host_desc_data),
    .host_pay_valid  (host_pay_valid),
    .host_pay_ready  (host_pay_ready),
    .host_pay_data   (host_pay_data),
    .issue_valid     (issue_valid),
    .issue_beats     (issue_beats),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .pay_valid       (pay_valid),
    .pay_ready       (pay_ready),
    .pay_data        (pay_data),
    .pay_pin_taken   (pay_pin_taken),
    .pay_skid_empty  (pay_skid_empty),
    .pay_room        (pay_room)
  );

  // Descriptor slots, lookups and issue
  descriptor_pipeline #(
    .CONTEXTS (CONTEXTS)
  ) u_pipeline (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .init_done            (operational),
    .desc_valid           (desc_valid),
    .desc_ready           (desc_ready),
    .desc_data            (desc_data),
    .volume_access_valid  (volume_access_valid),
    .volume_access_write  (volume_access_write),
    .volume_access_volume (volume_access_volume),
    .volume_access_data   (volume_access_data),
    .volume_entry         (volume_entry),
    .order_lookup_valid   (order_lookup_valid),
    .order_lookup_new     (order_lookup_new),
    .order_lookup_volume  (order_lookup_volume),
    .order_lookup_block   (order_lookup_block),
    .order_match          (order_match),
    .order_full           (order_full),
    .order_location       (order_location),
    .order_insert_valid   (order_insert_valid),
    .order_insert_context (order_insert_context),
    .order_clear_valid    (order_clear_valid),
    .order_clear_location (order_clear_location),
    .order_sweep_valid    (order_sweep_valid),
    .order_sweep_index    (order_sweep_index),
    .context_fill_valid   (context_fill_valid),
    .context_fill_context (context_fill_context),
    .free_head_valid      (free_head_valid),
    .free_head_context    (free_head_context),
    .free_head_generation (free_head_generation),
    .context_take_valid   (context_take_valid),
    .context_take_word    (context_take_word),
    .retire_read_valid    (retire_read_valid),
    .retire_read_context  (retire_read_context),
    .context_word         (ctx_read_word),
    .issue_valid          (issue_valid),
    .issue_mask           (issue_mask),
    .issue_beats          (issue_beats),
    .issue_context        (issue_context),
    .issue_track          (issue_track),
    .issue_full           (issue_full),
    .desc_push            (desc_push),
    .egress_desc          (egress_desc),
    .egress_namespace     (egress_namespace),
    .desc_full            (desc_full),
    .port_up              (port_up),
    .fence                (fence),
    .reg_write_valid      (reg_write_valid),
    .reg_index            (reg_index),
    .reg_write_data       (reg_write_data),
    .reg_read_data        (reg_read_data),
    .alloc_valid          (alloc_valid),
    .alloc_context        (alloc_context),
    .alloc_generation     (alloc_generation),
    .alloc_mask           (alloc_mask),
    .alloc_failed         (alloc_failed),
    .alloc_quorum         (alloc_quorum),
    .retire_valid         (retire_valid),
    .retire_context       (retire_context),
    .retire_done_valid    (retire_done_valid),
    .retire_done_context  (retire_done_context),
    .head_cpl_valid       (head_cpl_valid),
    .head_cpl_data        (head_cpl_data),
    .head_cpl_full        (head_cpl_full)
  );

  // Volume entries
  volume_table u_volume_table (
    .clk           (clk),
    .reset         (reset),
    .access_valid  (volume_access_valid),
    .access_write  (volume_access_write),
    .access_volume (volume_access_volume),
    .access_data   (volume_access_data),
    .entry         (volume_entry),
    .bist_sel      (context_bist_sel),
    .bist_ce       (context_bist_ce[2]),
    .bist_we       (context_bist_we),
    .bist_addr     (context_bist_addr),
    .bist_data     (context_bist_data),
    .bist_rdata_2  (context_bist_rdata[2])
  );

  // Writes in flight by block
  order_table #(
    .CONTEXTS (CONTEXTS)
  ) u_order_table (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .lookup_valid    (order_lookup_valid),
    .lookup_new      (order_lookup_new),
    .lookup_volume   (order_lookup_volume),
    .lookup_block    (order_lookup_block),
    .match           (order_match),
    .full            (order_full),
    .location        (order_location),
    .insert_valid    (order_insert_valid),
    .insert_context  (order_insert_context),
    .clear_valid     (order_clear_valid),
    .clear_location  (order_clear_location),
    .sweep_valid     (order_sweep_valid),
    .sweep_index     (order_sweep_index),
    .bist_sel        (order_bist_sel),
    .bist_ce         (order_bist_ce[0]),
    .bist_we         (order_bist_we),
    .bist_addr       (order_bist_addr),
    .bist_data       (order_bist_data),
    .bist_rdata_0    (order_bist_rdata[0]),
    .bist_rdata_1    (order_bist_rdata[1]),
    .bist_rdata_2    (order_bist_rdata[2]),
    .bist_rdata_3    (order_bist_rdata[3])
  );

  // Context words and free list
  context_table #(
    .CONTEXTS (CONTEXTS)
  ) u_context_table (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .fill_valid           (context_fill_valid),
    .fill_context         (context_fill_context),
    .free_valid           (free_valid),
    .free_context         (free_context),
    .free_generation      (free_generation),
    .head_cooled          (head_cooled),
    .free_head_valid      (free_head_valid),
    .free_head_context    (free_head_context),
    .free_head_generation (free_head_generation),
    .take_valid           (context_take_valid),
    .take_word            (context_take_word),
    .retire_read_valid    (retire_read_valid),
    .retire_read_context  (retire_read_context),
    .ctx_read_req         (ctx_read_req),
    .ctx_read_context     (ctx_read_context),
    .ctx_read_grant       (ctx_read_grant),
    .ctx_read_valid       (ctx_read_valid),
    .ctx_read_word        (ctx_read_word),
    .bist_sel             (context_bist_sel),
    .bist_ce              (context_bist_ce[0]),
    .bist_we              (context_bist_we),
    .bist_addr            (context_bist_addr),
    .bist_data            (context_bist_data),
    .bist_rdata_0         (context_bist_rdata[0]),
    .bist_rdata_1         (context_bist_rdata[1])
  );

  // Beat copy to the replica ports
  fanout #(
    .CONTEXTS (CONTEXTS)
  ) u_fanout (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .issue_valid        (issue_valid),
    .issue_mask         (issue_mask),
    .issue_beats        (issue_beats),
    .issue_context      (issue_context),
    .issue_track        (issue_track),
    .issue_full         (issue_full),
    .fence              (fence),
    .pay_valid          (pay_valid),
    .pay_ready          (pay_ready),
    .pay_data           (pay_data),
    .pin_ready          (host_pay_ready),
    .pin_taken          (pay_pin_taken),
    .skid_empty         (pay_skid_empty),
    .pay_room           (pay_room),
    .beat_valid         (beat_valid),
    .beat_last          (beat_last),
    .beat_data          (beat_data),
    .space_words        (space_words),
    .pack_open          (pack_open),
    .write_phase        (write_phase),
    .beats_done_valid   (beats_done_valid),
    .beats_done_context (beats_done_context)
  );

  // Replica ports
  egress_port u_egress_local (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .port_up           (port_up[PORT_LOCAL]),
    .fence             (fence[PORT_LOCAL]),
    .timeout_tick      (timeout_tick),
    .blocked_fence_req (blocked_fence_req[PORT_LOCAL]),
    .desc_push         (desc_push[PORT_LOCAL]),
    .desc_data         (egress_desc),
    .desc_namespace    (egress_namespace[PORT_LOCAL]),
    .desc_full         (desc_full[PORT_LOCAL]),
    .beat_valid        (beat_valid[PORT_LOCAL]),
    .beat_last         (beat_last[PORT_LOCAL]),
    .beat_data         (beat_data[PORT_LOCAL]),
    .space_words       (space_words[PORT_LOCAL]),
    .pack_open         (pack_open[PORT_LOCAL]),
    .write_phase       (write_phase[PORT_LOCAL]),
    .port_desc_valid   (port_desc_valid[PORT_LOCAL]),
    .port_desc_ready   (port_desc_ready[PORT_LOCAL]),
    .port_desc_data    (port_desc_data[PORT_LOCAL]),
    .port_data_valid   (port_data_valid[PORT_LOCAL]),
    .port_data_ready   (port_data_ready[PORT_LOCAL]),
    .port_data_data    (port_data_data[PORT_LOCAL]),
    .port_data_last    (port_data_last[PORT_LOCAL]),
    .bist_sel          (egress_bist_sel[PORT_LOCAL]),
    .bist_ce           (egress_bist_ce[PORT_LOCAL][0]),
    .bist_we           (egress_bist_we[PORT_LOCAL]),
    .bist_addr         (egress_bist_addr[PORT_LOCAL]),
    .bist_data         (egress_bist_data[PORT_LOCAL]),
    .bist_rdata_0      (egress_bist_rdata[PORT_LOCAL][0]),
    .bist_rdata_1      (egress_bist_rdata[PORT_LOCAL][1]),
    .bist_rdata_2      (egress_bist_rdata[PORT_LOCAL][2]),
    .bist_rdata_3      (egress_bist_rdata[PORT_LOCAL][3])
  );

  egress_port u_egress_remote0 (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .port_up           (port_up[PORT_REMOTE0]),
    .fence             (fence[PORT_REMOTE0]),
    .timeout_tick      (timeout_tick),
    .blocked_fence_req (blocked_fence_req[PORT_REMOTE0]),
    .desc_push         (desc_push[PORT_REMOTE0]),
    .desc_data         (egress_desc),
    .desc_namespace    (egress_namespace[PORT_REMOTE0]),
    .desc_full         (desc_full[PORT_REMOTE0]),
    .beat_valid        (beat_valid[PORT_REMOTE0]),
    .beat_last         (beat_last[PORT_REMOTE0]),
    .beat_data         (beat_data[PORT_REMOTE0]),
    .space_words       (space_words[PORT_REMOTE0]),
    .pack_open         (pack_open[PORT_REMOTE0]),
    .write_phase       (write_phase[PORT_REMOTE0]),
    .port_desc_valid   (port_desc_valid[PORT_REMOTE0]),
    .port_desc_ready   (port_desc_ready[PORT_REMOTE0]),
    .port_desc_data    (port_desc_data[PORT_REMOTE0]),
    .port_data_valid   (port_data_valid[PORT_REMOTE0]),
    .port_data_ready   (port_data_ready[PORT_REMOTE0]),
    .port_data_data    (port_data_data[PORT_REMOTE0]),
    .port_data_last    (port_data_last[PORT_REMOTE0]),
    .bist_sel          (egress_bist_sel[PORT_REMOTE0]),
    .bist_ce           (egress_bist_ce[PORT_REMOTE0][0]),
    .bist_we           (egress_bist_we[PORT_REMOTE0]),
    .bist_addr         (egress_bist_addr[PORT_REMOTE0]),
    .bist_data         (egress_bist_data[PORT_REMOTE0]),
    .bist_rdata_0      (egress_bist_rdata[PORT_REMOTE0][0]),
    .bist_rdata_1      (egress_bist_rdata[PORT_REMOTE0][1]),
    .bist_rdata_2      (egress_bist_rdata[PORT_REMOTE0][2]),
    .bist_rdata_3      (egress_bist_rdata[PORT_REMOTE0][3])
  );

  egress_port u_egress_remote1 (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .port_up           (port_up[PORT_REMOTE1]),
    .fence             (fence[PORT_REMOTE1]),
    .timeout_tick      (timeout_tick),
    .blocked_fence_req (blocked_fence_req[PORT_REMOTE1]),
    .desc_push         (desc_push[PORT_REMOTE1]),
    .desc_data         (egress_desc),
    .desc_namespace    (egress_namespace[PORT_REMOTE1]),
    .desc_full         (desc_full[PORT_REMOTE1]),
    .beat_valid        (beat_valid[PORT_REMOTE1]),
    .beat_last         (beat_last[PORT_REMOTE1]),
    .beat_data         (beat_data[PORT_REMOTE1]),
    .space_words       (space_words[PORT_REMOTE1]),
    .pack_open         (pack_open[PORT_REMOTE1]),
    .write_phase       (write_phase[PORT_REMOTE1]),
    .port_desc_valid   (port_desc_valid[PORT_REMOTE1]),
    .port_desc_ready   (port_desc_ready[PORT_REMOTE1]),
    .port_desc_data    (port_desc_data[PORT_REMOTE1]),
    .port_data_valid   (port_data_valid[PORT_REMOTE1]),
    .port_data_ready   (port_data_ready[PORT_REMOTE1]),
    .port_data_data    (port_data_data[PORT_REMOTE1]),
    .port_data_last    (port_data_last[PORT_REMOTE1]),
    .bist_sel          (egress_bist_sel[PORT_REMOTE1]),
    .bist_ce           (egress_bist_ce[PORT_REMOTE1][0]),
    .bist_we           (egress_bist_we[PORT_REMOTE1]),
    .bist_addr         (egress_bist_addr[PORT_REMOTE1]),
    .bist_data         (egress_bist_data[PORT_REMOTE1]),
    .bist_rdata_0      (egress_bist_rdata[PORT_REMOTE1][0]),
    .bist_rdata_1      (egress_bist_rdata[PORT_REMOTE1][1]),
    .bist_rdata_2      (egress_bist_rdata[PORT_REMOTE1][2]),
    .bist_rdata_3      (egress_bist_rdata[PORT_REMOTE1][3])
  );

  // Acks and contexts in flight
  // The pipeline keeps a pending bit for every context, so it takes a retire
  // in any cycle and retire_ready is tied high.
  ack_collector #(
    .CONTEXTS (CONTEXTS)
  ) u_ack_collector (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .operational          (operational),
    .ack_valid            (port_ack_valid),
    .ack_ready            (port_ack_ready),
    .ack_data             (port_ack_data),
    .port_up              (port_up),
    .fence                (fence),
    .timeout_tick         (timeout_tick),
    .timeout_fence_req    (timeout_fence_req),
    .error_fence_req      (error_fence_req),
    .dropped_ack          (dropped_ack),
    .alloc_valid          (alloc_valid),
    .alloc_context        (alloc_context),
    .alloc_generation     (alloc_generation),
    .alloc_mask           (alloc_mask),
    .alloc_failed         (alloc_failed),
    .alloc_quorum         (alloc_quorum),
    .beats_done_valid     (beats_done_valid),
    .beats_done_context   (beats_done_context),
    .retire_valid         (retire_valid),
    .retire_ready         (1'b1),
    .retire_context       (retire_context),
    .retire_done_valid    (retire_done_valid),
    .retire_done_context  (retire_done_context),
    .free_valid           (free_valid),
    .free_context         (free_context),
    .free_generation      (free_generation),
    .head_context         (free_head_context),
    .head_cooled          (head_cooled),
    .write_cpl_valid      (write_cpl_valid),
    .write_cpl_ready      (write_cpl_ready),
    .write_cpl_context    (write_cpl_context),
    .write_cpl_status     (write_cpl_status),
    .write_cpl_success    (write_cpl_success),
    .write_cpl_failed     (write_cpl_failed),
    .cpl_accepted_valid   (cpl_accepted_valid),
    .cpl_accepted_context (cpl_accepted_context)
  );

  // Host completions
  completion #(
    .CONTEXTS (CONTEXTS)
  ) u_completion (
    .clk                  (clk),
    .reset                (reset),
    .head_cpl_valid       (head_cpl_valid),
    .head_cpl_data        (head_cpl_data),
    .head_cpl_full        (head_cpl_full),
    .write_cpl_valid      (write_cpl_valid),
    .write_cpl_ready      (write_cpl_ready),
    .write_cpl_context    (write_cpl_context),
    .write_cpl_status     (write_cpl_status),
    .write_cpl_success    (write_cpl_success),
    .write_cpl_failed     (write_cpl_failed),
    .ctx_read_req         (ctx_read_req),
    .ctx_read_context     (ctx_read_context),
    .ctx_read_grant       (ctx_read_grant),
    .ctx_read_valid       (ctx_read_valid),
    .ctx_read_word        (ctx_read_word),
    .cpl_accepted_valid   (cpl_accepted_valid),
    .cpl_accepted_context (cpl_accepted_context),
    .host_cpl_valid       (host_cpl_valid),
    .host_cpl_ready       (host_cpl_ready),
    .host_cpl_data        (host_cpl_data)
  );

  // Port state, fences and registers
  port_control u_port_control (
    .clk               (clk),
    .reset             (reset),
    .timeout_fence_req (timeout_fence_req),
    .error_fence_req   (error_fence_req),
    .blocked_fence_req (blocked_fence_req),
    .dropped_ack       (dropped_ack),
    .port_up           (port_up),
    .fence             (fence),
    .timeout_tick      (timeout_tick),
    .reg_write_valid   (reg_write_valid),
    .reg_index         (reg_index),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data)
  );

  // West to east pass-through
  pass_through u_pass_through (
    .clk      (clk),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // Memory test controllers
  mbist_controller #(
    .MACROS    (4),
    .WIDTH     (32),
    .ADDR_BITS (8),
    .WORDS     (256)
  ) u_mbist_order (
    .clk       (clk),
    .reset     (test_reset),
    .start     (mbist_active),
    .bist_sel  (order_bist_sel),
    .bist_ce   (order_bist_ce),
    .bist_we   (order_bist_we),
    .bist_addr (order_bist_addr),
    .bist_data (order_bist_data),
    .rdata     (order_bist_rdata),
    .fail      (mbist_fail[3:0]),
    .done      (order_bist_done)
  );

  // The volume macro has 128 words, so its enable stays low in the upper half.
  mbist_controller #(
    .MACROS       (3),
    .WIDTH        (64),
    .ADDR_BITS    (8),
    .WORDS        (256),
    .SHORT_MACROS (3'b100),
    .SHORT_WORDS  (128)
  ) u_mbist_context (
    .clk       (clk),
    .reset     (test_reset),
    .start     (mbist_active),
    .bist_sel  (context_bist_sel),
    .bist_ce   (context_bist_ce),
    .bist_we   (context_bist_we),
    .bist_addr (context_bist_addr),
    .bist_data (context_bist_data),
    .rdata     (context_bist_rdata),
    .fail      (mbist_fail[6:4]),
    .done      (context_bist_done)
  );

  mbist_controller #(
    .MACROS    (4),
    .WIDTH     (256),
    .ADDR_BITS (6),
    .WORDS     (64)
  ) u_mbist_local (
    .clk       (clk),
    .reset     (test_reset),
    .start     (mbist_active),
    .bist_sel  (egress_bist_sel[PORT_LOCAL]),
    .bist_ce   (egress_bist_ce[PORT_LOCAL]),
    .bist_we   (egress_bist_we[PORT_LOCAL]),
    .bist_addr (egress_bist_addr[PORT_LOCAL]),
    .bist_data (egress_bist_data[PORT_LOCAL]),
    .rdata     (egress_bist_rdata[PORT_LOCAL]),
    .fail      (mbist_fail[10:7]),
    .done      (egress_bist_done[PORT_LOCAL])
  );

  mbist_controller #(
    .MACROS    (4),
    .WIDTH     (256),
    .ADDR_BITS (6),
    .WORDS     (64)
  ) u_mbist_remote0 (
    .clk       (clk),
    .reset     (test_reset),
    .start     (mbist_active),
    .bist_sel  (egress_bist_sel[PORT_REMOTE0]),
    .bist_ce   (egress_bist_ce[PORT_REMOTE0]),
    .bist_we   (egress_bist_we[PORT_REMOTE0]),
    .bist_addr (egress_bist_addr[PORT_REMOTE0]),
    .bist_data (egress_bist_data[PORT_REMOTE0]),
    .rdata     (egress_bist_rdata[PORT_REMOTE0]),
    .fail      (mbist_fail[14:11]),
    .done      (egress_bist_done[PORT_REMOTE0])
  );

  mbist_controller #(
    .MACROS    (4),
    .WIDTH     (256),
    .ADDR_BITS (6),
    .WORDS     (64)
  ) u_mbist_remote1 (
    .clk       (clk),
    .reset     (test_reset),
    .start     (mbist_active),
    .bist_sel  (egress_bist_sel[PORT_REMOTE1]),
    .bist_ce   (egress_bist_ce[PORT_REMOTE1]),
    .bist_we   (egress_bist_we[PORT_REMOTE1]),
    .bist_addr (egress_bist_addr[PORT_REMOTE1]),
    .bist_data (egress_bist_data[PORT_REMOTE1]),
    .rdata     (egress_bist_rdata[PORT_REMOTE1]),
    .fail      (mbist_fail[18:15]),
    .done      (egress_bist_done[PORT_REMOTE1])
  );

  // Register the combined done at the pin
  always_ff @(posedge clk) begin
    if (test_reset) begin
      mbist_done <= 1'b0;
    end else begin
      mbist_done <= order_bist_done && context_bist_done && (&egress_bist_done);
    end
  end

endmodule
