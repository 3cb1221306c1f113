// Mirror state of the migration window: the window table and the copied and written bitmaps.
// The window table keeps, for each of the 128 slots, the active, done and failed bits and the
// destination tier and frame in flops. In stage 3 a host write to a migrating page raises the
// copier match and sets its written bit in every cycle it sits there, and a host read of a
// migrating page reads its copied row as it moves on; stage 4 picks the line's bit from that row.
module mirror (
  input  logic         clk,
  input  logic         rst_n,

  // stage 3
  input  logic         stage3_valid,
  input  logic         stage3_write,
  input  logic         stage3_migrating,
  input  logic [6:0]   stage3_slot,
  input  logic [5:0]   stage3_line,
  input  logic         stage3_advance,
  output logic [25:0]  stage3_dest_frame,

  // stage 4
  input  logic [6:0]   stage4_slot,
  input  logic [5:0]   stage4_line,
  output logic         stage4_copied,
  output logic         stage4_failed,

  // copier match
  output logic         match_valid,
  output logic [6:0]   match_slot,
  output logic [5:0]   match_line,

  // copier's written bitmap read port
  input  logic         written_read_valid,
  input  logic [6:0]   written_read_slot,
  output logic [63:0]  written_read_row,

  // copier's copied bit set
  input  logic         copied_set_valid,
  input  logic [6:0]   copied_set_slot,
  input  logic [63:0]  copied_set_mask,
  output logic         copied_set_ready,

  // commands
  input  logic         window_start,
  input  logic         window_end,
  input  logic [6:0]   window_slot,
  input  logic         window_dest_tier,
  input  logic [25:0]  window_dest_frame,
  output logic         window_slot_active,
  output logic         window_slot_dest_tier,

  // page status pulses
  input  logic         page_done_valid,
  input  logic [6:0]   page_done_slot,
  input  logic         page_fail_valid,
  input  logic [6:0]   page_fail_slot,
  input  logic         near_fail_valid,
  input  logic [6:0]   near_fail_slot,
  input  logic         far_fail_valid,
  input  logic [6:0]   far_fail_slot,
  input  logic         end_fail_valid,
  input  logic [6:0]   end_fail_slot,

  // status for the control registers
  output logic [127:0] slot_done,
  output logic [127:0] slot_failed,
  output logic [127:0] slot_active
);

  // Window table
  logic [127:0] active_q;
  logic [127:0] done_q;
  logic [127:0] failed_q;
  logic [127:0] dest_tier_q;
  logic [25:0]  dest_frame_q [128];

  logic [127:0] start_onehot;
  logic [127:0] end_onehot;
  logic [127:0] done_onehot;
  logic [127:0] fail_onehot;
  logic [127:0] end_fail_onehot;
  logic [127:0] clear;

  assign start_onehot = window_start ? (128'd1 << window_slot) : 128'd0;
  assign end_onehot = window_end ? (128'd1 << window_slot) : 128'd0;
  assign done_onehot = page_done_valid ? (128'd1 << page_done_slot) : 128'd0;
  assign fail_onehot = (page_fail_valid ? (128'd1 << page_fail_slot) : 128'd0)
                     | (near_fail_valid ? (128'd1 << near_fail_slot) : 128'd0)
                     | (far_fail_valid ? (128'd1 << far_fail_slot) : 128'd0);
  assign end_fail_onehot = end_fail_valid ? (128'd1 << end_fail_slot) : 128'd0;
  assign clear = start_onehot | end_onehot;

  // A pulse for a slot that is not active belongs to a page that has already ended, so it is
  // dropped. Done comes from the copier alone, also for a failed page, because the page is done
  // only once its copier reads are back. A destination write error that END waited for sets
  // failed at END completion, when the slot is no longer active.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
      done_q <= '0;
      failed_q <= '0;
    end else begin
      active_q <= (active_q | start_onehot) & ~end_onehot;
      done_q <= (done_q | (done_onehot & active_q)) & ~clear;
      failed_q <= (failed_q | (fail_onehot & active_q) | end_fail_onehot) & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      dest_tier_q[window_slot] <= window_dest_tier;
      dest_frame_q[window_slot] <= window_dest_frame;
    end
  end

  assign window_slot_active = active_q[window_slot];
  assign window_slot_dest_tier = dest_tier_q[window_slot];
  assign slot_done = done_q;
  assign slot_failed = failed_q;
  assign slot_active = active_q;
  assign stage3_dest_frame = dest_frame_q[stage3_slot];

  // Stage 3 match
  // A migrating translation exists only while its slot is active, so the match needs no window
  // table read.
  assign match_valid = stage3_valid & stage3_write & stage3_migrating;
  assign match_slot = stage3_slot;
  assign match_line = stage3_line;

  // Written bitmap
  // START clears the slot's row while the pipeline is empty, so it never meets a match.
  logic        written_write;
  logic [6:0]  written_address;
  logic [63:0] written_data;
  logic [63:0] written_mask;

  assign written_write = match_valid | window_start;
  assign written_address = window_start ? window_slot : stage3_slot;
  assign written_data = window_start ? 64'd0 : {64{1'b1}};
  assign written_mask = window_start ? {64{1'b1}} : (64'd1 << stage3_line);

  sram_2p_128x64 u_written_ram (
    .clk           (clk),
    .read_enable   (written_read_valid),
    .read_address  (written_read_slot),
    .read_data     (written_read_row),
    .write_enable  (written_write),
    .write_address (written_address),
    .write_data    (written_data),
    .write_mask    (written_mask)
  );

  // Copied bitmap
  // The row is read only in the cycle a read moves into stage 4, so the output holds for the
  // read while stage 4 waits.
  logic        copied_write;
  logic [6:0]  copied_address;
  logic [63:0] copied_data;
  logic [63:0] copied_mask;
  logic        copied_read;
  logic [63:0] copied_row;

  assign copied_set_ready = ~window_start;
  assign copied_write = window_start | copied_set_valid;
  assign copied_address = window_start ? window_slot : copied_set_slot;
  assign copied_data = window_start ? 64'd0 : {64{1'b1}};
  assign copied_mask = window_start ? {64{1'b1}} : copied_set_mask;
  assign copied_read = stage3_valid & ~stage3_write & stage3_migrating & stage3_advance;

  sram_2p_128x64 u_copied_ram (
    .clk           (clk),
    .read_enable   (copied_read),
    .read_address  (stage3_slot),
    .read_data     (copied_row),
    .write_enable  (copied_write),
    .write_address (copied_address),
    .write_data    (copied_data),
    .write_mask    (copied_mask)
  );

  // Stage 4
  // The queues count a failed write as acknowledged in the cycle of their fail pulse, so the
  // pulse itself is taken here to keep a read off a destination line that has just failed.
  assign stage4_copied = copied_row[stage4_line];
  assign stage4_failed = failed_q[stage4_slot]
                       | (page_fail_valid & (page_fail_slot == stage4_slot))
                       | (near_fail_valid & (near_fail_slot == stage4_slot))
                       | (far_fail_valid & (far_fail_slot == stage4_slot));

endmodule
