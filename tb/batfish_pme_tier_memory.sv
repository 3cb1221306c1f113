// AXI4 memory controller model of one tier
`timescale 1ns / 1ps
module batfish_pme_tier_memory #(
  parameter bit TIER = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [37:6]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [6:0]   arid,
  input  logic [37:6]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [6:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp
);

  import batfish_pme_model::*;

  string name = TIER ? "far" : "near";

  engine_model model;

  // settings, changed by the bench between phases
  int  read_latency      = 32;
  int  read_jitter       = 0;
  bit  read_reorder      = 0;
  int  write_latency     = 6;
  int  write_jitter      = 0;
  int  aw_ready_percent  = 100;
  int  w_ready_percent   = 100;
  int  ar_ready_percent  = 100;
  int  r_stall_percent   = 0;
  int  b_stall_percent   = 0;
  bit  hold_writes       = 0;
  bit  log_writes        = 0;

  // per-line behaviour
  int  slow_read       [bit [31:0]];
  bit  read_error      [bit [31:0]];
  bit  copy_read_error [bit [31:0]];
  bit  write_error     [bit [31:0]];

  line_t memory [bit [31:0]];

  // Content as of the last B response of each line. A read that overlaps a
  // write of its line returns this older data, the worst case that AXI
  // allows, so that an overlap that matters shows in the data too.
  line_t acknowledged [bit [31:0]];

  typedef struct {
    bit [31:0] address;
    longint    cycle;
  } address_entry_t;

  typedef struct {
    line_t  data;
    longint cycle;
  } data_entry_t;

  typedef struct {
    bit [31:0] address;
    longint    due;
    bit        error;
    line_t     data;
  } response_entry_t;

  typedef struct {
    bit [6:0]  id;
    bit [31:0] address;
    longint    due;
    longint    issue_cycle;
    bit        stale;
    line_t     stale_data;
    bit        placed;
  } read_entry_t;

  typedef struct {
    bit [31:0] address;
    line_t     data;
    longint    aw_cycle;
    longint    w_cycle;
  } write_record_t;

  address_entry_t  aw_queue [$];
  data_entry_t     w_queue [$];
  response_entry_t b_queue [$];
  read_entry_t     reads [$];
  read_entry_t     r_current;
  write_record_t   write_log [$];

  int reads_outstanding  [bit [31:0]];
  int copy_reads_at      [bit [31:0]];
  int writes_outstanding [bit [31:0]];

  longint cycle = 0;
  longint aw_count = 0;
  longint w_count = 0;
  longint ar_count = 0;
  longint copy_ar_count = 0;
  longint r_count = 0;
  longint b_count = 0;
  longint copy_read_cycle [bit [31:0]];
  int     copy_returns [bit [25:0]];
  int     error_count = 0;
  int     overlap_count = 0;

  // copier round trips, AR handshake to R handshake, while tracking is on
  bit     round_trip_tracking = 0;
  longint round_trip_min = 0;
  longint round_trip_max = 0;
  longint round_trip_count = 0;
  longint copy_return_cycle [bit [31:0]];
  longint host_return_cycle [bit [31:0]];
  longint write_error_cycle [bit [31:0]];
  longint write_return_cycle [bit [31:0]];

  function automatic void report(string text);
    error_count++;
    if (error_count <= 20)
      $display("ERROR: %0t cycle %0d %s tier: %s", $time, cycle, name, text);
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic line_t read_memory(bit [31:0] address);
    if (memory.exists(address))
      return memory[address];
    return initial_line(TIER, address);
  endfunction

  function automatic bit idle();
    return aw_queue.size() == 0 && w_queue.size() == 0 && b_queue.size() == 0 && reads.size() == 0 &&
           !rvalid && !bvalid;
  endfunction

  function automatic string describe();
    return $sformatf("%0d AW and %0d W unpaired, %0d B and %0d R pending (first B due in cycle %0d), BVALID %b",
                     aw_queue.size(), w_queue.size(), b_queue.size(), reads.size() + rvalid,
                     b_queue.size() > 0 ? b_queue[0].due : -1, bvalid);
  endfunction

  function automatic string summary();
    return $sformatf("%s tier: %0d reads (%0d by the copier), %0d writes, %0d overlaps of a read and a write", name,
                     ar_count, copy_ar_count, b_count, overlap_count);
  endfunction

  function automatic int outstanding_copy_reads(bit [25:0] frame);
    int count = 0;
    foreach (reads[i])
      if (reads[i].id[6] && reads[i].address[31:6] == frame)
        count++;
    if (rvalid && rid[6] && r_current.address[31:6] == frame)
      count++;
    return count;
  endfunction

  // Move the return of every outstanding read of a line to a given cycle,
  // for tests that place it against a host request. Such a read goes ahead
  // of reads with other IDs that are due too.
  function automatic void set_read_due(bit [31:0] address, longint due);
    foreach (reads[i])
      if (reads[i].address == address) begin
        reads[i].due = due;
        reads[i].placed = 1;
      end
  endfunction

  function automatic void start_round_trips();
    round_trip_tracking = 1;
    round_trip_min = 0;
    round_trip_max = 0;
    round_trip_count = 0;
  endfunction

  function automatic void count_up(ref int counts [bit [31:0]], input bit [31:0] address);
    if (counts.exists(address))
      counts[address]++;
    else
      counts[address] = 1;
  endfunction

  function automatic void count_down(ref int counts [bit [31:0]], input bit [31:0] address);
    counts[address]--;
    if (counts[address] == 0)
      counts.delete(address);
  endfunction

  // A write lands once both its address and its data are in.
  function automatic void perform_writes();
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      address_entry_t a = aw_queue.pop_front();
      data_entry_t d = w_queue.pop_front();
      response_entry_t b;
      longint last = a.cycle > d.cycle ? a.cycle : d.cycle;
      b.address = a.address;
      b.error = write_error.exists(a.address);
      b.data = d.data;
      b.due = last + write_latency + (write_jitter > 0 ? $urandom % (write_jitter + 1) : 0);
      if (!b.error)
        memory[a.address] = d.data;
      b_queue.push_back(b);
      if (log_writes) begin
        write_record_t record;
        record.address = a.address;
        record.data = d.data;
        record.aw_cycle = a.cycle;
        record.w_cycle = d.cycle;
        write_log.push_back(record);
      end
    end
  endfunction

  function automatic void clear_all();
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    reads.delete();
    reads_outstanding.delete();
    copy_reads_at.delete();
    writes_outstanding.delete();
    write_log.delete();
    aw_count = 0;
    w_count = 0;
  endfunction

  always @(posedge clk) begin
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit r_fire;
    bit b_fire;

    aw_fire = awvalid && awready;
    w_fire = wvalid && wready;
    ar_fire = arvalid && arready;
    r_fire = rvalid && rready;
    b_fire = bvalid && bready;

    if (!rst_n) begin
      clear_all();
      bvalid <= 0;
      rvalid <= 0;
      awready <= 0;
      wready <= 0;
      arready <= 0;
    end else begin

      // write ordering at the port
      if (wvalid && aw_count + awvalid <= w_count)
        report("WVALID for a line whose AW has not been issued");
      if (aw_fire && !w_fire && w_count == aw_count && wready)
        report($sformatf("AW to %h issued without its W although WREADY was high", awaddr));

      // a read and a write never overlap on one line
      if (ar_fire && (writes_outstanding.exists(araddr) || (aw_fire && awaddr == araddr))) begin
        overlap_count++;
        report($sformatf("%s read (ARID %h) of line %h issued while a write to it is outstanding",
                         arid[6] ? "copier" : "host", arid, araddr));
      end
      if (aw_fire && reads_outstanding.exists(awaddr)) begin
        overlap_count++;
        report($sformatf("write to line %h issued while a %s read of it is outstanding", awaddr,
                         copy_reads_at.exists(awaddr) ? "copier" : "host"));
      end

      // retire responses
      if (b_fire) begin
        automatic response_entry_t b = b_queue.pop_front();
        b_count++;
        count_down(writes_outstanding, b.address);
        if (!b.error)
          acknowledged[b.address] = b.data;
        write_return_cycle[b.address] = cycle;
        if (b.error)
          write_error_cycle[b.address] = cycle;
        if (b.error && model != null)
          model.write_error_seen(TIER, b.address, b.data);
      end
      if (r_fire) begin
        r_count++;
        count_down(reads_outstanding, r_current.address);
        if (rid[6])
          count_down(copy_reads_at, r_current.address);
        if (rresp != RESP_OKAY && rid[6] && model != null)
          model.copy_read_error_seen(TIER, r_current.address);
        if (!rid[6])
          host_return_cycle[r_current.address] = cycle;
        if (rid[6]) begin
          copy_returns[r_current.address[31:6]] = copy_returns.exists(r_current.address[31:6]) ?
                                                  copy_returns[r_current.address[31:6]] + 1 : 1;
          copy_return_cycle[r_current.address] = cycle;
          if (round_trip_tracking) begin
            if (round_trip_count == 0 || cycle - r_current.issue_cycle < round_trip_min)
              round_trip_min = cycle - r_current.issue_cycle;
            if (round_trip_count == 0 || cycle - r_current.issue_cycle > round_trip_max)
              round_trip_max = cycle - r_current.issue_cycle;
            round_trip_count++;
          end
        end
      end

      // new requests
      if (aw_fire) begin
        address_entry_t a;
        a.address = awaddr;
        a.cycle = cycle;
        aw_queue.push_back(a);
        aw_count++;
        count_up(writes_outstanding, awaddr);
      end
      if (w_fire) begin
        data_entry_t d;
        d.data = wdata;
        d.cycle = cycle;
        w_queue.push_back(d);
        w_count++;
      end
      perform_writes();
      if (ar_fire) begin
        read_entry_t r;
        r.id = arid;
        r.address = araddr;
        r.issue_cycle = cycle;
        r.placed = 0;
        r.stale = writes_outstanding.exists(araddr);
        r.stale_data = acknowledged.exists(araddr) ? acknowledged[araddr] : initial_line(TIER, araddr);
        if (slow_read.exists(araddr))
          r.due = cycle + slow_read[araddr];
        else
          r.due = cycle + read_latency + (read_jitter > 0 ? $urandom % (read_jitter + 1) : 0);
        reads.push_back(r);
        ar_count++;
        if (arid[6]) begin
          count_up(copy_reads_at, araddr);
          copy_ar_count++;
          copy_read_cycle[araddr] = cycle;
        end
        count_up(reads_outstanding, araddr);
      end

      // B in write order
      if (!bvalid || b_fire) begin
        if (b_queue.size() > 0 && b_queue[0].due <= cycle + 1 && !chance(b_stall_percent)) begin
          bvalid <= 1;
          bresp <= b_queue[0].error ? RESP_SLVERR : RESP_OKAY;
        end else begin
          bvalid <= 0;
        end
      end

      // R: due reads, in order per ID, any order across IDs
      if (!rvalid || r_fire) begin
        automatic int pick = -1;
        automatic int eligible = 0;
        if (!chance(r_stall_percent)) begin
          automatic bit [127:0] seen = '0;
          foreach (reads[i]) begin
            if (!seen[reads[i].id] && reads[i].due <= cycle + 1) begin
              eligible++;
              if (pick < 0 || (read_reorder && ($urandom % eligible) == 0))
                pick = i;
            end
            seen[reads[i].id] = 1;
          end
          seen = '0;
          foreach (reads[i]) begin
            if (!seen[reads[i].id] && reads[i].due <= cycle + 1 && reads[i].placed)
              pick = i;
            seen[reads[i].id] = 1;
          end
        end
        if (pick >= 0) begin
          bit error;
          r_current = reads[pick];
          reads.delete(pick);
          error = read_error.exists(r_current.address) ||
                  (r_current.id[6] && copy_read_error.exists(r_current.address));
          rvalid <= 1;
          rid <= r_current.id;
          rresp <= error ? RESP_SLVERR : RESP_OKAY;
          rdata <= error ? {16{$urandom}} : r_current.stale ? r_current.stale_data : read_memory(r_current.address);
        end else begin
          rvalid <= 0;
        end
      end

      awready <= !hold_writes && chance(aw_ready_percent);
      wready <= !hold_writes && chance(w_ready_percent);
      arready <= chance(ar_ready_percent);
    end
    cycle <= cycle + 1;
  end

  // a master's valid holds its payload until the handshake
  logic        aw_pending;
  logic [37:6] aw_last;
  logic        w_pending;
  logic [511:0] w_last;
  logic        ar_pending;
  logic [37:6] ar_last;
  logic [6:0]  ar_id_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_pending <= 0;
      w_pending <= 0;
      ar_pending <= 0;
    end else begin
      if (aw_pending && (!awvalid || awaddr != aw_last))
        report("AWVALID dropped or AWADDR changed before the handshake");
      if (w_pending && (!wvalid || wdata != w_last))
        report("WVALID dropped or WDATA changed before the handshake");
      if (ar_pending && (!arvalid || araddr != ar_last || arid != ar_id_last))
        report("ARVALID dropped or AR payload changed before the handshake");
      aw_pending <= awvalid && !awready;
      aw_last <= awaddr;
      w_pending <= wvalid && !wready;
      w_last <= wdata;
      ar_pending <= arvalid && !arready;
      ar_last <= araddr;
      ar_id_last <= arid;
    end
  end

endmodule
