// =============================================================================
// dap.sv
// Device-assignment partitioner top, wiring only
// =============================================================================

module dap
  import dap_pkg::*;
#(
  parameter logic [3:0] RING_NODE_ID = RING_NODE_ID_DEFAULT
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // Root-port request and reject
  input  logic         rp_req_valid,
  output logic         rp_req_ready,
  input  logic [127:0] rp_req_hdr,
  output logic         rp_rej_valid,
  output logic [31:0]  rp_rej_data,

  // Fabric request and completion
  output logic         fab_req_valid,
  output logic [127:0] fab_req_hdr,
  output logic [3:0]   fab_req_domain,
  output logic [6:0]   fab_req_tid,
  input  logic         fab_req_credit,
  input  logic         fab_cpl_valid,
  input  logic [15:0]  fab_cpl_data,

  // Snoop
  input  logic         snp_req_valid,
  output logic         snp_req_ready,
  input  logic [63:0]  snp_req_data,
  output logic         snp_rsp_valid,
  output logic [31:0]  snp_rsp_data,

  // Ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);
  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset;
  logic ring_reset;

  reset_sync u_reset_sync_core (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (core_reset)
  );

  reset_sync u_reset_sync_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  // ---------------------------------------------------------------------------
  // Connections
  // ---------------------------------------------------------------------------

  // Request pipeline
  logic                    r0_valid;
  logic [HDR_WIDTH-1:0]    r0_hdr;
  logic                    r0_retry;
  logic                    r1_accept;
  logic                    r1_advance;
  logic [LINE_WIDTH-1:0]   r1_line;
  logic                    r2_hit_any;
  logic                    r2_hit_alloc;
  logic                    r3_forward;
  logic [LINE_WIDTH-1:0]   r3_line;
  logic [3:0]              r3_opcode;
  logic [DOMAIN_WIDTH-1:0] r3_domain;
  logic                    r3_skip_update;
  logic                    r3_bi_hit;
  logic [HDR_WIDTH-1:0]    r3_hdr;
  logic                    entry_free_any;
  logic                    entry_free_general;
  logic [TID_WIDTH-1:0]    alloc_index;
  logic                    egress_ready;

  // Tracker, egress and completions
  logic                    bi_send_valid;
  logic [3:0]              bi_send_index;
  logic [LINE_WIDTH-1:0]   bi_send_line;
  logic [DOMAIN_WIDTH-1:0] bi_send_domain;
  logic                    bi_take;

  // Move engine
  logic                    hold_on;
  logic [BUS_WIDTH-1:0]    hold_bus;
  logic [DEVICE_WIDTH-1:0] hold_device;
  logic                    ingress_device_strict;
  logic                    ingress_device_any;
  logic                    lookup_device_strict;
  logic                    lookup_device_any;
  logic                    move_table_valid;
  logic                    move_table_write;
  logic [DOMAIN_WIDTH-1:0] move_table_domain;
  logic                    move_table_done;
  logic [DOMAIN_WIDTH-1:0] move_table_old_domain;
  logic                    move_row_lock;
  logic                    drain_start;
  logic                    drain_busy;
  logic [DOMAIN_WIDTH-1:0] drain_domain;
  logic                    bi_wait_start;
  logic                    bi_wait_busy;
  logic                    walk_start;
  logic [DOMAIN_WIDTH-1:0] walk_domain;
  logic                    moved_valid;
  logic [BUS_WIDTH-1:0]    moved_bus;
  logic [DEVICE_WIDTH-1:0] moved_device;
  logic [DOMAIN_WIDTH-1:0] moved_old_domain;

  // Request side to snoop side
  logic [LINE_WIDTH-1:0]   req_match_line;
  logic                    place_take_alloc;
  logic                    place_take_release;
  logic                    update_valid;
  logic                    update_release;
  logic                    update_drop;
  logic [3:0]              update_opcode;
  logic [LINE_WIDTH-1:0]   update_line;
  logic [DOMAIN_WIDTH-1:0] update_domain;
  logic                    snoop_match_tracker;
  logic                    snoop_match_bi;
  logic [DOMAIN_WIDTH-1:0] snoop_match_bi_domain;
  logic [4:0]              bi_free_count;
  logic [4:0]              bi_walk_count;

  // Snoop side to request side
  logic                    init_done;
  logic                    alloc_place_free;
  logic                    release_place_free;
  logic                    req_match_alloc;
  logic                    req_match_release;
  logic [LINE_WIDTH-1:0]   snoop_match_line;
  logic                    snoop_match_valid;
  logic [3:0]              bi_alloc_valid;
  logic [4*LINE_WIDTH-1:0] bi_alloc_line;
  logic [15:0]             bi_alloc_domain;
  logic                    bi_alloc_walk;
  logic                    walk_done;
  logic                    walk_error;
  logic                    walk_step;
  logic                    unused_walk_busy;

  // Snoop port and filter
  logic        snoop_valid;
  logic [11:0] snoop_id;
  logic [1:0]  snoop_type;
  logic [39:0] snoop_line;
  logic        snoop_take;
  logic        snoop_rsp_valid;
  logic [31:0] snoop_rsp_data;

  // Ring side to request side
  logic         enable;
  logic         table_req_valid;
  logic         table_req_write;
  logic [2:0]   table_req_select;
  logic [7:0]   table_req_row;
  logic [127:0] table_req_data;
  logic         table_req_taken;
  logic         table_rsp_valid;
  logic [3:0]   table_rsp_status;
  logic [127:0] table_rsp_data;
  logic         move_start;
  logic [7:0]   move_bus;
  logic [4:0]   move_device;
  logic [3:0]   move_domain;
  logic         move_busy;
  logic [31:0]  move_status;

  // Ring side to snoop side
  logic        sf_req_valid;
  logic        sf_req_write;
  logic [1:0]  sf_req_way;
  logic [7:0]  sf_req_row;
  logic [63:0] sf_req_data;
  logic        sf_req_taken;
  logic        sf_rsp_valid;
  logic [63:0] sf_rsp_data;
  logic        inject_arm;
  logic [63:0] inject_mask;
  logic        inject_done;
  logic        error_log_valid;
  logic        error_log_uncorrectable;
  logic [7:0]  error_log_set;
  logic [1:0]  error_log_way;

  // Counter events
  logic event_forwarded;
  logic event_rejected;
  logic event_retry;
  logic event_backinv;
  logic event_cpl_unexpected;
  logic event_snoop;
  logic event_corrected;
  logic event_uncorrectable;
  logic event_alloc_dropped;

  // Ring node and crossing
  logic         command_issue;
  logic [2:0]   command_code;
  logic [3:0]   command_table;
  logic [7:0]   command_address;
  logic [127:0] command_data;
  logic         answer_valid;
  logic [3:0]   answer_status;
  logic [127:0] answer_data;
  logic         core_in_reset;
  logic         overrun;
  logic         cmd_valid;
  logic [2:0]   cmd_code;
  logic [3:0]   cmd_table;
  logic [7:0]   cmd_address;
  logic [127:0] cmd_data;
  logic         ring_rsp_valid;
  logic [3:0]   ring_rsp_status;
  logic [127:0] ring_rsp_data;
  logic         overrun_event;

  // ---------------------------------------------------------------------------
  // Request side
  // ---------------------------------------------------------------------------

  dap_ingress u_ingress (
    .clk                   (clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .rp_req_valid          (rp_req_valid),
    .rp_req_ready          (rp_req_ready),
    .rp_req_hdr            (rp_req_hdr),
    .init_done             (init_done),
    .r0_valid              (r0_valid),
    .r0_hdr                (r0_hdr),
    .r0_retry              (r0_retry),
    .r1_accept             (r1_accept),
    .hold_on               (hold_on),
    .hold_bus              (hold_bus),
    .hold_device           (hold_device),
    .ingress_device_strict (ingress_device_strict),
    .ingress_device_any    (ingress_device_any)
  );

  dap_lookup u_lookup (
    .clk                   (clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .enable                (enable),
    .r0_valid              (r0_valid),
    .r0_hdr                (r0_hdr),
    .r0_retry              (r0_retry),
    .r1_accept             (r1_accept),
    .r1_advance            (r1_advance),
    .r1_line               (r1_line),
    .r2_hit_any            (r2_hit_any),
    .r2_hit_alloc          (r2_hit_alloc),
    .r3_forward            (r3_forward),
    .r3_line               (r3_line),
    .r3_opcode             (r3_opcode),
    .r3_domain             (r3_domain),
    .r3_skip_update        (r3_skip_update),
    .r3_bi_hit             (r3_bi_hit),
    .entry_free_any        (entry_free_any),
    .entry_free_general    (entry_free_general),
    .r3_hdr                (r3_hdr),
    .egress_ready          (egress_ready),
    .alloc_place_free      (alloc_place_free),
    .release_place_free    (release_place_free),
    .place_take_alloc      (place_take_alloc),
    .place_take_release    (place_take_release),
    .rp_rej_valid          (rp_rej_valid),
    .rp_rej_data           (rp_rej_data),
    .table_req_valid       (table_req_valid),
    .table_req_write       (table_req_write),
    .table_req_select      (table_req_select),
    .table_req_row         (table_req_row),
    .table_req_data        (table_req_data),
    .table_req_taken       (table_req_taken),
    .table_rsp_valid       (table_rsp_valid),
    .table_rsp_status      (table_rsp_status),
    .table_rsp_data        (table_rsp_data),
    .move_table_valid      (move_table_valid),
    .move_table_write      (move_table_write),
    .move_table_domain     (move_table_domain),
    .move_table_done       (move_table_done),
    .move_table_old_domain (move_table_old_domain),
    .move_row_lock         (move_row_lock),
    .hold_on               (hold_on),
    .hold_bus              (hold_bus),
    .hold_device           (hold_device),
    .lookup_device_strict  (lookup_device_strict),
    .lookup_device_any     (lookup_device_any),
    .moved_valid           (moved_valid),
    .moved_bus             (moved_bus),
    .moved_device          (moved_device),
    .moved_old_domain      (moved_old_domain),
    .event_forwarded       (event_forwarded),
    .event_rejected        (event_rejected),
    .event_retry           (event_retry)
  );

  dap_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                   (clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .r1_advance            (r1_advance),
    .r1_line               (r1_line),
    .r2_hit_any            (r2_hit_any),
    .r2_hit_alloc          (r2_hit_alloc),
    .r3_forward            (r3_forward),
    .r3_line               (r3_line),
    .r3_opcode             (r3_opcode),
    .r3_domain             (r3_domain),
    .r3_skip_update        (r3_skip_update),
    .r3_bi_hit             (r3_bi_hit),
    .entry_free_any        (entry_free_any),
    .entry_free_general    (entry_free_general),
    .alloc_index           (alloc_index),
    .req_match_line        (req_match_line),
    .req_match_alloc       (req_match_alloc),
    .req_match_release     (req_match_release),
    .snoop_match_line      (snoop_match_line),
    .snoop_match_valid     (snoop_match_valid),
    .snoop_match_tracker   (snoop_match_tracker),
    .snoop_match_bi        (snoop_match_bi),
    .snoop_match_bi_domain (snoop_match_bi_domain),
    .bi_alloc_valid        (bi_alloc_valid),
    .bi_alloc_line         (bi_alloc_line),
    .bi_alloc_domain       (bi_alloc_domain),
    .bi_alloc_walk         (bi_alloc_walk),
    .bi_free_count         (bi_free_count),
    .bi_walk_count         (bi_walk_count),
    .update_valid          (update_valid),
    .update_release        (update_release),
    .update_drop           (update_drop),
    .update_opcode         (update_opcode),
    .update_line           (update_line),
    .update_domain         (update_domain),
    .fab_cpl_valid         (fab_cpl_valid),
    .fab_cpl_data          (fab_cpl_data),
    .bi_send_valid         (bi_send_valid),
    .bi_send_index         (bi_send_index),
    .bi_send_line          (bi_send_line),
    .bi_send_domain        (bi_send_domain),
    .bi_take               (bi_take),
    .drain_start           (drain_start),
    .drain_busy            (drain_busy),
    .drain_domain          (drain_domain),
    .bi_wait_start         (bi_wait_start),
    .bi_wait_busy          (bi_wait_busy),
    .event_cpl_unexpected  (event_cpl_unexpected)
  );

  dap_egress u_egress (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .fab_req_valid  (fab_req_valid),
    .fab_req_hdr    (fab_req_hdr),
    .fab_req_domain (fab_req_domain),
    .fab_req_tid    (fab_req_tid),
    .fab_req_credit (fab_req_credit),
    .r3_forward     (r3_forward),
    .r3_hdr         (r3_hdr),
    .r3_domain      (r3_domain),
    .alloc_index    (alloc_index),
    .egress_ready   (egress_ready),
    .bi_send_valid  (bi_send_valid),
    .bi_send_index  (bi_send_index),
    .bi_send_line   (bi_send_line),
    .bi_send_domain (bi_send_domain),
    .bi_take        (bi_take),
    .event_backinv  (event_backinv)
  );

  dap_reassign u_reassign (
    .clk                   (clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .move_start            (move_start),
    .move_bus              (move_bus),
    .move_device           (move_device),
    .move_domain           (move_domain),
    .move_busy             (move_busy),
    .move_status           (move_status),
    .hold_on               (hold_on),
    .hold_bus              (hold_bus),
    .hold_device           (hold_device),
    .ingress_device_strict (ingress_device_strict),
    .ingress_device_any    (ingress_device_any),
    .lookup_device_strict  (lookup_device_strict),
    .lookup_device_any     (lookup_device_any),
    .moved_valid           (moved_valid),
    .moved_bus             (moved_bus),
    .moved_device          (moved_device),
    .moved_old_domain      (moved_old_domain),
    .move_table_valid      (move_table_valid),
    .move_table_write      (move_table_write),
    .move_table_domain     (move_table_domain),
    .move_table_done       (move_table_done),
    .move_table_old_domain (move_table_old_domain),
    .move_row_lock         (move_row_lock),
    .drain_start           (drain_start),
    .drain_busy            (drain_busy),
    .drain_domain          (drain_domain),
    .bi_wait_start         (bi_wait_start),
    .bi_wait_busy          (bi_wait_busy),
    .walk_start            (walk_start),
    .walk_domain           (walk_domain),
    .walk_done             (walk_done),
    .walk_error            (walk_error),
    .walk_set_done         (walk_step),
    .bi_alloc_valid        (bi_alloc_valid),
    .bi_alloc_walk         (bi_alloc_walk)
  );

  // ---------------------------------------------------------------------------
  // Snoop side
  // ---------------------------------------------------------------------------

  dap_snoop_port u_snoop_port (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .snp_req_valid (snp_req_valid),
    .snp_req_ready (snp_req_ready),
    .snp_req_data  (snp_req_data),
    .snp_rsp_valid (snp_rsp_valid),
    .snp_rsp_data  (snp_rsp_data),
    .init_done     (init_done),
    .snoop_valid   (snoop_valid),
    .snoop_id      (snoop_id),
    .snoop_type    (snoop_type),
    .snoop_line    (snoop_line),
    .snoop_take    (snoop_take),
    .rsp_valid     (snoop_rsp_valid),
    .rsp_data      (snoop_rsp_data),
    .event_snoop   (event_snoop)
  );

  dap_snoop_filter u_snoop_filter (
    .clk                     (clk),
    .core_reset              (core_reset),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .snoop_valid             (snoop_valid),
    .snoop_id                (snoop_id),
    .snoop_type              (snoop_type),
    .snoop_line              (snoop_line),
    .snoop_take              (snoop_take),
    .rsp_valid               (snoop_rsp_valid),
    .rsp_data                (snoop_rsp_data),
    .init_done               (init_done),
    .alloc_place_free        (alloc_place_free),
    .release_place_free      (release_place_free),
    .place_take_alloc        (place_take_alloc),
    .place_take_release      (place_take_release),
    .req_match_line          (req_match_line),
    .req_match_alloc         (req_match_alloc),
    .req_match_release       (req_match_release),
    .update_valid            (update_valid),
    .update_release          (update_release),
    .update_drop             (update_drop),
    .update_opcode           (update_opcode),
    .update_line             (update_line),
    .update_domain           (update_domain),
    .snoop_match_line        (snoop_match_line),
    .snoop_match_valid       (snoop_match_valid),
    .snoop_match_tracker     (snoop_match_tracker),
    .snoop_match_bi          (snoop_match_bi),
    .snoop_match_bi_domain   (snoop_match_bi_domain),
    .bi_alloc_valid          (bi_alloc_valid),
    .bi_alloc_line           (bi_alloc_line),
    .bi_alloc_domain         (bi_alloc_domain),
    .bi_alloc_walk           (bi_alloc_walk),
    .bi_free_count           (bi_free_count),
    .bi_walk_count           (bi_walk_count),
    .walk_start              (walk_start),
    .walk_domain             (walk_domain),
    .walk_busy               (unused_walk_busy),
    .walk_done               (walk_done),
    .walk_error              (walk_error),
    .walk_step               (walk_step),
    .sf_req_valid            (sf_req_valid),
    .sf_req_write            (sf_req_write),
    .sf_req_way              (sf_req_way),
    .sf_req_row              (sf_req_row),
    .sf_req_data             (sf_req_data),
    .sf_req_taken            (sf_req_taken),
    .sf_rsp_valid            (sf_rsp_valid),
    .sf_rsp_data             (sf_rsp_data),
    .inject_arm              (inject_arm),
    .inject_mask             (inject_mask),
    .inject_done             (inject_done),
    .event_corrected         (event_corrected),
    .event_uncorrectable     (event_uncorrectable),
    .event_alloc_dropped     (event_alloc_dropped),
    .error_log_valid         (error_log_valid),
    .error_log_uncorrectable (error_log_uncorrectable),
    .error_log_set           (error_log_set),
    .error_log_way           (error_log_way)
  );

  // ---------------------------------------------------------------------------
  // Ring side
  // ---------------------------------------------------------------------------

  dap_csr u_csr (
    .clk                     (clk),
    .core_reset              (core_reset),
    .scan_en                 (scan_en),
    .cmd_valid               (cmd_valid),
    .cmd_code                (cmd_code),
    .cmd_table               (cmd_table),
    .cmd_address             (cmd_address),
    .cmd_data                (cmd_data),
    .rsp_valid               (ring_rsp_valid),
    .rsp_status              (ring_rsp_status),
    .rsp_data                (ring_rsp_data),
    .ring_overrun            (overrun_event),
    .enable                  (enable),
    .table_req_valid         (table_req_valid),
    .table_req_write         (table_req_write),
    .table_req_select        (table_req_select),
    .table_req_row           (table_req_row),
    .table_req_data          (table_req_data),
    .table_req_taken         (table_req_taken),
    .table_rsp_valid         (table_rsp_valid),
    .table_rsp_status        (table_rsp_status),
    .table_rsp_data          (table_rsp_data),
    .move_start              (move_start),
    .move_bus                (move_bus),
    .move_device             (move_device),
    .move_domain             (move_domain),
    .move_busy               (move_busy),
    .move_status             (move_status),
    .event_forwarded         (event_forwarded),
    .event_rejected          (event_rejected),
    .event_retry             (event_retry),
    .event_backinv           (event_backinv),
    .event_cpl_unexpected    (event_cpl_unexpected),
    .sf_req_valid            (sf_req_valid),
    .sf_req_write            (sf_req_write),
    .sf_req_way              (sf_req_way),
    .sf_req_row              (sf_req_row),
    .sf_req_data             (sf_req_data),
    .sf_req_taken            (sf_req_taken),
    .sf_rsp_valid            (sf_rsp_valid),
    .sf_rsp_data             (sf_rsp_data),
    .inject_arm              (inject_arm),
    .inject_mask             (inject_mask),
    .inject_done             (inject_done),
    .event_snoop             (event_snoop),
    .event_corrected         (event_corrected),
    .event_uncorrectable     (event_uncorrectable),
    .event_alloc_dropped     (event_alloc_dropped),
    .error_log_valid         (error_log_valid),
    .error_log_uncorrectable (error_log_uncorrectable),
    .error_log_set           (error_log_set),
    .error_log_way           (error_log_way)
  );

  dap_ring_node #(
    .RING_NODE_ID (RING_NODE_ID)
  ) u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .command_issue   (command_issue),
    .command_code    (command_code),
    .command_table   (command_table),
    .command_address (command_address),
    .command_data    (command_data),
    .answer_valid    (answer_valid),
    .answer_status   (answer_status),
    .answer_data     (answer_data),
    .core_in_reset   (core_in_reset),
    .overrun         (overrun)
  );

  dap_ring_cdc u_ring_cdc (
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .scan_en         (scan_en),
    .command_issue   (command_issue),
    .command_code    (command_code),
    .command_table   (command_table),
    .command_address (command_address),
    .command_data    (command_data),
    .answer_valid    (answer_valid),
    .answer_status   (answer_status),
    .answer_data     (answer_data),
    .core_in_reset   (core_in_reset),
    .overrun         (overrun),
    .cmd_valid       (cmd_valid),
    .cmd_code        (cmd_code),
    .cmd_table       (cmd_table),
    .cmd_address     (cmd_address),
    .cmd_data        (cmd_data),
    .rsp_valid       (ring_rsp_valid),
    .rsp_status      (ring_rsp_status),
    .rsp_data        (ring_rsp_data),
    .overrun_event   (overrun_event)
  );

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------

  // Scan chains are stitched after placement, which rewires these ports
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = 9'h000;

endmodule
