// Batfish-PME page migration and remap engine
module batfish_pme #(
  parameter int COPY_OUTSTANDING = 16
) (
  // clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  // host M2S Req
  input  logic          host_req_valid,
  output logic          host_req_ready,
  input  logic [3:0]    host_req_opcode,
  input  logic [15:0]   host_req_tag,
  input  logic [31:0]   host_req_addr,

  // host M2S RwD
  input  logic          host_rwd_valid,
  output logic          host_rwd_ready,
  input  logic [2:0]    host_rwd_opcode,
  input  logic [15:0]   host_rwd_tag,
  input  logic [31:0]   host_rwd_addr,
  input  logic [511:0]  host_rwd_data,

  // host S2M NDR (Cmp only)
  output logic          host_ndr_valid,
  input  logic          host_ndr_ready,
  output logic [15:0]   host_ndr_tag,

  // host S2M DRS (MemData only)
  output logic          host_drs_valid,
  input  logic          host_drs_ready,
  output logic [15:0]   host_drs_tag,
  output logic          host_drs_poison,
  output logic [511:0]  host_drs_data,

  // near tier AXI4 master
  output logic          near_awvalid,
  input  logic          near_awready,
  output logic [37:6]   near_awaddr,
  output logic          near_wvalid,
  input  logic          near_wready,
  output logic [511:0]  near_wdata,
  input  logic          near_bvalid,
  output logic          near_bready,
  input  logic [1:0]    near_bresp,
  output logic          near_arvalid,
  input  logic          near_arready,
  output logic [6:0]    near_arid,
  output logic [37:6]   near_araddr,
  input  logic          near_rvalid,
  output logic          near_rready,
  input  logic [6:0]    near_rid,
  input  logic [511:0]  near_rdata,
  input  logic [1:0]    near_rresp,

  // far tier AXI4 master
  output logic          far_awvalid,
  input  logic          far_awready,
  output logic [37:6]   far_awaddr,
  output logic          far_wvalid,
  input  logic          far_wready,
  output logic [511:0]  far_wdata,
  input  logic          far_bvalid,
  output logic          far_bready,
  input  logic [1:0]    far_bresp,
  output logic          far_arvalid,
  input  logic          far_arready,
  output logic [6:0]    far_arid,
  output logic [37:6]   far_araddr,
  input  logic          far_rvalid,
  output logic          far_rready,
  input  logic [6:0]    far_rid,
  input  logic [511:0]  far_rdata,
  input  logic [1:0]    far_rresp,

  // control AXI4-Lite slave, on reg_clk
  input  logic          ctl_awvalid,
  output logic          ctl_awready,
  input  logic [11:2]   ctl_awaddr,
  input  logic          ctl_wvalid,
  output logic          ctl_wready,
  input  logic [31:0]   ctl_wdata,
  input  logic [3:0]    ctl_wstrb,
  output logic          ctl_bvalid,
  input  logic          ctl_bready,
  output logic [1:0]    ctl_bresp,
  input  logic          ctl_arvalid,
  output logic          ctl_arready,
  input  logic [11:2]   ctl_araddr,
  output logic          ctl_rvalid,
  input  logic          ctl_rready,
  output logic [31:0]   ctl_rdata,
  output logic [1:0]    ctl_rresp,
  output logic          ctl_irq,

  // scan
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  // Clock gate test enable
  logic gate_test;

  assign gate_test = test_mode | scan_en;

  // Chains are stitched in the flow.
  assign scan_out = 16'd0;

  // Arbiter and stage 2
  logic         issue_valid;
  logic         issue_write;
  logic [15:0]  issue_tag;
  logic [31:0]  issue_address;
  logic [511:0] issue_data;
  logic         stage2_free;
  logic         arbiter_stop;
  logic         replay_push;
  logic         replay_write;
  logic [15:0]  replay_tag;
  logic [31:0]  replay_address;
  logic [511:0] replay_data;
  logic         miss_event;
  logic [25:0]  miss_event_page;

  // Remap
  logic [25:0]  compare_page;
  logic         hit;
  logic         hit_tier;
  logic [25:0]  hit_frame;
  logic         hit_migrating;
  logic [6:0]   hit_slot;

  // Mirror
  logic         stage3_valid;
  logic         stage3_write;
  logic         stage3_migrating;
  logic [6:0]   stage3_slot;
  logic [5:0]   stage3_line;
  logic         stage3_advance;
  logic [25:0]  stage3_dest_frame;
  logic [6:0]   stage4_slot;
  logic [5:0]   stage4_line;
  logic         stage4_copied;
  logic         stage4_failed;
  logic [127:0] slot_done;
  logic [127:0] slot_failed;
  logic [127:0] slot_active;

  // NDR and tracker
  logic         ndr_push;
  logic [15:0]  ndr_push_tag;
  logic         ndr_room;
  logic         tracker_allocate;
  logic [15:0]  tracker_tag;
  logic [31:0]  tracker_address;
  logic         tracker_available;
  logic [4:0]   tracker_index;
  logic         hazard_load;
  logic [31:0]  hazard_address;
  logic         write_hazard;
  logic         epoch_toggle;
  logic         old_reads_pending;
  logic         hazard_source_tier;
  logic [13:0]  hazard_source_address;
  logic         copy_read_hazard;

  // Host writes and reads at stage 4
  logic         near_host_valid;
  logic         near_host_ready;
  logic [31:0]  near_host_address;
  logic         far_host_valid;
  logic         far_host_ready;
  logic [31:0]  far_host_address;
  logic [511:0] host_data;
  logic         host_migrating;
  logic [6:0]   host_slot;
  logic         near_query_hit;
  logic         far_query_hit;
  logic         near_read_valid;
  logic         near_read_ready;
  logic         near_read_wait;
  logic [8:0]   near_read_count;
  logic         far_read_valid;
  logic         far_read_ready;
  logic         far_read_wait;
  logic [8:0]   far_read_count;
  logic [4:0]   read_id;

  // Queue counters
  logic [8:0]   near_accepted_count;
  logic [8:0]   near_acked_count;
  logic [8:0]   far_accepted_count;
  logic [8:0]   far_acked_count;

  // Tier port returns
  logic         near_host_return_valid;
  logic         near_host_return_ready;
  logic [4:0]   near_host_return_id;
  logic         near_host_return_error;
  logic         far_host_return_valid;
  logic         far_host_return_ready;
  logic [4:0]   far_host_return_id;
  logic         far_host_return_error;
  logic [511:0] near_return_data;
  logic [511:0] far_return_data;

  // Copier
  logic         start_valid;
  logic         start_ready;
  logic [6:0]   start_slot;
  logic         start_source_tier;
  logic [25:0]  start_source_frame;
  logic         start_dest_tier;
  logic [25:0]  start_dest_frame;
  logic         end_valid;
  logic [6:0]   end_slot;
  logic         end_done;
  logic         match_valid;
  logic [6:0]   match_slot;
  logic [5:0]   match_line;
  logic         written_read_valid;
  logic [6:0]   written_read_slot;
  logic [63:0]  written_read_row;
  logic         copied_set_valid;
  logic [6:0]   copied_set_slot;
  logic [63:0]  copied_set_mask;
  logic         copied_set_ready;
  logic         page_done_valid;
  logic [6:0]   page_done_slot;
  logic         page_fail_valid;
  logic [6:0]   page_fail_slot;
  logic         end_fail_valid;
  logic [6:0]   end_fail_slot;
  logic         end_dest_tier;
  logic         copy_near_read_valid;
  logic         copy_near_read_ready;
  logic         copy_far_read_valid;
  logic         copy_far_read_ready;
  logic [5:0]   copy_read_entry;
  logic [31:0]  copy_read_address;
  logic         copy_near_return_valid;
  logic         copy_near_return_ready;
  logic [5:0]   copy_near_return_entry;
  logic         copy_near_return_error;
  logic         copy_far_return_valid;
  logic         copy_far_return_ready;
  logic [5:0]   copy_far_return_entry;
  logic         copy_far_return_error;
  logic         copy_near_write_valid;
  logic         copy_near_write_ready;
  logic         copy_far_write_valid;
  logic         copy_far_write_ready;
  logic [31:0]  copy_write_address;
  logic [511:0] copy_write_data;
  logic [6:0]   copy_write_slot;

  // Queue errors
  logic         near_fail_valid;
  logic [6:0]   near_fail_slot;
  logic         near_write_error;
  logic         far_fail_valid;
  logic [6:0]   far_fail_slot;
  logic         far_write_error;

  // Commands and status
  logic         command_request;
  logic [2:0]   command_op;
  logic [7:0]   command_set;
  logic         command_way;
  logic [6:0]   command_slot;
  logic [17:0]  command_tag;
  logic         command_tier;
  logic [25:0]  command_frame;
  logic         command_dest_tier;
  logic [25:0]  command_dest_frame;
  logic         command_busy;
  logic         command_acknowledge;
  logic         command_stop;
  logic         command_restart;
  logic         pipeline_empty;
  logic         remap_write;
  logic         remap_way;
  logic [7:0]   remap_set;
  logic         remap_valid;
  logic         remap_migrating;
  logic [17:0]  remap_tag;
  logic         remap_tier;
  logic [25:0]  remap_frame;
  logic [6:0]   remap_slot;
  logic         way_migrating;
  logic         window_start;
  logic         window_end;
  logic [6:0]   window_slot;
  logic [25:0]  window_dest_frame;
  logic         window_slot_active;
  logic         miss_valid;
  logic [25:0]  miss_page;
  logic [5:0]   error;
  logic         error_clear;
  logic [5:0]   error_clear_mask;
  logic         req_opcode_error;
  logic         partial_write_error;
  logic         rwd_opcode_error;
  logic         read_error;

  // Host port
  host_port u_host (
    .clk                 (clk),
    .rst_n               (rst_n),
    .gate_test           (gate_test),
    .host_req_valid      (host_req_valid),
    .host_req_ready      (host_req_ready),
    .host_req_opcode     (host_req_opcode),
    .host_req_tag        (host_req_tag),
    .host_req_addr       (host_req_addr),
    .host_rwd_valid      (host_rwd_valid),
    .host_rwd_ready      (host_rwd_ready),
    .host_rwd_opcode     (host_rwd_opcode),
    .host_rwd_tag        (host_rwd_tag),
    .host_rwd_addr       (host_rwd_addr),
    .host_rwd_data       (host_rwd_data),
    .host_ndr_valid      (host_ndr_valid),
    .host_ndr_ready      (host_ndr_ready),
    .host_ndr_tag        (host_ndr_tag),
    .host_drs_valid      (host_drs_valid),
    .host_drs_ready      (host_drs_ready),
    .host_drs_tag        (host_drs_tag),
    .host_drs_poison     (host_drs_poison),
    .host_drs_data       (host_drs_data),
    .arbiter_stop        (arbiter_stop),
    .stage2_free         (stage2_free),
    .issue_valid         (issue_valid),
    .issue_write         (issue_write),
    .issue_tag           (issue_tag),
    .issue_address       (issue_address),
    .issue_data          (issue_data),
    .replay_push         (replay_push),
    .replay_write        (replay_write),
    .replay_tag          (replay_tag),
    .replay_address      (replay_address),
    .replay_data         (replay_data),
    .ndr_push            (ndr_push),
    .ndr_push_tag        (ndr_push_tag),
    .ndr_room            (ndr_room),
    .tracker_allocate    (tracker_allocate),
    .tracker_tag         (tracker_tag),
    .tracker_address     (tracker_address),
    .tracker_available   (tracker_available),
    .tracker_index       (tracker_index),
    .hazard_load         (hazard_load),
    .hazard_address      (hazard_address),
    .write_hazard        (write_hazard),
    .epoch_toggle        (epoch_toggle),
    .old_reads_pending   (old_reads_pending),
    .near_return_valid   (near_host_return_valid),
    .near_return_ready   (near_host_return_ready),
    .near_return_id      (near_host_return_id),
    .near_return_error   (near_host_return_error),
    .near_return_data    (near_return_data),
    .far_return_valid    (far_host_return_valid),
    .far_return_ready    (far_host_return_ready),
    .far_return_id       (far_host_return_id),
    .far_return_error    (far_host_return_error),
    .far_return_data     (far_return_data),
    .req_opcode_error    (req_opcode_error),
    .partial_write_error (partial_write_error),
    .rwd_opcode_error    (rwd_opcode_error),
    .read_error          (read_error)
  );

  // Remap cache
  remap u_remap (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .lookup_valid          (issue_valid),
    .lookup_set            (issue_address[13:6]),
    .compare_page          (compare_page),
    .hit                   (hit),
    .hit_tier              (hit_tier),
    .hit_frame             (hit_frame),
    .hit_migrating         (hit_migrating),
    .hit_slot              (hit_slot),
    .command_write         (remap_write),
    .command_way           (remap_way),
    .command_set           (remap_set),
    .command_valid         (remap_valid),
    .command_migrating     (remap_migrating),
    .command_tag           (remap_tag),
    .command_tier          (remap_tier),
    .command_frame         (remap_frame),
    .command_slot          (remap_slot),
    .command_way_migrating (way_migrating)
  );

  // Stages 2 to 4
  pipeline_control u_pipeline (
    .clk                 (clk),
    .rst_n               (rst_n),
    .gate_test           (gate_test),
    .issue_valid         (issue_valid),
    .issue_write         (issue_write),
    .issue_tag           (issue_tag),
    .issue_address       (issue_address),
    .issue_data          (issue_data),
    .stage2_free         (stage2_free),
    .arbiter_stop        (arbiter_stop),
    .replay_push         (replay_push),
    .replay_write        (replay_write),
    .replay_tag          (replay_tag),
    .replay_address      (replay_address),
    .replay_data         (replay_data),
    .miss_event          (miss_event),
    .miss_page           (miss_event_page),
    .command_stop        (command_stop),
    .command_restart     (command_restart),
    .pipeline_empty      (pipeline_empty),
    .compare_page        (compare_page),
    .hit                 (hit),
    .hit_tier            (hit_tier),
    .hit_frame           (hit_frame),
    .hit_migrating       (hit_migrating),
    .hit_slot            (hit_slot),
    .stage3_valid        (stage3_valid),
    .stage3_write        (stage3_write),
    .stage3_migrating    (stage3_migrating),
    .stage3_slot         (stage3_slot),
    .stage3_line         (stage3_line),
    .stage3_advance      (stage3_advance),
    .stage3_dest_frame   (stage3_dest_frame),
    .stage4_slot         (stage4_slot),
    .stage4_line         (stage4_line),
    .stage4_copied       (stage4_copied),
    .stage4_failed       (stage4_failed),
    .ndr_push            (ndr_push),
    .ndr_push_tag        (ndr_push_tag),
    .ndr_room            (ndr_room),
    .tracker_allocate    (tracker_allocate),
    .tracker_tag         (tracker_tag),
    .tracker_address     (tracker_address),
    .tracker_available   (tracker_available),
    .tracker_index       (tracker_index),
    .hazard_load         (hazard_load),
    .hazard_address      (hazard_address),
    .write_hazard        (write_hazard),
    .hazard_source_tier  (hazard_source_tier),
    .hazard_source_address (hazard_source_address),
    .copy_read_hazard    (copy_read_hazard),
    .near_host_valid     (near_host_valid),
    .near_host_ready     (near_host_ready),
    .near_host_address   (near_host_address),
    .far_host_valid      (far_host_valid),
    .far_host_ready      (far_host_ready),
    .far_host_address    (far_host_address),
    .host_data           (host_data),
    .host_migrating      (host_migrating),
    .host_slot           (host_slot),
    .near_query_hit      (near_query_hit),
    .far_query_hit       (far_query_hit),
    .near_accepted_count (near_accepted_count),
    .far_accepted_count  (far_accepted_count),
    .near_read_valid     (near_read_valid),
    .near_read_ready     (near_read_ready),
    .near_read_wait      (near_read_wait),
    .near_read_count     (near_read_count),
    .far_read_valid      (far_read_valid),
    .far_read_ready      (far_read_ready),
    .far_read_wait       (far_read_wait),
    .far_read_count      (far_read_count),
    .read_id             (read_id)
  );

  // Copier reads outstanding, for the host write hold
  // The tracker has an entry for each entry of the copier's line table, which holds
  // COPY_OUTSTANDING lines plus one for each of the copier's seven stages.
  copy_read_tracker #(
    .ENTRIES (COPY_OUTSTANDING + 7)
  ) u_copy_reads (
    .clk               (clk),
    .rst_n             (rst_n),
    .near_issue        (copy_near_read_valid & copy_near_read_ready),
    .far_issue         (copy_far_read_valid & copy_far_read_ready),
    .issue_entry       (copy_read_entry),
    .issue_address     (copy_read_address[13:0]),
    .near_return       (copy_near_return_valid & copy_near_return_ready),
    .near_return_entry (copy_near_return_entry),
    .far_return        (copy_far_return_valid & copy_far_return_ready),
    .far_return_entry  (copy_far_return_entry),
    .hazard_load       (hazard_load),
    .hazard_tier       (hazard_source_tier),
    .hazard_address    (hazard_source_address),
    .copy_hazard       (copy_read_hazard)
  );

  // Mirror state
  mirror u_mirror (
    .clk                 (clk),
    .rst_n               (rst_n),
    .stage3_valid        (stage3_valid),
    .stage3_write        (stage3_write),
    .stage3_migrating    (stage3_migrating),
    .stage3_slot         (stage3_slot),
    .stage3_line         (stage3_line),
    .stage3_advance      (stage3_advance),
    .stage3_dest_frame   (stage3_dest_frame),
    .stage4_slot         (stage4_slot),
    .stage4_line         (stage4_line),
    .stage4_copied       (stage4_copied),
    .stage4_failed       (stage4_failed),
    .match_valid         (match_valid),
    .match_slot          (match_slot),
    .match_line          (match_line),
    .written_read_valid  (written_read_valid),
    .written_read_slot   (written_read_slot),
    .written_read_row    (written_read_row),
    .copied_set_valid    (copied_set_valid),
    .copied_set_slot     (copied_set_slot),
    .copied_set_mask     (copied_set_mask),
    .copied_set_ready    (copied_set_ready),
    .window_start        (window_start),
    .window_end          (window_end),
    .window_slot         (window_slot),
    .window_dest_tier    (start_dest_tier),
    .window_dest_frame   (window_dest_frame),
    .window_slot_active  (window_slot_active),
    .window_slot_dest_tier (end_dest_tier),
    .page_done_valid     (page_done_valid),
    .page_done_slot      (page_done_slot),
    .page_fail_valid     (page_fail_valid),
    .page_fail_slot      (page_fail_slot),
    .near_fail_valid     (near_fail_valid),
    .near_fail_slot      (near_fail_slot),
    .far_fail_valid      (far_fail_valid),
    .far_fail_slot       (far_fail_slot),
    .end_fail_valid      (end_fail_valid),
    .end_fail_slot       (end_fail_slot),
    .slot_done           (slot_done),
    .slot_failed         (slot_failed),
    .slot_active         (slot_active)
  );

  // Commands, MISS and ERROR in the clk domain
  command_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .command_request     (command_request),
    .command_op          (command_op),
    .command_set         (command_set),
    .command_way         (command_way),
    .command_slot        (command_slot),
    .command_tag         (command_tag),
    .command_tier        (command_tier),
    .command_frame       (command_frame),
    .command_dest_tier   (command_dest_tier),
    .command_dest_frame  (command_dest_frame),
    .command_busy        (command_busy),
    .command_acknowledge (command_acknowledge),
    .command_stop        (command_stop),
    .command_restart     (command_restart),
    .pipeline_empty      (pipeline_empty),
    .remap_write         (remap_write),
    .remap_way           (remap_way),
    .remap_set           (remap_set),
    .remap_valid         (remap_valid),
    .remap_migrating     (remap_migrating),
    .remap_tag           (remap_tag),
    .remap_tier          (remap_tier),
    .remap_frame         (remap_frame),
    .remap_slot          (remap_slot),
    .way_migrating       (way_migrating),
    .window_start        (window_start),
    .window_end          (window_end),
    .window_slot         (window_slot),
    .window_dest_frame   (window_dest_frame),
    .slot_active         (window_slot_active),
    .start_valid         (start_valid),
    .start_ready         (start_ready),
    .start_slot          (start_slot),
    .start_source_tier   (start_source_tier),
    .start_source_frame  (start_source_frame),
    .start_dest_tier     (start_dest_tier),
    .start_dest_frame    (start_dest_frame),
    .end_valid           (end_valid),
    .end_slot            (end_slot),
    .end_done            (end_done),
    .epoch_toggle        (epoch_toggle),
    .old_reads_pending   (old_reads_pending),
    .miss_event          (miss_event),
    .miss_event_page     (miss_event_page),
    .miss_valid          (miss_valid),
    .miss_page           (miss_page),
    .req_opcode_error    (req_opcode_error),
    .partial_write_error (partial_write_error),
    .rwd_opcode_error    (rwd_opcode_error),
    .read_error          (read_error),
    .near_write_error    (near_write_error),
    .far_write_error     (far_write_error),
    .error_clear         (error_clear),
    .error_clear_mask    (error_clear_mask),
    .error               (error)
  );

  // Control registers on reg_clk
  control u_control (
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .rst_n               (rst_n),
    .ctl_awvalid         (ctl_awvalid),
    .ctl_awready         (ctl_awready),
    .ctl_awaddr          (ctl_awaddr),
    .ctl_wvalid          (ctl_wvalid),
    .ctl_wready          (ctl_wready),
    .ctl_wdata           (ctl_wdata),
    .ctl_wstrb           (ctl_wstrb),
    .ctl_bvalid          (ctl_bvalid),
    .ctl_bready          (ctl_bready),
    .ctl_bresp           (ctl_bresp),
    .ctl_arvalid         (ctl_arvalid),
    .ctl_arready         (ctl_arready),
    .ctl_araddr          (ctl_araddr),
    .ctl_rvalid          (ctl_rvalid),
    .ctl_rready          (ctl_rready),
    .ctl_rdata           (ctl_rdata),
    .ctl_rresp           (ctl_rresp),
    .ctl_irq             (ctl_irq),
    .command_request     (command_request),
    .command_op          (command_op),
    .command_set         (command_set),
    .command_way         (command_way),
    .command_slot        (command_slot),
    .command_tag         (command_tag),
    .command_tier        (command_tier),
    .command_frame       (command_frame),
    .command_dest_tier   (command_dest_tier),
    .command_dest_frame  (command_dest_frame),
    .command_busy        (command_busy),
    .command_acknowledge (command_acknowledge),
    .miss_valid          (miss_valid),
    .miss_page           (miss_page),
    .error               (error),
    .done                (slot_done),
    .failed              (slot_failed),
    .active              (slot_active),
    .error_clear         (error_clear),
    .error_clear_mask    (error_clear_mask)
  );

  // Copier
  copier #(
    .COPY_OUTSTANDING (COPY_OUTSTANDING)
  ) u_copier (
    .clk                 (clk),
    .rst_n               (rst_n),
    .gate_test           (gate_test),
    .start_valid         (start_valid),
    .start_ready         (start_ready),
    .start_slot          (start_slot),
    .start_source_tier   (start_source_tier),
    .start_source_frame  (start_source_frame),
    .start_dest_tier     (start_dest_tier),
    .start_dest_frame    (start_dest_frame),
    .end_valid           (end_valid),
    .end_slot            (end_slot),
    .end_dest_tier       (end_dest_tier),
    .end_done            (end_done),
    .end_fail_valid      (end_fail_valid),
    .end_fail_slot       (end_fail_slot),
    .match_valid         (match_valid),
    .match_slot          (match_slot),
    .match_line          (match_line),
    .written_read_valid  (written_read_valid),
    .written_read_slot   (written_read_slot),
    .written_read_row    (written_read_row),
    .copied_set_valid    (copied_set_valid),
    .copied_set_slot     (copied_set_slot),
    .copied_set_mask     (copied_set_mask),
    .copied_set_ready    (copied_set_ready),
    .page_done_valid     (page_done_valid),
    .page_done_slot      (page_done_slot),
    .page_fail_valid     (page_fail_valid),
    .page_fail_slot      (page_fail_slot),
    .near_fail_valid     (near_fail_valid),
    .near_fail_slot      (near_fail_slot),
    .far_fail_valid      (far_fail_valid),
    .far_fail_slot       (far_fail_slot),
    .near_read_valid     (copy_near_read_valid),
    .near_read_ready     (copy_near_read_ready),
    .far_read_valid      (copy_far_read_valid),
    .far_read_ready      (copy_far_read_ready),
    .read_entry          (copy_read_entry),
    .read_address        (copy_read_address),
    .near_return_valid   (copy_near_return_valid),
    .near_return_ready   (copy_near_return_ready),
    .near_return_entry   (copy_near_return_entry),
    .near_return_error   (copy_near_return_error),
    .near_return_data    (near_return_data),
    .far_return_valid    (copy_far_return_valid),
    .far_return_ready    (copy_far_return_ready),
    .far_return_entry    (copy_far_return_entry),
    .far_return_error    (copy_far_return_error),
    .far_return_data     (far_return_data),
    .near_write_valid    (copy_near_write_valid),
    .near_write_ready    (copy_near_write_ready),
    .far_write_valid     (copy_far_write_valid),
    .far_write_ready     (copy_far_write_ready),
    .write_address       (copy_write_address),
    .write_data          (copy_write_data),
    .write_slot          (copy_write_slot),
    .near_accepted_count (near_accepted_count),
    .near_acked_count    (near_acked_count),
    .far_accepted_count  (far_accepted_count),
    .far_acked_count     (far_acked_count)
  );

  // Write queues
  write_queue #(
    .CORNER_SLICE (1'b0)
  ) u_near_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .gate_test      (gate_test),
    .host_valid     (near_host_valid),
    .host_ready     (near_host_ready),
    .host_address   (near_host_address),
    .host_data      (host_data),
    .host_migrating (host_migrating),
    .host_slot      (host_slot),
    .copy_valid     (copy_near_write_valid),
    .copy_ready     (copy_near_write_ready),
    .copy_address   (copy_write_address),
    .copy_data      (copy_write_data),
    .copy_slot      (copy_write_slot),
    .query_address  (near_host_address),
    .query_hit      (near_query_hit),
    .accepted_count (near_accepted_count),
    .acked_count    (near_acked_count),
    .awvalid        (near_awvalid),
    .awready        (near_awready),
    .awaddr         (near_awaddr),
    .wvalid         (near_wvalid),
    .wready         (near_wready),
    .wdata          (near_wdata),
    .bvalid         (near_bvalid),
    .bready         (near_bready),
    .bresp          (near_bresp),
    .fail_valid     (near_fail_valid),
    .fail_slot      (near_fail_slot),
    .write_error    (near_write_error)
  );

  write_queue #(
    .CORNER_SLICE (1'b1)
  ) u_far_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .gate_test      (gate_test),
    .host_valid     (far_host_valid),
    .host_ready     (far_host_ready),
    .host_address   (far_host_address),
    .host_data      (host_data),
    .host_migrating (host_migrating),
    .host_slot      (host_slot),
    .copy_valid     (copy_far_write_valid),
    .copy_ready     (copy_far_write_ready),
    .copy_address   (copy_write_address),
    .copy_data      (copy_write_data),
    .copy_slot      (copy_write_slot),
    .query_address  (far_host_address),
    .query_hit      (far_query_hit),
    .accepted_count (far_accepted_count),
    .acked_count    (far_acked_count),
    .awvalid        (far_awvalid),
    .awready        (far_awready),
    .awaddr         (far_awaddr),
    .wvalid         (far_wvalid),
    .wready         (far_wready),
    .wdata          (far_wdata),
    .bvalid         (far_bvalid),
    .bready         (far_bready),
    .bresp          (far_bresp),
    .fail_valid     (far_fail_valid),
    .fail_slot      (far_fail_slot),
    .write_error    (far_write_error)
  );

  // Tier ports
  tier_port u_near_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .gate_test         (gate_test),
    .host_read_valid   (near_read_valid),
    .host_read_ready   (near_read_ready),
    .host_read_id      (read_id),
    .host_read_address (near_host_address),
    .host_read_wait    (near_read_wait),
    .host_read_count   (near_read_count),
    .acked_count       (near_acked_count),
    .copy_read_valid   (copy_near_read_valid),
    .copy_read_ready   (copy_near_read_ready),
    .copy_read_entry   (copy_read_entry),
    .copy_read_address (copy_read_address),
    .arvalid           (near_arvalid),
    .arready           (near_arready),
    .arid              (near_arid),
    .araddr            (near_araddr),
    .rvalid            (near_rvalid),
    .rready            (near_rready),
    .rid               (near_rid),
    .rdata             (near_rdata),
    .rresp             (near_rresp),
    .host_return_valid (near_host_return_valid),
    .host_return_ready (near_host_return_ready),
    .host_return_id    (near_host_return_id),
    .host_return_error (near_host_return_error),
    .copy_return_valid (copy_near_return_valid),
    .copy_return_ready (copy_near_return_ready),
    .copy_return_entry (copy_near_return_entry),
    .copy_return_error (copy_near_return_error),
    .return_data       (near_return_data)
  );

  tier_port u_far_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .gate_test         (gate_test),
    .host_read_valid   (far_read_valid),
    .host_read_ready   (far_read_ready),
    .host_read_id      (read_id),
    .host_read_address (far_host_address),
    .host_read_wait    (far_read_wait),
    .host_read_count   (far_read_count),
    .acked_count       (far_acked_count),
    .copy_read_valid   (copy_far_read_valid),
    .copy_read_ready   (copy_far_read_ready),
    .copy_read_entry   (copy_read_entry),
    .copy_read_address (copy_read_address),
    .arvalid           (far_arvalid),
    .arready           (far_arready),
    .arid              (far_arid),
    .araddr            (far_araddr),
    .rvalid            (far_rvalid),
    .rready            (far_rready),
    .rid               (far_rid),
    .rdata             (far_rdata),
    .rresp             (far_rresp),
    .host_return_valid (far_host_return_valid),
    .host_return_ready (far_host_return_ready),
    .host_return_id    (far_host_return_id),
    .host_return_error (far_host_return_error),
    .copy_return_valid (copy_far_return_valid),
    .copy_return_ready (copy_far_return_ready),
    .copy_return_entry (copy_far_return_entry),
    .copy_return_error (copy_far_return_error),
    .return_data       (far_return_data)
  );

endmodule
