// Page copier: streams the lines of each started page from its source tier to its destination.
// Started pages wait in a FIFO of 16; the current page picks one line a cycle into a table entry,
// reads the line's written bit, and reads the source unless the line was written or killed by
// a host write. Returns are enqueued to the destination queue and set the copied bit, and a
// page tracker reports the page done once every line is resolved and the destination queue has
// acknowledged everything accepted up to then. A page that fails picks no further line, and its
// tracker reports it done once its table entries are gone and that acknowledgement is in. A page
// that fails, or that the host writes in whole, while it waits is never read, and it is reported
// done from where it waits.
module copier #(
  parameter int COPY_OUTSTANDING = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_test,

  input  logic         start_valid,
  output logic         start_ready,
  input  logic [6:0]   start_slot,
  input  logic         start_source_tier,
  input  logic [25:0]  start_source_frame,
  input  logic         start_dest_tier,
  input  logic [25:0]  start_dest_frame,
  input  logic         end_valid,
  input  logic [6:0]   end_slot,
  input  logic         end_dest_tier,
  output logic         end_done,
  output logic         end_fail_valid,
  output logic [6:0]   end_fail_slot,

  input  logic         match_valid,
  input  logic [6:0]   match_slot,
  input  logic [5:0]   match_line,

  output logic         written_read_valid,
  output logic [6:0]   written_read_slot,
  input  logic [63:0]  written_read_row,

  output logic         copied_set_valid,
  output logic [6:0]   copied_set_slot,
  output logic [63:0]  copied_set_mask,
  input  logic         copied_set_ready,

  output logic         page_done_valid,
  output logic [6:0]   page_done_slot,
  output logic         page_fail_valid,
  output logic [6:0]   page_fail_slot,
  input  logic         near_fail_valid,
  input  logic [6:0]   near_fail_slot,
  input  logic         far_fail_valid,
  input  logic [6:0]   far_fail_slot,

  output logic         near_read_valid,
  input  logic         near_read_ready,
  output logic         far_read_valid,
  input  logic         far_read_ready,
  output logic [5:0]   read_entry,
  output logic [31:0]  read_address,

  input  logic         near_return_valid,
  output logic         near_return_ready,
  input  logic [5:0]   near_return_entry,
  input  logic         near_return_error,
  input  logic [511:0] near_return_data,
  input  logic         far_return_valid,
  output logic         far_return_ready,
  input  logic [5:0]   far_return_entry,
  input  logic         far_return_error,
  input  logic [511:0] far_return_data,

  output logic         near_write_valid,
  input  logic         near_write_ready,
  output logic         far_write_valid,
  input  logic         far_write_ready,
  output logic [31:0]  write_address,
  output logic [511:0] write_data,
  output logic [6:0]   write_slot,

  input  logic [8:0]   near_accepted_count,
  input  logic [8:0]   near_acked_count,
  input  logic [8:0]   far_accepted_count,
  input  logic [8:0]   far_acked_count
);

  // An entry is held from its pick until its return leaves for the destination queue. With a
  // tier round trip of COPY_OUTSTANDING cycles that is COPY_OUTSTANDING plus seven cycles:
  // pick, written-bit read, decide, issue register, AR output register (in tier_port), R skid
  // (in tier_port) and enqueue register. The entry is free again in the cycle after it leaves.
  // The copy read tracker at the top is sized from the same sum, so a change here goes there too.
  localparam int COPIER_STAGES = 7;
  localparam int ENTRIES = COPY_OUTSTANDING + COPIER_STAGES;
  localparam int TRACKERS = 4;
  localparam int SLICES = 8;
  localparam int COPIED_DEPTH = 16;
  localparam int FIFO_DEPTH = 16;

  typedef struct packed {
    logic [6:0]  slot;
    logic        source_tier;
    logic [25:0] source_frame;
    logic        dest_tier;
    logic [25:0] dest_frame;
  } page_t;

  typedef enum logic [1:0] {
    END_IDLE,
    END_SETTLE,
    END_ENTRIES,
    END_ACK
  } end_state_t;

  // FIFO of started pages
  page_t                 start_page;
  page_t                 fifo_page [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_valid_q;
  logic [FIFO_DEPTH-1:0] fifo_older_q [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_end_hits;
  logic [FIFO_DEPTH-1:0] fifo_free;
  logic [FIFO_DEPTH-1:0] fifo_write;
  logic [FIFO_DEPTH-1:0] fifo_head_select;
  logic [FIFO_DEPTH-1:0] fifo_leave;
  logic [$bits(page_t)-1:0] fifo_head_bits;
  page_t                 fifo_head;
  logic                  fifo_head_live;
  logic [4:0]            waiting_count_q;
  logic                  fifo_end_waiting;
  logic                  next_leave;
  logic [FIFO_DEPTH-1:0] fifo_live;
  logic [FIFO_DEPTH-1:0] fifo_fail;
  logic [FIFO_DEPTH-1:0] fifo_failed_q;
  logic [FIFO_DEPTH-1:0] fifo_reached_q;
  logic [8:0]            fifo_barrier_q [FIFO_DEPTH];
  logic [63:0]           match_bit;
  logic [FIFO_DEPTH-1:0] fifo_match;
  logic [63:0]           fifo_written [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_whole;
  logic [FIFO_DEPTH-1:0] fifo_closed;
  logic [63:0]           fifo_head_written;
  logic [FIFO_DEPTH-1:0] fifo_done_ready;
  logic [FIFO_DEPTH-1:0] fifo_done_select;
  logic                  fifo_done_leave;

  // next page
  logic        next_load;
  logic        next_valid_q;
  page_t       next_page_q;
  logic [8:0]  next_barrier_q;
  logic        next_ready_q;
  logic [8:0]  next_source_acked;
  logic        end_hits_next;
  logic        next_fail;
  logic        next_fail_on_load;
  logic        next_failed_q;
  logic        next_reached_q;
  logic [8:0]  next_done_barrier_q;
  logic [63:0] next_written_q;
  logic        next_match;
  logic        next_whole;
  logic        next_closed;
  logic [8:0]  next_dest_acked;
  logic        next_done_select;

  // current page
  logic        current_valid_q;
  logic [6:0]  current_slot_q;
  logic        current_tier_q;
  logic [25:0] current_frame_q;
  logic [5:0]  current_line_q;
  logic [1:0]  current_tracker_q;
  logic        current_failed_q;
  logic        current_fail;
  logic [63:0] current_written_q;
  logic        current_match;
  logic        current_whole;
  logic        current_stop;
  logic        next_failed;
  logic        end_hits_current;
  logic        pick;
  logic        take_next;

  // outstanding-line table
  logic [ENTRIES-1:0] entry_valid_q;
  logic [ENTRIES-1:0] entry_killed_q;
  logic [6:0]         entry_slot_q    [ENTRIES];
  logic [5:0]         entry_line_q    [ENTRIES];
  logic [1:0]         entry_tracker_q [ENTRIES];
  logic [ENTRIES-1:0] entry_select;
  logic [5:0]         entry_index;
  logic               entry_free;
  logic [ENTRIES-1:0] entry_allocate;
  logic [ENTRIES-1:0] entry_release;
  logic [ENTRIES-1:0] entry_kill;
  logic               pick_killed;
  logic               decide_killed;
  logic               decide_match;
  logic               enqueue_entry_killed;

  // pick pipeline
  logic        advance;
  logic        bitmap_valid_q;
  logic [5:0]  bitmap_entry_q;
  logic [6:0]  bitmap_slot_q;
  logic [5:0]  bitmap_line_q;
  logic [1:0]  bitmap_tracker_q;
  logic        bitmap_tier_q;
  logic [25:0] bitmap_frame_q;
  logic        decide_valid_q;
  logic [5:0]  decide_entry_q;
  logic [6:0]  decide_slot_q;
  logic [5:0]  decide_line_q;
  logic [1:0]  decide_tracker_q;
  logic        decide_tier_q;
  logic [25:0] decide_frame_q;
  logic        decide_skip;
  logic        decide_resolve;
  logic        decide_issue;

  // source read issue, two entries
  logic        issue_head_valid_q;
  logic [5:0]  issue_head_entry_q;
  logic [6:0]  issue_head_slot_q;
  logic [1:0]  issue_head_tracker_q;
  logic        issue_head_tier_q;
  logic [31:0] issue_head_address_q;
  logic        issue_second_valid_q;
  logic [5:0]  issue_second_entry_q;
  logic [6:0]  issue_second_slot_q;
  logic [1:0]  issue_second_tracker_q;
  logic        issue_second_tier_q;
  logic [31:0] issue_second_address_q;
  logic        issue_head_killed;
  logic        issue_match;
  logic        issue_drop;
  logic        issue_pop;
  logic        issue_head_load;
  logic        issue_second_load;

  // returns and enqueue buffer, two entries
  logic         prefer_near_q;
  logic         return_room;
  logic         take_near;
  logic         take_far;
  logic         take;
  logic [5:0]   take_entry;
  logic         take_error;
  logic [1:0]   take_tracker;
  logic [6:0]   take_slot;
  logic [5:0]   take_line;
  logic         take_tier;
  logic [25:0]  take_frame;
  logic [1:0]   buffer_valid_q;
  logic [5:0]   buffer_entry_q   [2];
  logic [6:0]   buffer_slot_q    [2];
  logic [5:0]   buffer_line_q    [2];
  logic [1:0]   buffer_tracker_q [2];
  logic         buffer_tier_q    [2];
  logic [25:0]  buffer_frame_q   [2];
  logic         buffer_error_q   [2];
  logic [511:0] buffer_data      [2];
  logic         buffer_write_q;
  logic         buffer_read_q;
  logic [1:0]   buffer_load;
  logic         enqueue_valid;
  logic [5:0]   enqueue_entry;
  logic [6:0]   enqueue_slot;
  logic [5:0]   enqueue_line;
  logic [1:0]   enqueue_tracker;
  logic         enqueue_tier;
  logic [25:0]  enqueue_frame;
  logic         enqueue_error;
  logic         enqueue_killed;
  logic         enqueue_drop;
  logic         enqueue_write;
  logic         enqueue_fire;
  logic         enqueue_leave;

  // copied-bit set FIFO
  logic [6:0]  copied_slot_q [COPIED_DEPTH];
  logic [5:0]  copied_line_q [COPIED_DEPTH];
  logic [COPIED_DEPTH-1:0] copied_follows_q;
  logic [6:0]  copied_last_slot_q;
  logic [4:0]  copied_write_q;
  logic [4:0]  copied_read_q;
  logic [3:0]  copied_second_q;
  logic [4:0]  copied_count_q;
  logic        copied_pair;
  logic        copied_pop;
  logic [4:0]  copied_step;
  logic        copied_room;

  // page trackers
  logic [TRACKERS-1:0] tracker_valid_q;
  logic [TRACKERS-1:0] tracker_waiting_q;
  logic [TRACKERS-1:0] tracker_reached_q;
  logic [TRACKERS-1:0] tracker_ended_q;
  logic [TRACKERS-1:0] tracker_failed_q;
  logic [TRACKERS-1:0] tracker_whole_q;
  logic [TRACKERS-1:0] tracker_fail;
  logic [TRACKERS-1:0] tracker_entries;
  logic [6:0]          tracker_slot_q     [TRACKERS];
  logic                tracker_tier_q     [TRACKERS];
  logic [25:0]         tracker_frame_q    [TRACKERS];
  logic [6:0]          tracker_resolved_q [TRACKERS];
  logic [8:0]          tracker_barrier_q  [TRACKERS];
  logic [8:0]          tracker_acked      [TRACKERS];
  logic [TRACKERS-1:0] tracker_select;
  logic [1:0]          tracker_index;
  logic                tracker_free;
  logic [TRACKERS-1:0] done_select;
  logic                tracker_done;
  logic [6:0]          done_slot;
  logic                page_done_q;
  logic                page_fail_q;

  // END
  end_state_t  end_state_q;
  logic [6:0]  end_slot_q;
  logic [8:0]  end_near_barrier_q;
  logic [8:0]  end_far_barrier_q;
  logic        end_entries_q;
  logic [ENTRIES-1:0] end_slot_entries;
  logic [4:0]  end_copied_mark_q;
  logic        end_near_seen_q;
  logic        end_far_seen_q;
  logic        end_copied_seen_q;
  logic        end_dest_tier_q;
  logic        end_failed_q;
  logic        end_fail_now;
  logic        end_fail_later;

  // FIFO of started pages. A page waits in any free entry, and an age matrix keeps the order:
  // fifo_older_q[i][j] is set when entry j was started before entry i. END frees the entry of
  // its page at once. The sequencer refuses START while 16 pages wait, in the FIFO or as the
  // next page, so the FIFO never overflows.
  assign start_ready = !waiting_count_q[4];
  assign start_page = {start_slot, start_source_tier, start_source_frame, start_dest_tier, start_dest_frame};

  // Lowest free entry
  always_comb begin
    fifo_free = '0;
    for (int i = FIFO_DEPTH - 1; i >= 0; i--) begin
      if (!fifo_valid_q[i]) begin
        fifo_free = '0;
        fifo_free[i] = 1'b1;
      end
    end
  end

  assign fifo_write = start_valid ? fifo_free : '0;

  // Oldest waiting page that has neither failed nor been written in whole
  assign fifo_live = fifo_valid_q & ~fifo_closed;

  always_comb begin
    fifo_head_bits = '0;
    fifo_head_written = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      fifo_end_hits[i] = end_valid && fifo_page[i].slot == end_slot;
      fifo_head_select[i] = fifo_live[i] && !(|(fifo_older_q[i] & fifo_live));
      fifo_head_bits = fifo_head_bits | ({$bits(page_t){fifo_head_select[i]}} & fifo_page[i]);
      fifo_head_written = fifo_head_written | ({64{fifo_head_select[i]}} & fifo_written[i]);
    end
  end

  assign fifo_head = page_t'(fifo_head_bits);
  assign fifo_head_live = |(fifo_head_select & ~fifo_end_hits);
  assign next_load = fifo_head_live && !next_valid_q;
  assign fifo_leave = fifo_end_hits | fifo_done_select | (next_load ? fifo_head_select : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_valid_q <= '0;
    end else begin
      fifo_valid_q <= fifo_write | (fifo_valid_q & ~fifo_leave);
    end
  end

  // Waiting pages. A START never meets an END, and a slot waits in one place at most, so at
  // most two pages leave in a cycle: one to the current page and one ended in the FIFO.
  assign fifo_end_waiting = |(fifo_end_hits & fifo_valid_q);
  assign fifo_done_leave = |fifo_done_select;
  assign next_leave = take_next || (next_valid_q && end_hits_next) || next_done_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_count_q <= '0;
    end else begin
      waiting_count_q <= waiting_count_q + 5'(start_valid) - 5'(fifo_end_waiting) - 5'(fifo_done_leave) -
                         5'(next_leave);
    end
  end

  // Failure or whole write while waiting. A write error of a waiting page on either tier, or host
  // writes to all 64 of its lines, take the page out of the order, so the copier never reaches
  // it, and we keep the destination's accepted count of that cycle. The page is done once the
  // destination's acknowledged count has reached it, with no wait for the pages ahead. The mirror
  // drops a fail pulse in the START cycle and clears the written bits there, and so do we,
  // because the entry is not valid yet.
  assign match_bit = 64'd1 << match_line;

  always_comb begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      fifo_fail[i] = fifo_valid_q[i] &&
                     ((near_fail_valid && near_fail_slot == fifo_page[i].slot) ||
                      (far_fail_valid && far_fail_slot == fifo_page[i].slot));
      fifo_match[i] = fifo_valid_q[i] && match_valid && match_slot == fifo_page[i].slot;
      fifo_whole[i] = &fifo_written[i];
      fifo_closed[i] = fifo_failed_q[i] || fifo_whole[i];
      fifo_done_ready[i] = fifo_valid_q[i] && fifo_reached_q[i] && !fifo_end_hits[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_failed_q <= '0;
      fifo_reached_q <= '0;
    end else begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        if (fifo_write[i]) begin
          fifo_failed_q[i] <= 1'b0;
          fifo_reached_q[i] <= 1'b0;
        end else begin
          if (fifo_fail[i]) begin
            fifo_failed_q[i] <= 1'b1;
          end
          if (fifo_closed[i] &&
              (fifo_page[i].dest_tier ? far_acked_count : near_acked_count) == fifo_barrier_q[i]) begin
            fifo_reached_q[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (!fifo_closed[i]) begin
        fifo_barrier_q[i] <= fifo_page[i].dest_tier ? far_accepted_count : near_accepted_count;
      end
    end
  end

  // A new page is younger than every waiting one. Bits of free entries are masked by
  // fifo_valid_q, so the matrix needs no reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (fifo_write[i]) begin
        fifo_older_q[i] <= fifo_valid_q;
      end else if (start_valid) begin
        fifo_older_q[i] <= fifo_older_q[i] & ~fifo_free;
      end
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : gen_fifo
    logic        page_clk;
    logic        written_clk;
    page_t       page_q;
    logic [63:0] written_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write[i]),
      .test_enable (gate_test),
      .gated_clk   (page_clk)
    );

    always_ff @(posedge page_clk) begin
      page_q <= start_page;
    end

    // written lines
    clock_gate u_written_gate (
      .clk         (clk),
      .enable      (fifo_write[i] || fifo_match[i]),
      .test_enable (gate_test),
      .gated_clk   (written_clk)
    );

    always_ff @(posedge written_clk) begin
      written_q <= fifo_write[i] ? '0 : written_q | match_bit;
    end

    assign fifo_page[i] = page_q;
    assign fifo_written[i] = written_q;
  end

  // Next page. We capture the source queue's accepted count when the page leaves the FIFO, which
  // is after its START, and the page may start once the acknowledged count has reached it.
  assign end_hits_next = end_valid && end_slot == next_page_q.slot;
  assign next_source_acked = next_page_q.source_tier ? far_acked_count : near_acked_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      next_ready_q <= 1'b0;
    end else if (next_load) begin
      next_valid_q <= 1'b1;
      next_ready_q <= 1'b0;
    end else begin
      if (take_next || end_hits_next || next_done_select) begin
        next_valid_q <= 1'b0;
      end
      if (next_valid_q && next_source_acked == next_barrier_q) begin
        next_ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_page_q <= fifo_head;
      next_barrier_q <= fifo_head.source_tier ? far_accepted_count : near_accepted_count;
    end
  end

  // A next page that fails or is written in whole is never taken, and it is done from here, by
  // the same rule as in the FIFO. A fail or match in the load cycle is meant for the head entry.
  assign next_fail = (near_fail_valid && near_fail_slot == next_page_q.slot) ||
                     (far_fail_valid && far_fail_slot == next_page_q.slot);
  assign next_fail_on_load = |(fifo_head_select & fifo_fail);
  assign next_dest_acked = next_page_q.dest_tier ? far_acked_count : near_acked_count;
  assign next_match = next_valid_q && match_valid && match_slot == next_page_q.slot;
  assign next_whole = &next_written_q;
  assign next_closed = next_failed_q || next_whole;

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_written_q <= fifo_head_written | (|(fifo_head_select & fifo_match) ? match_bit : '0);
    end else if (next_match) begin
      next_written_q <= next_written_q | match_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_failed_q <= 1'b0;
      next_reached_q <= 1'b0;
    end else if (next_load) begin
      next_failed_q <= next_fail_on_load;
      next_reached_q <= 1'b0;
    end else begin
      if (next_valid_q && next_fail) begin
        next_failed_q <= 1'b1;
      end
      if (next_valid_q && next_closed && next_dest_acked == next_done_barrier_q) begin
        next_reached_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_done_barrier_q <= fifo_head.dest_tier ? far_accepted_count : near_accepted_count;
    end else if (!next_closed) begin
      next_done_barrier_q <= next_page_q.dest_tier ? far_accepted_count : near_accepted_count;
    end
  end

  // Current page and line sequencer
  assign end_hits_current = end_valid && end_slot == current_slot_q;
  assign advance = !issue_second_valid_q;
  assign current_stop = current_failed_q || current_whole;
  assign pick = advance && current_valid_q && entry_free && !end_hits_current && !current_stop;
  assign take_next = next_valid_q && next_ready_q && tracker_free && !end_hits_next && !next_closed &&
                     (!current_valid_q || end_hits_current || current_stop || (pick && current_line_q == 6'd63));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
    end else if (take_next) begin
      current_valid_q <= 1'b1;
    end else if (end_hits_current || current_stop || (pick && current_line_q == 6'd63)) begin
      current_valid_q <= 1'b0;
    end
  end

  // Page failure. A failed page leaves the current register like an ended one, and lines
  // already picked run on. A page that fails in the cycle it becomes current picks no line at
  // all. The flag and the tracker's failed bit set in the same cycle, which keeps a last pick
  // from hiding behind an empty table.
  assign current_fail = (enqueue_valid && enqueue_error && enqueue_slot == current_slot_q) ||
                        (near_fail_valid && near_fail_slot == current_slot_q) ||
                        (far_fail_valid && far_fail_slot == current_slot_q);
  assign next_failed = next_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_failed_q <= 1'b0;
    end else if (take_next) begin
      current_failed_q <= next_failed;
    end else if (current_fail) begin
      current_failed_q <= 1'b1;
    end
  end

  // Whole write. A current page whose 64 lines the host has written stops picking and leaves
  // like a failed one, and its tracker waits only for the lines already picked.
  assign current_match = current_valid_q && match_valid && match_slot == current_slot_q;
  assign current_whole = &current_written_q;

  always_ff @(posedge clk) begin
    if (take_next) begin
      current_written_q <= next_written_q | (next_match ? match_bit : '0);
    end else if (current_match) begin
      current_written_q <= current_written_q | match_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      current_slot_q <= next_page_q.slot;
      current_tier_q <= next_page_q.source_tier;
      current_frame_q <= next_page_q.source_frame;
      current_line_q <= '0;
      current_tracker_q <= tracker_index;
    end else if (pick) begin
      current_line_q <= current_line_q + 6'd1;
    end
  end

  // Free entry, lowest index
  always_comb begin
    entry_select = '0;
    entry_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid_q[e]) begin
        entry_select = '0;
        entry_select[e] = 1'b1;
        entry_index = 6'(e);
      end
    end
  end

  assign entry_free = ~&entry_valid_q;

  // Table reads
  always_comb begin
    decide_killed = 1'b0;
    issue_head_killed = 1'b0;
    enqueue_entry_killed = 1'b0;
    take_slot = '0;
    take_line = '0;
    take_tracker = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (decide_entry_q == 6'(e)) begin
        decide_killed = entry_killed_q[e];
      end
      if (issue_head_entry_q == 6'(e)) begin
        issue_head_killed = entry_killed_q[e];
      end
      if (enqueue_entry == 6'(e)) begin
        enqueue_entry_killed = entry_killed_q[e];
      end
      if (take_entry == 6'(e)) begin
        take_slot = entry_slot_q[e];
        take_line = entry_line_q[e];
        take_tracker = entry_tracker_q[e];
      end
    end
  end

  // Match: a host write kills every entry of its line, the one being picked included.
  assign pick_killed = match_valid && match_slot == current_slot_q && match_line == current_line_q;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_allocate[e] = pick && entry_select[e];
      entry_release[e] = (decide_resolve && decide_entry_q == 6'(e)) ||
                         (issue_drop && issue_head_entry_q == 6'(e)) ||
                         (enqueue_leave && enqueue_entry == 6'(e));
      entry_kill[e] = (match_valid && entry_slot_q[e] == match_slot && entry_line_q[e] == match_line) ||
                      (end_valid && entry_slot_q[e] == end_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      entry_killed_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_allocate[e]) begin
          entry_valid_q[e] <= 1'b1;
          entry_killed_q[e] <= pick_killed;
        end else begin
          if (entry_release[e]) begin
            entry_valid_q[e] <= 1'b0;
          end
          if (entry_kill[e]) begin
            entry_killed_q[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_allocate[e]) begin
        entry_slot_q[e] <= current_slot_q;
        entry_line_q[e] <= current_line_q;
        entry_tracker_q[e] <= current_tracker_q;
      end
    end
  end

  // Written-bit read, then decide. The pipeline stops while the issue buffer is full, and the
  // written SRAM holds its output meanwhile.
  assign written_read_valid = bitmap_valid_q && advance;
  assign written_read_slot = bitmap_slot_q;
  assign decide_match = match_valid && match_slot == decide_slot_q && match_line == decide_line_q;
  assign decide_skip = written_read_row[decide_line_q] || decide_killed || decide_match;
  assign decide_resolve = decide_valid_q && advance && decide_skip;
  assign decide_issue = decide_valid_q && advance && !decide_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_valid_q <= 1'b0;
      decide_valid_q <= 1'b0;
    end else if (advance) begin
      bitmap_valid_q <= pick;
      decide_valid_q <= bitmap_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      bitmap_entry_q <= entry_index;
      bitmap_slot_q <= current_slot_q;
      bitmap_line_q <= current_line_q;
      bitmap_tracker_q <= current_tracker_q;
      bitmap_tier_q <= current_tier_q;
      bitmap_frame_q <= current_frame_q;
    end
    if (advance && bitmap_valid_q) begin
      decide_entry_q <= bitmap_entry_q;
      decide_slot_q <= bitmap_slot_q;
      decide_line_q <= bitmap_line_q;
      decide_tracker_q <= bitmap_tracker_q;
      decide_tier_q <= bitmap_tier_q;
      decide_frame_q <= bitmap_frame_q;
    end
  end

  // Source read issue. A read whose line was killed after the decision is dropped here, so it
  // never reaches the tier beside the host write that killed it.
  assign issue_match = match_valid && match_slot == issue_head_slot_q && match_line == issue_head_address_q[5:0];
  assign issue_drop = issue_head_valid_q && (issue_head_killed || issue_match);
  assign near_read_valid = issue_head_valid_q && !issue_drop && !issue_head_tier_q;
  assign far_read_valid = issue_head_valid_q && !issue_drop && issue_head_tier_q;
  assign read_entry = issue_head_entry_q;
  assign read_address = issue_head_address_q;
  assign issue_pop = issue_drop || (near_read_valid && near_read_ready) || (far_read_valid && far_read_ready);
  assign issue_head_load = issue_second_valid_q ? issue_pop :
                           (decide_issue && (!issue_head_valid_q || issue_pop));
  assign issue_second_load = decide_issue && issue_head_valid_q && !issue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_head_valid_q <= 1'b0;
      issue_second_valid_q <= 1'b0;
    end else begin
      if (issue_head_load) begin
        issue_head_valid_q <= 1'b1;
      end else if (issue_pop) begin
        issue_head_valid_q <= 1'b0;
      end
      if (issue_second_load) begin
        issue_second_valid_q <= 1'b1;
      end else if (issue_pop) begin
        issue_second_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_head_load) begin
      issue_head_entry_q <= issue_second_valid_q ? issue_second_entry_q : decide_entry_q;
      issue_head_slot_q <= issue_second_valid_q ? issue_second_slot_q : decide_slot_q;
      issue_head_tracker_q <= issue_second_valid_q ? issue_second_tracker_q : decide_tracker_q;
      issue_head_tier_q <= issue_second_valid_q ? issue_second_tier_q : decide_tier_q;
      issue_head_address_q <= issue_second_valid_q ? issue_second_address_q : {decide_frame_q, decide_line_q};
    end
    if (issue_second_load) begin
      issue_second_entry_q <= decide_entry_q;
      issue_second_slot_q <= decide_slot_q;
      issue_second_tracker_q <= decide_tracker_q;
      issue_second_tier_q <= decide_tier_q;
      issue_second_address_q <= {decide_frame_q, decide_line_q};
    end
  end

  // Returns, one a cycle, turns alternate when both tiers return
  assign return_room = !(&buffer_valid_q);
  assign near_return_ready = return_room && (!far_return_valid || prefer_near_q);
  assign far_return_ready = return_room && (!near_return_valid || !prefer_near_q);
  assign take_near = near_return_valid && near_return_ready;
  assign take_far = far_return_valid && far_return_ready;
  assign take = take_near || take_far;
  assign take_entry = take_near ? near_return_entry : far_return_entry;
  assign take_error = take_near ? near_return_error : far_return_error;
  assign take_tier = tracker_tier_q[take_tracker];
  assign take_frame = tracker_frame_q[take_tracker];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_near_q <= 1'b0;
    end else if (return_room && near_return_valid && far_return_valid) begin
      prefer_near_q <= !prefer_near_q;
    end
  end

  // Enqueue buffer of two entries used in turn; an entry loads only when a return is taken.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      buffer_load[i] = take && buffer_write_q == 1'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid_q <= '0;
      buffer_write_q <= 1'b0;
      buffer_read_q <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (buffer_load[i]) begin
          buffer_valid_q[i] <= 1'b1;
        end else if (enqueue_leave && buffer_read_q == 1'(i)) begin
          buffer_valid_q[i] <= 1'b0;
        end
      end
      if (take) begin
        buffer_write_q <= !buffer_write_q;
      end
      if (enqueue_leave) begin
        buffer_read_q <= !buffer_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (buffer_load[i]) begin
        buffer_entry_q[i] <= take_entry;
        buffer_slot_q[i] <= take_slot;
        buffer_line_q[i] <= take_line;
        buffer_tracker_q[i] <= take_tracker;
        buffer_tier_q[i] <= take_tier;
        buffer_frame_q[i] <= take_frame;
        buffer_error_q[i] <= take_error;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_buffer
    for (genvar k = 0; k < SLICES; k++) begin : gen_data
      logic        data_clk;
      logic [63:0] data_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (buffer_load[i]),
        .test_enable (gate_test),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        data_q <= take_near ? near_return_data[k*64 +: 64] : far_return_data[k*64 +: 64];
      end

      assign buffer_data[i][k*64 +: 64] = data_q;
    end
  end

  // Enqueue to the destination queue. A return that is killed, or matched in this very cycle,
  // is dropped, and so is one that came back with an error.
  assign enqueue_valid = buffer_valid_q[buffer_read_q];
  assign enqueue_entry = buffer_entry_q[buffer_read_q];
  assign enqueue_slot = buffer_slot_q[buffer_read_q];
  assign enqueue_line = buffer_line_q[buffer_read_q];
  assign enqueue_tracker = buffer_tracker_q[buffer_read_q];
  assign enqueue_tier = buffer_tier_q[buffer_read_q];
  assign enqueue_frame = buffer_frame_q[buffer_read_q];
  assign enqueue_error = buffer_error_q[buffer_read_q];
  assign enqueue_killed = enqueue_entry_killed ||
                          (match_valid && match_slot == enqueue_slot && match_line == enqueue_line);
  assign enqueue_drop = enqueue_valid && (enqueue_error || enqueue_killed);
  assign enqueue_write = enqueue_valid && !enqueue_error && !enqueue_killed && copied_room;
  assign enqueue_fire = (near_write_valid && near_write_ready) || (far_write_valid && far_write_ready);
  assign enqueue_leave = enqueue_drop || enqueue_fire;
  assign near_write_valid = enqueue_write && !enqueue_tier;
  assign far_write_valid = enqueue_write && enqueue_tier;
  assign write_address = {enqueue_frame, enqueue_line};
  assign write_data = buffer_data[buffer_read_q];
  assign write_slot = enqueue_slot;

  // Copied-bit set. START takes the mirror's port for a cycle while the FIFO keeps filling at one
  // line a cycle, so we send the head together with the next entry as one two-line masked write
  // when both have the same slot, and the FIFO drains again. The same-slot flag is set at push to
  // keep the slot compare off the mask path. END waits until the FIFO has sent every set pushed
  // before the slot's last entry left, so a set never lands after the clear of the slot's next
  // START.
  assign copied_room = !copied_count_q[4];
  assign copied_set_valid = copied_count_q != 5'd0;
  assign copied_pair = copied_count_q[4:1] != 4'd0 && copied_follows_q[copied_second_q];
  assign copied_set_slot = copied_slot_q[copied_read_q[3:0]];
  assign copied_set_mask = (64'd1 << copied_line_q[copied_read_q[3:0]]) |
                           (copied_pair ? (64'd1 << copied_line_q[copied_second_q]) : 64'd0);
  assign copied_pop = copied_set_valid && copied_set_ready;
  assign copied_step = copied_pair ? 5'd2 : 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copied_write_q <= '0;
      copied_read_q <= '0;
      copied_second_q <= 4'd1;
      copied_count_q <= '0;
    end else begin
      if (enqueue_fire) begin
        copied_write_q <= copied_write_q + 5'd1;
      end
      if (copied_pop) begin
        copied_read_q <= copied_read_q + copied_step;
        copied_second_q <= copied_second_q + copied_step[3:0];
      end
      copied_count_q <= copied_count_q + {4'd0, enqueue_fire} - (copied_pop ? copied_step : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue_fire) begin
      copied_slot_q[copied_write_q[3:0]] <= enqueue_slot;
      copied_line_q[copied_write_q[3:0]] <= enqueue_line;
      copied_follows_q[copied_write_q[3:0]] <= enqueue_slot == copied_last_slot_q;
      copied_last_slot_q <= enqueue_slot;
    end
  end

  // Page trackers
  always_comb begin
    tracker_select = '0;
    tracker_index = '0;
    for (int t = TRACKERS - 1; t >= 0; t--) begin
      if (!tracker_valid_q[t]) begin
        tracker_select = '0;
        tracker_select[t] = 1'b1;
        tracker_index = 2'(t);
      end
    end
  end

  assign tracker_free = ~&tracker_valid_q;

  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      tracker_acked[t] = tracker_tier_q[t] ? far_acked_count : near_acked_count;
    end
  end

  // Failure and table entries of each tracker's page
  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      tracker_fail[t] = (enqueue_valid && enqueue_error && enqueue_tracker == 2'(t)) ||
                        (near_fail_valid && near_fail_slot == tracker_slot_q[t]) ||
                        (far_fail_valid && far_fail_slot == tracker_slot_q[t]);
      tracker_entries[t] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        tracker_entries[t] = tracker_entries[t] || (entry_valid_q[e] && entry_tracker_q[e] == 2'(t));
      end
    end
  end

  always_comb begin
    done_select = '0;
    for (int t = TRACKERS - 1; t >= 0; t--) begin
      if (tracker_reached_q[t] && !tracker_ended_q[t] && !(end_valid && end_slot == tracker_slot_q[t])) begin
        done_select = '0;
        done_select[t] = 1'b1;
      end
    end
  end

  // One done a cycle: trackers first, then the next page, then the lowest FIFO entry. A page
  // that is not picked keeps its reached bit and goes in a later cycle.
  assign tracker_done = |done_select;
  assign next_done_select = next_valid_q && next_reached_q && !end_hits_next && !tracker_done;

  always_comb begin
    fifo_done_select = '0;
    if (!tracker_done && !next_done_select) begin
      for (int i = FIFO_DEPTH - 1; i >= 0; i--) begin
        if (fifo_done_ready[i]) begin
          fifo_done_select = '0;
          fifo_done_select[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    done_slot = next_page_q.slot;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (fifo_done_select[i]) begin
        done_slot = fifo_page[i].slot;
      end
    end
    for (int t = 0; t < TRACKERS; t++) begin
      if (done_select[t]) begin
        done_slot = tracker_slot_q[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_valid_q <= '0;
      tracker_waiting_q <= '0;
      tracker_reached_q <= '0;
      tracker_ended_q <= '0;
      tracker_failed_q <= '0;
      tracker_whole_q <= '0;
      page_done_q <= 1'b0;
    end else begin
      page_done_q <= tracker_done || next_done_select || fifo_done_leave;
      for (int t = 0; t < TRACKERS; t++) begin
        if (take_next && tracker_select[t]) begin
          tracker_valid_q[t] <= 1'b1;
          tracker_waiting_q[t] <= 1'b0;
          tracker_reached_q[t] <= 1'b0;
          tracker_ended_q[t] <= 1'b0;
          tracker_failed_q[t] <= next_failed;
          tracker_whole_q[t] <= 1'b0;
        end else if (done_select[t] || (end_done && tracker_ended_q[t])) begin
          tracker_valid_q[t] <= 1'b0;
          tracker_waiting_q[t] <= 1'b0;
          tracker_reached_q[t] <= 1'b0;
          tracker_ended_q[t] <= 1'b0;
          tracker_failed_q[t] <= 1'b0;
          tracker_whole_q[t] <= 1'b0;
        end else begin
          if (tracker_fail[t]) begin
            tracker_failed_q[t] <= 1'b1;
          end
          if (current_valid_q && current_whole && current_tracker_q == 2'(t)) begin
            tracker_whole_q[t] <= 1'b1;
          end
          // A failed or stopped page never resolves all 64 lines, so it waits once its entries
          // are gone.
          if (tracker_valid_q[t] &&
              (tracker_resolved_q[t] == 7'd64 ||
               ((tracker_failed_q[t] || tracker_whole_q[t]) && !tracker_entries[t]))) begin
            tracker_waiting_q[t] <= 1'b1;
          end
          if (tracker_waiting_q[t] && tracker_acked[t] == tracker_barrier_q[t]) begin
            tracker_reached_q[t] <= 1'b1;
          end
          if (tracker_valid_q[t] && end_valid && end_slot == tracker_slot_q[t]) begin
            tracker_ended_q[t] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACKERS; t++) begin
      if (take_next && tracker_select[t]) begin
        tracker_slot_q[t] <= next_page_q.slot;
        tracker_tier_q[t] <= next_page_q.dest_tier;
        tracker_frame_q[t] <= next_page_q.dest_frame;
        tracker_resolved_q[t] <= '0;
      end else begin
        tracker_resolved_q[t] <= tracker_resolved_q[t] +
                                 7'(decide_resolve && decide_tracker_q == 2'(t)) +
                                 7'(issue_drop && issue_head_tracker_q == 2'(t)) +
                                 7'(enqueue_leave && enqueue_tracker == 2'(t));
      end
      if (!tracker_waiting_q[t]) begin
        tracker_barrier_q[t] <= tracker_tier_q[t] ? far_accepted_count : near_accepted_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tracker_done || next_done_select || fifo_done_leave) begin
      page_done_slot <= done_slot;
    end
  end

  // Page failure on a read error, unless the slot has ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_fail_q <= 1'b0;
    end else begin
      page_fail_q <= enqueue_valid && enqueue_leave && enqueue_error &&
                         !tracker_ended_q[enqueue_tracker] && !(end_valid && end_slot == enqueue_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue_leave) begin
      page_fail_slot <= enqueue_slot;
    end
  end

  // A done or fail pulse that meets the END of its own slot is dropped, because END clears the
  // slot's DONE and FAILED bits.
  assign page_done_valid = page_done_q && !(end_valid && end_slot == page_done_slot);
  assign page_fail_valid = page_fail_q && !(end_valid && end_slot == page_fail_slot);

  // END: wait until the slot has no entry left, then until both queues have acknowledged every
  // write accepted by then and the copied-bit sets pushed by then are sent. We wait for the source
  // queue too, because a late B error of a host write to the ended page would otherwise fail the
  // next page started in the slot. A destination write error of the slot in the wait is kept and
  // reported with end_done, since the mirror has cleared the slot by then. Source errors in the
  // wait are dropped, because the page has left the source.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      end_slot_entries[e] = entry_valid_q[e] && entry_slot_q[e] == end_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    end_entries_q <= |end_slot_entries;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_state_q <= END_IDLE;
      end_done <= 1'b0;
      end_near_seen_q <= 1'b0;
      end_far_seen_q <= 1'b0;
      end_copied_seen_q <= 1'b0;
    end else begin
      end_done <= 1'b0;
      case (end_state_q)
        END_IDLE: begin
          end_near_seen_q <= 1'b0;
          end_far_seen_q <= 1'b0;
          end_copied_seen_q <= 1'b0;
          if (end_valid) begin
            end_state_q <= END_SETTLE;
          end
        end
        END_SETTLE: begin
          end_state_q <= END_ENTRIES;
        end
        END_ENTRIES: begin
          if (!end_entries_q) begin
            end_state_q <= END_ACK;
          end
        end
        default: begin
          if (near_acked_count == end_near_barrier_q) begin
            end_near_seen_q <= 1'b1;
          end
          if (far_acked_count == end_far_barrier_q) begin
            end_far_seen_q <= 1'b1;
          end
          // A two-line pop can step over the mark, so one past it counts as well.
          if (copied_read_q == end_copied_mark_q || copied_read_q == end_copied_mark_q + 5'd1) begin
            end_copied_seen_q <= 1'b1;
          end
          if (end_near_seen_q && end_far_seen_q && end_copied_seen_q) begin
            end_state_q <= END_IDLE;
            end_done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign end_fail_now = end_dest_tier ? (far_fail_valid && far_fail_slot == end_slot) :
                                         (near_fail_valid && near_fail_slot == end_slot);
  assign end_fail_later = end_dest_tier_q ? (far_fail_valid && far_fail_slot == end_slot_q) :
                                            (near_fail_valid && near_fail_slot == end_slot_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_failed_q <= 1'b0;
    end else if (end_state_q == END_IDLE) begin
      end_failed_q <= end_valid && end_fail_now;
    end else if (end_fail_later) begin
      end_failed_q <= 1'b1;
    end
  end

  assign end_fail_valid = end_done && end_failed_q;
  assign end_fail_slot = end_slot_q;

  always_ff @(posedge clk) begin
    if (end_valid && end_state_q == END_IDLE) begin
      end_slot_q <= end_slot;
      end_dest_tier_q <= end_dest_tier;
    end
    if (end_state_q == END_ENTRIES) begin
      end_near_barrier_q <= near_accepted_count;
      end_far_barrier_q <= far_accepted_count;
      end_copied_mark_q <= copied_write_q;
    end
  end

endmodule
