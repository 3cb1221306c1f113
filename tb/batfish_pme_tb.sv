// Self-checking top-level testbench of Batfish-PME
`timescale 1ns / 1ps

module batfish_pme_tb;

  import batfish_pme_model::*;

  // clocks and resets

  real    period_ns = 1.176;
  logic   clk = 0;
  logic   reg_clk = 0;
  logic   rst_n = 0;
  logic   reg_rst_n = 0;
  longint cycle = 0;

  // Both clocks change in one step so that every reg_clk rising edge is a
  // clk rising edge, with no delta cycle between the two domains.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      reg_clk = !reg_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // The tests act between clock edges and only set these targets, so that
  // the resets change right after an edge of their own clock.
  logic rst_n_next = 0;
  logic reg_rst_n_next = 0;

  always @(posedge clk)
    rst_n <= rst_n_next;

  always @(posedge reg_clk)
    reg_rst_n <= reg_rst_n_next;

  // ports

  logic          host_req_valid;
  logic          host_req_ready;
  logic [3:0]    host_req_opcode;
  logic [15:0]   host_req_tag;
  logic [31:0]   host_req_addr;
  logic          host_rwd_valid;
  logic          host_rwd_ready;
  logic [2:0]    host_rwd_opcode;
  logic [15:0]   host_rwd_tag;
  logic [31:0]   host_rwd_addr;
  logic [511:0]  host_rwd_data;
  logic          host_ndr_valid;
  logic          host_ndr_ready;
  logic [15:0]   host_ndr_tag;
  logic          host_drs_valid;
  logic          host_drs_ready;
  logic [15:0]   host_drs_tag;
  logic          host_drs_poison;
  logic [511:0]  host_drs_data;

  logic          near_awvalid;
  logic          near_awready;
  logic [37:6]   near_awaddr;
  logic          near_wvalid;
  logic          near_wready;
  logic [511:0]  near_wdata;
  logic          near_bvalid;
  logic          near_bready;
  logic [1:0]    near_bresp;
  logic          near_arvalid;
  logic          near_arready;
  logic [6:0]    near_arid;
  logic [37:6]   near_araddr;
  logic          near_rvalid;
  logic          near_rready;
  logic [6:0]    near_rid;
  logic [511:0]  near_rdata;
  logic [1:0]    near_rresp;

  logic          far_awvalid;
  logic          far_awready;
  logic [37:6]   far_awaddr;
  logic          far_wvalid;
  logic          far_wready;
  logic [511:0]  far_wdata;
  logic          far_bvalid;
  logic          far_bready;
  logic [1:0]    far_bresp;
  logic          far_arvalid;
  logic          far_arready;
  logic [6:0]    far_arid;
  logic [37:6]   far_araddr;
  logic          far_rvalid;
  logic          far_rready;
  logic [6:0]    far_rid;
  logic [511:0]  far_rdata;
  logic [1:0]    far_rresp;

  logic          ctl_awvalid;
  logic          ctl_awready;
  logic [11:2]   ctl_awaddr;
  logic          ctl_wvalid;
  logic          ctl_wready;
  logic [31:0]   ctl_wdata;
  logic [3:0]    ctl_wstrb;
  logic          ctl_bvalid;
  logic          ctl_bready;
  logic [1:0]    ctl_bresp;
  logic          ctl_arvalid;
  logic          ctl_arready;
  logic [11:2]   ctl_araddr;
  logic          ctl_rvalid;
  logic          ctl_rready;
  logic [31:0]   ctl_rdata;
  logic [1:0]    ctl_rresp;
  logic          ctl_irq;

  logic [15:0]   scan_out;

  batfish_pme dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_opcode (host_req_opcode),
    .host_req_tag    (host_req_tag),
    .host_req_addr   (host_req_addr),
    .host_rwd_valid  (host_rwd_valid),
    .host_rwd_ready  (host_rwd_ready),
    .host_rwd_opcode (host_rwd_opcode),
    .host_rwd_tag    (host_rwd_tag),
    .host_rwd_addr   (host_rwd_addr),
    .host_rwd_data   (host_rwd_data),
    .host_ndr_valid  (host_ndr_valid),
    .host_ndr_ready  (host_ndr_ready),
    .host_ndr_tag    (host_ndr_tag),
    .host_drs_valid  (host_drs_valid),
    .host_drs_ready  (host_drs_ready),
    .host_drs_tag    (host_drs_tag),
    .host_drs_poison (host_drs_poison),
    .host_drs_data   (host_drs_data),
    .near_awvalid    (near_awvalid),
    .near_awready    (near_awready),
    .near_awaddr     (near_awaddr),
    .near_wvalid     (near_wvalid),
    .near_wready     (near_wready),
    .near_wdata      (near_wdata),
    .near_bvalid     (near_bvalid),
    .near_bready     (near_bready),
    .near_bresp      (near_bresp),
    .near_arvalid    (near_arvalid),
    .near_arready    (near_arready),
    .near_arid       (near_arid),
    .near_araddr     (near_araddr),
    .near_rvalid     (near_rvalid),
    .near_rready     (near_rready),
    .near_rid        (near_rid),
    .near_rdata      (near_rdata),
    .near_rresp      (near_rresp),
    .far_awvalid     (far_awvalid),
    .far_awready     (far_awready),
    .far_awaddr      (far_awaddr),
    .far_wvalid      (far_wvalid),
    .far_wready      (far_wready),
    .far_wdata       (far_wdata),
    .far_bvalid      (far_bvalid),
    .far_bready      (far_bready),
    .far_bresp       (far_bresp),
    .far_arvalid     (far_arvalid),
    .far_arready     (far_arready),
    .far_arid        (far_arid),
    .far_araddr      (far_araddr),
    .far_rvalid      (far_rvalid),
    .far_rready      (far_rready),
    .far_rid         (far_rid),
    .far_rdata       (far_rdata),
    .far_rresp       (far_rresp),
    .ctl_awvalid     (ctl_awvalid),
    .ctl_awready     (ctl_awready),
    .ctl_awaddr      (ctl_awaddr),
    .ctl_wvalid      (ctl_wvalid),
    .ctl_wready      (ctl_wready),
    .ctl_wdata       (ctl_wdata),
    .ctl_wstrb       (ctl_wstrb),
    .ctl_bvalid      (ctl_bvalid),
    .ctl_bready      (ctl_bready),
    .ctl_bresp       (ctl_bresp),
    .ctl_arvalid     (ctl_arvalid),
    .ctl_arready     (ctl_arready),
    .ctl_araddr      (ctl_araddr),
    .ctl_rvalid      (ctl_rvalid),
    .ctl_rready      (ctl_rready),
    .ctl_rdata       (ctl_rdata),
    .ctl_rresp       (ctl_rresp),
    .ctl_irq         (ctl_irq),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // bench components

  batfish_pme_host_driver host (
    .clk        (clk),
    .req_valid  (host_req_valid),
    .req_ready  (host_req_ready),
    .req_opcode (host_req_opcode),
    .req_tag    (host_req_tag),
    .req_addr   (host_req_addr),
    .rwd_valid  (host_rwd_valid),
    .rwd_ready  (host_rwd_ready),
    .rwd_opcode (host_rwd_opcode),
    .rwd_tag    (host_rwd_tag),
    .rwd_addr   (host_rwd_addr),
    .rwd_data   (host_rwd_data),
    .ndr_ready  (host_ndr_ready),
    .drs_ready  (host_drs_ready)
  );

  batfish_pme_tier_memory #(.TIER(1'b0)) near_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (near_awvalid),
    .awready (near_awready),
    .awaddr  (near_awaddr),
    .wvalid  (near_wvalid),
    .wready  (near_wready),
    .wdata   (near_wdata),
    .bvalid  (near_bvalid),
    .bready  (near_bready),
    .bresp   (near_bresp),
    .arvalid (near_arvalid),
    .arready (near_arready),
    .arid    (near_arid),
    .araddr  (near_araddr),
    .rvalid  (near_rvalid),
    .rready  (near_rready),
    .rid     (near_rid),
    .rdata   (near_rdata),
    .rresp   (near_rresp)
  );

  batfish_pme_tier_memory #(.TIER(1'b1)) far_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (far_awvalid),
    .awready (far_awready),
    .awaddr  (far_awaddr),
    .wvalid  (far_wvalid),
    .wready  (far_wready),
    .wdata   (far_wdata),
    .bvalid  (far_bvalid),
    .bready  (far_bready),
    .bresp   (far_bresp),
    .arvalid (far_arvalid),
    .arready (far_arready),
    .arid    (far_arid),
    .araddr  (far_araddr),
    .rvalid  (far_rvalid),
    .rready  (far_rready),
    .rid     (far_rid),
    .rdata   (far_rdata),
    .rresp   (far_rresp)
  );

  batfish_pme_control_driver control (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .awvalid (ctl_awvalid),
    .awready (ctl_awready),
    .awaddr  (ctl_awaddr),
    .wvalid  (ctl_wvalid),
    .wready  (ctl_wready),
    .wdata   (ctl_wdata),
    .wstrb   (ctl_wstrb),
    .bvalid  (ctl_bvalid),
    .bready  (ctl_bready),
    .bresp   (ctl_bresp),
    .arvalid (ctl_arvalid),
    .arready (ctl_arready),
    .araddr  (ctl_araddr),
    .rvalid  (ctl_rvalid),
    .rready  (ctl_rready),
    .rdata   (ctl_rdata),
    .rresp   (ctl_rresp)
  );

  batfish_pme_checks checks (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .host_req_ready  (host_req_ready),
    .host_rwd_ready  (host_rwd_ready),
    .host_ndr_valid  (host_ndr_valid),
    .host_ndr_ready  (host_ndr_ready),
    .host_ndr_tag    (host_ndr_tag),
    .host_drs_valid  (host_drs_valid),
    .host_drs_ready  (host_drs_ready),
    .host_drs_tag    (host_drs_tag),
    .host_drs_poison (host_drs_poison),
    .host_drs_data   (host_drs_data),
    .near_awvalid    (near_awvalid),
    .near_wvalid     (near_wvalid),
    .near_bready     (near_bready),
    .near_arvalid    (near_arvalid),
    .near_rready     (near_rready),
    .far_awvalid     (far_awvalid),
    .far_wvalid      (far_wvalid),
    .far_bready      (far_bready),
    .far_arvalid     (far_arvalid),
    .far_rready      (far_rready),
    .ctl_awready     (ctl_awready),
    .ctl_wready      (ctl_wready),
    .ctl_bvalid      (ctl_bvalid),
    .ctl_bready      (ctl_bready),
    .ctl_bresp       (ctl_bresp),
    .ctl_arready     (ctl_arready),
    .ctl_rvalid      (ctl_rvalid),
    .ctl_rready      (ctl_rready),
    .ctl_rdata       (ctl_rdata),
    .ctl_rresp       (ctl_rresp),
    .ctl_irq         (ctl_irq)
  );

  // failures

  int    bench_errors = 0;
  bit    trace = 0;
  string test_name = "workload";

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("ERROR: %0t cycle %0d %s", $time, cycle, text);
  endfunction

  function automatic int total_errors();
    return bench_errors + near_memory.error_count + far_memory.error_count + control.error_count +
           checks.error_count;
  endfunction

  task automatic finish_run(bit completed);
    if (!completed)
      fail("run did not complete");
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d cycles, %0d problems", test_name, cycle, total_errors());
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // model and scoreboard

  engine_model model;

  initial begin
    model = new();
    near_memory.model = model;
    far_memory.model = model;
  end

  bit     tag_queued [int];
  bit [15:0] next_tag = 0;
  longint write_accept_cycle [bit [31:0]];
  longint read_accept_cycle [bit [15:0]];
  longint last_accept_cycle = -1;
  longint responses_seen = 0;
  longint requests_accepted = 0;
  longint both_channels_accepted = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      string message;
      if (host_rwd_valid && host_rwd_ready) begin
        model.accept_rwd(host_rwd_opcode, host_rwd_tag, host_rwd_addr, host_rwd_data, cycle);
        tag_queued.delete(host_rwd_tag);
        write_accept_cycle[host_rwd_addr] = cycle;
        last_accept_cycle = cycle;
        requests_accepted++;
        latency_accept(host_rwd_opcode, host_rwd_addr, host_rwd_data);
      end
      if (host_req_valid && host_req_ready) begin
        model.accept_req(host_req_opcode, host_req_tag, host_req_addr, cycle);
        tag_queued.delete(host_req_tag);
        read_accept_cycle[host_req_tag] = cycle;
        last_accept_cycle = cycle;
        requests_accepted++;
        if (host_rwd_valid && host_rwd_ready)
          both_channels_accepted++;
      end
      if (host_ndr_valid && host_ndr_ready) begin
        message = model.check_ndr(host_ndr_tag);
        if (message != "")
          fail(message);
        responses_seen++;
      end
      if (host_drs_valid && host_drs_ready) begin
        message = model.check_drs(host_drs_tag, host_drs_poison, host_drs_data);
        if (message != "")
          fail(message);
        responses_seen++;
      end
    end
  end

  // host requests

  int serial = 0;

  function automatic line_t new_data();
    line_t data;
    for (int i = 0; i < 16; i++)
      data[i*32 +: 32] = $urandom;
    serial++;
    data[31:0] = serial;
    return data;
  endfunction

  function automatic bit [15:0] new_tag();
    do
      next_tag++;
    while (model.expected.exists(int'(next_tag)) || tag_queued.exists(int'(next_tag)));
    tag_queued[next_tag] = 1;
    return next_tag;
  endfunction

  function automatic bit [31:0] line_address(bit [25:0] page, int line);
    return {page, line[5:0]};
  endfunction

  function automatic void host_write(bit [31:0] address, line_t data, longint not_before = 0);
    host.push_rwd(RWD_MEM_WR, new_tag(), address, data, not_before);
  endfunction

  function automatic void host_read(bit [31:0] address, longint not_before = 0, bit [3:0] opcode = REQ_MEM_RD);
    host.push_req(opcode, new_tag(), address, not_before);
  endfunction

  function automatic void step(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_responses(int limit = 20000);
    int waited = 0;
    while (!host.empty() || model.outstanding() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d host requests still without a response, %0d not accepted", model.outstanding(),
                       host.req_queue.size() + host.rwd_queue.size()));
        foreach (model.expected[tag]) begin
          fail($sformatf("  tag %h address %h accepted in cycle %0d", tag, model.expected[tag].address,
                         model.expected[tag].accept_cycle));
          break;
        end
        return;
      end
    end
  endtask

  task automatic wait_tiers_idle(int quiet = 64, int limit = 20000);
    int still = 0;
    int waited = 0;
    while (still < quiet) begin
      @(negedge clk);
      waited++;
      if (near_memory.idle() && far_memory.idle() && !near_awvalid && !far_awvalid && !near_arvalid && !far_arvalid &&
          !near_wvalid && !far_wvalid)
        still++;
      else
        still = 0;
      if (waited > limit) begin
        fail($sformatf("tier ports never went idle: near %s, far %s", near_memory.describe(), far_memory.describe()));
        return;
      end
    end
  endtask

  // write latency, from the RwD handshake to the last AW and W handshake on
  // every tier that the write needs

  typedef struct {
    longint     accept;
    bit [1:0]   needed;
    bit [1:0]   seen;
    bit [31:0]  address [2];
    line_t      data;
    longint     last;
  } latency_entry_t;

  bit             latency_tracking = 0;
  latency_entry_t latency_pending [$];
  int             latency_max = -1;
  int             latency_samples = 0;

  function automatic void latency_accept(bit [2:0] opcode, bit [31:0] address, line_t data);
    translation_t t;
    latency_entry_t e;
    if (!latency_tracking || opcode != RWD_MEM_WR)
      return;
    t = model.lookup(address);
    if (!t.hit)
      return;
    e.accept = cycle;
    e.needed = '0;
    e.seen = '0;
    e.data = data;
    e.last = cycle;
    e.needed[t.tier] = 1;
    e.address[t.tier] = {t.frame, address[5:0]};
    if (t.migrating) begin
      bit dest_tier = model.slot_dest_tier[t.slot];
      e.needed[dest_tier] = 1;
      e.address[dest_tier] = {model.slot_dest_frame[t.slot], address[5:0]};
    end
    latency_pending.push_back(e);
  endfunction

  always @(posedge clk) begin
    if (latency_tracking) begin
      for (int tier = 0; tier < 2; tier++) begin
        while ((tier == 0 ? near_memory.write_log.size() : far_memory.write_log.size()) > 0) begin
          bit [31:0] address;
          line_t data;
          longint done_cycle;
          automatic bit matched = 0;
          if (tier == 0) begin
            address = near_memory.write_log[0].address;
            data = near_memory.write_log[0].data;
            done_cycle = near_memory.write_log[0].aw_cycle > near_memory.write_log[0].w_cycle ?
                         near_memory.write_log[0].aw_cycle : near_memory.write_log[0].w_cycle;
            void'(near_memory.write_log.pop_front());
          end else begin
            address = far_memory.write_log[0].address;
            data = far_memory.write_log[0].data;
            done_cycle = far_memory.write_log[0].aw_cycle > far_memory.write_log[0].w_cycle ?
                         far_memory.write_log[0].aw_cycle : far_memory.write_log[0].w_cycle;
            void'(far_memory.write_log.pop_front());
          end
          foreach (latency_pending[i]) begin
            if (latency_pending[i].needed[tier] && !latency_pending[i].seen[tier] &&
                latency_pending[i].address[tier] == address && latency_pending[i].data == data) begin
              latency_pending[i].seen[tier] = 1;
              if (done_cycle > latency_pending[i].last)
                latency_pending[i].last = done_cycle;
              if (latency_pending[i].seen == latency_pending[i].needed) begin
                automatic int latency = int'(latency_pending[i].last - latency_pending[i].accept);
                latency_samples++;
                if (latency > latency_max)
                  latency_max = latency;
                latency_pending.delete(i);
              end
              matched = 1;
              break;
            end
          end
          if (!matched)
            fail($sformatf("%s tier write to %h that no host write asked for", tier ? "far" : "near", address));
        end
      end
    end
  end

  // tier write counts, for the copy rate

  longint tier_writes [2] = '{0, 0};

  always @(posedge clk) begin
    if (near_awvalid && near_awready)
      tier_writes[0] <= tier_writes[0] + 1;
    if (far_awvalid && far_awready)
      tier_writes[1] <= tier_writes[1] + 1;
  end

  // tier settings

  function automatic void tiers_ready(int latency);
    near_memory.read_latency = latency;
    far_memory.read_latency = latency;
    near_memory.read_jitter = 0;
    far_memory.read_jitter = 0;
    near_memory.read_reorder = 0;
    far_memory.read_reorder = 0;
    near_memory.write_latency = 6;
    far_memory.write_latency = 6;
    near_memory.write_jitter = 0;
    far_memory.write_jitter = 0;
    near_memory.aw_ready_percent = 100;
    far_memory.aw_ready_percent = 100;
    near_memory.w_ready_percent = 100;
    far_memory.w_ready_percent = 100;
    near_memory.ar_ready_percent = 100;
    far_memory.ar_ready_percent = 100;
    near_memory.r_stall_percent = 0;
    far_memory.r_stall_percent = 0;
    near_memory.b_stall_percent = 0;
    far_memory.b_stall_percent = 0;
    host.ndr_ready_percent = 100;
    host.drs_ready_percent = 100;
  endfunction

  function automatic void tiers_random(int ready_percent, int stall_percent, int latency, int jitter);
    near_memory.read_latency = latency;
    far_memory.read_latency = latency + 8;
    near_memory.read_jitter = jitter;
    far_memory.read_jitter = jitter;
    near_memory.read_reorder = 1;
    far_memory.read_reorder = 1;
    near_memory.write_latency = 4;
    far_memory.write_latency = 10;
    near_memory.write_jitter = jitter / 2;
    far_memory.write_jitter = jitter / 2;
    near_memory.aw_ready_percent = ready_percent;
    far_memory.aw_ready_percent = ready_percent;
    near_memory.w_ready_percent = ready_percent;
    far_memory.w_ready_percent = ready_percent;
    near_memory.ar_ready_percent = ready_percent;
    far_memory.ar_ready_percent = ready_percent;
    near_memory.r_stall_percent = stall_percent;
    far_memory.r_stall_percent = stall_percent;
    near_memory.b_stall_percent = stall_percent;
    far_memory.b_stall_percent = stall_percent;
    host.ndr_ready_percent = ready_percent;
    host.drs_ready_percent = ready_percent;
  endfunction

  function automatic void set_hold_writes(bit tier, bit hold);
    if (tier)
      far_memory.hold_writes = hold;
    else
      near_memory.hold_writes = hold;
  endfunction

  function automatic void set_b_stall(bit tier, int percent);
    if (tier)
      far_memory.b_stall_percent = percent;
    else
      near_memory.b_stall_percent = percent;
  endfunction

  function automatic void set_slow_read(bit tier, bit [31:0] address, int latency);
    if (tier)
      far_memory.slow_read[address] = latency;
    else
      near_memory.slow_read[address] = latency;
  endfunction

  function automatic void inject_read_error(bit tier, bit [31:0] address, bit on);
    if (on) begin
      model.read_error_address[image_key(tier, address)] = 1;
      if (tier)
        far_memory.read_error[address] = 1;
      else
        near_memory.read_error[address] = 1;
    end else begin
      model.read_error_address.delete(image_key(tier, address));
      if (tier)
        far_memory.read_error.delete(address);
      else
        near_memory.read_error.delete(address);
    end
  endfunction

  function automatic void inject_copy_read_error(bit tier, bit [31:0] address);
    if (tier)
      far_memory.copy_read_error[address] = 1;
    else
      near_memory.copy_read_error[address] = 1;
  endfunction

  function automatic void inject_write_error(bit tier, bit [31:0] address, bit on);
    if (on) begin
      if (tier)
        far_memory.write_error[address] = 1;
      else
        near_memory.write_error[address] = 1;
    end else begin
      if (tier)
        far_memory.write_error.delete(address);
      else
        near_memory.write_error.delete(address);
    end
  endfunction

  function automatic line_t tier_line(bit tier, bit [31:0] address);
    return tier ? far_memory.read_memory(address) : near_memory.read_memory(address);
  endfunction

  function automatic longint copy_read_cycle(bit tier, bit [31:0] address);
    if (tier)
      return far_memory.copy_read_cycle.exists(address) ? far_memory.copy_read_cycle[address] : -1;
    return near_memory.copy_read_cycle.exists(address) ? near_memory.copy_read_cycle[address] : -1;
  endfunction

  function automatic int copy_reads_outstanding(bit tier, bit [25:0] frame);
    return tier ? far_memory.outstanding_copy_reads(frame) : near_memory.outstanding_copy_reads(frame);
  endfunction

  function automatic bit copy_read_out(bit tier, bit [31:0] address);
    return tier ? far_memory.copy_reads_at.exists(address) : near_memory.copy_reads_at.exists(address);
  endfunction

  function automatic void set_read_due(bit tier, bit [31:0] address, longint due);
    if (tier)
      far_memory.set_read_due(address, due);
    else
      near_memory.set_read_due(address, due);
  endfunction

  function automatic longint copy_return_cycle(bit tier, bit [31:0] address);
    if (tier)
      return far_memory.copy_return_cycle.exists(address) ? far_memory.copy_return_cycle[address] : -1;
    return near_memory.copy_return_cycle.exists(address) ? near_memory.copy_return_cycle[address] : -1;
  endfunction

  function automatic longint write_error_cycle(bit tier, bit [31:0] address);
    if (tier)
      return far_memory.write_error_cycle.exists(address) ? far_memory.write_error_cycle[address] : -1;
    return near_memory.write_error_cycle.exists(address) ? near_memory.write_error_cycle[address] : -1;
  endfunction

  function automatic longint write_return_cycle(bit tier, bit [31:0] address);
    if (tier)
      return far_memory.write_return_cycle.exists(address) ? far_memory.write_return_cycle[address] : -1;
    return near_memory.write_return_cycle.exists(address) ? near_memory.write_return_cycle[address] : -1;
  endfunction

  function automatic longint host_return_cycle(bit tier, bit [31:0] address);
    if (tier)
      return far_memory.host_return_cycle.exists(address) ? far_memory.host_return_cycle[address] : -1;
    return near_memory.host_return_cycle.exists(address) ? near_memory.host_return_cycle[address] : -1;
  endfunction

  function automatic longint host_reads(bit tier);
    return tier ? far_memory.ar_count - far_memory.copy_ar_count : near_memory.ar_count - near_memory.copy_ar_count;
  endfunction

  function automatic void set_ar_ready(bit tier, int percent);
    if (tier)
      far_memory.ar_ready_percent = percent;
    else
      near_memory.ar_ready_percent = percent;
  endfunction

  // Every tier line must hold what the model says, apart from lines that a
  // failed or cancelled migration left undefined.
  function automatic void compare_memories();
    int mismatches = 0;
    int compared = 0;
    bit [32:0] keys [$];
    foreach (near_memory.memory[a])
      keys.push_back({1'b0, a});
    foreach (far_memory.memory[a])
      keys.push_back({1'b1, a});
    foreach (model.image[k])
      keys.push_back(k);
    foreach (keys[i]) begin
      bit tier = keys[i][32];
      bit [31:0] address = keys[i][31:0];
      if (model.unknown.exists(keys[i]))
        continue;
      compared++;
      if (tier_line(tier, address) != model.read_image(tier, address)) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s tier line %h holds %h, expected %h", tier ? "far" : "near", address,
                         tier_line(tier, address)[63:0], model.read_image(tier, address)[63:0]));
      end
    end
    if (mismatches > 0)
      fail($sformatf("%0d of %0d tier lines differ from the model", mismatches, compared));
    else
      $display("%0d tier lines match the model", compared);
  endfunction

  // After a core reset the tiers hold the truth, since queued writes were
  // discarded on both sides.
  function automatic void resync_image();
    model.image.delete();
    model.unknown.delete();
    foreach (near_memory.memory[a])
      model.image[{1'b0, a}] = near_memory.memory[a];
    foreach (far_memory.memory[a])
      model.image[{1'b1, a}] = far_memory.memory[a];
  endfunction

  // firmware: registers

  parameter int COPY_OUTSTANDING = 16;
  localparam int COPY_QUEUE_PAGES = 16;

  bit [31:0] shadow_index = 0;
  bit [31:0] shadow_tag = 0;
  bit [31:0] shadow_frame = 0;
  bit [31:0] shadow_dest = 0;
  bit        random_write_order = 0;
  longint    last_command_cycle = 0;

  task automatic ctl_write(input bit [11:0] offset, input bit [31:0] data, input bit [3:0] strobe, input int order,
                           output bit [1:0] response);
    bit [31:0] unused;
    control.transfer(1, offset, data, strobe, order, 0, 0, unused, response);
  endtask

  task automatic ctl_read(input bit [11:0] offset, output bit [31:0] data, output bit [1:0] response,
                          input longint not_before = 0, input int take_edge = 0);
    control.transfer(0, offset, 0, 0, 0, not_before, take_edge, data, response);
  endtask

  task automatic do_reg_write(bit [11:0] offset, bit [31:0] data, bit [1:0] expected = RESP_OKAY,
                           bit [3:0] strobe = 4'hF);
    bit [1:0] response;
    ctl_write(offset, data, strobe, random_write_order ? int'($urandom % 3) : 0, response);
    if (response !== expected)
      fail($sformatf("write of %h to register %h answered %b, expected %b", data, offset, response, expected));
  endtask

  task automatic do_reg_read(bit [11:0] offset, output bit [31:0] data, input bit [1:0] expected = RESP_OKAY);
    bit [1:0] response;
    ctl_read(offset, data, response);
    if (response !== expected)
      fail($sformatf("read of register %h answered %b, expected %b", offset, response, expected));
  endtask

  task automatic do_reg_expect(bit [11:0] offset, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    do_reg_read(offset, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", offset, data, expected, mask));
  endtask

  task automatic do_fw_wait_idle(output bit [31:0] status, input int limit = 30000);
    longint start = cycle;
    do begin
      do_reg_read(REG_STATUS, status);
      if (cycle - start > limit) begin
        fail("STATUS.BUSY never cleared");
        return;
      end
    end while (status[STATUS_BUSY]);
  endtask

  function automatic bit [31:0] location(bit tier, bit [25:0] frame);
    return {tier, 5'b0, frame};
  endfunction

  // Slots whose DONE bit the firmware has read. The pages that the copier
  // still holds are among the active slots without it.
  bit slot_done_seen [128] = '{default: 0};

  function automatic int pages_not_done();
    int count = 0;
    for (int s = 0; s < 128; s++)
      count += model.slot_active[s] && !slot_done_seen[s];
    return count;
  endfunction

  task automatic do_fw_command(input bit [2:0] op, input bit [7:0] set, input int way, input int slot,
                            input bit [17:0] tag, input bit [31:0] frame_value, input bit [31:0] dest_value,
                            output bit refused, input bit wait_complete = 1);
    bit [31:0] index = {9'b0, slot[6:0], 7'b0, way[0], set};
    bit [31:0] status;
    bit [31:0] error_word;
    bit [1:0] response;
    bit queue_open;
    bit queue_full = 0;
    fw_wait_idle(status);
    // With 16 pages possibly held, a START may be refused for the full
    // queue, so we learn the outcome from COMMAND_REFUSED.
    queue_open = op != CMD_START || pages_not_done() < COPY_QUEUE_PAGES;
    if (!queue_open && model.error_bits[ERROR_COMMAND_REFUSED]) begin
      reg_write(REG_ERROR, 32'h20);
      model.error_bits[ERROR_COMMAND_REFUSED] = 0;
    end
    if (index != shadow_index) begin
      reg_write(REG_CMD_INDEX, index);
      shadow_index = index;
    end
    if ({14'b0, tag} != shadow_tag) begin
      reg_write(REG_CMD_TAG, {14'b0, tag});
      shadow_tag = {14'b0, tag};
    end
    if (frame_value != shadow_frame) begin
      reg_write(REG_CMD_FRAME, frame_value);
      shadow_frame = frame_value;
    end
    if ((op == CMD_START || op == CMD_END) && dest_value != shadow_dest) begin
      reg_write(REG_CMD_DEST, dest_value);
      shadow_dest = dest_value;
    end
    ctl_write(REG_CMD_OP, {29'b0, op}, 4'hF, random_write_order ? int'($urandom % 3) : 0, response);
    last_command_cycle = control.response_cycle;
    if (response !== RESP_OKAY)
      fail($sformatf("CMD_OP %0d (index %h) answered %b while STATUS.BUSY was clear, expected OKAY", op, index,
                     response));
    if (!queue_open) begin
      fw_wait_idle(status);
      reg_read(REG_ERROR, error_word);
      queue_full = error_word[ERROR_COMMAND_REFUSED];
      if (queue_full)
        $display("cycle %0d: START of slot %0d refused with %0d started pages not seen done", cycle, slot,
                 pages_not_done());
    end
    refused = model.apply_command(op, index, {14'b0, tag}, frame_value, shadow_dest, queue_full);
    if (trace)
      $display("cycle %0d: command %0d set %h way %0d slot %0d tag %h frame %h dest %h, response %b in cycle %0d%s",
               cycle, op, set, way, slot, tag, frame_value, shadow_dest, response, last_command_cycle,
               refused ? ", refused" : "");
    if (!refused && (op == CMD_START || op == CMD_END))
      slot_done_seen[slot] = 0;
    if (wait_complete)
      fw_wait_idle(status);
  endtask

  // firmware: pages, frames and slots

  typedef struct {
    bit        tier;
    bit [25:0] frame;
    bit        migrating;
    int        slot;
  } page_info_t;

  page_info_t pages [bit [25:0]];
  bit [25:0]  page_list [$];
  bit         frame_taken [bit [26:0]];
  bit         slot_used [128] = '{default: 0};
  longint     slot_start_cycle [128] = '{default: 0};
  int         migrations_started = 0;
  int         migrations_done = 0;
  int         migrations_failed = 0;

  // frames anywhere in the 26-bit space, each used once
  function automatic bit [25:0] allocate_frame(bit tier);
    bit [25:0] frame;
    do
      frame = $urandom;
    while (frame_taken.exists({tier, frame}));
    frame_taken[{tier, frame}] = 1;
    return frame;
  endfunction

  function automatic bit [25:0] make_page(bit [17:0] tag, bit [7:0] set);
    return {tag, set};
  endfunction

  function automatic void add_page(bit [25:0] page, bit tier, bit listed = 1);
    add_page_at(page, tier, allocate_frame(tier), listed);
  endfunction

  function automatic void add_page_at(bit [25:0] page, bit tier, bit [25:0] frame, bit listed = 1);
    page_info_t p;
    frame_taken[{tier, frame}] = 1;
    p.tier = tier;
    p.frame = frame;
    p.migrating = 0;
    p.slot = -1;
    pages[page] = p;
    model.set_backing(page, p.tier, p.frame);
    if (listed)
      page_list.push_back(page);
  endfunction

  function automatic int free_slot();
    int first = $urandom % 128;
    for (int i = 0; i < 128; i++) begin
      int s = (first + i) % 128;
      if (!slot_used[s] && !model.slot_active[s])
        return s;
    end
    return -1;
  endfunction

  function automatic int active_migrations();
    int count = 0;
    for (int s = 0; s < 128; s++)
      count += slot_used[s];
    return count;
  endfunction

  function automatic bit set_has_migration(bit [7:0] set);
    return (model.way_valid[set][0] && model.way_migrating[set][0]) ||
           (model.way_valid[set][1] && model.way_migrating[set][1]);
  endfunction

  // the way for a page: its own, else an empty one, else one that is not migrating
  function automatic int choose_way(bit [25:0] page);
    bit [7:0] set = page[7:0];
    int way = model.find_way(page);
    if (way >= 0)
      return way;
    for (int w = 0; w < 2; w++)
      if (!model.way_valid[set][w])
        return w;
    way = $urandom % 2;
    if (!model.way_migrating[set][way])
      return way;
    if (!model.way_migrating[set][1 - way])
      return 1 - way;
    return -1;
  endfunction

  task automatic do_fw_refill(bit [25:0] page);
    bit refused;
    int way = choose_way(page);
    if (way < 0) begin
      fail($sformatf("no way free for page %h", page));
      return;
    end
    do_fw_command(CMD_REFILL, page[7:0], way, 0, page[25:8], location(pages[page].tier, pages[page].frame), 0, refused);
    if (refused)
      fail($sformatf("REFILL of page %h refused", page));
  endtask

  int stale_miss_count = 0;

  task automatic do_fw_handle_miss();
    bit [31:0] miss;
    bit [25:0] page;
    reg_read(REG_MISS, miss);
    if (!miss[31]) begin
      if (miss != 0)
        fail($sformatf("MISS reads %h, bits 25:0 must be zero while bit 31 is clear", miss));
      return;
    end
    if (miss[30:26] != 0)
      fail($sformatf("MISS reads %h, bits 30:26 must be zero", miss));
    page = miss[25:0];
    if (!pages.exists(page)) begin
      fail($sformatf("MISS shows page %h, which the host never used", page));
      return;
    end
    if (model.find_way(page) >= 0) begin
      stale_miss_count++;
      if (stale_miss_count > 40)
        fail($sformatf("MISS keeps showing page %h, which has a valid translation", page));
      return;
    end
    stale_miss_count = 0;
    do_fw_refill(page);
  endtask

  task automatic do_fw_start(input bit [25:0] page, input int slot, input bit [25:0] dest_frame,
                          output bit refused, input bit wait_complete = 1);
    int way = choose_way(page);
    bit dest_tier = !pages[page].tier;
    if (way < 0) begin
      fail($sformatf("no way free to start page %h", page));
      refused = 1;
      return;
    end
    do_fw_command(CMD_START, page[7:0], way, slot, page[25:8], location(pages[page].tier, pages[page].frame),
               location(dest_tier, dest_frame), refused, wait_complete);
    if (!refused) begin
      pages[page].migrating = 1;
      pages[page].slot = slot;
      slot_used[slot] = 1;
      slot_start_cycle[slot] = last_command_cycle;
      migrations_started++;
    end
  endtask

  task automatic do_fw_start_new(input bit [25:0] page, output int slot, input bit wait_complete = 1);
    bit refused;
    slot = free_slot();
    if (slot < 0) begin
      fail("no free slot");
      return;
    end
    do_fw_start(page, slot, allocate_frame(!pages[page].tier), refused, wait_complete);
    if (refused)
      fail($sformatf("START of page %h in slot %0d refused", page, slot));
  endtask

  task automatic do_fw_end(input int slot, input bit to_dest, input bit wait_complete = 1);
    bit refused;
    bit [25:0] page = model.slot_page[slot];
    int way = model.find_way(page);
    bit final_tier = to_dest ? model.slot_dest_tier[slot] : model.slot_source_tier[slot];
    bit [25:0] final_frame = to_dest ? model.slot_dest_frame[slot] : model.slot_source_frame[slot];
    if (way < 0) begin
      fail($sformatf("page %h of slot %0d has no way", page, slot));
      return;
    end
    do_fw_command(CMD_END, page[7:0], way, slot, page[25:8], location(final_tier, final_frame),
               location(model.slot_dest_tier[slot], model.slot_dest_frame[slot]), refused, wait_complete);
    if (refused) begin
      fail($sformatf("END of slot %0d refused", slot));
      return;
    end
    pages[page].tier = final_tier;
    pages[page].frame = final_frame;
    model.set_backing(page, final_tier, final_frame);
    pages[page].migrating = 0;
    pages[page].slot = -1;
    slot_used[slot] = 0;
  endtask

  // A done page's destination holds the copy or a later host write in every
  // line, unless it failed.
  function automatic void check_done_slot(int slot, bit failed);
    if (!model.slot_active[slot]) begin
      fail($sformatf("DONE set for slot %0d, which holds no migration", slot));
      return;
    end
    if (failed != model.slot_must_fail[slot])
      fail($sformatf("slot %0d done with FAILED %0d, expected %0d", slot, failed, model.slot_must_fail[slot]));
    if (failed)
      return;
    for (int line = 0; line < 64; line++) begin
      bit [31:0] address = {model.slot_dest_frame[slot], line[5:0]};
      line_t value = tier_line(model.slot_dest_tier[slot], address);
      if (model.image_unknown(model.slot_dest_tier[slot], address))
        continue;
      if (!model.done_value_allowed(slot, line, value)) begin
        fail($sformatf("slot %0d done, but destination line %h holds %h, neither the copy nor a host write",
                       slot, address, value[63:0]));
        break;
      end
    end
  endfunction

  task automatic do_fw_wait_done(input int slot, output bit failed, input int limit = 20000);
    bit [31:0] done;
    bit [31:0] failed_word;
    longint start = cycle;
    do begin
      reg_read(REG_DONE0 + 4 * (slot / 32), done);
      if (cycle - start > limit) begin
        fail($sformatf("slot %0d not done within %0d cycles", slot, limit));
        failed = 1;
        return;
      end
    end while (!done[slot % 32]);
    slot_done_seen[slot] = 1;
    reg_read(REG_FAILED0 + 4 * (slot / 32), failed_word);
    failed = failed_word[slot % 32];
    check_done_slot(slot, failed);
  endtask

  // The firmware routines run in two server processes, registers and
  // commands, and the tests call them through short stubs. This keeps every
  // routine compiled once instead of into each caller.

  typedef enum int {
    CALL_REG_WRITE, CALL_REG_READ, CALL_REG_EXPECT, CALL_WAIT_IDLE,
    CALL_COMMAND, CALL_REFILL, CALL_HANDLE_MISS, CALL_START, CALL_START_NEW, CALL_END,
    CALL_WAIT_DONE, CALL_COLLECT_DONE, CALL_START_RANDOM
  } call_kind_t;

  bit         register_lock = 0;
  bit         register_pending = 0;
  call_kind_t register_kind;
  bit [11:0]  register_offset;
  bit [31:0]  register_data;
  bit [31:0]  register_mask;
  bit [1:0]   register_response;
  bit [3:0]   register_strobe;
  int         register_limit;
  bit [31:0]  register_result;

  bit         command_lock = 0;
  bit         command_pending = 0;
  call_kind_t command_kind;
  int         command_number [5];
  bit [31:0]  command_word [3];
  int         command_result;

  initial begin
    forever begin
      wait (register_pending);
      case (register_kind)
        CALL_REG_WRITE:
          do_reg_write(register_offset, register_data, register_response, register_strobe);
        CALL_REG_READ:
          do_reg_read(register_offset, register_result, register_response);
        CALL_REG_EXPECT:
          do_reg_expect(register_offset, register_data, register_mask);
        CALL_WAIT_IDLE:
          do_fw_wait_idle(register_result, register_limit);
        default: ;
      endcase
      register_pending = 0;
    end
  end

  initial begin
    forever begin
      bit refused;
      bit failed;
      int slot;
      wait (command_pending);
      command_result = 0;
      case (command_kind)
        CALL_COMMAND: begin
          do_fw_command(command_number[0][2:0], command_number[1][7:0], command_number[2], command_number[3],
                        command_word[0][17:0], command_word[1], command_word[2], refused, command_number[4][0]);
          command_result = refused;
        end
        CALL_REFILL:
          do_fw_refill(command_word[0][25:0]);
        CALL_HANDLE_MISS:
          do_fw_handle_miss();
        CALL_START: begin
          do_fw_start(command_word[0][25:0], command_number[0], command_word[1][25:0], refused, command_number[1][0]);
          command_result = refused;
        end
        CALL_START_NEW: begin
          do_fw_start_new(command_word[0][25:0], slot, command_number[0][0]);
          command_result = slot;
        end
        CALL_END:
          do_fw_end(command_number[0], command_number[1][0], command_number[2][0]);
        CALL_WAIT_DONE: begin
          do_fw_wait_done(command_number[0], failed, command_number[1]);
          command_result = failed;
        end
        CALL_COLLECT_DONE:
          do_fw_collect_done();
        CALL_START_RANDOM:
          do_fw_start_random();
        default: ;
      endcase
      command_pending = 0;
    end
  end

  task automatic register_server();
    register_pending = 1;
    wait (!register_pending);
    register_lock = 0;
  endtask

  task automatic command_server();
    command_pending = 1;
    wait (!command_pending);
    command_lock = 0;
  endtask

  task automatic reg_write(bit [11:0] offset, bit [31:0] data, bit [1:0] expected = RESP_OKAY, bit [3:0] strobe = 4'hF);
    wait (!register_lock);
    register_lock = 1;
    register_kind = CALL_REG_WRITE;
    register_offset = offset;
    register_data = data;
    register_response = expected;
    register_strobe = strobe;
    register_server();
  endtask

  task automatic reg_read(bit [11:0] offset, output bit [31:0] data, input bit [1:0] expected = RESP_OKAY);
    wait (!register_lock);
    register_lock = 1;
    register_kind = CALL_REG_READ;
    register_offset = offset;
    register_response = expected;
    register_server();
    data = register_result;
  endtask

  task automatic reg_expect(bit [11:0] offset, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    wait (!register_lock);
    register_lock = 1;
    register_kind = CALL_REG_EXPECT;
    register_offset = offset;
    register_data = expected;
    register_mask = mask;
    register_server();
  endtask

  task automatic fw_wait_idle(output bit [31:0] status, input int limit = 30000);
    wait (!register_lock);
    register_lock = 1;
    register_kind = CALL_WAIT_IDLE;
    register_limit = limit;
    register_server();
    status = register_result;
  endtask

  task automatic fw_command(input bit [2:0] op, input bit [7:0] set, input int way, input int slot,
                            input bit [17:0] tag, input bit [31:0] frame_value, input bit [31:0] dest_value,
                            output bit refused, input bit wait_complete = 1);
    wait (!command_lock);
    command_lock = 1;
    command_kind = CALL_COMMAND;
    command_number[0] = op;
    command_number[1] = set;
    command_number[2] = way;
    command_number[3] = slot;
    command_number[4] = wait_complete;
    command_word[0] = tag;
    command_word[1] = frame_value;
    command_word[2] = dest_value;
    command_server();
    refused = command_result[0];
  endtask

  task automatic fw_refill(bit [25:0] page);
    wait (!command_lock);
    command_lock = 1;
    command_kind = CALL_REFILL;
    command_word[0] = page;
    command_server();
  endtask

  task automatic fw_handle_miss();
    wait (!command_lock);
    command_lock = 1;
    command_kind = CALL_HANDLE_MISS;
    command_server();
  endtask

  task automatic fw_start(input bit [25:0] page, input int slot, input bit [25:0] dest_frame,
                          output bit refused, input bit wait_complete = 1);
    wait (!command_lock);
    command_lock = 1;
    command_kind = CALL_START;
    command_word[0] = page;
    command_word[1] = dest_frame;
    command_number[0] = slot;
    command_number[1] = wait_complete;
    command_server();
    refused = command_result[0];
  endtask

  task automatic fw_start_new(input bit [25:0] page, output int slot, input bit wait_complete = 1);
    wait (!command_lock);
    command_lock = 1;
    command_kind = CALL_START_NEW;
    command_word[0] = page;
    command_number[0] = wait_complete;
    command_server();
    slot = command_result;
  endtask

  task automatic fw_end(input int slot, input bit to_dest, input bit wait_complete = 1);
    wait (!command_lock);
    command_lock = 1;
    command_kind = CALL_END;
    command_number[0] = slot;
    command_number[1] = to_dest;
    command_number[2] = wait_complete;
    command_server();
  endtask

  task automatic fw_wait_done(input int slot, output bit failed, input int limit = 20000);
    wait (!command_lock);
    command_lock = 1;
    command_kind = CALL_WAIT_DONE;
    command_number[0] = slot;
    command_number[1] = limit;
    command_server();
    failed = command_result[0];
  endtask

  task automatic fw_collect_done();
    wait (!command_lock);
    command_lock = 1;
    command_kind = CALL_COLLECT_DONE;
    command_server();
  endtask

  task automatic fw_start_random();
    wait (!command_lock);
    command_lock = 1;
    command_kind = CALL_START_RANDOM;
    command_server();
  endtask

  // firmware: background loop for the mixed phases

  bit firmware_run = 0;
  bit firmware_running = 0;
  bit migrations_allowed = 1;
  int migrate_max_active = 4;
  int migrate_start_percent = 30;
  int migration_bound = 20000;

  // at most four slots a call, so that misses are served in between
  task automatic do_fw_collect_done();
    int ended = 0;
    for (int k = 0; k < 4 && ended < 4; k++) begin
      bit [31:0] done;
      bit [31:0] failed_word;
      bit any = 0;
      for (int i = 0; i < 32; i++)
        any |= slot_used[32*k + i];
      if (!any)
        continue;
      reg_read(REG_DONE0 + 4 * k, done);
      if (done == 0)
        continue;
      reg_read(REG_FAILED0 + 4 * k, failed_word);
      for (int i = 0; i < 32 && ended < 4; i++)
        if (done[i]) begin
          int slot = 32 * k + i;
          ended++;
          check_done_slot(slot, failed_word[i]);
          slot_done_seen[slot] = 1;
          if (!model.slot_active[slot])
            continue;
          migrations_done++;
          if (failed_word[i])
            migrations_failed++;
          do_fw_end(slot, !failed_word[i]);
        end
    end
  endtask

  task automatic do_fw_start_random();
    bit [25:0] candidates [$];
    int slot;
    // Empty the list on entry. Verilator 5.032 does not reset a task's automatic
    // locals between calls, so a stale entry could be a page that is migrating now.
    candidates.delete();
    foreach (page_list[i]) begin
      bit [25:0] page = page_list[i];
      if (!pages[page].migrating && !set_has_migration(page[7:0]))
        candidates.push_back(page);
    end
    if (candidates.size() == 0 || free_slot() < 0)
      return;
    do_fw_start_new(candidates[$urandom % candidates.size()], slot);
  endtask

  task automatic firmware_loop();
    bit [31:0] status;
    firmware_running = 1;
    while (firmware_run) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_MISS])
        fw_handle_miss();
      if (status[STATUS_DONE])
        fw_collect_done();
      else if (migrations_allowed && active_migrations() < migrate_max_active &&
               ($urandom % 100) < migrate_start_percent)
        fw_start_random();
      for (int s = 0; s < 128; s++)
        if (slot_used[s] && cycle - slot_start_cycle[s] > migration_bound) begin
          fail($sformatf("migration in slot %0d not done %0d cycles after START", s, migration_bound));
          slot_start_cycle[s] = cycle;
        end
    end
    firmware_running = 0;
  endtask

  task automatic start_firmware();
    firmware_run = 1;
    fork
      firmware_loop();
    join_none
  endtask

  task automatic stop_firmware();
    firmware_run = 0;
    while (firmware_running)
      @(negedge clk);
  endtask

  // Stop the firmware, then let every migration finish and end it.
  task automatic settle_migrations(int limit = 40000);
    bit failed;
    migrations_allowed = 0;
    stop_firmware();
    migrations_allowed = 1;
    for (int s = 0; s < 128; s++)
      if (slot_used[s]) begin
        fw_wait_done(s, failed, limit);
        migrations_done++;
        if (failed)
          migrations_failed++;
        fw_end(s, !failed);
      end
  endtask

  // host traffic

  bit traffic_run = 0;
  int traffic_write_percent = 50;
  int traffic_hot_percent = 30;
  int traffic_depth = 2;
  int traffic_pair_percent = 10;
  bit traffic_odd_opcodes = 0;
  int hot_lines [4] = '{3, 17, 40, 63};

  // pages that share a set three ways, used now and then so that misses
  // stay rare in the full-rate phases
  bit [25:0] rare_list [$];
  int        traffic_rare_permille = 4;

  function automatic void rare_pages(int count, bit [7:0] first_set);
    for (int i = 0; i < count; i++) begin
      add_page(make_page(18'h3F00 + i, first_set + i[7:0] / 3), $urandom % 2, 0);
      rare_list.push_back(make_page(18'h3F00 + i, first_set + i[7:0] / 3));
    end
  endfunction

  always @(posedge clk) begin
    if (traffic_run && page_list.size() > 0 && host.req_queue.size() + host.rwd_queue.size() < traffic_depth) begin
      automatic bit [25:0] page = rare_list.size() > 0 && ($urandom % 1000) < traffic_rare_permille ?
                                  rare_list[$urandom % rare_list.size()] : page_list[$urandom % page_list.size()];
      automatic int line = ($urandom % 100) < traffic_hot_percent ? hot_lines[$urandom % 4] : int'($urandom % 64);
      if (($urandom % 100) < traffic_pair_percent) begin
        host_write(line_address(page, line), new_data());
        host_read(line_address(page, line));
      end else if (($urandom % 100) < traffic_write_percent)
        host_write(line_address(page, line), new_data());
      else if (traffic_odd_opcodes && ($urandom % 8) == 0)
        host_read(line_address(page, line), 0, ($urandom % 2) ? REQ_MEM_RD_DATA : REQ_MEM_SPEC_RD);
      else
        host_read(line_address(page, line), 0, ($urandom % 4) == 0 ? REQ_MEM_RD_DATA : REQ_MEM_RD);
    end
  end

  // Handle misses until every host request has its response.
  task automatic serve_misses(int limit = 20000);
    bit [31:0] status;
    longint start = cycle;
    while (!host.empty() || model.outstanding() != 0) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_MISS])
        fw_handle_miss();
      if (cycle - start > limit) begin
        fail($sformatf("%0d host requests without a response after serving misses", model.outstanding()));
        return;
      end
    end
  endtask

  // resets

  // Wait for the falling clk edge after which reg_clk rises; cycle then
  // numbers that rising edge.
  task automatic before_reg_edge();
    do
      @(negedge clk);
    while (reg_clk !== 1'b0);
  endtask

  task automatic bring_up(bit [25:0] first_page = '0, bit first_read = 0);
    longint release_edge;
    rst_n_next = 0;
    reg_rst_n_next = 0;
    repeat (20)
      @(negedge clk);
    before_reg_edge();
    // Both resets rise after this edge; the host read goes out in the
    // first cycle after it.
    release_edge = cycle;
    if (first_read)
      host_read(line_address(first_page, 3), release_edge + 1);
    rst_n_next = 1;
    reg_rst_n_next = 1;
    repeat (4)
      @(negedge clk);
    if (first_read && last_accept_cycle != release_edge + 1)
      fail($sformatf("host read presented from the first cycle after rst_n was taken in cycle %0d, not at the first edge that sampled rst_n high (cycle %0d)",
                     last_accept_cycle, release_edge + 1));
  endtask

  task automatic final_checks();
    bit [31:0] status;
    wait_tiers_idle();
    fw_wait_idle(status);
    reg_expect(REG_ERROR, {26'b0, model.error_bits});
    reg_expect(REG_STATUS, {28'b0, |model.error_bits, 1'b0, 1'b0, 1'b0}, model.active_slots() > 0 ? 32'hFFFF_FFFB :
               32'hFFFF_FFFF);
    for (int k = 0; k < 4; k++) begin
      reg_expect(REG_DONE0 + 4 * k, 0, ~model.active_word(k));
      reg_expect(REG_FAILED0 + 4 * k, model.end_failed_word(k), ~model.active_word(k));
    end
    reg_expect(REG_MISS, 0);
    for (int k = 0; k < 4; k++)
      reg_expect(REG_ACTIVE0 + 4 * k, model.active_word(k));
    compare_memories();
    $display("%0d requests, %0d responses, %0d migrations (%0d unsuccessful), %0d cycles with both channels taken",
             requests_accepted, responses_seen, migrations_started, migrations_failed, both_channels_accepted);
    $display("%0d reads compared, %0d poisoned, %0d of lines left undefined; %0d completions", model.reads_compared,
             model.reads_poisoned, model.reads_unknown, model.completions);
    $display("%s; %s", near_memory.summary(), far_memory.summary());
  endtask

  // tests

  // shared with forked processes, which see module variables only
  bit     measured = 0;
  longint window_start = 0;
  longint window_end = 0;
  longint window_lines = 0;
  longint window_starts = 0;
  bit     writer_stop = 0;

  // copy streams: the firmware starts the next page whenever fewer than 16
  // started pages are not yet seen done, so that no START meets a full queue
  bit [25:0] stream_pages [$];
  int        stream_slots [$];
  int        stream_next = 0;
  bit        stream_stop = 0;
  bit        stream_running = 0;
  longint    stream_starts = 0;
  bit        reader_run = 0;
  bit [25:0] reader_pages [$];

  function automatic int lowest_free_slot();
    for (int s = 0; s < 128; s++)
      if (!slot_used[s] && !model.slot_active[s])
        return s;
    return -1;
  endfunction

  task automatic poll_stream_done();
    for (int k = 0; k < 4; k++) begin
      bit [31:0] done;
      bit        any = 0;
      for (int i = 0; i < 32; i++)
        any |= model.slot_active[32*k + i] && !slot_done_seen[32*k + i];
      if (!any)
        continue;
      reg_read(REG_DONE0 + 4 * k, done);
      for (int i = 0; i < 32; i++)
        if (done[i] && !slot_done_seen[32*k + i]) begin
          slot_done_seen[32*k + i] = 1;
          check_done_slot(32*k + i, 0);
        end
    end
  endtask

  task automatic stream_firmware();
    bit refused;
    stream_running = 1;
    while (!stream_stop && stream_next < stream_pages.size()) begin
      poll_stream_done();
      while (!stream_stop && stream_next < stream_pages.size() && pages_not_done() < COPY_QUEUE_PAGES) begin
        bit [25:0] page = stream_pages[stream_next];
        int slot = lowest_free_slot();
        fw_start(page, slot, allocate_frame(!pages[page].tier), refused, 0);
        if (refused)
          fail($sformatf("START of page %h refused with %0d started pages not done", page, pages_not_done()));
        stream_slots.push_back(slot);
        stream_next++;
        stream_starts++;
      end
    end
    stream_running = 0;
  endtask

  // Measure destination writes over a window that opens once 256 lines have
  // been copied, with every copier read answered exactly COPY_OUTSTANDING
  // cycles after its AR handshake.
  task automatic measure_copy_rate(int window, string figure);
    longint first;
    longint starts_before;
    longint base = tier_writes[0] + tier_writes[1];
    int rate;
    while (tier_writes[0] + tier_writes[1] < base + 256)
      @(negedge clk);
    window_start = cycle;
    first = tier_writes[0] + tier_writes[1];
    starts_before = stream_starts;
    near_memory.start_round_trips();
    far_memory.start_round_trips();
    repeat (window)
      @(negedge clk);
    window_end = cycle;
    window_lines = tier_writes[0] + tier_writes[1] - first;
    window_starts = stream_starts - starts_before;
    near_memory.round_trip_tracking = 0;
    far_memory.round_trip_tracking = 0;
    rate = int'(window_lines * 1000 / (window_end - window_start));
    $display("copier: %0d destination lines in %0d cycles, %0d STARTs in the window, round trip %0d to %0d cycles (near), %0d to %0d (far)",
             window_lines, window_end - window_start, window_starts, near_memory.round_trip_min,
             near_memory.round_trip_max, far_memory.round_trip_min, far_memory.round_trip_max);
    $display("FIGURE %s %0d", figure, rate);
    if (rate < 1000)
      fail($sformatf("copy rate %0d lines per 1000 cycles, below 1000 at a round trip of COPY_OUTSTANDING", rate));
    if (window_starts == 0)
      fail("no START was issued while the copy rate was measured");
    for (int tier = 0; tier < 2; tier++) begin
      longint low = tier ? far_memory.round_trip_min : near_memory.round_trip_min;
      longint count = tier ? far_memory.round_trip_count : near_memory.round_trip_count;
      if (count > 0 && low != COPY_OUTSTANDING)
        fail($sformatf("%s tier answered copier reads in %0d cycles, not COPY_OUTSTANDING", tier ? "far" : "near",
                       low));
    end
  endtask

  // Every stream page done and not failed, then switched to its destination.
  task automatic finish_stream();
    bit [31:0] error_word;
    longint start = cycle;
    stream_stop = 1;
    while (stream_running)
      @(negedge clk);
    while (pages_not_done() > 0 && cycle - start < 20000)
      poll_stream_done();
    if (pages_not_done() > 0)
      fail($sformatf("%0d started pages not done long after the copy", pages_not_done()));
    for (int k = 0; k < 4; k++) begin
      reg_expect(REG_FAILED0 + 4 * k, 0);
      reg_expect(REG_ACTIVE0 + 4 * k, model.active_word(k));
    end
    reg_read(REG_ERROR, error_word);
    if (error_word[ERROR_COMMAND_REFUSED])
      fail("COMMAND_REFUSED set by a copy stream that never had 16 pages not done");
    foreach (stream_slots[i]) begin
      migrations_done++;
      fw_end(stream_slots[i], 1);
    end
    stream_slots.delete();
    stream_pages.delete();
    stream_next = 0;
    stream_stop = 0;
  endtask

  // host reads in every cycle that the host port takes one
  always @(posedge clk)
    if (reader_run && reader_pages.size() > 0 && host.req_queue.size() < 2)
      host_read(line_address(reader_pages[$urandom % reader_pages.size()], $urandom % 64));

  task automatic test_workload();
    bit refused;
    longint mixed_start;
    int round_trip = COPY_OUTSTANDING;

    void'($value$plusargs("copy_round_trip=%d", round_trip));
    tiers_ready(round_trip);
    bring_up();
    reg_expect(REG_ID, ID_VALUE);

    // The tiers hold AR while the first 16 pages are started, so that the
    // copier starts from a full queue.
    step("copy stream: pages alternately near to far and far to near, started while the copier runs");
    for (int i = 0; i < 112; i++) begin
      bit [25:0] page = make_page(18'h100, i[7:0]);
      add_page(page, i[0]);
      stream_pages.push_back(page);
    end
    near_memory.ar_ready_percent = 0;
    far_memory.ar_ready_percent = 0;
    for (int i = 0; i < COPY_QUEUE_PAGES; i++) begin
      fw_start(stream_pages[i], i, allocate_frame(!pages[stream_pages[i]].tier), refused, 0);
      stream_slots.push_back(i);
      stream_next++;
    end
    near_memory.ar_ready_percent = 100;
    far_memory.ar_ready_percent = 100;
    fork
      stream_firmware();
    join_none
    measure_copy_rate(4096, "copy_lines_per_kcycle");
    finish_stream();
    if (total_errors() != 0) begin
      step("the copy stream went wrong, so the later phases are left out");
      return;
    end

    step("copy stream near to far while the host reads far-tier pages");
    for (int i = 0; i < 4; i++) begin
      add_page(make_page(18'h102, 8'hF0 + i[7:0]), 1, 0);
      reader_pages.push_back(make_page(18'h102, 8'hF0 + i[7:0]));
      fw_refill(reader_pages[i]);
    end
    for (int i = 0; i < 72; i++) begin
      bit [25:0] page = make_page(18'h101, i[7:0]);
      add_page(page, 0);
      stream_pages.push_back(page);
    end
    reader_run = 1;
    fork
      stream_firmware();
    join_none
    measure_copy_rate(2048, "copy_lines_per_kcycle_host_reads");
    reader_run = 0;
    reader_pages.delete();
    finish_stream();
    wait_responses();

    step("mixed full-rate traffic: the firmware ends the copied pages and starts new migrations while the host uses them and pages that miss");
    for (int i = 0; i < 32; i++) begin
      add_page(make_page(18'h300 + i, 8'h80 + i[7:0]), $urandom % 2);
      fw_refill(page_list[page_list.size() - 1]);
    end
    rare_pages(6, 8'hC8);
    migrate_max_active = 6;
    migrate_start_percent = 50;
    mixed_start = cycle;
    $display("FIGURE mixed_start_ns %0d", longint'($realtime));
    start_firmware();
    traffic_run = 1;
    cycles(8000);
    traffic_run = 0;
    $display("FIGURE mixed_end_ns %0d", longint'($realtime));
    $display("mixed phase: %0d requests in %0d cycles", requests_accepted, cycle - mixed_start);
    wait_responses();
    settle_migrations();
    final_checks();
  endtask

  // Reads and writes go to different tiers and lines, so no stage has a
  // reason to wait, and both channels always hold a request.
  task automatic host_request_rate(bit [25:0] read_page, bit [25:0] write_page);
    longint start;
    longint accepted;
    int     rate;
    wait_tiers_idle(8);
    for (int i = 0; i < 1500; i++) begin
      host_read(line_address(read_page, i % 32));
      host_write(line_address(write_page, 32 + i % 32), new_data());
    end
    cycles(100);
    start = cycle;
    accepted = requests_accepted;
    cycles(1000);
    accepted = requests_accepted - accepted;
    rate = int'(accepted * 1000 / (cycle - start));
    $display("FIGURE host_requests_per_kcycle %0d", rate);
    if (rate < 1000)
      fail($sformatf("%0d host requests accepted in %0d cycles with every lookup hitting and nothing to wait for",
                     accepted, cycle - start));
    wait_responses(4000);
  endtask

  task automatic test_latency();
    bit [25:0] plain_near = make_page(18'h0A01, 8'h11);
    bit [25:0] plain_far = make_page(18'h0A02, 8'h12);
    bit [25:0] moving_out = make_page(18'h0A03, 8'h13);
    bit [25:0] moving_in = make_page(18'h0A04, 8'h14);
    bit [25:0] busy = make_page(18'h0A05, 8'h15);
    bit [25:0] targets [4];
    int slot_out;
    int slot_in;
    int slot_busy;
    bit failed;

    tiers_ready(40);
    near_memory.write_latency = 30;
    far_memory.write_latency = 30;
    bring_up();
    add_page(plain_near, 0);
    add_page(plain_far, 1);
    add_page(moving_out, 0);
    add_page(moving_in, 1);
    add_page(busy, 0);
    fw_refill(plain_near);
    fw_refill(plain_far);
    fw_start_new(moving_out, slot_out);
    fw_start_new(moving_in, slot_in);
    fw_wait_done(slot_out, failed);
    fw_wait_done(slot_in, failed);
    targets = '{plain_near, plain_far, moving_out, moving_in};

    step("write, read of the same line, write of another line; queues drained in between, the migrating pages copied but not yet switched");
    wait_tiers_idle(16);
    latency_tracking = 1;
    near_memory.log_writes = 1;
    far_memory.log_writes = 1;
    for (int i = 0; i < 64; i++) begin
      bit [25:0] page = targets[i % 4];
      bit [25:0] other = targets[(i / 4) % 4];
      int line = $urandom % 64;
      int line2 = (line + 1 + $urandom % 62) % 64;
      longint start = cycle + 4;
      if (i % 8 == 7) begin
        host_write(line_address(page, line), new_data(), start);
      end else begin
        host_write(line_address(page, line), new_data(), start);
        host_read(line_address(page, line), start + 1);
        host_write(line_address(other, line2), new_data(), start + 2);
      end
      wait_responses(2000);
      wait_tiers_idle(4);
    end
    latency_tracking = 0;
    near_memory.log_writes = 0;
    far_memory.log_writes = 0;
    $display("write latency: %0d writes measured, largest %0d cycles", latency_samples, latency_max);
    $display("FIGURE write_latency_cycles %0d", latency_max);
    if (latency_samples < 100)
      fail($sformatf("only %0d write latencies measured", latency_samples));
    if (latency_pending.size() != 0)
      fail($sformatf("%0d host writes never reached every tier that they need", latency_pending.size()));
    if (latency_max > 12)
      fail($sformatf("write latency %0d cycles, above the 12 of the specification", latency_max));

    step("host requests at one per cycle: reads of near lines and writes of far lines, every lookup hitting");
    host_request_rate(plain_near, plain_far);

    step("a slow read followed by a write of its line returns the old data");
    for (int i = 0; i < 2; i++) begin
      bit [25:0] page = i == 0 ? plain_near : moving_out;
      int slot = slot_out;
      longint start;
      set_slow_read(pages[page].tier, {pages[page].frame, 6'd9}, 300);
      if (i == 1)
        set_slow_read(model.slot_dest_tier[slot], {model.slot_dest_frame[slot], 6'd9}, 300);
      start = cycle + 4;
      host_read(line_address(page, 9), start);
      host_write(line_address(page, 9), new_data(), start + 1);
      host_read(line_address(page, 9), start + 2);
      host_write(line_address(page, 9), new_data(), start + 3);
      wait_responses(3000);
    end
    near_memory.slow_read.delete();
    far_memory.slow_read.delete();

    step("a page that the host writes every 20 cycles still becomes done");
    fw_refill(busy);
    fork
      begin
        while (!writer_stop) begin
          host_write(line_address(busy, $urandom % 64), new_data());
          cycles(20);
        end
      end
    join_none
    cycles(100);
    fw_start_new(busy, slot_busy);
    fw_wait_done(slot_busy, failed, 3000);
    writer_stop = 1;
    cycles(40);
    wait_responses();
    fw_end(slot_busy, 1);
    fw_end(slot_out, 1);
    fw_end(slot_in, 1);
    for (int line = 0; line < 64; line++) begin
      host_read(line_address(busy, line));
      host_read(line_address(moving_out, line));
    end
    wait_responses();
    final_checks();
  endtask

  // The far to near START follows the END at once, so the copier may queue a
  // line into the near tier behind a mirrored host write of that line that is
  // still waiting there.
  task automatic reverse_after_end(bit same_slot);
    bit [25:0] page = make_page(18'h2200 + same_slot, 8'hC8 + same_slot);
    line_t     expected [64];
    bit        failed;
    bit        refused;
    int        slot;

    add_page(page, 0, 0);
    for (int line = 0; line < 64; line++)
      expected[line] = tier_line(0, {pages[page].frame, line[5:0]});
    fw_start_new(page, slot);
    fw_wait_done(slot, failed);
    if (failed)
      fail($sformatf("page %h failed on its way to the far tier", page));

    // mirrored writes with near B responses trailing
    set_b_stall(0, 90);
    for (int line = 0; line < 8; line++) begin
      expected[line] = new_data();
      host_write(line_address(page, line), expected[line]);
    end
    fw_end(slot, 1, 0);
    for (int line = 4; line < 12; line++) begin
      expected[line] = new_data();
      host_write(line_address(page, line), expected[line]);
    end
    if (same_slot) begin
      fw_start(page, slot, allocate_frame(0), refused);
      if (refused)
        fail($sformatf("START of page %h in slot %0d refused right after its END", page, slot));
    end else begin
      int next = (slot + 1) % 128;
      while (slot_used[next] || model.slot_active[next])
        next = (next + 1) % 128;
      slot = next;
      fw_start(page, slot, allocate_frame(0), refused);
      if (refused)
        fail($sformatf("START of page %h in slot %0d refused right after the END of another slot", page, slot));
    end
    for (int line = 10; line < 16; line++) begin
      expected[line] = new_data();
      host_write(line_address(page, line), expected[line]);
    end
    set_b_stall(0, 0);
    fw_wait_done(slot, failed);
    if (failed)
      fail($sformatf("page %h failed on its way back to the near tier", page));
    fw_end(slot, 1);
    wait_responses(3000);
    wait_tiers_idle(16);

    // every line holds its last host write or its original data
    for (int line = 0; line < 64; line++) begin
      line_t value = tier_line(0, {pages[page].frame, line[5:0]});
      if (pages[page].tier != 0 || value != expected[line])
        fail($sformatf("line %0d of page %h back on the near tier holds %h, expected %h", line, page, value[63:0],
                       expected[line][63:0]));
      host_read(line_address(page, line));
    end
    wait_responses(3000);
  endtask

  // A write of a copied line, then a read of it one cycle later. With the far
  // writes held the far copy of the write stays inside the engine.
  task automatic read_behind_corner_write();
    bit [25:0] page = make_page(18'h2210, 8'hCA);
    int        one_apart = 0;
    bit        failed;
    int        slot;

    add_page(page, 0, 0);
    fw_start_new(page, slot);
    fw_wait_done(slot, failed);
    if (failed)
      fail($sformatf("page %h failed on its way to the far tier", page));
    for (int line = 0; line < 64; line++) begin
      bit [31:0] address = line_address(page, line);
      longint at = cycle + 4;
      bit [15:0] read_tag;
      set_hold_writes(1, line < 32);
      host_write(address, new_data(), at);
      host_read(address, at + 1);
      read_tag = next_tag;
      cycles(line < 32 ? 80 : 8);
      set_hold_writes(1, 0);
      wait_responses(2000);
      if (read_accept_cycle.exists(read_tag) && write_accept_cycle.exists(address) &&
          read_accept_cycle[read_tag] == write_accept_cycle[address] + 1)
        one_apart++;
    end
    $display("%0d of 64 reads accepted one cycle after the write of their line", one_apart);
    if (one_apart < 32)
      fail($sformatf("only %0d of 64 reads were accepted one cycle after the write of their line", one_apart));
    fw_end(slot, 1);
    for (int line = 0; line < 64; line++)
      host_read(line_address(page, line));
    wait_responses(3000);
  endtask

  task automatic test_race();
    int delay [64];
    bit covered [9] = '{default: 0};
    int offsets_seen [int];
    int drift = 0;
    int slot;
    bit failed;
    bit refused;
    bit [25:0] page;
    longint start;
    int trials = 0;
    bit complete = 0;

    tiers_ready(24);
    bring_up();

    step("calibration: when the copier reads each line after START");
    page = make_page(18'h2000, 8'h10);
    add_page(page, 0);
    fw_start_new(page, slot, 0);
    start = last_command_cycle;
    fw_wait_done(slot, failed);
    for (int line = 0; line < 64; line++) begin
      longint read_cycle = copy_read_cycle(0, {pages[page].frame, line[5:0]});
      if (read_cycle < start) begin
        fail($sformatf("copier never read line %0d of page %h", line, page));
        delay[line] = 0;
      end else begin
        delay[line] = int'(read_cycle - start);
      end
    end
    $display("copier reads line 0 at %0d and line 63 at %0d cycles after the START response", delay[0], delay[63]);
    fw_end(slot, 1);

    step("host writes swept around the copier's read of each line");
    while (trials < 60 && !complete) begin
      int offset = -7 + (trials % 15);
      bit tier = trials[0];
      int lines [8] = '{5, 12, 19, 26, 33, 40, 47, 54};
      bit [25:0] source_frame;
      // the later trials with AR backpressure, which moves the copier's reads
      if (trials == 30) begin
        near_memory.ar_ready_percent = 60;
        far_memory.ar_ready_percent = 60;
      end
      page = make_page(18'h2100 + trials, 8'h20 + trials[7:0]);
      add_page(page, tier);
      source_frame = pages[page].frame;
      slot = trials % 3;
      fw_start(page, slot, allocate_frame(!tier), refused, 0);
      start = last_command_cycle;
      foreach (lines[j]) begin
        longint target = start + delay[lines[j]] + offset + drift + j % 3 - 1;
        host_write(line_address(page, lines[j]), new_data(), target);
        host_read(line_address(page, lines[j]), target + 1);
      end
      fw_wait_done(slot, failed);

      foreach (lines[j]) begin
        int line = lines[j];
        longint write_cycle = write_accept_cycle[line_address(page, line)];
        longint read_cycle = copy_read_cycle(tier, {source_frame, line[5:0]});
        longint previous_read = copy_read_cycle(tier, {source_frame, 6'(line - 1)});
        longint next_read = copy_read_cycle(tier, {source_frame, 6'(line + 1)});
        int measured;
        if (read_cycle < start) begin
          // the copier skipped the line: place its read between its neighbours'
          if (previous_read >= start)
            read_cycle = previous_read + delay[line] - delay[line - 1];
          else if (next_read >= start)
            read_cycle = next_read - delay[line + 1] + delay[line];
          else
            read_cycle = start + delay[line] + drift;
        end
        measured = int'(write_cycle - read_cycle);
        if (offsets_seen.exists(measured))
          offsets_seen[measured]++;
        else
          offsets_seen[measured] = 1;
        if (measured >= -4 && measured <= 4)
          covered[measured + 4] = 1;
        if (previous_read >= start)
          drift = int'(previous_read - start - delay[line - 1]);
      end

      // host writes between done and END, which carries the final translation
      host_write(line_address(page, lines[0]), new_data());
      host_write(line_address(page, 0), new_data());
      host_write(line_address(page, 63), new_data());
      fw_end(slot, 1);
      for (int line = 0; line < 64; line++)
        host_read(line_address(page, line));
      wait_responses();
      trials++;
      complete = trials >= 40;
      foreach (covered[k])
        complete &= covered[k];
    end
    begin
      string text = "";
      foreach (offsets_seen[k])
        text = {text, $sformatf(" %0d:%0d", k, offsets_seen[k])};
      $display("host write offsets from the copier's read (offset:count):%s", text);
    end
    foreach (covered[k])
      if (!covered[k])
        fail($sformatf("no host write at offset %0d from the copier's read after %0d trials", k - 4, trials));

    step("reverse migration right after END, to a new slot and to the same slot, behind mirrored host writes");
    reverse_after_end(0);
    reverse_after_end(1);

    step("host read one cycle behind a mirrored write of a copied line, far writes held and free");
    read_behind_corner_write();

    final_checks();
  endtask

  // A read of a line must not overtake a write of it that still waits in a
  // queue, nor read a destination line whose copy has not been written.
  task automatic reads_behind_held_writes();
    bit [25:0] raw_page [2];
    bit [25:0] moved = make_page(18'h3031, 8'h5A);
    bit [25:0] copying = make_page(18'h3032, 8'h5B);
    bit [31:0] status;
    bit        failed;
    int        slot;
    for (int tier = 0; tier < 2; tier++) begin
      raw_page[tier] = make_page(18'h3030, 8'h58 + tier[7:0]);
      add_page(raw_page[tier], tier[0], 0);
      fw_refill(raw_page[tier]);
      set_hold_writes(tier[0], 1);
      for (int line = 0; line < 8; line++) begin
        host_write(line_address(raw_page[tier], line), new_data());
        host_read(line_address(raw_page[tier], line));
      end
      cycles(150);
      set_hold_writes(tier[0], 0);
      wait_responses(2000);
    end

    // a copied page that is still migrating, its destination queue held
    add_page(moved, 1, 0);
    fw_start_new(moved, slot);
    fw_wait_done(slot, failed);
    set_hold_writes(0, 1);
    for (int line = 8; line < 16; line++) begin
      host_write(line_address(moved, line), new_data());
      host_read(line_address(moved, line));
    end
    cycles(150);
    set_hold_writes(0, 0);
    wait_responses(2000);
    fw_end(slot, 1);

    // a page copying into a held destination queue
    add_page(copying, 1, 0);
    set_hold_writes(0, 1);
    fw_start_new(copying, slot);
    cycles(150);
    for (int line = 0; line < 64; line++)
      host_read(line_address(copying, line));
    cycles(100);
    set_hold_writes(0, 0);
    wait_responses(3000);
    fw_wait_done(slot, failed);
    fw_end(slot, 1);
    for (int line = 0; line < 64; line++)
      host_read(line_address(copying, line));
    wait_responses(3000);
  endtask

  task automatic test_remap();
    bit [25:0] first = make_page(18'h3001, 8'h31);
    bit [25:0] neighbour = make_page(18'h3002, 8'h31);
    bit [25:0] held = make_page(18'h3003, 8'h32);
    bit [25:0] filler [2];
    bit [25:0] chain [3];
    bit [25:0] crowd [3];
    bit [25:0] saved_list [$];
    bit [31:0] status;
    bit refused;
    bit failed;
    int slot;
    longint start;

    tiers_ready(20);
    add_page(first, 0, 0);

    step("a read in the first cycle after reset misses; a write and reads of the same line wait behind it and replay in order");
    bring_up(first, 1);
    host_write(line_address(first, 3), new_data());
    host_read(line_address(first, 3));
    host_read(line_address(first, 4));
    start = cycle;
    do begin
      reg_read(REG_STATUS, status);
      if (cycle - start > 400) begin
        fail("STATUS.MISS not set after the first request");
        break;
      end
    end while (!status[STATUS_MISS]);
    cycles(8);
    if (ctl_irq !== 1)
      fail("ctl_irq low with a held miss and IRQ_ENABLE at its reset value");
    reg_expect(REG_MISS, {1'b1, 5'b0, first});
    fw_refill(first);
    wait_responses(2000);
    reg_expect(REG_STATUS, 0);
    reg_expect(REG_MISS, 0);
    cycles(8);
    if (ctl_irq !== 0)
      fail("ctl_irq high with nothing pending");

    step("refill of the other way while the host hits the set every cycle");
    add_page(neighbour, 1, 0);
    start = cycle + 4;
    for (int i = 0; i < 1200; i++)
      if (i % 2)
        host_write(line_address(first, (i * 5) % 64), new_data(), start + i);
      else
        host_read(line_address(first, (i * 7) % 64), start + i);
    cycles(60);
    start = cycle;
    fw_refill(neighbour);
    if (cycle - start > 400)
      fail($sformatf("REFILL took %0d cycles while the host hit its set every cycle", cycle - start));
    fw_command(CMD_INVALIDATE, neighbour[7:0], model.find_way(neighbour), 0, neighbour[25:8], 0, 0, refused);
    if (refused)
      fail("INVALIDATE refused");
    start = cycle;
    fw_refill(neighbour);
    if (cycle - start > 400)
      fail($sformatf("REFILL took %0d cycles while the host hit its set every cycle", cycle - start));
    host_read(line_address(neighbour, 5));
    host_write(line_address(neighbour, 5), new_data());
    host_read(line_address(neighbour, 5));
    wait_responses(4000);
    reg_expect(REG_STATUS, 0);

    step("START while a write to the page is held by a full source queue");
    filler[0] = make_page(18'h3004, 8'h33);
    filler[1] = make_page(18'h3005, 8'h34);
    add_page(held, 0, 0);
    add_page(filler[0], 0, 0);
    add_page(filler[1], 0, 0);
    fw_refill(held);
    fw_refill(filler[0]);
    fw_refill(filler[1]);
    wait_tiers_idle(8);
    set_hold_writes(0, 1);
    for (int i = 0; i < 128; i++)
      host_write(line_address(filler[i / 64], i % 64), new_data());
    host_write(line_address(held, 7), new_data());
    host_read(line_address(held, 7));
    start = cycle;
    while (host.rwd_queue.size() > 0 && cycle - start < 1000)
      @(negedge clk);
    if (host.rwd_queue.size() > 0)
      $display("note: the write to page %h was not taken while the near queue was held", held);
    cycles(20);
    fw_start_new(held, slot, 0);
    cycles(150);
    set_hold_writes(0, 0);
    fw_wait_idle(status);
    fw_wait_done(slot, failed);
    fw_end(slot, 1);
    for (int line = 0; line < 64; line++)
      host_read(line_address(held, line));
    wait_responses();

    step("reads behind writes that a held queue keeps inside the engine");
    reads_behind_held_writes();

    step("misses one behind the other");
    for (int i = 0; i < 3; i++) begin
      chain[i] = make_page(18'h3010 + i, 8'h40 + i[7:0]);
      add_page(chain[i], i[0], 0);
    end
    for (int i = 0; i < 3; i++) begin
      host_read(line_address(chain[i], 1));
      host_write(line_address(chain[i], 1), new_data());
      host_read(line_address(chain[i], 1));
    end
    serve_misses();

    step("three pages in one set, one of them migrating: misses again and again");
    saved_list = page_list;
    page_list.delete();
    for (int i = 0; i < 3; i++) begin
      crowd[i] = make_page(18'h3020 + i, 8'h50);
      add_page(crowd[i], i[0]);
    end
    fw_refill(crowd[0]);
    fw_start_new(crowd[0], slot);
    migrations_allowed = 0;
    start_firmware();
    traffic_run = 1;
    cycles(2000);
    traffic_run = 0;
    wait_responses();
    settle_migrations();
    page_list = saved_list;
    final_checks();
  endtask

  // A CMD_OP written while BUSY is set gets SLVERR and leaves
  // COMMAND_REFUSED alone.
  task automatic busy_command_refused(bit [2:0] op);
    bit [31:0] unused;
    bit [1:0]  response;
    ctl_write(REG_CMD_OP, {29'b0, op}, 4'hF, 0, response);
    if (response !== RESP_SLVERR)
      fail($sformatf("CMD_OP %0d while STATUS.BUSY answered %b, expected SLVERR", op, response));
    reg_read(REG_STATUS, unused);
    if (!unused[STATUS_BUSY])
      fail("STATUS.BUSY clear right after a CMD_OP that found it set; the test needs a longer command");
    reg_expect(REG_ERROR, 0, 32'h20);
  endtask

  task automatic clear_errors();
    bit [31:0] status;
    fw_wait_idle(status);
    reg_write(REG_ERROR, 32'h3F);
    model.error_bits = 0;
    reg_expect(REG_ERROR, 0);
  endtask

  task automatic expect_errors(bit [5:0] bits);
    cycles(8);
    if (model.error_bits != bits)
      fail($sformatf("model error bits %b, expected %b", model.error_bits, bits));
    reg_expect(REG_ERROR, {26'b0, bits});
    reg_expect(REG_STATUS, {28'b0, |bits, 3'b0}, 32'h0000_0008);
  endtask

  task automatic test_errors();
    bit [25:0] plain_near = make_page(18'h4001, 8'h61);
    bit [25:0] plain_far = make_page(18'h4002, 8'h62);
    bit [25:0] copy_fail = make_page(18'h4003, 8'h63);
    bit [25:0] reuse = make_page(18'h4004, 8'h64);
    bit [25:0] dest_fail = make_page(18'h4005, 8'h65);
    bit [25:0] slow_fail = make_page(18'h4006, 8'h66);
    bit [25:0] successor = make_page(18'h4007, 8'h67);
    bit [25:0] locked = make_page(18'h4008, 8'h68);
    bit [25:0] other = make_page(18'h4009, 8'h68);
    bit [25:0] second = make_page(18'h400A, 8'h69);
    bit [25:0] third = make_page(18'h400D, 8'h6C);
    bit [25:0] blocker = make_page(18'h400E, 8'h6D);
    bit [25:0] ended = make_page(18'h400B, 8'h6A);
    bit [25:0] survivor = make_page(18'h400C, 8'h6B);
    int        other_slot;
    bit [3:0]  silent_req [8] = '{4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1011, 4'b1100, 4'b1111};
    bit [2:0]  silent_rwd [6] = '{3'b000, 3'b011, 3'b100, 3'b101, 3'b110, 3'b111};
    bit [3:0]  completed_req [3] = '{REQ_MEM_INV, REQ_MEM_INV_NT, REQ_MEM_CLN_EVCT};
    bit [11:0] unmapped [7] = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h070, 12'h100, 12'hFFC};
    bit [11:0] read_only [6] = '{REG_ID, REG_STATUS, REG_MISS, REG_DONE0, REG_FAILED0 + 12'h4, REG_ACTIVE0 + 12'h8};
    bit [31:0] data;
    bit [31:0] status;
    bit [1:0]  response;
    bit        refused;
    bit        failed;
    int        slot;
    bit [25:0] dest_frame;
    longint    start;

    tiers_ready(20);
    bring_up();

    step("reset values");
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 0);
    reg_expect(REG_IRQ_ENABLE, IRQ_ENABLE_RESET);
    reg_expect(REG_ERROR, 0);
    reg_expect(REG_MISS, 0);
    reg_expect(REG_CMD_INDEX, 0);
    reg_expect(REG_CMD_TAG, 0);
    reg_expect(REG_CMD_FRAME, 0);
    reg_expect(REG_CMD_DEST, 0);
    for (int k = 0; k < 4; k++) begin
      reg_expect(REG_DONE0 + 4 * k, 0);
      reg_expect(REG_FAILED0 + 4 * k, 0);
      reg_expect(REG_ACTIVE0 + 4 * k, 0);
    end

    step("register access rules");
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, RESP_SLVERR);
      if (data != 0)
        fail($sformatf("unmapped register %h reads %h, expected zero", unmapped[i], data));
      reg_write(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
    end
    foreach (read_only[i])
      reg_write(read_only[i], 32'hFFFF_FFFF, RESP_SLVERR);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 0);
    reg_expect(REG_MISS, 0);
    reg_write(REG_CMD_INDEX, 32'hFFFF_FFFF);
    reg_write(REG_CMD_TAG, 32'hFFFF_FFFF);
    reg_write(REG_CMD_FRAME, 32'hFFFF_FFFF);
    reg_write(REG_CMD_DEST, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
    reg_expect(REG_CMD_INDEX, 32'h007F_01FF);
    reg_expect(REG_CMD_TAG, 32'h0003_FFFF);
    reg_expect(REG_CMD_FRAME, 32'h83FF_FFFF);
    reg_expect(REG_CMD_DEST, 32'h83FF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 0);
    reg_write(REG_CMD_TAG, 32'h0001_2345, RESP_OKAY, 4'b0001);
    reg_expect(REG_CMD_TAG, 32'h0003_FF45);
    reg_write(REG_CMD_TAG, 32'h0000_0000, RESP_OKAY, 4'b0110);
    reg_expect(REG_CMD_TAG, 32'h0000_0045);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0007, RESP_OKAY, 4'b0010);
    reg_expect(REG_IRQ_ENABLE, 0);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0005, RESP_OKAY, 4'b0001);
    reg_expect(REG_IRQ_ENABLE, 5);
    ctl_write(REG_CMD_INDEX, 32'h0012_0034, 4'hF, 1, response);
    if (response !== RESP_OKAY)
      fail("write with its address first not answered OKAY");
    ctl_write(REG_CMD_FRAME, 32'h8000_0056, 4'hF, 2, response);
    if (response !== RESP_OKAY)
      fail("write with its data first not answered OKAY");
    reg_expect(REG_CMD_INDEX, 32'h0012_0034);
    reg_expect(REG_CMD_FRAME, 32'h8000_0056);
    reg_write(REG_IRQ_ENABLE, IRQ_ENABLE_RESET);
    shadow_index = 32'h0012_0034;
    shadow_tag = 32'h0000_0045;
    shadow_frame = 32'h8000_0056;
    shadow_dest = 32'h83FF_FFFF;

    add_page(plain_near, 0, 0);
    add_page(plain_far, 1, 0);
    fw_refill(plain_near);
    fw_refill(plain_far);

    step("CMD_OP codes that are not commands: SLVERR, no effect, no flag");
    unknown_command_codes(plain_near);

    step("MemWrPtl: completed, dropped, flagged");
    host.push_rwd(RWD_MEM_WR_PTL, new_tag(), line_address(plain_near, 0), new_data());
    wait_responses(1000);
    host_read(line_address(plain_near, 0));
    wait_responses(1000);
    expect_errors(6'b000010);
    cycles(8);
    if (ctl_irq !== 1)
      fail("ctl_irq low with ERROR set and enabled");
    reg_write(REG_IRQ_ENABLE, 32'h3);
    cycles(8);
    if (ctl_irq !== 0)
      fail("ctl_irq high with the error interrupt disabled");
    reg_write(REG_IRQ_ENABLE, IRQ_ENABLE_RESET);
    reg_write(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, 32'h2);
    reg_write(REG_ERROR, 32'h2, RESP_OKAY, 4'b1000);
    model.error_bits = 0;
    reg_expect(REG_ERROR, 0);
    cycles(8);
    if (ctl_irq !== 0)
      fail("ctl_irq high after ERROR was cleared");

    step("MemSpecRd: no response, no flag");
    host_read(line_address(plain_near, 1), 0, REQ_MEM_SPEC_RD);
    host_read(line_address(plain_far, 1), 0, REQ_MEM_SPEC_RD);
    cycles(300);
    expect_errors(6'b000000);

    step("MemInv, MemInvNT, MemClnEvct: Cmp and REQ_OPCODE");
    foreach (completed_req[i])
      host.push_req(completed_req[i], new_tag(), line_address(plain_far, 2));
    wait_responses(1000);
    expect_errors(6'b000001);
    clear_errors();

    step("forwarding and unknown Req opcodes: no response, REQ_OPCODE");
    foreach (silent_req[i])
      host.push_req(silent_req[i], new_tag(), line_address(plain_near, 2));
    cycles(300);
    expect_errors(6'b000001);
    clear_errors();

    step("BIConflict and unknown RwD opcodes: no response, RWD_OPCODE");
    foreach (silent_rwd[i])
      host.push_rwd(silent_rwd[i], new_tag(), line_address(plain_near, 2), new_data());
    cycles(300);
    expect_errors(6'b000100);
    clear_errors();
    host_read(line_address(plain_near, 2));
    wait_responses(1000);

    step("host read answered with SLVERR: poisoned DRS and its flag");
    inject_read_error(0, {pages[plain_near].frame, 6'd5}, 1);
    host_read(line_address(plain_near, 5));
    wait_responses(1000);
    expect_errors(6'b001000);
    clear_errors();
    inject_read_error(0, {pages[plain_near].frame, 6'd5}, 0);
    host_read(line_address(plain_near, 5));
    wait_responses(1000);

    step("write to a plain page answered with SLVERR: its flag");
    inject_write_error(1, {pages[plain_far].frame, 6'd6}, 1);
    host_write(line_address(plain_far, 6), new_data());
    wait_responses(1000);
    wait_tiers_idle(8);
    expect_errors(6'b010000);
    clear_errors();
    inject_write_error(1, {pages[plain_far].frame, 6'd6}, 0);
    host_write(line_address(plain_far, 6), new_data());
    host_read(line_address(plain_far, 6));
    wait_responses(1000);
    for (int i = 0; i < 3; i++) begin
      bit tier = i != 1;
      bit [25:0] page = tier ? plain_far : plain_near;
      inject_write_error(tier, {pages[page].frame, 6'(7 + i)}, 1);
      host_write(line_address(page, 7 + i), new_data());
      wait_responses(1000);
      wait_tiers_idle(8);
      expect_errors(6'b010000);
      clear_errors();
      inject_write_error(tier, {pages[page].frame, 6'(7 + i)}, 0);
    end

    step("write errors on both tiers while pages migrate: WRITE_ERROR for plain pages, FAILED for migrating ones");
    write_errors_beside_migrations();

    step("copier read answered with SLVERR: the page is marked, host reads of the line still get its data");
    add_page(copy_fail, 0, 0);
    inject_copy_read_error(0, {pages[copy_fail].frame, 6'd10});
    fw_start_new(copy_fail, slot);
    host_read(line_address(copy_fail, 10));
    host_read(line_address(copy_fail, 11));
    fw_wait_done(slot, failed);
    if (!failed)
      fail("a copier read error did not fail the page");
    reg_expect(REG_STATUS, 32'h4, 32'h4);
    cycles(8);
    if (ctl_irq !== 1)
      fail("ctl_irq low with a page done");
    fw_end(slot, 0);
    reg_expect(REG_DONE0 + 4 * (slot / 32), 0, 32'h1 << (slot % 32));
    reg_expect(REG_FAILED0 + 4 * (slot / 32), 0, 32'h1 << (slot % 32));
    reg_expect(REG_ACTIVE0 + 4 * (slot / 32), 0, 32'h1 << (slot % 32));

    step("the slot again, right after");
    add_page(reuse, 1, 0);
    fw_start(reuse, slot, allocate_frame(0), refused);
    fw_wait_done(slot, failed);
    if (failed)
      fail("the page after a failed one failed");
    fw_end(slot, 1);
    for (int line = 0; line < 64; line++) begin
      host_read(line_address(copy_fail, line));
      host_read(line_address(reuse, line));
    end
    wait_responses();

    step("destination write answered with SLVERR after the line was copied: the page is marked and host reads of the line return the source data");
    add_page(dest_fail, 1, 0);
    dest_frame = allocate_frame(0);
    inject_write_error(0, {dest_frame, 6'd20}, 1);
    fw_start(dest_fail, slot, dest_frame, refused);
    fw_wait_done(slot, failed);
    if (!failed)
      fail("a destination write error did not fail the page");
    host_write(line_address(dest_fail, 21), new_data());
    for (int line = 16; line < 24; line++)
      host_read(line_address(dest_fail, line));
    wait_responses();
    wait_tiers_idle(8);
    fw_end(slot, 0);
    inject_write_error(0, {dest_frame, 6'd20}, 0);
    for (int line = 0; line < 64; line++)
      host_read(line_address(dest_fail, line));
    wait_responses();
    expect_errors(6'b000000);

    step("a marked page cancelled while a slow copier read of it is out, then another page in the slot with the same destination frame");
    add_page(slow_fail, 0, 0);
    add_page(successor, 0, 0);
    dest_frame = allocate_frame(1);
    inject_copy_read_error(0, {pages[slow_fail].frame, 6'd5});
    set_slow_read(0, {pages[slow_fail].frame, 6'd2}, 1500);
    fw_start(slow_fail, slot, dest_frame, refused);
    start = cycle;
    while (!model.slot_must_fail[slot] && cycle - start < 2000)
      @(negedge clk);
    if (copy_reads_outstanding(0, pages[slow_fail].frame) == 0)
      fail("the slow copier read is not outstanding");
    fw_end(slot, 0, 0);
    busy_command_refused(CMD_START);
    busy_command_refused(3'd6);
    do begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_BUSY] && copy_reads_outstanding(0, pages[slow_fail].frame) > 0)
        fail("END complete while a copier read of its page is outstanding");
    end while (status[STATUS_BUSY] && cycle - start < 4000);
    if (status[STATUS_BUSY])
      fail("END never completed");
    reg_expect(REG_ACTIVE0 + 4 * (slot / 32), 0, 32'h1 << (slot % 32));
    reg_expect(REG_ERROR, 0, 32'h20);
    near_memory.slow_read.delete();
    fw_start(successor, slot, dest_frame, refused);
    fw_wait_done(slot, failed);
    if (failed)
      fail("the page started after a cancelled one failed");
    fw_end(slot, 1);
    for (int line = 0; line < 64; line++)
      host_read(line_address(successor, line));
    wait_responses();
    expect_errors(6'b000000);

    step("END of a slot while the page of the slot 32 apart is copying, then while it waits its turn");
    add_page(ended, 0, 0);
    add_page(survivor, 0, 0);
    add_page(blocker, 0, 0);
    for (int round = 0; round < 2; round++) begin
      bit [25:0] first_page = round == 0 ? survivor : blocker;
      int blocker_slot = 70 + round;
      slot = 5 + 32 * round;
      other_slot = slot ^ 32;
      fw_start(ended, slot, allocate_frame(1), refused);
      fw_wait_done(slot, failed);
      for (int line = 0; line < 64; line++) begin
        set_slow_read(0, {pages[survivor].frame, line[5:0]}, 300 + 4 * line);
        set_slow_read(0, {pages[blocker].frame, line[5:0]}, 300 + 4 * line);
      end
      if (round == 1)
        fw_start(blocker, blocker_slot, allocate_frame(1), refused);
      fw_start(survivor, other_slot, allocate_frame(1), refused);
      cycles(100);
      fw_end(slot, 1);
      if (round == 1) begin
        fw_wait_done(blocker_slot, failed);
        fw_end(blocker_slot, 1);
      end
      fw_wait_done(other_slot, failed);
      if (failed)
        fail("the page in the other slot failed");
      fw_end(other_slot, 1);
      near_memory.slow_read.delete();
      for (int line = 0; line < 64; line++) begin
        host_read(line_address(ended, line));
        host_read(line_address(survivor, line));
      end
      wait_responses();
      // the pages move back to near for the second round
      if (round == 0) begin
        fw_start(ended, slot, allocate_frame(0), refused);
        fw_wait_done(slot, failed);
        fw_end(slot, 1);
        fw_start(survivor, other_slot, allocate_frame(0), refused);
        fw_wait_done(other_slot, failed);
        fw_end(other_slot, 1);
      end
    end

    step("refused commands change nothing");
    add_page(locked, 1, 0);
    add_page(other, 0, 0);
    fw_refill(other);
    fw_start_new(locked, slot);
    fw_wait_done(slot, failed);
    fw_command(CMD_REFILL, locked[7:0], model.find_way(locked), 0, locked[25:8], location(0, 26'h12345), 0, refused);
    if (!refused)
      fail("model: REFILL of a migrating way not refused");
    expect_errors(6'b100000);
    clear_errors();
    fw_command(CMD_INVALIDATE, locked[7:0], model.find_way(locked), 0, locked[25:8], 0, 0, refused);
    expect_errors(6'b100000);
    clear_errors();
    fw_command(CMD_START, other[7:0], model.find_way(other), slot, other[25:8],
               location(0, pages[other].frame), location(1, 26'h23456), refused);
    expect_errors(6'b100000);
    clear_errors();
    fw_command(CMD_START, other[7:0], model.find_way(other), free_slot(), other[25:8],
               location(0, pages[other].frame), location(0, 26'h23457), refused);
    expect_errors(6'b100000);
    clear_errors();
    fw_command(CMD_END, locked[7:0], model.find_way(locked), free_slot(), locked[25:8],
               location(1, pages[locked].frame), location(0, 26'h0), refused);
    expect_errors(6'b100000);
    clear_errors();
    fw_command(CMD_END, other[7:0], model.find_way(other), slot, other[25:8],
               location(0, pages[other].frame), location(0, 26'h0), refused);
    expect_errors(6'b100000);
    clear_errors();
    for (int k = 0; k < 4; k++)
      reg_expect(REG_ACTIVE0 + 4 * k, model.active_word(k));
    for (int line = 0; line < 64; line += 3) begin
      host_write(line_address(locked, line), new_data());
      host_read(line_address(locked, line));
      host_read(line_address(other, line));
    end
    wait_responses();

    step("START with 16 pages held by the copier: OKAY, COMMAND_REFUSED and no effect");
    full_copier_queue();

    // END waits for a host read that went to a tier before it
    step("END waits for a slow host read that went out before it, with one or two commands between ENDs");
    end_behind_slow_read(locked, slot);
    add_page(second, 1, 0);
    fw_start_new(second, slot);
    fw_wait_done(slot, failed);
    end_behind_slow_read(second, slot);
    add_page(third, 0, 0);
    fw_start_new(third, slot);
    fw_refill(other);
    fw_wait_done(slot, failed);
    end_behind_slow_read(third, slot);
    for (int line = 0; line < 64; line++)
      host_read(line_address(locked, line));
    wait_responses();

    step("write answered with SLVERR on the new tier after END was applied, before END completes");
    write_error_after_end();

    step("copier read error: no new line of the page, and pages that fail while they wait read none");
    failed_page_picks_no_line();

    step("failed pages are done only once their copier reads are back");
    failed_page_done_after_its_reads();

    step("write errors of a migrating page that END waits for");
    end_waits_for_a_write_error();

    step("a page that fails while it waits is done with no regard to the reads of the page ahead");
    failed_page_done_behind_held_reads();

    step("every waiting page fails, and a page is ended while it waits");
    waiting_pages_fail_or_end();

    step("pages written by the host while they wait are done without waiting for the page ahead");
    written_pages_behind_held_reads();
    final_checks();
  endtask

  // Plain pages take frames that resemble those of the migrations: the far
  // one differs from a destination only in its top bit, the near one has a
  // destination's frame number on the other tier.
  task automatic write_errors_beside_migrations();
    bit [25:0] to_far = make_page(18'h4020, 8'h71);
    bit [25:0] from_far = make_page(18'h4021, 8'h72);
    bit [25:0] plain_far = make_page(18'h4022, 8'h73);
    bit [25:0] plain_near = make_page(18'h4023, 8'h74);
    bit [25:0] dest_far;
    bit [31:0] word;
    int        slot_to_far;
    int        slot_from_far;
    bit        failed;
    bit        refused;
    add_page(to_far, 0, 0);
    add_page(from_far, 1, 0);
    do
      dest_far = allocate_frame(1);
    while (frame_taken.exists({1'b1, dest_far ^ 26'h200_0000}) || frame_taken.exists({1'b0, dest_far}));
    add_page_at(plain_far, 1, dest_far ^ 26'h200_0000, 0);
    add_page_at(plain_near, 0, dest_far, 0);
    fw_refill(plain_far);
    fw_refill(plain_near);
    slot_to_far = free_slot();
    fw_start(to_far, slot_to_far, dest_far, refused);
    fw_start_new(from_far, slot_from_far);
    fw_wait_done(slot_to_far, failed);
    fw_wait_done(slot_from_far, failed);

    inject_write_error(1, {pages[plain_far].frame, 6'd3}, 1);
    inject_write_error(0, {pages[plain_near].frame, 6'd4}, 1);
    host_write(line_address(plain_far, 3), new_data());
    host_write(line_address(plain_near, 4), new_data());
    wait_responses(1000);
    wait_tiers_idle(8);
    expect_errors(6'b010000);
    clear_errors();
    for (int k = 0; k < 4; k++)
      reg_expect(REG_FAILED0 + 4 * k, 0);

    inject_write_error(1, {dest_far, 6'd5}, 1);
    inject_write_error(1, {pages[from_far].frame, 6'd6}, 1);
    host_write(line_address(to_far, 5), new_data());
    host_write(line_address(from_far, 6), new_data());
    wait_responses(1000);
    wait_tiers_idle(8);
    expect_errors(6'b000000);
    reg_read(REG_FAILED0 + 4 * (slot_to_far / 32), word);
    if (!word[slot_to_far % 32])
      fail("a far destination write error did not fail the page");
    reg_read(REG_FAILED0 + 4 * (slot_from_far / 32), word);
    if (!word[slot_from_far % 32])
      fail("a far source write error did not fail the page");
    fw_end(slot_to_far, 0);
    fw_end(slot_from_far, 0);

    // a copier write to the far tier answered with an error
    inject_write_error(1, {dest_far, 6'd5}, 0);
    inject_write_error(1, {pages[from_far].frame, 6'd6}, 0);
    dest_far = allocate_frame(1);
    inject_write_error(1, {dest_far, 6'd20}, 1);
    fw_start(from_far, slot_from_far, allocate_frame(0), refused);
    fw_start(to_far, slot_to_far, dest_far, refused);
    fw_wait_done(slot_to_far, failed);
    if (!failed)
      fail("a far copier write error did not fail the page");
    fw_wait_done(slot_from_far, failed);
    fw_end(slot_to_far, 0);
    fw_end(slot_from_far, 0);
    inject_write_error(1, {dest_far, 6'd20}, 0);

    // two far write errors in consecutive B responses, each the only one
    // that can set its flag
    for (int round = 0; round < 3; round++) begin
      bit [25:0] first = make_page(18'h4030 + 2 * round, 8'h75 + 2 * round[7:0]);
      bit [25:0] second = make_page(18'h4031 + 2 * round, 8'h76 + 2 * round[7:0]);
      int        slot_first = -1;
      int        slot_second = -1;
      bit [31:0] errors [2];
      bit [25:0] written [2];
      add_page(first, round == 1, 0);
      add_page(second, round == 0, 0);
      if (round != 1) begin
        fw_start_new(first, slot_first);
        fw_wait_done(slot_first, failed);
      end else begin
        fw_refill(first);
      end
      if (round != 0) begin
        fw_start_new(second, slot_second);
        fw_wait_done(slot_second, failed);
      end else begin
        fw_refill(second);
      end
      written[0] = first;
      written[1] = second;
      for (int i = 0; i < 2; i++) begin
        int slot = i ? slot_second : slot_first;
        errors[i] = slot >= 0 ? {model.slot_dest_frame[slot], 6'(30 + i)} : {pages[written[i]].frame, 6'(30 + i)};
        inject_write_error(1, errors[i], 1);
      end
      host_write(line_address(first, 30), new_data());
      host_write(line_address(second, 31), new_data());
      wait_responses(1000);
      wait_tiers_idle(8);
      expect_errors(round == 2 ? 6'b000000 : 6'b010000);
      clear_errors();
      for (int i = 0; i < 2; i++) begin
        int slot = i ? slot_second : slot_first;
        if (slot >= 0) begin
          reg_read(REG_FAILED0 + 4 * (slot / 32), word);
          if (!word[slot % 32])
            fail($sformatf("a write error in one of two consecutive B responses (round %0d) did not fail the page of slot %0d",
                           round, slot));
          fw_end(slot, 0);
        end
        inject_write_error(1, errors[i], 0);
      end
    end

    // A far write error of a migrating page, with a plain far write right
    // behind it in the queue: the page fails and WRITE_ERROR stays clear.
    begin
      bit [25:0] moving = make_page(18'h4036, 8'h7B);
      bit [31:0] error_line;
      int        slot;
      add_page(moving, 0, 0);
      fw_start_new(moving, slot);
      fw_wait_done(slot, failed);
      wait_tiers_idle(8);
      error_line = {model.slot_dest_frame[slot], 6'd40};
      inject_write_error(1, error_line, 1);
      host_write(line_address(moving, 40), new_data());
      host_write(line_address(plain_far, 41), new_data());
      wait_responses(1000);
      wait_tiers_idle(8);
      expect_errors(6'b000000);
      reg_read(REG_FAILED0 + 4 * (slot / 32), word);
      if (!word[slot % 32])
        fail("a far destination write error followed by a plain far write did not fail the page");
      fw_end(slot, 0);
      inject_write_error(1, error_line, 0);
    end

    inject_write_error(1, {pages[plain_far].frame, 6'd3}, 0);
    inject_write_error(0, {pages[plain_near].frame, 6'd4}, 0);
    for (int line = 0; line < 64; line += 3) begin
      host_read(line_address(to_far, line));
      host_read(line_address(from_far, line));
      host_read(line_address(plain_far, line));
      host_read(line_address(plain_near, line));
    end
    wait_responses();
  endtask

  // CMD_* describe a REFILL of the way that holds the page, to another
  // frame, so that a code taken as a command would show in the page's data.
  task automatic unknown_command_codes(bit [25:0] page);
    bit [31:0] codes [6] = '{32'h0, 32'h5, 32'h6, 32'h7, 32'h8, 32'hFFFF_FFF8};
    bit [25:0] spare = make_page(18'h4010, 8'h70);
    bit [31:0] index;
    bit [1:0]  response;
    int        way = model.find_way(page);
    index = {9'b0, 7'd9, 7'b0, way[0], page[7:0]};
    shadow_index = index;
    shadow_tag = {14'b0, page[25:8]};
    shadow_frame = location(1, 26'h2AB_CDEF);
    shadow_dest = location(0, 26'h155_5555);
    reg_write(REG_CMD_INDEX, shadow_index);
    reg_write(REG_CMD_TAG, shadow_tag);
    reg_write(REG_CMD_FRAME, shadow_frame);
    reg_write(REG_CMD_DEST, shadow_dest);
    foreach (codes[i]) begin
      ctl_write(REG_CMD_OP, codes[i], 4'hF, 0, response);
      if (response !== RESP_SLVERR)
        fail($sformatf("CMD_OP write of %h, not a command, answered %b, expected SLVERR", codes[i], response));
      reg_expect(REG_STATUS, 0);
    end
    reg_expect(REG_CMD_OP, 0);
    reg_expect(REG_ERROR, 0);
    for (int k = 0; k < 4; k++)
      reg_expect(REG_ACTIVE0 + 4 * k, 0);
    for (int line = 0; line < 64; line += 9)
      host_read(line_address(page, line));
    wait_responses(1000);

    // bits 31:3 of CMD_OP are not part of the code
    add_page(spare, 1, 0);
    way = choose_way(spare);
    index = {9'b0, 7'd9, 7'b0, way[0], spare[7:0]};
    shadow_index = index;
    shadow_tag = {14'b0, spare[25:8]};
    shadow_frame = location(pages[spare].tier, pages[spare].frame);
    reg_write(REG_CMD_INDEX, shadow_index);
    reg_write(REG_CMD_TAG, shadow_tag);
    reg_write(REG_CMD_FRAME, shadow_frame);
    ctl_write(REG_CMD_OP, 32'hFFFF_FFF8 | CMD_REFILL, 4'hF, 0, response);
    if (response !== RESP_OKAY)
      fail($sformatf("CMD_OP write of %h (REFILL in bits 2:0) answered %b, expected OKAY", 32'hFFFF_FFF8 | CMD_REFILL,
                     response));
    void'(model.apply_command(CMD_REFILL, shadow_index, shadow_tag, shadow_frame, shadow_dest));
    host_write(line_address(spare, 4), new_data());
    host_read(line_address(spare, 4));
    wait_responses(1000);
    reg_expect(REG_STATUS, 0);
  endtask

  // The tiers hold AR, so the copier reads no line and every started page
  // stays queued. STARTs are accepted until 16 pages are held, and one of
  // them may be the page that the copier is handling.
  task automatic full_copier_queue();
    int  queued_slots [$];
    int  accepted = 0;
    bit  refused_seen = 0;
    bit  refused;
    bit  failed;
    near_memory.ar_ready_percent = 0;
    far_memory.ar_ready_percent = 0;
    for (int i = 0; i < 24 && !refused_seen; i++) begin
      bit [25:0] page = make_page(18'h4100 + i, 8'hA0 + i[7:0]);
      int slot = free_slot();
      add_page(page, i[0], 0);
      fw_start(page, slot, allocate_frame(!i[0]), refused);
      if (refused) begin
        refused_seen = 1;
        reg_expect(REG_ACTIVE0 + 4 * (slot / 32), 0, 32'h1 << (slot % 32));
        host_read(line_address(page, 0));
      end else begin
        accepted++;
        queued_slots.push_back(slot);
        reg_expect(REG_ERROR, 0, 32'h20);
      end
    end
    $display("the copier took %0d pages with every read held back before it refused a START", accepted);
    if (!refused_seen || accepted > COPY_QUEUE_PAGES + 1)
      fail($sformatf("%0d STARTs accepted with AR held back; START %0d found 16 pages waiting besides the one being handled and must be refused",
                     accepted, COPY_QUEUE_PAGES + 2));
    expect_errors(6'b100000);
    clear_errors();
    for (int k = 0; k < 4; k++)
      reg_expect(REG_ACTIVE0 + 4 * k, model.active_word(k));
    near_memory.ar_ready_percent = 100;
    far_memory.ar_ready_percent = 100;
    serve_misses();
    foreach (queued_slots[i]) begin
      fw_wait_done(queued_slots[i], failed);
      fw_end(queued_slots[i], 1);
    end
  endtask

  // END with a host read of the page still out on a slow tier: BUSY holds
  // until the read has returned.
  task automatic end_behind_slow_read(bit [25:0] page, int slot);
    bit [31:0] source = {pages[page].frame, 6'd33};
    bit [31:0] dest = {model.slot_dest_frame[slot], 6'd33};
    bit [31:0] status;
    longint start;
    set_slow_read(pages[page].tier, source, 900);
    set_slow_read(model.slot_dest_tier[slot], dest, 900);
    host_read(line_address(page, 33));
    start = cycle;
    while (!near_memory.reads_outstanding.exists(source) && !far_memory.reads_outstanding.exists(source) &&
           !near_memory.reads_outstanding.exists(dest) && !far_memory.reads_outstanding.exists(dest) &&
           cycle - start < 500)
      @(negedge clk);
    fw_end(slot, 1, 0);
    do begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_BUSY] && model.outstanding() != 0)
        fail("END complete while a host read sent before it is outstanding");
    end while (status[STATUS_BUSY] && cycle - start < 3000);
    wait_responses();
    near_memory.slow_read.delete();
    far_memory.slow_read.delete();
    for (int line = 0; line < 64; line++)
      host_read(line_address(page, line));
    wait_responses();
  endtask

  // The write reaches the far tier after the END was applied, while the END
  // still waits for a slow read, so the error belongs to a plain page.
  task automatic write_error_after_end();
    bit [25:0] page = make_page(18'h4040, 8'hE4);
    bit [31:0] dest;
    bit [31:0] status;
    bit        failed;
    int        slot;
    longint    start;
    longint    end_cycle;
    longint    complete_cycle;
    bit        write_error_early;

    add_page(page, 0, 0);
    fw_start_new(page, slot);
    fw_wait_done(slot, failed);
    if (failed)
      fail($sformatf("page %h failed on its way to the far tier", page));
    dest = {model.slot_dest_frame[slot], 6'd12};
    set_slow_read(0, {pages[page].frame, 6'd33}, 900);
    set_slow_read(1, {model.slot_dest_frame[slot], 6'd33}, 900);
    host_read(line_address(page, 33));
    start = cycle;
    while (!near_memory.reads_outstanding.exists({pages[page].frame, 6'd33}) &&
           !far_memory.reads_outstanding.exists({model.slot_dest_frame[slot], 6'd33}) && cycle - start < 500)
      @(negedge clk);
    inject_write_error(1, dest, 1);
    fw_end(slot, 1, 0);
    end_cycle = last_command_cycle;
    host_write(line_address(page, 12), new_data(), end_cycle + 1);

    // END completes; the slot is left clear
    do
      reg_read(REG_STATUS, status);
    while (status[STATUS_BUSY] && cycle - start < 5000);
    complete_cycle = cycle;
    write_error_early = model.error_bits[ERROR_WRITE_ERROR];
    if (status[STATUS_BUSY])
      fail("END never completed after a write error on the new tier");
    if (!write_accept_cycle.exists(line_address(page, 12)) || write_accept_cycle[line_address(page, 12)] <= end_cycle)
      fail("the write was not accepted after the END response");
    $display("END response in cycle %0d, write accepted in cycle %0d, END complete by cycle %0d, write error %s",
             end_cycle, write_accept_cycle[line_address(page, 12)], complete_cycle,
             write_error_early ? "before completion" : "after completion");
    wait_responses();
    wait_tiers_idle(8);
    reg_expect(REG_DONE0 + 4 * (slot / 32), 0, 32'h1 << (slot % 32));
    reg_expect(REG_FAILED0 + 4 * (slot / 32), 0, 32'h1 << (slot % 32));
    reg_expect(REG_ACTIVE0 + 4 * (slot / 32), 0, 32'h1 << (slot % 32));
    expect_errors(6'b010000);
    clear_errors();
    near_memory.slow_read.delete();
    far_memory.slow_read.delete();

    // the tier answers the read OKAY, so the DRS is not poisoned; its data is not specified
    host_read(line_address(page, 12));
    wait_responses();
    inject_write_error(1, dest, 0);
    host_write(line_address(page, 12), new_data());
    for (int line = 0; line < 64; line++)
      host_read(line_address(page, line));
    wait_responses();
    expect_errors(6'b000000);
  endtask

  // Copier reads of a page's lines issued after a given tier cycle
  function automatic int copy_reads_after(bit tier, bit [25:0] frame, longint after);
    int count = 0;
    for (int line = 0; line < 64; line++)
      if (copy_read_cycle(tier, {frame, line[5:0]}) > after)
        count++;
    return count;
  endfunction

  function automatic int lines_copy_read(bit tier, bit [25:0] frame);
    return copy_reads_after(tier, frame, -1);
  endfunction

  task automatic wait_failed_bit(int slot, int limit = 3000);
    bit [31:0] word;
    longint    start = cycle;
    do
      reg_read(REG_FAILED0 + 4 * (slot / 32), word);
    while (!word[slot % 32] && cycle - start < limit);
    if (!word[slot % 32])
      fail($sformatf("FAILED of slot %0d never set", slot));
  endtask

  // After a copier read error the copier picks no new line of the page. A
  // line picked in cycle p reaches AR in p + 4 (bitmap read, decide, issue
  // and AR registers), and an R taken in cycle r is seen in the enqueue
  // register in r + 2, so the picks of r - 3 to r + 2 are the most that can
  // still reach AR after the error.
  localparam int READS_AFTER_ERROR = 6;

  task automatic failed_page_picks_no_line();
    bit [25:0] page = make_page(18'h4200, 8'h90);
    bit [25:0] blocker = make_page(18'h4201, 8'h91);
    bit [25:0] waiting [2];
    int        waiting_slot [2];
    bit [25:0] waiting_dest [2];
    bit [31:0] error_line [2];
    bit        error_tier [2];
    bit [31:0] error_address;
    longint    error_cycle;
    longint    start;
    int        after;
    int        slot;
    int        blocker_slot;
    bit        failed;
    bit        refused;

    tiers_ready(8);
    add_page(page, 0, 0);
    wait_tiers_idle(8);
    error_address = {pages[page].frame, 6'd0};
    inject_copy_read_error(0, error_address);
    fw_start_new(page, slot);
    start = cycle;
    while (copy_return_cycle(0, error_address) < 0 && cycle - start < 2000)
      @(negedge clk);
    error_cycle = copy_return_cycle(0, error_address);
    fw_wait_done(slot, failed);
    if (!failed)
      fail("a copier read error did not fail the page");
    wait_tiers_idle(8);
    after = copy_reads_after(0, pages[page].frame, error_cycle);
    $display("copier read error taken in cycle %0d, %0d lines read in all, %0d of them after it (at most %0d)",
             error_cycle, lines_copy_read(0, pages[page].frame), after, READS_AFTER_ERROR);
    if (error_cycle < 0 || after > READS_AFTER_ERROR)
      fail($sformatf("%0d copier reads of the failed page issued after its read error, at most %0d were picked before it reached the copier",
                     after, READS_AFTER_ERROR));
    fw_end(slot, 0);

    // Two pages fail while they wait behind a page whose reads are held on
    // AR, one in the next-page register by a destination write error and one
    // in the FIFO by a source write error.
    add_page(blocker, 0, 0);
    for (int i = 0; i < 2; i++) begin
      waiting[i] = make_page(18'h4202 + i, 8'h92 + i[7:0]);
      add_page(waiting[i], 1, 0);
    end
    set_ar_ready(0, 0);
    fw_start_new(blocker, blocker_slot);
    for (int i = 0; i < 2; i++) begin
      waiting_dest[i] = allocate_frame(0);
      waiting_slot[i] = free_slot();
      fw_start(waiting[i], waiting_slot[i], waiting_dest[i], refused);
    end
    error_tier[0] = 0;
    error_line[0] = {waiting_dest[0], 6'd5};
    error_tier[1] = 1;
    error_line[1] = {pages[waiting[1]].frame, 6'd6};
    for (int i = 0; i < 2; i++) begin
      inject_write_error(error_tier[i], error_line[i], 1);
      host_write(line_address(waiting[i], 5 + i), new_data());
    end
    wait_responses(1000);
    for (int i = 0; i < 2; i++)
      wait_failed_bit(waiting_slot[i]);
    cycles(40);
    set_ar_ready(0, 100);
    fw_wait_done(blocker_slot, failed);
    if (failed)
      fail("the page ahead of the failed ones failed");
    for (int i = 0; i < 2; i++) begin
      fw_wait_done(waiting_slot[i], failed);
      if (!failed)
        fail($sformatf("page %h, failed while it waited, done without FAILED", waiting[i]));
    end
    wait_tiers_idle(8);
    for (int i = 0; i < 2; i++) begin
      string where = i ? "in the FIFO" : "as the next page";
      int    lines = lines_copy_read(1, pages[waiting[i]].frame);
      $display("page failed while waiting %s: %0d lines read by the copier", where, lines);
      if (lines != 0)
        fail($sformatf("page %h failed while it waited %s, and the copier read %0d of its lines", waiting[i], where,
                       lines));
    end
    fw_end(blocker_slot, 1);
    for (int i = 0; i < 2; i++) begin
      fw_end(waiting_slot[i], 0);
      inject_write_error(error_tier[i], error_line[i], 0);
    end
    for (int line = 0; line < 64; line += 7) begin
      host_read(line_address(page, line));
      host_read(line_address(blocker, line));
      host_read(line_address(waiting[0], line));
      host_read(line_address(waiting[1], line));
    end
    wait_responses();
    tiers_ready(20);
  endtask

  // A failed page is done only once no copier read of it is out. Copier
  // reads take 4 to 400 cycles, and the page fails early: by a copier read
  // error, by a copier write error on the far destination, and by a host
  // write error on the near source.
  bit done_watch = 0;
  bit done_watch_tier;
  bit [25:0] done_watch_frame;
  int done_watch_slot;

  always @(negedge clk)
    if (done_watch && ctl_irq && copy_reads_outstanding(done_watch_tier, done_watch_frame) > 0) begin
      fail($sformatf("ctl_irq high while %0d copier reads of slot %0d are outstanding",
                     copy_reads_outstanding(done_watch_tier, done_watch_frame), done_watch_slot));
      done_watch = 0;
    end

  task automatic failed_page_done_after_its_reads();
    string cause [3] = '{"copier read error", "far destination write error", "near source write error"};
    clear_errors();
    tiers_ready(16);
    for (int k = 0; k < 3; k++) begin
      bit [25:0] page = make_page(18'h4210 + k, 8'h98 + k[7:0]);
      bit [25:0] dest = allocate_frame(1);
      bit [31:0] word;
      bit [31:0] error_line;
      bit        error_tier;
      bit        failed;
      bit        refused;
      bit        early = 0;
      int        slot = free_slot();
      int        outstanding;
      longint    start;
      add_page(page, 0, 0);
      wait_tiers_idle(8);
      for (int line = 0; line < 64; line++)
        set_slow_read(0, {pages[page].frame, line[5:0]}, 4 + (line * 53) % 397);
      case (k)
        0: begin
          error_tier = 0;
          error_line = {pages[page].frame, 6'd0};
          inject_copy_read_error(0, error_line);
        end
        1: begin
          error_tier = 1;
          error_line = {dest, 6'd0};
          inject_write_error(1, error_line, 1);
        end
        default: begin
          error_tier = 0;
          error_line = {pages[page].frame, 6'd63};
          inject_write_error(0, error_line, 1);
        end
      endcase
      done_watch_tier = 0;
      done_watch_frame = pages[page].frame;
      done_watch_slot = slot;
      done_watch = 1;
      fw_start(page, slot, dest, refused);
      if (k == 2)
        host_write(line_address(page, 63), new_data());
      start = cycle;
      do begin
        reg_read(REG_DONE0 + 4 * (slot / 32), word);
        outstanding = copy_reads_outstanding(0, pages[page].frame);
        if (word[slot % 32] && outstanding > 0 && !early) begin
          fail($sformatf("%s: DONE of slot %0d reads 1 with %0d copier reads of the slot outstanding", cause[k], slot,
                         outstanding));
          early = 1;
        end
      end while (!word[slot % 32] && cycle - start < 5000);
      done_watch = 0;
      fw_wait_done(slot, failed);
      $display("%s: slot %0d done %0d cycles after START, FAILED %0d", cause[k], slot, cycle - start, failed);
      if (!failed)
        fail($sformatf("%s: the page did not fail", cause[k]));
      wait_responses(1000);
      wait_tiers_idle(8);
      fw_end(slot, 0);
      near_memory.slow_read.delete();
      if (k != 0)
        inject_write_error(error_tier, error_line, 0);
      for (int line = 0; line < 64; line += 9)
        host_read(line_address(page, line));
      wait_responses();
    end
    tiers_ready(20);
  endtask

  // A migration in slot 50 is done, both tiers hold their B responses, and
  // a host write to line 7 goes to both tiers. END switches the page to its
  // destination, and then the B responses come back with an error on one
  // tier. An error of the destination write, which END waits for, shows as
  // FAILED at END completion. One of the source write is dropped, and
  // neither sets WRITE_ERROR, since the write was to a migrating page.
  task automatic end_waits_for_a_write_error();
    for (int round = 0; round < 3; round++) begin
      bit        source = round == 1;
      bit        on_dest = round != 2;
      bit [25:0] page = make_page(18'h4220 + round, 8'hA8 + round[7:0]);
      bit [25:0] dest = allocate_frame(!source);
      bit [31:0] error_line;
      bit        error_tier;
      bit        failed;
      bit        refused;
      longint    clear_cycle;
      add_page(page, source, 0);
      fw_start(page, 50, dest, refused);
      fw_wait_done(50, failed);
      if (failed)
        fail($sformatf("page %h failed on its way to slot 50's destination", page));
      wait_tiers_idle(8);
      error_tier = on_dest ? !source : source;
      error_line = on_dest ? {dest, 6'd7} : {pages[page].frame, 6'd7};
      inject_write_error(error_tier, error_line, 1);
      set_b_stall(0, 100);
      set_b_stall(1, 100);
      host_write(line_address(page, 7), new_data());
      wait_responses(1000);
      cycles(30);
      fw_end(50, 1, 0);
      cycles(60);
      set_b_stall(0, 0);
      set_b_stall(1, 0);
      poll_busy_clear(clear_cycle);
      $display("END of slot 50 complete by cycle %0d after a write error on the %s", clear_cycle,
               on_dest ? "destination" : "source");
      reg_expect(REG_FAILED0 + 4, on_dest ? 32'h1 << 18 : 0, 32'h1 << 18);
      reg_expect(REG_DONE0 + 4, 0, 32'h1 << 18);
      reg_expect(REG_ACTIVE0 + 4, 0, 32'h1 << 18);
      expect_errors(6'b000000);
      wait_tiers_idle(8);
      inject_write_error(error_tier, error_line, 0);
      host_read(line_address(page, 7));
      for (int line = 0; line < 64; line += 5)
        host_read(line_address(page, line));
      wait_responses();
    end
  endtask

  // Page A in slot 20 fills the copier's table with reads whose R the tier
  // holds for HOLD_CYCLES. Page B in slot 21 waits behind it and fails on a
  // host write of line 7 answered SLVERR. With no copier read of B out, B is
  // done once the newest write on its destination has its B, long before
  // A's reads return, and the copier never reads it. The rounds put B on A's
  // tier pair and on the swapped pair, with the error on B's destination or
  // on its source.
  localparam int HOLD_CYCLES = 600;

  // FAILED is set within a few cycles of the error, and a poll round of two
  // control-port reads on reg_clk adds about 20.
  localparam int FAILED_WITHIN = 32;

  // The newest destination write at the failure is B's own write of line 7,
  // whose B comes within the bench's write latency of 6 cycles of the error.
  // Two control-port reads and the reg_clk register of ctl_irq add about 30,
  // so 100 cycles leave margin and stay far below HOLD_CYCLES.
  localparam int DONE_WITHIN = 100;

  bit     irq_watch = 0;
  longint irq_rise_cycle = -1;

  always @(posedge clk)
    if (irq_watch && ctl_irq && irq_rise_cycle < 0)
      irq_rise_cycle = cycle;

  task automatic failed_page_done_behind_held_reads();
    string tier_name [2] = '{"near", "far"};
    string side_name [2] = '{"source", "destination"};
    int    held_slot = 20;
    int    waiting_slot = 21;
    int    middle_slot = 22;
    clear_errors();
    tiers_ready(20);
    // Without a middle page B waits as the copier's next page; with one, C is next and B waits
    // in the FIFO behind it.
    for (int round = 0; round < 8; round++) begin
      bit        held_source = round[1];
      bit        waiting_source = round[0] ? !held_source : held_source;
      bit        on_dest = !round[1];
      bit        with_middle = round[2];
      bit [25:0] held = make_page(18'h4230 + round, 8'hB0 + round[7:0]);
      bit [25:0] waiting = make_page(18'h4238 + round, 8'hB8 + round[7:0]);
      bit [25:0] middle = make_page(18'h4240 + round, 8'hC0 + round[7:0]);
      bit [25:0] held_dest;
      bit [25:0] waiting_dest;
      bit [25:0] middle_dest;
      bit [31:0] error_line;
      bit        error_tier;
      bit [31:0] word;
      bit [31:0] status;
      bit        refused;
      bit        failed;
      string     variant;
      string     ahead;
      longint    start;
      longint    release_cycle;
      longint    error_cycle;
      longint    failed_cycle;
      longint    done_cycle;
      longint    status_cycle;
      int        held_reads;
      int        lines;

      ahead = "A";
      if (with_middle)
        ahead = "C and A";
      variant = $sformatf("B %s to %s behind %s %s to %s, SLVERR on B's %s", tier_name[waiting_source],
                          tier_name[!waiting_source], ahead, tier_name[held_source], tier_name[!held_source],
                          side_name[on_dest]);
      failed_cycle = -1;
      done_cycle = -1;
      status_cycle = -1;
      held_dest = allocate_frame(!held_source);
      waiting_dest = allocate_frame(!waiting_source);
      add_page(held, held_source, 0);
      add_page(waiting, waiting_source, 0);
      if (with_middle) begin
        middle_dest = allocate_frame(held_source);
        add_page(middle, !held_source, 0);
      end
      wait_tiers_idle(8);

      // hold A's reads, arm B's error
      for (int line = 0; line < 64; line++)
        set_slow_read(held_source, {pages[held].frame, line[5:0]}, 1000000);
      error_tier = on_dest ? !waiting_source : waiting_source;
      error_line = on_dest ? {waiting_dest, 6'd7} : {pages[waiting].frame, 6'd7};
      inject_write_error(error_tier, error_line, 1);

      // A, then B behind it
      fw_start(held, held_slot, held_dest, refused);
      if (refused)
        fail($sformatf("%s: START of page %h in slot %0d refused", variant, held, held_slot));
      start = last_command_cycle;
      if (with_middle) begin
        fw_start(middle, middle_slot, middle_dest, refused);
        if (refused)
          fail($sformatf("%s: START of page %h in slot %0d refused", variant, middle, middle_slot));
      end
      fw_start(waiting, waiting_slot, waiting_dest, refused);
      if (refused)
        fail($sformatf("%s: START of page %h in slot %0d refused", variant, waiting, waiting_slot));
      reg_expect(REG_STATUS, 0, 32'h1 << STATUS_DONE);
      if (ctl_irq)
        fail($sformatf("%s: ctl_irq high before the write error, the test needs it low", variant));
      cycles(40);

      irq_rise_cycle = -1;
      irq_watch = 1;
      host_write(line_address(waiting, 7), new_data());

      // firmware polls slot 21 while A's reads are held
      while (cycle - start < HOLD_CYCLES && done_cycle < 0) begin
        reg_read(REG_FAILED0 + 4 * (waiting_slot / 32), word);
        if (word[waiting_slot % 32] && failed_cycle < 0)
          failed_cycle = cycle;
        reg_read(REG_DONE0 + 4 * (waiting_slot / 32), word);
        if (word[waiting_slot % 32]) begin
          done_cycle = cycle;
          reg_read(REG_FAILED0 + 4 * (waiting_slot / 32), word);
          if (word[waiting_slot % 32] && failed_cycle < 0)
            failed_cycle = cycle;
          reg_read(REG_STATUS, status);
          if (status[STATUS_DONE])
            status_cycle = cycle;
        end
      end
      while (cycle - start < HOLD_CYCLES)
        @(negedge clk);
      held_reads = copy_reads_outstanding(held_source, pages[held].frame);

      // release A's reads
      release_cycle = cycle;
      near_memory.slow_read.delete();
      far_memory.slow_read.delete();
      for (int line = 0; line < 64; line++)
        set_read_due(held_source, {pages[held].frame, line[5:0]}, cycle + 1);
      while ((done_cycle < 0 || failed_cycle < 0) && cycle - release_cycle < 3000) begin
        reg_read(REG_FAILED0 + 4 * (waiting_slot / 32), word);
        if (word[waiting_slot % 32] && failed_cycle < 0)
          failed_cycle = cycle;
        reg_read(REG_DONE0 + 4 * (waiting_slot / 32), word);
        if (word[waiting_slot % 32] && done_cycle < 0)
          done_cycle = cycle;
      end
      if (status_cycle < 0) begin
        reg_read(REG_STATUS, status);
        if (status[STATUS_DONE])
          status_cycle = cycle;
      end
      error_cycle = write_error_cycle(error_tier, error_line);
      $display("%s: SLVERR in cycle %0d, FAILED read 1 by cycle %0d, DONE by %0d, STATUS.DONE by %0d, ctl_irq from %0d, %0d copier reads of slot %0d held until cycle %0d",
               variant, error_cycle, failed_cycle, done_cycle, status_cycle, irq_rise_cycle, held_reads, held_slot,
               release_cycle);

      // timing against the error response
      if (error_cycle < 0)
        fail($sformatf("%s: the write of line 7 was never answered SLVERR", variant));
      if (held_reads == 0)
        fail($sformatf("%s: no copier read of slot %0d was held at the release, the test needs them held", variant,
                       held_slot));
      if (failed_cycle < 0 || failed_cycle - error_cycle > FAILED_WITHIN)
        fail($sformatf("%s: FAILED of slot %0d read 1 in cycle %0d, %0d cycles after the SLVERR in cycle %0d (at most %0d)",
                       variant, waiting_slot, failed_cycle, failed_cycle - error_cycle, error_cycle, FAILED_WITHIN));
      if (done_cycle < 0 || done_cycle - error_cycle > DONE_WITHIN)
        fail($sformatf("%s: DONE of slot %0d read 1 in cycle %0d, %0d cycles after the SLVERR in cycle %0d (at most %0d) and %0d after slot %0d's held reads were released",
                       variant, waiting_slot, done_cycle, done_cycle - error_cycle, error_cycle, DONE_WITHIN,
                       done_cycle - release_cycle, held_slot));
      if (status_cycle < 0 || status_cycle - error_cycle > DONE_WITHIN)
        fail($sformatf("%s: STATUS.DONE read 1 in cycle %0d, %0d cycles after the SLVERR (at most %0d)", variant,
                       status_cycle, status_cycle - error_cycle, DONE_WITHIN));
      if (irq_rise_cycle < 0 || irq_rise_cycle - error_cycle > DONE_WITHIN)
        fail($sformatf("%s: ctl_irq rose in cycle %0d, %0d cycles after the SLVERR (at most %0d)", variant,
                       irq_rise_cycle, irq_rise_cycle - error_cycle, DONE_WITHIN));

      // A completes, B failed and never read
      fw_wait_done(held_slot, failed);
      if (failed)
        fail($sformatf("%s: page %h in slot %0d failed", variant, held, held_slot));
      fw_wait_done(waiting_slot, failed);
      if (!failed)
        fail($sformatf("%s: page %h in slot %0d done without FAILED", variant, waiting, waiting_slot));
      if (with_middle) begin
        fw_wait_done(middle_slot, failed);
        if (failed)
          fail($sformatf("%s: page %h in slot %0d failed", variant, middle, middle_slot));
      end
      wait_responses(1000);
      wait_tiers_idle(8);
      lines = lines_copy_read(waiting_source, pages[waiting].frame);
      if (lines != 0)
        fail($sformatf("%s: the copier read %0d lines of page %h, which failed before the copier reached it", variant,
                       lines, waiting));
      fw_end(held_slot, 1);
      fw_end(waiting_slot, 0);
      if (with_middle)
        fw_end(middle_slot, 1);
      irq_watch = 0;
      expect_errors(6'b000000);
      inject_write_error(error_tier, error_line, 0);
      for (int line = 0; line < 64; line += 7) begin
        host_read(line_address(held, line));
        host_read(line_address(waiting, line));
        if (with_middle)
          host_read(line_address(middle, line));
      end
      wait_responses();
    end
  endtask

  // A full copier queue behind a held page: every waiting page fails and each is done within
  // DONE_WITHIN of its error, one done a cycle at most. Then a page is ended while it waits in
  // the FIFO, and the copier must never read it.
  task automatic waiting_pages_fail_or_end();
    int        held_slot = 20;
    int        first_slot = 30;
    bit        held_source = 0;
    bit [25:0] held = make_page(18'h4250, 8'hD0);
    bit [25:0] held_dest;
    bit [25:0] waiting [16];
    bit        waiting_source [16];
    bit [25:0] waiting_dest [16];
    bit        error_tier [16];
    bit [31:0] error_line [16];
    longint    done_cycle [16];
    longint    error_cycle;
    longint    latest = 0;
    longint    start;
    bit [31:0] done_word [2];
    bit [31:0] failed_word [2];
    bit        refused;
    bit        failed;
    int        slot;
    int        lines;
    bit [25:0] middle = make_page(18'h4260, 8'hE0);
    bit [25:0] middle_dest;
    bit [25:0] ended = make_page(18'h4261, 8'hE1);
    bit [25:0] ended_dest;

    clear_errors();
    tiers_ready(20);
    held_dest = allocate_frame(!held_source);
    add_page(held, held_source, 0);
    for (int k = 0; k < 16; k++) begin
      waiting[k] = make_page(18'h4251 + k, 8'hD1 + k[7:0]);
      waiting_source[k] = k[0];
      waiting_dest[k] = allocate_frame(!waiting_source[k]);
      add_page(waiting[k], waiting_source[k], 0);
    end
    wait_tiers_idle(8);

    // sixteen pages wait behind A: one as the next page, fifteen in the FIFO
    for (int line = 0; line < 64; line++)
      set_slow_read(held_source, {pages[held].frame, line[5:0]}, 1000000);
    fw_start(held, held_slot, held_dest, refused);
    if (refused)
      fail($sformatf("full queue: START of page %h in slot %0d refused", held, held_slot));
    for (int k = 0; k < 16; k++) begin
      error_tier[k] = k[1] ? !waiting_source[k] : waiting_source[k];
      error_line[k] = k[1] ? {waiting_dest[k], 6'd3} : {pages[waiting[k]].frame, 6'd3};
      inject_write_error(error_tier[k], error_line[k], 1);
      fw_start(waiting[k], first_slot + k, waiting_dest[k], refused);
      if (refused)
        fail($sformatf("full queue: START of page %h in slot %0d refused", waiting[k], first_slot + k));
      done_cycle[k] = -1;
    end
    cycles(40);

    // all of them fail, back to back
    start = cycle;
    for (int k = 0; k < 16; k++)
      host_write(line_address(waiting[k], 3), new_data());
    while (cycle - start < HOLD_CYCLES) begin
      reg_read(REG_DONE0, done_word[0]);
      reg_read(REG_DONE0 + 4, done_word[1]);
      for (int k = 0; k < 16; k++) begin
        slot = first_slot + k;
        if (done_word[slot / 32][slot % 32] && done_cycle[k] < 0)
          done_cycle[k] = cycle;
      end
    end
    if (copy_reads_outstanding(held_source, pages[held].frame) == 0)
      fail("full queue: no copier read of A was held, the test needs them held");
    reg_read(REG_FAILED0, failed_word[0]);
    reg_read(REG_FAILED0 + 4, failed_word[1]);
    for (int k = 0; k < 16; k++) begin
      slot = first_slot + k;
      error_cycle = write_error_cycle(error_tier[k], error_line[k]);
      if (error_cycle < 0)
        fail($sformatf("full queue: the write of page %h line 3 was never answered SLVERR", waiting[k]));
      if (!failed_word[slot / 32][slot % 32])
        fail($sformatf("full queue: FAILED of slot %0d not set", slot));
      if (done_cycle[k] < 0)
        fail($sformatf("full queue: DONE of slot %0d not set in the %0d cycles after its SLVERR in cycle %0d", slot,
                       HOLD_CYCLES, error_cycle));
      else if (done_cycle[k] - error_cycle > DONE_WITHIN)
        fail($sformatf("full queue: DONE of slot %0d read 1 in cycle %0d, %0d cycles after its SLVERR in cycle %0d (at most %0d)",
                       slot, done_cycle[k], done_cycle[k] - error_cycle, error_cycle, DONE_WITHIN));
      else if (done_cycle[k] - error_cycle > latest)
        latest = done_cycle[k] - error_cycle;
    end
    $display("full queue: 16 waiting pages failed, each DONE read at most %0d cycles after its SLVERR", latest);

    // release A
    near_memory.slow_read.delete();
    far_memory.slow_read.delete();
    for (int line = 0; line < 64; line++)
      set_read_due(held_source, {pages[held].frame, line[5:0]}, cycle + 1);
    fw_wait_done(held_slot, failed);
    if (failed)
      fail($sformatf("full queue: page %h in slot %0d failed", held, held_slot));
    wait_responses(1000);
    wait_tiers_idle(8);
    for (int k = 0; k < 16; k++) begin
      lines = lines_copy_read(waiting_source[k], pages[waiting[k]].frame);
      if (lines != 0)
        fail($sformatf("full queue: the copier read %0d lines of page %h, which failed while it waited", lines,
                       waiting[k]));
      fw_end(first_slot + k, 0);
      inject_write_error(error_tier[k], error_line[k], 0);
    end
    fw_end(held_slot, 1);

    // END of a page that waits in the FIFO behind the next page
    middle_dest = allocate_frame(!held_source);
    add_page(middle, held_source, 0);
    ended_dest = allocate_frame(held_source);
    add_page(ended, !held_source, 0);
    held_dest = allocate_frame(held_source);
    wait_tiers_idle(8);
    for (int line = 0; line < 64; line++)
      set_slow_read(!held_source, {pages[held].frame, line[5:0]}, 1000000);
    fw_start(held, held_slot, held_dest, refused);
    fw_start(middle, first_slot, middle_dest, refused);
    fw_start(ended, first_slot + 1, ended_dest, refused);
    cycles(40);
    fw_end(first_slot + 1, 0);
    near_memory.slow_read.delete();
    far_memory.slow_read.delete();
    for (int line = 0; line < 64; line++)
      set_read_due(!held_source, {pages[held].frame, line[5:0]}, cycle + 1);
    fw_wait_done(held_slot, failed);
    fw_wait_done(first_slot, failed);
    if (failed)
      fail($sformatf("ended in the FIFO: page %h in slot %0d failed", middle, first_slot));
    wait_responses(1000);
    wait_tiers_idle(8);
    lines = lines_copy_read(!held_source, pages[ended].frame);
    if (lines != 0)
      fail($sformatf("ended in the FIFO: the copier read %0d lines of page %h after its END", lines, ended));
    fw_end(held_slot, 1);
    fw_end(first_slot, 1);
    expect_errors(6'b000000);
    for (int line = 0; line < 64; line += 9) begin
      host_read(line_address(held, line));
      host_read(line_address(middle, line));
      host_read(line_address(ended, line));
    end
    wait_responses();
  endtask

  // Pages written by the host while they wait behind page A, whose copier reads are held.
  // A B handshake reaches the acknowledged count, the done compare and the DONE bit within a
  // few clk cycles, and a poll of one control register takes six more on reg_clk, so a poll
  // sees DONE at most two reads after it is set. 60 cycles leave a wide margin.
  localparam int WRITTEN_DONE_WITHIN = 60;
  localparam int WRITTEN_FIRST_SLOT = 40;
  localparam int WRITTEN_HOLD = 200;

  // The copier holds a line from its pick until its return leaves, in a table of
  // COPY_OUTSTANDING plus seven entries. When exactly that many of A's last lines are held,
  // A picks all 64 and the page behind it becomes current with no free entry.
  localparam int COPIER_ENTRIES = COPY_OUTSTANDING + 7;

  typedef enum int {WRITTEN_WHOLE, WRITTEN_NONE, WRITTEN_BUT_ONE, WRITTEN_THEN_ENDED} written_kind_t;

  int     written_rounds = 0;
  longint written_done_cycle [17];

  // A host write waits for the copier reads outstanding on its source line, and the engine
  // compares only the tier and the low 14 bits of the line address. The waiting pages therefore
  // take frames whose low byte differs from A's, else one of their writes could wait for A's
  // held reads and stop every write behind it.
  function automatic bit [25:0] frame_apart(bit tier, bit [25:0] held_frame);
    bit [25:0] frame;
    do
      frame = allocate_frame(tier);
    while (frame[7:0] == held_frame[7:0]);
    return frame;
  endfunction

  function automatic longint last_page_write_return(int slot, bit [63:0] lines);
    longint last = -1;
    for (int line = 0; line < 64; line++) begin
      longint source_return;
      longint dest_return;
      if (!lines[line])
        continue;
      source_return = write_return_cycle(model.slot_source_tier[slot], {model.slot_source_frame[slot], line[5:0]});
      dest_return = write_return_cycle(model.slot_dest_tier[slot], {model.slot_dest_frame[slot], line[5:0]});
      if (source_return < 0 || dest_return < 0)
        return -1;
      if (source_return > last)
        last = source_return;
      if (dest_return > last)
        last = dest_return;
    end
    return last;
  endfunction

  function automatic longint first_copy_read(bit tier, bit [25:0] frame);
    longint first = -1;
    for (int line = 0; line < 64; line++) begin
      longint read = copy_read_cycle(tier, {frame, line[5:0]});
      if (read >= 0 && (first < 0 || read < first))
        first = read;
    end
    return first;
  endfunction

  function automatic longint last_copy_read(bit tier, bit [25:0] frame);
    longint last = -1;
    for (int line = 0; line < 64; line++)
      if (copy_read_cycle(tier, {frame, line[5:0]}) > last)
        last = copy_read_cycle(tier, {frame, line[5:0]});
    return last;
  endfunction

  task automatic poll_written_done(int first_slot, int count, longint last_cycle, bit stop_when_all = 0);
    bit [31:0] word;
    bit        all;
    do begin
      reg_read(REG_DONE0 + 4 * (first_slot / 32), word);
      all = 1;
      for (int k = 0; k < count; k++) begin
        if (word[(first_slot + k) % 32] && written_done_cycle[k] < 0)
          written_done_cycle[k] = cycle;
        all &= written_done_cycle[k] >= 0;
      end
    end while (cycle < last_cycle && !(stop_when_all && all));
  endtask

  // Page 0 is A. Waiting page k is started in slot WRITTEN_FIRST_SLOT + k after A, so with
  // tail_held the first of them is current and stalled, else it waits as the next page.
  task automatic written_round(string variant, bit held_source, bit tail_held, int count,
                               written_kind_t kind [17], bit source [17], int left_line [17]);
    bit [25:0] page [17];
    bit [25:0] dest [17];
    bit [63:0] lines [17];
    longint    last_return [17];
    int        first_held = tail_held ? 64 - COPIER_ENTRIES : 0;
    int        slot;
    int        held_reads;
    int        reads;
    bit        refused;
    bit        failed;
    longint    start;
    longint    writes_start;
    longint    quiet;
    longint    release_cycle;
    longint    latest = -1;
    longint    previous_last;
    longint    poll_start;
    int        poll_length;
    bit [31:0] word;

    if (WRITTEN_FIRST_SLOT / 32 != (WRITTEN_FIRST_SLOT + count - 1) / 32 || count > 17)
      fail($sformatf("%s: %0d slots from %0d do not fit one DONE word", variant, count, WRITTEN_FIRST_SLOT));
    for (int k = 0; k < count; k++) begin
      slot = WRITTEN_FIRST_SLOT + k;
      if (slot_used[slot] || model.slot_active[slot])
        fail($sformatf("%s: slot %0d is still active, the test needs it free", variant, slot));
    end

    // pages of the round
    written_rounds++;
    kind[0] = WRITTEN_NONE;
    source[0] = held_source;
    for (int k = 0; k < count; k++) begin
      page[k] = make_page(18'h4300 + 18'(written_rounds * 32 + k), 8'h20 + k[7:0]);
      if (k == 0) begin
        dest[k] = allocate_frame(!source[k]);
        add_page(page[k], source[k], 0);
      end else begin
        dest[k] = frame_apart(!source[k], pages[page[0]].frame);
        add_page_at(page[k], source[k], frame_apart(source[k], pages[page[0]].frame), 0);
      end
      written_done_cycle[k] = -1;
      last_return[k] = -1;
      case (kind[k])
        WRITTEN_WHOLE: lines[k] = '1;
        WRITTEN_BUT_ONE: lines[k] = ~(64'd1 << left_line[k]);
        WRITTEN_THEN_ENDED: lines[k] = 64'hF_FFFF;
        default: lines[k] = '0;
      endcase
    end
    wait_tiers_idle(8);

    // A with its reads held, then the waiting pages
    for (int line = first_held; line < 64; line++)
      set_slow_read(held_source, {pages[page[0]].frame, line[5:0]}, 1000000);
    for (int k = 0; k < count; k++) begin
      fw_start(page[k], WRITTEN_FIRST_SLOT + k, dest[k], refused);
      if (refused)
        fail($sformatf("%s: START of page %h in slot %0d refused", variant, page[k], WRITTEN_FIRST_SLOT + k));
      if (k == 0)
        start = last_command_cycle;
    end
    cycles(40);
    if (tail_held) begin
      while (lines_copy_read(held_source, pages[page[0]].frame) < 64 && cycle - start < 1000)
        @(negedge clk);
      cycles(8);
      if (lines_copy_read(held_source, pages[page[0]].frame) != 64 ||
          copy_reads_outstanding(held_source, pages[page[0]].frame) != COPIER_ENTRIES)
        fail($sformatf("%s: A read %0d lines with %0d held, the test needs all 64 read and %0d held", variant,
                       lines_copy_read(held_source, pages[page[0]].frame),
                       copy_reads_outstanding(held_source, pages[page[0]].frame), COPIER_ENTRIES));
    end
    for (int k = 1; k < count; k++)
      if (lines_copy_read(source[k], pages[page[k]].frame) != 0)
        fail($sformatf("%s: the copier read page %h in slot %0d before the host writes", variant, page[k],
                       WRITTEN_FIRST_SLOT + k));

    // host writes, page by page
    writes_start = cycle;
    for (int k = 1; k < count; k++)
      for (int line = 0; line < 64; line++)
        if (lines[k][line])
          host_write(line_address(page[k], line), new_data());

    // firmware polls DONE while A's reads are held
    poll_start = cycle;
    reg_read(REG_DONE0 + 4 * (WRITTEN_FIRST_SLOT / 32), word);
    poll_length = int'(cycle - poll_start);
    quiet = -1;
    while (quiet < 0 || cycle - quiet < WRITTEN_HOLD) begin
      poll_written_done(WRITTEN_FIRST_SLOT, count, cycle + 1);
      if (quiet < 0 && host.empty() && model.outstanding() == 0)
        quiet = cycle;
    end
    held_reads = copy_reads_outstanding(held_source, pages[page[0]].frame);
    if (held_reads == 0)
      fail($sformatf("%s: no copier read of A in slot %0d was held, the test needs them held", variant,
                     WRITTEN_FIRST_SLOT));

    // END of the pages written in part, while they wait
    for (int k = 1; k < count; k++) begin
      if (kind[k] != WRITTEN_THEN_ENDED)
        continue;
      if (written_done_cycle[k] >= 0)
        fail($sformatf("%s: DONE of slot %0d read 1 in cycle %0d with 44 lines neither copied nor written", variant,
                       WRITTEN_FIRST_SLOT + k, written_done_cycle[k]));
      fw_end(WRITTEN_FIRST_SLOT + k, 0);
    end

    // release A
    release_cycle = cycle;
    near_memory.slow_read.delete();
    far_memory.slow_read.delete();
    for (int line = first_held; line < 64; line++)
      set_read_due(held_source, {pages[page[0]].frame, line[5:0]}, cycle + 1);
    for (int k = 0; k < count; k++)
      if (kind[k] == WRITTEN_THEN_ENDED)
        written_done_cycle[k] = 0;
    poll_written_done(WRITTEN_FIRST_SLOT, count, cycle + 4000, 1);
    for (int k = 0; k < count; k++) begin
      if (kind[k] == WRITTEN_THEN_ENDED)
        continue;
      fw_wait_done(WRITTEN_FIRST_SLOT + k, failed);
      if (failed)
        fail($sformatf("%s: page %h in slot %0d failed", variant, page[k], WRITTEN_FIRST_SLOT + k));
    end
    wait_responses(1000);
    wait_tiers_idle(8);

    // DONE against the write responses and the release
    for (int k = 0; k < count; k++) begin
      slot = WRITTEN_FIRST_SLOT + k;
      reads = lines_copy_read(source[k], pages[page[k]].frame);
      if (lines[k] != 0) begin
        last_return[k] = last_page_write_return(slot, lines[k]);
        if (last_return[k] < 0)
          fail($sformatf("%s: a host write of page %h in slot %0d has no B response on one of the tiers", variant,
                         page[k], slot));
        for (int line = 0; line < 64; line++)
          if (lines[k][line] &&
              (write_error_cycle(source[k], {pages[page[k]].frame, line[5:0]}) >= 0 ||
               write_error_cycle(!source[k], {dest[k], line[5:0]}) >= 0))
            fail($sformatf("%s: the host write of page %h line %0d was answered with an error", variant, page[k],
                           line));
      end
      case (kind[k])
        WRITTEN_WHOLE: begin
          if (written_done_cycle[k] < 0 || written_done_cycle[k] >= release_cycle ||
              written_done_cycle[k] - last_return[k] > WRITTEN_DONE_WITHIN)
            fail($sformatf("%s: DONE of slot %0d read 1 in cycle %0d, %0d cycles after its last write response in cycle %0d (at most %0d), A's reads released in cycle %0d",
                           variant, slot, written_done_cycle[k], written_done_cycle[k] - last_return[k], last_return[k],
                           WRITTEN_DONE_WITHIN, release_cycle));
          if (written_done_cycle[k] - last_return[k] > latest)
            latest = written_done_cycle[k] - last_return[k];
          if (reads != 0)
            fail($sformatf("%s: the copier read %0d lines of page %h in slot %0d, which the host wrote whole", variant,
                           reads, page[k], slot));
        end
        WRITTEN_NONE: begin
          if (written_done_cycle[k] >= 0 && written_done_cycle[k] < release_cycle)
            fail($sformatf("%s: DONE of slot %0d read 1 in cycle %0d, before A's release in cycle %0d, with no line copied",
                           variant, slot, written_done_cycle[k], release_cycle));
          if (reads != 64)
            fail($sformatf("%s: the copier read %0d lines of page %h in slot %0d, not 64", variant, reads, page[k],
                           slot));
        end
        WRITTEN_BUT_ONE: begin
          longint copied = copy_return_cycle(source[k], {pages[page[k]].frame, left_line[k][5:0]});
          if (written_done_cycle[k] >= 0 && (written_done_cycle[k] < release_cycle || written_done_cycle[k] <= copied))
            fail($sformatf("%s: DONE of slot %0d read 1 in cycle %0d, A's release in cycle %0d, line %0d returned to the copier in cycle %0d",
                           variant, slot, written_done_cycle[k], release_cycle, left_line[k], copied));
          if (copied < 0 || reads != 1)
            fail($sformatf("%s: the copier read %0d lines of page %h in slot %0d, line %0d returned in cycle %0d, expected only that line",
                           variant, reads, page[k], slot, left_line[k], copied));
        end
        default: begin
          if (reads != 0)
            fail($sformatf("%s: the copier read %0d lines of page %h in slot %0d, ended while it waited", variant,
                           reads, page[k], slot));
        end
      endcase
    end
    $display("%s: A's %0d copier reads held until cycle %0d, a DONE poll takes %0d cycles, whole pages DONE at most %0d cycles after their last write response",
             variant, held_reads, release_cycle, poll_length, latest);
    for (int k = 1; k < count; k++)
      $display("%s: slot %0d DONE read in cycle %0d, last write response in cycle %0d", variant,
               WRITTEN_FIRST_SLOT + k, written_done_cycle[k], last_return[k]);

    // copied pages in their START order
    previous_last = last_copy_read(held_source, pages[page[0]].frame);
    for (int k = 1; k < count; k++) begin
      if (kind[k] != WRITTEN_NONE && kind[k] != WRITTEN_BUT_ONE)
        continue;
      if (first_copy_read(source[k], pages[page[k]].frame) <= previous_last)
        fail($sformatf("%s: the copier read page %h in slot %0d from cycle %0d, before the page ahead was read by cycle %0d",
                       variant, page[k], WRITTEN_FIRST_SLOT + k, first_copy_read(source[k], pages[page[k]].frame),
                       previous_last));
      previous_last = last_copy_read(source[k], pages[page[k]].frame);
    end

    // back to plain pages, then read some lines
    for (int k = 0; k < count; k++)
      if (kind[k] != WRITTEN_THEN_ENDED)
        fw_end(WRITTEN_FIRST_SLOT + k, 1);
    expect_errors(6'b000000);
    for (int k = 0; k < count; k++)
      for (int line = 0; line < 64; line += 5)
        host_read(line_address(page[k], line));
    wait_responses();
  endtask

  task automatic written_pages_behind_held_reads();
    string         tier_name [2] = '{"near", "far"};
    written_kind_t kind [17];
    bit            source [17];
    int            left_line [17];
    bit            held_source;
    clear_errors();
    tiers_ready(20);

    // B whole as the next page, C whole in the FIFO, D copied after A
    for (int round = 0; round < 4; round++) begin
      held_source = round[1];
      kind[1] = WRITTEN_WHOLE;
      kind[2] = WRITTEN_WHOLE;
      kind[3] = WRITTEN_NONE;
      source[1] = held_source ^ round[0];
      source[2] = held_source ^ round[0] ^ round[1];
      source[3] = held_source;
      written_round($sformatf("A %s, B %s and C %s written whole", tier_name[held_source], tier_name[source[1]],
                              tier_name[source[2]]), held_source, 0, 4, kind, source, left_line);
    end

    // one page written whole deep in the FIFO
    for (int k = 1; k < 7; k++) begin
      kind[k] = k == 5 ? WRITTEN_WHOLE : WRITTEN_NONE;
      source[k] = k[0];
    end
    written_round("fifth waiting page written whole", 0, 0, 7, kind, source, left_line);

    // all 16 waiting pages written whole
    for (int k = 1; k < 17; k++) begin
      kind[k] = WRITTEN_WHOLE;
      source[k] = k[1];
    end
    written_round("16 waiting pages written whole", 1, 0, 17, kind, source, left_line);

    // one line left to the copier, and a page ended while it waits
    kind[1] = WRITTEN_BUT_ONE;
    left_line[1] = 63;
    kind[2] = WRITTEN_WHOLE;
    kind[3] = WRITTEN_BUT_ONE;
    left_line[3] = 0;
    kind[4] = WRITTEN_THEN_ENDED;
    kind[5] = WRITTEN_BUT_ONE;
    left_line[5] = 29;
    kind[6] = WRITTEN_NONE;
    for (int k = 1; k < 7; k++)
      source[k] = !k[1];
    written_round("63 lines written", 0, 0, 7, kind, source, left_line);

    // B current with the table full of A's reads
    for (int round = 0; round < 2; round++) begin
      held_source = round[0];
      kind[1] = WRITTEN_WHOLE;
      kind[2] = WRITTEN_WHOLE;
      kind[3] = WRITTEN_NONE;
      source[1] = held_source ^ round[0];
      source[2] = !held_source;
      source[3] = held_source;
      written_round($sformatf("A %s with its last %0d reads held, B %s current and written whole",
                              tier_name[held_source], COPIER_ENTRIES, tier_name[source[1]]), held_source, 1, 4, kind,
                    source, left_line);
    end
  endtask

  task automatic test_fail_stop();
    tiers_ready(8);
    bring_up();
    step("copier read error, then pages that fail while they wait");
    failed_page_picks_no_line();
    final_checks();
  endtask

  task automatic test_fail_done();
    tiers_ready(16);
    bring_up();
    step("failed pages with copier reads outstanding");
    failed_page_done_after_its_reads();
    final_checks();
  endtask

  task automatic test_end_error();
    tiers_ready(20);
    bring_up();
    step("write errors that END waits for");
    end_waits_for_a_write_error();
    final_checks();
  endtask

  task automatic test_fail_waiting();
    tiers_ready(20);
    bring_up();
    step("page failed behind another whose reads are held");
    failed_page_done_behind_held_reads();
    step("every waiting page fails, and a page is ended while it waits");
    waiting_pages_fail_or_end();
    final_checks();
  endtask

  task automatic test_written_waiting();
    tiers_ready(20);
    bring_up();
    step("pages written by the host while they wait behind another whose reads are held");
    written_pages_behind_held_reads();
    final_checks();
  endtask

  task automatic mixed_pages(int count, int sets);
    for (int i = 0; i < count; i++)
      add_page(make_page(18'h5000 + i, 8'h80 + i[7:0] % sets[7:0]), $urandom % 2);
  endtask

  task automatic test_core_reset();
    bit [25:0] probe;
    bit [31:0] status;
    bit [31:0] data;
    bit [1:0]  response;
    bit        refused;
    longint    release_cycle;
    bit [15:0] probe_tag;
    int        slot;
    int        kept_slots [2];

    tiers_random(90, 5, 20, 16);
    bring_up();
    commands_meeting_core_reset();
    mixed_pages(40, 24);
    foreach (page_list[i])
      fw_refill(page_list[i]);
    reg_write(REG_IRQ_ENABLE, 32'h5);
    migrate_max_active = 4;
    start_firmware();
    traffic_run = 1;
    cycles(3000);

    step("a page done and a page failed, neither ended, and a START in flight when the reset comes");
    stop_firmware();
    for (int i = 0; i < 2; i++) begin
      bit [25:0] page = make_page(18'h5100 + i, 8'hD0 + 8'(i));
      bit        failed;
      add_page(page, i[0], 0);
      if (i == 1)
        inject_copy_read_error(1, {pages[page].frame, 6'd9});
      fw_start_new(page, kept_slots[i]);
      fw_wait_done(kept_slots[i], failed);
      if (failed != i)
        fail($sformatf("the page of slot %0d done with FAILED %0d", kept_slots[i], failed));
    end
    probe = page_list[0];
    for (int i = 0; i < page_list.size(); i++)
      if (!pages[page_list[i]].migrating && !set_has_migration(page_list[i][7:0])) begin
        probe = page_list[i];
        break;
      end
    fw_start_new(probe, slot, 0);
    before_reg_edge();
    rst_n_next = 0;
    traffic_run = 0;
    host.flush();
    repeat (2)
      @(negedge clk);
    host.flush();
    tag_queued.delete();
    model.reset_core();
    foreach (slot_used[s]) begin
      slot_used[s] = 0;
      slot_done_seen[s] = 0;
    end
    foreach (pages[p]) begin
      pages[p].migrating = 0;
      pages[p].slot = -1;
    end
    repeat (24)
      @(negedge clk);
    resync_image();

    step("a host read and a register read in the first cycle after the reset");
    before_reg_edge();
    release_cycle = cycle;
    probe_tag = new_tag();
    host.push_req(REQ_MEM_RD, probe_tag, line_address(page_list[1], 9), release_cycle + 1);
    rst_n_next = 1;
    // the control port opens one reg_clk cycle after the first reg_clk edge
    // that samples rst_n high, which is the second edge with the read presented
    ctl_read(REG_STATUS, status, response, release_cycle + 2, 2);
    if (!read_accept_cycle.exists(probe_tag) || read_accept_cycle[probe_tag] != release_cycle + 1)
      fail($sformatf("host read presented from the first cycle after rst_n was not taken at the first edge that sampled rst_n high (cycle %0d)",
                     release_cycle + 1));
    if (status[STATUS_BUSY] || status[STATUS_ERROR])
      fail($sformatf("STATUS reads %h after rst_n, BUSY and ERROR must be clear", status));
    begin
      longint start = cycle;
      do begin
        reg_read(REG_STATUS, status);
      end while (!status[STATUS_MISS] && cycle - start < 400);
      if (!status[STATUS_MISS])
        fail("the first request after rst_n did not miss");
    end
    reg_expect(REG_MISS, {1'b1, 5'b0, page_list[1]});
    reg_expect(REG_ERROR, 0);
    reg_expect(REG_IRQ_ENABLE, 32'h5);
    reg_expect(REG_CMD_INDEX, shadow_index);
    reg_expect(REG_CMD_TAG, shadow_tag);
    reg_expect(REG_CMD_FRAME, shadow_frame);
    reg_expect(REG_CMD_DEST, shadow_dest);
    for (int k = 0; k < 4; k++) begin
      reg_expect(REG_ACTIVE0 + 4 * k, 0);
      reg_expect(REG_DONE0 + 4 * k, 0);
      reg_expect(REG_FAILED0 + 4 * k, 0);
    end

    step("traffic again from invalid translations");
    start_firmware();
    traffic_run = 1;
    cycles(2500);
    traffic_run = 0;
    wait_responses();
    settle_migrations();
    final_checks();
  endtask

  // CMD_OP writes that meet a core reset

  longint ctl_aw_edge = -1;
  longint ctl_w_edge = -1;

  always @(posedge reg_clk) begin
    if (ctl_awvalid && ctl_awready)
      ctl_aw_edge <= cycle;
    if (ctl_wvalid && ctl_wready)
      ctl_w_edge <= cycle;
  end

  // A START whose CMD_OP write meets a core reset. Edges are counted in clk
  // cycles from the reg_clk edge at which the control port closes (the first
  // reg_clk edge that samples rst_n low). The write's handshake comes at edge
  // write_edge (0 or -2), or only its first half there for the split orders,
  // and rst_n is sampled low from edge first_low (-1 or 0) to edge last_low.
  // The write must get SLVERR and no trace of the command may remain.
  task automatic start_meets_core_reset(int case_number, int order, int write_edge, int first_low, int last_low);
    bit [25:0] page = make_page(18'h5300 + 18'(case_number), 8'h40 + 8'(case_number));
    bit        tier = case_number[0];
    bit [25:0] dest_frame;
    bit [31:0] index;
    bit [31:0] status;
    bit [1:0]  response;
    bit [31:0] unused;
    longint    close_edge;
    int        slot;
    bit        write_done = 0;

    add_page(page, tier, 0);
    dest_frame = allocate_frame(!tier);
    slot = free_slot();
    index = {9'b0, slot[6:0], 7'b0, 1'b0, page[7:0]};
    reg_write(REG_CMD_INDEX, index);
    reg_write(REG_CMD_TAG, {14'b0, page[25:8]});
    reg_write(REG_CMD_FRAME, location(tier, pages[page].frame));
    reg_write(REG_CMD_DEST, location(!tier, dest_frame));
    shadow_index = index;
    shadow_tag = {14'b0, page[25:8]};
    shadow_frame = location(tier, pages[page].frame);
    shadow_dest = location(!tier, dest_frame);
    fw_wait_idle(status);

    // edge -4 is next
    before_reg_edge();
    close_edge = cycle + 4;
    for (int edge_number = -4; edge_number <= last_low; edge_number++) begin
      if (edge_number == write_edge - 2)
        fork
          begin
            control.transfer(1, REG_CMD_OP, {29'b0, CMD_START}, 4'hF, order, 0, order == 0 ? 1 : 0, unused,
                             response);
            write_done = 1;
          end
        join_none
      if (edge_number == first_low - 1)
        rst_n_next = 0;
      if (edge_number == last_low)
        rst_n_next = 1;
      @(negedge clk);
    end
    model.reset_core();
    wait (write_done);

    if (order == 2 ? ctl_w_edge != close_edge + write_edge : ctl_aw_edge != close_edge + write_edge)
      fail($sformatf("case %0d: the first half of CMD_OP was taken in cycle %0d, not %0d", case_number,
                     order == 2 ? ctl_w_edge : ctl_aw_edge, close_edge + write_edge));
    if (order != 0 && (order == 2 ? ctl_aw_edge : ctl_w_edge) <= close_edge + last_low)
      fail($sformatf("case %0d: the second half of CMD_OP was taken in cycle %0d, before the reset ended",
                     case_number, order == 2 ? ctl_aw_edge : ctl_w_edge));
    if (response !== RESP_SLVERR)
      fail($sformatf("case %0d: CMD_OP (START of page %h into slot %0d) met a core reset and was answered %b, expected SLVERR",
                     case_number, page, slot, response));

    cycles(200);
    reg_read(REG_STATUS, status);
    if (status[STATUS_BUSY])
      fail($sformatf("case %0d: STATUS.BUSY set after the core reset", case_number));
    for (int k = 0; k < 4; k++)
      reg_expect(REG_ACTIVE0 + 4 * k, 0);
    for (int line = 0; line < 64; line++)
      if (copy_read_cycle(tier, {pages[page].frame, line[5:0]}) >= 0) begin
        fail($sformatf("case %0d: the copier read line %0d of the dropped START's source frame in cycle %0d",
                       case_number, line, copy_read_cycle(tier, {pages[page].frame, line[5:0]})));
        break;
      end
  endtask

  task automatic commands_meeting_core_reset();
    int        slot;
    bit        failed;
    bit [25:0] page = make_page(18'h53FF, 8'h4F);

    step("CMD_OP taken at the reg_clk edge after a clk edge that sampled rst_n low, rst_n low for three cycles");
    start_meets_core_reset(0, 0, 0, -1, 1);
    step("CMD_OP taken at the first reg_clk edge that sampled rst_n low, rst_n low for two cycles");
    start_meets_core_reset(1, 0, 0, 0, 1);
    step("CMD_OP taken at the first reg_clk edge that sampled rst_n low, rst_n low for eight cycles");
    start_meets_core_reset(2, 0, 0, 0, 7);
    step("CMD_OP address at the closing edge, data after the reset");
    start_meets_core_reset(3, 1, 0, 0, 1);
    start_meets_core_reset(4, 1, 0, -1, 1);
    step("CMD_OP data at the closing edge, address after the reset");
    start_meets_core_reset(5, 2, 0, 0, 1);
    start_meets_core_reset(6, 2, 0, -1, 1);
    step("CMD_OP taken at the reg_clk edge before the closing edge, answered at it");
    start_meets_core_reset(7, 0, -2, 0, 1);
    start_meets_core_reset(8, 0, -2, -1, 1);

    step("a START after the resets is carried out");
    add_page(page, 1, 0);
    fw_start_new(page, slot, 0);
    fw_wait_done(slot, failed);
    if (failed)
      fail($sformatf("page %h failed", page));
    fw_end(slot, 1);
  endtask

  task automatic test_reset_command();
    tiers_ready(COPY_OUTSTANDING);
    bring_up();
    commands_meeting_core_reset();
    final_checks();
  endtask

  task automatic test_reg_reset();
    bit [25:0] plain_near = make_page(18'h6001, 8'h71);
    bit [25:0] plain_far = make_page(18'h6002, 8'h72);
    bit [25:0] finished = make_page(18'h6003, 8'h73);
    bit [25:0] copying = make_page(18'h6004, 8'h74);
    bit [25:0] ending = make_page(18'h6005, 8'h75);
    bit [25:0] unmapped = make_page(18'h6006, 8'h76);
    bit [31:0] data;
    bit [31:0] status;
    bit [1:0]  response;
    bit        failed;
    bit        irq_seen = 0;
    int        slot_finished;
    int        slot_copying;
    int        slot_ending;
    longint    writes_before;
    longint    start;

    tiers_ready(24);
    bring_up();
    add_page(plain_near, 0, 0);
    add_page(plain_far, 1, 0);
    add_page(finished, 0, 0);
    add_page(copying, 0, 0);
    add_page(ending, 0, 0);
    add_page(unmapped, 1, 0);
    fw_refill(plain_near);
    fw_refill(plain_far);
    reg_write(REG_IRQ_ENABLE, 32'h2);

    step("a page done and not switched, a REQ_OPCODE flag");
    fw_start_new(finished, slot_finished);
    fw_wait_done(slot_finished, failed);
    host.push_req(REQ_MEM_INV, new_tag(), line_address(plain_near, 0));
    wait_responses(1000);

    step("a page copied, then a migration that copies slowly through the reset");
    fw_start_new(ending, slot_ending);
    fw_wait_done(slot_ending, failed);
    for (int line = 0; line < 64; line++)
      set_slow_read(0, {pages[copying].frame, line[5:0]}, 500 + 12 * line);
    fw_start_new(copying, slot_copying);

    step("an END taken but waiting for a destination write's B response; a CMD_OP meanwhile is refused");
    set_b_stall(1, 100);
    host_write(line_address(ending, 3), new_data());
    wait_responses(1000);
    start = cycle;
    while (far_memory.b_queue.size() == 0 && cycle - start < 200)
      @(negedge clk);
    fw_end(slot_ending, 1, 0);
    busy_command_refused(CMD_START);
    reg_expect(REG_ERROR, 0, 32'h20);

    step("a held miss, with requests behind it");
    host_read(line_address(unmapped, 0));
    host_read(line_address(plain_near, 1));
    host_write(line_address(plain_far, 1), new_data());
    start = cycle;
    do
      reg_read(REG_STATUS, status);
    while (!status[STATUS_MISS] && cycle - start < 400);
    if (!status[STATUS_BUSY])
      fail("END complete although a destination write has no B response");

    step("register reset alone, while the copier's reads return");
    start = cycle;
    while (!near_memory.copy_returns.exists(pages[copying].frame) && cycle - start < 2000)
      @(negedge clk);
    if (copy_reads_outstanding(0, pages[copying].frame) < 8)
      fail("the slow copy is not under way at the register reset");
    before_reg_edge();
    reg_rst_n_next = 0;
    writes_before = tier_writes[0] + tier_writes[1];
    repeat (16)
      @(negedge clk);
    step("the END taken before the reset completes during it");
    set_b_stall(1, 0);
    repeat (16)
      @(negedge clk);
    if (tier_writes[0] + tier_writes[1] == writes_before)
      fail("no tier write during reg_rst_n: the tier ports must keep working");
    shadow_index = 0;
    shadow_tag = 0;
    shadow_frame = 0;
    shadow_dest = 0;
    before_reg_edge();
    reg_rst_n_next = 1;
    // taken at the first reg_clk edge that samples reg_rst_n high
    ctl_read(REG_MISS, data, response, cycle + 2, 1);
    if (response !== RESP_OKAY || data !== {1'b1, 5'b0, unmapped})
      fail($sformatf("MISS reads %h (%b) in the first cycle after reg_rst_n, expected the held miss of page %h",
                     data, response, unmapped));
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      irq_seen |= ctl_irq;
    end
    if (!irq_seen)
      fail("ctl_irq did not rise again after reg_rst_n with a miss and a page done pending");
    reg_expect(REG_IRQ_ENABLE, IRQ_ENABLE_RESET);
    reg_expect(REG_CMD_INDEX, 0);
    reg_expect(REG_CMD_TAG, 0);
    reg_expect(REG_CMD_FRAME, 0);
    reg_expect(REG_CMD_DEST, 0);
    reg_expect(REG_ERROR, 32'h1);
    reg_expect(REG_DONE0 + 4 * (slot_finished / 32), 32'h1 << (slot_finished % 32), 32'h1 << (slot_finished % 32));
    fw_wait_idle(status);
    if (model.slot_active[slot_ending])
      fail("model: END not applied");
    for (int k = 0; k < 4; k++)
      reg_expect(REG_ACTIVE0 + 4 * k, model.active_word(k));

    step("the held miss is served, the slots finish");
    fw_refill(unmapped);
    wait_responses();
    near_memory.slow_read.delete();
    fw_wait_done(slot_copying, failed);
    fw_end(slot_copying, 1);
    fw_end(slot_finished, 1);
    for (int line = 0; line < 64; line++) begin
      host_read(line_address(ending, line));
      host_read(line_address(copying, line));
    end
    wait_responses();
    clear_errors();
    final_checks();
  endtask

  task automatic test_stress();
    int ready = 65;
    int stall = 30;
    int latency = 12;
    int jitter = 60;
    void'($value$plusargs("ready=%d", ready));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("jitter=%d", jitter));
    $display("stress: ready %0d%%, stalls %0d%%, read latency %0d plus up to %0d cycles", ready, stall, latency, jitter);
    tiers_random(ready, stall, latency, jitter);
    control.ready_percent = ready;
    random_write_order = 1;
    bring_up();
    mixed_pages(24, 16);
    foreach (page_list[i])
      fw_refill(page_list[i]);
    rare_pages(6, 8'hA0);
    traffic_rare_permille = 10;
    traffic_odd_opcodes = 1;
    traffic_depth = 3;
    migrate_max_active = 4;
    migrate_start_percent = 40;
    start_firmware();
    traffic_run = 1;
    cycles(20000);
    traffic_run = 0;
    wait_responses(40000);
    settle_migrations(60000);
    final_checks();
  endtask

  // A host write to a line whose copier read is out waits for its return
  // on the source, and the copier drops the data it brings.
  task automatic copier_read_then_host_write(bit tier);
    bit [25:0] page = make_page(18'h8000 + tier, 8'h10 + tier);
    int        lines [3] = '{10, 30, 50};
    int        slot;
    bit        failed;
    longint    start;
    add_page(page, tier, 0);
    foreach (lines[j])
      set_slow_read(tier, {pages[page].frame, 6'(lines[j])}, 400);
    fw_start_new(page, slot, 0);
    start = cycle;
    while (!copy_read_out(tier, {pages[page].frame, 6'd50}) && cycle - start < 1000)
      @(negedge clk);
    if (!copy_read_out(tier, {pages[page].frame, 6'd50}))
      fail($sformatf("no copier read of line 50 of page %h went out", page));
    foreach (lines[j]) begin
      host_write(line_address(page, lines[j]), new_data());
      host_read(line_address(page, lines[j]));
    end
    wait_responses(3000);
    fw_wait_done(slot, failed);
    if (failed)
      fail($sformatf("page %h failed", page));
    fw_end(slot, 1);
    near_memory.slow_read.delete();
    far_memory.slow_read.delete();
    for (int line = 0; line < 64; line++)
      host_read(line_address(page, line));
    wait_responses();
  endtask

  // The copier's read of a line returns at a chosen cycle around the
  // acceptance of a host write to that line.
  task automatic copier_return_sweep();
    bit     covered [int];
    string  text = "";
    for (int trial = 0; trial < 24; trial++) begin
      int        offset = trial - 9;
      bit        tier = trial[0];
      bit [25:0] page = make_page(18'h8100 + trial, 8'h20 + trial[7:0]);
      bit [31:0] source;
      bit [31:0] address;
      longint    target;
      longint    start;
      longint    measured;
      int        slot;
      bit        failed;
      add_page(page, tier, 0);
      source = {pages[page].frame, 6'd20};
      address = line_address(page, 20);
      set_slow_read(tier, source, 100000);
      fw_start_new(page, slot, 0);
      start = cycle;
      while (!copy_read_out(tier, source) && cycle - start < 1000)
        @(negedge clk);
      if (tier)
        far_memory.slow_read.delete(source);
      else
        near_memory.slow_read.delete(source);
      target = cycle + 12;
      host_write(address, new_data(), target);
      host_read(address, target + 1);
      set_read_due(tier, source, target + offset);
      wait_responses(3000);
      fw_wait_done(slot, failed);
      if (failed)
        fail($sformatf("page %h failed", page));
      measured = copy_return_cycle(tier, source) - write_accept_cycle[address];
      covered[int'(measured)] = 1;
      fw_end(slot, 1);
      near_memory.slow_read.delete();
      far_memory.slow_read.delete();
      for (int line = 16; line < 24; line++)
        host_read(line_address(page, line));
      wait_responses();
    end
    foreach (covered[k])
      text = {text, $sformatf(" %0d", k)};
    $display("copier returns at these cycles from the host write's acceptance:%s", text);
    for (int k = -6; k <= 10; k++)
      if (!covered.exists(k))
        fail($sformatf("no copier return %0d cycles from a host write to its line", k));
  endtask

  // END of slot A, with copier reads of A out or A still queued, while slot
  // B = A ^ apart holds a page that is copying or waiting.
  task automatic end_beside_same_low_bits(int apart, bit a_reading);
    bit [25:0] a = make_page(18'h8200 + apart + a_reading, 8'h40 + apart[7:0] + a_reading);
    bit [25:0] b = make_page(18'h8300 + apart + a_reading, 8'h41 + apart[7:0] + a_reading);
    int        slot_a = 3 + apart / 16 + 8 * a_reading;
    int        slot_b = slot_a ^ apart;
    bit [31:0] status;
    bit        refused;
    bit        failed;
    longint    start;
    longint    clear_cycle = -1;
    longint    first_b = -1;
    add_page(a, 0, 0);
    add_page(b, 0, 0);
    for (int line = 0; line < 64; line++) begin
      set_slow_read(0, {pages[a].frame, line[5:0]}, a_reading ? 250 : 20);
      set_slow_read(0, {pages[b].frame, line[5:0]}, 900);
    end
    if (a_reading) begin
      fw_start(a, slot_a, allocate_frame(1), refused, 0);
      fw_start(b, slot_b, allocate_frame(1), refused, 0);
    end else begin
      fw_start(b, slot_b, allocate_frame(1), refused, 0);
      fw_start(a, slot_a, allocate_frame(1), refused, 0);
    end
    start = cycle;
    while (copy_reads_outstanding(0, a_reading ? pages[a].frame : pages[b].frame) < 4 && cycle - start < 1000)
      @(negedge clk);
    fw_end(slot_a, 0, 0);
    start = cycle;
    do begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_BUSY]) begin
        clear_cycle = cycle;
        if (copy_reads_outstanding(0, pages[a].frame) > 0)
          fail($sformatf("END of slot %0d complete while a copier read of its page is out", slot_a));
      end
    end while (status[STATUS_BUSY] && cycle - start < 4000);
    for (int line = 0; line < 64; line++) begin
      longint returned = copy_return_cycle(0, {pages[b].frame, line[5:0]});
      if (returned >= 0 && (first_b < 0 || returned < first_b))
        first_b = returned;
    end
    if (clear_cycle < 0)
      fail($sformatf("END of slot %0d never completed", slot_a));
    else if (first_b >= 0 && first_b < clear_cycle - 16)
      fail($sformatf("END of slot %0d completed in cycle %0d, after a copier read of slot %0d returned in cycle %0d; it waited for another slot's reads",
                     slot_a, clear_cycle, slot_b, first_b));
    fw_wait_done(slot_b, failed);
    if (failed)
      fail($sformatf("the page of slot %0d failed after END of slot %0d", slot_b, slot_a));
    fw_end(slot_b, 1);
    near_memory.slow_read.delete();
    for (int line = 0; line < 64; line++) begin
      host_read(line_address(a, line));
      host_read(line_address(b, line));
    end
    wait_responses();
  endtask

  // With the tiers holding AR, 16 pages wait for the copier: targets in slots
  // 0 to 7 and, between them, partners whose slots differ from a target's in
  // bit 4, 5 or 6. END of every partner must leave the targets queued. The
  // order of the pages and an extra page before each round move the targets
  // over every place in the queue.
  task automatic end_beside_queued_pages();
    int        flips [3] = '{64, 32, 16};
    bit        failed;
    bit        refused;
    foreach (flips[f])
      for (int round = 0; round < 4; round++) begin
        bit [25:0] extra = make_page(18'hA000 + 4 * f + round, 8'h90 + 8'(4 * f + round));
        bit [25:0] ended [8];
        longint    ended_cycle;
        add_page(extra, round[0], 0);
        fw_start(extra, 100, allocate_frame(!round[0]), refused);
        fw_wait_done(100, failed);
        fw_end(100, 1);
        near_memory.ar_ready_percent = 0;
        far_memory.ar_ready_percent = 0;
        // targets and partners alternate behind the first target, starting
        // with a partner in rounds 0 and 1 and with a target in rounds 2 and 3
        for (int i = 0; i < 16; i++) begin
          bit [25:0] page = make_page(18'hA100 + 16 * (4 * f + round) + i, 8'hA0 + 8'(i));
          int        place = round < 2 || i == 0 ? i : i == 1 ? 2 : i == 15 ? 15 : i % 2 ? i + 1 : i - 1;
          int        slot = place % 2 ? (place / 2) ^ flips[f] : place / 2;
          add_page(page, i[1], 0);
          fw_start(page, slot, allocate_frame(!i[1]), refused, 0);
          if (place % 2)
            ended[place / 2] = page;
        end
        for (int i = 0; i < 8; i++)
          fw_end(i ^ flips[f], 0);
        ended_cycle = cycle;

        // the ended pages left the queue, so it takes eight more
        for (int i = 0; i < 8; i++) begin
          bit [25:0] page = make_page(18'hA500 + 8 * (4 * f + round) + i, 8'hB0 + 8'(i));
          add_page(page, i[0], 0);
          fw_start(page, 8 + i, allocate_frame(!i[0]), refused, 0);
        end
        reg_expect(REG_ERROR, 0, 32'h20);
        near_memory.ar_ready_percent = 100;
        far_memory.ar_ready_percent = 100;
        for (int i = 0; i < 16; i++) begin
          fw_wait_done(i, failed, 3000);
          if (failed)
            fail($sformatf("the page of slot %0d failed after END of slot %0d", i, i ^ flips[f]));
        end
        foreach (ended[i])
          for (int line = 0; line < 64; line++)
            if (copy_read_cycle(pages[ended[i]].tier, {pages[ended[i]].frame, line[5:0]}) > ended_cycle)
              fail($sformatf("copier read of line %0d of page %h after END of its slot %0d", line, ended[i],
                             i ^ flips[f]));
        for (int k = 0; k < 4; k++)
          reg_expect(REG_DONE0 + 4 * k, model.active_word(k));
        for (int i = 0; i < 16; i++)
          fw_end(i, 1);
      end
  endtask

  // copier reads while the source tier holds AR back
  task automatic copier_ar_backpressure();
    int        percents [4] = '{8, 30, 55, 80};
    bit [25:0] reader = make_page(18'h8400, 8'h60);
    add_page(reader, 0, 0);
    fw_refill(reader);
    foreach (percents[r]) begin
      bit [25:0] moving [4];
      int        slots [4];
      bit        failed;
      set_ar_ready(0, percents[r]);
      set_ar_ready(1, 100 - percents[r] / 2);
      for (int i = 0; i < 4; i++) begin
        moving[i] = make_page(18'h8410 + 4 * r + i, 8'h61 + 4 * r[7:0] + i[7:0]);
        add_page(moving[i], i == 3, 0);
        fw_start_new(moving[i], slots[i], 0);
      end
      for (int i = 0; i < 24; i++) begin
        host_read(line_address(reader, $urandom % 64));
        if (i % 3 == 0)
          host_write(line_address(moving[i % 4], $urandom % 64), new_data());
      end
      for (int i = 0; i < 4; i++) begin
        fw_wait_done(slots[i], failed);
        if (failed)
          fail($sformatf("page %h failed", moving[i]));
      end
      wait_responses();
      // Two pages stay on their source, where the host then writes every
      // line; no write may wait for a copier read that is long gone.
      for (int i = 0; i < 4; i++)
        fw_end(slots[i], i >= 2);
      for (int i = 0; i < 2; i++)
        for (int line = 0; line < 64; line++)
          host_write(line_address(moving[i], line), new_data());
      wait_responses(3000);
      for (int i = 0; i < 4; i++)
        for (int line = 0; line < 64; line += 5)
          host_read(line_address(moving[i], line));
      wait_responses();
    end
    set_ar_ready(0, 100);
    set_ar_ready(1, 100);
  endtask

  // END cancels a page while the source tier holds AR, so some of the
  // copier's reads never go out. The host then writes the first lines of the
  // page, now plain on its source, and no write may wait for those reads.
  task automatic writes_after_end_of_held_copier_reads(bit tier);
    bit [25:0] page = make_page(18'h8600 + tier, 8'h78 + tier);
    longint    clear_cycle;
    int        slot;
    add_page(page, tier, 0);
    wait_tiers_idle(8);
    set_ar_ready(tier, 0);
    fw_start_new(page, slot);
    cycles(60);
    fw_end(slot, 0, 0);
    cycles(40);
    set_ar_ready(tier, 100);
    poll_busy_clear(clear_cycle);
    for (int line = 0; line < 16; line++)
      host_write(line_address(page, line), new_data());
    wait_responses(1500);
    for (int line = 0; line < 16; line++)
      host_read(line_address(page, line));
    wait_responses(1500);
  endtask

  // The source tier holds AR while the copier has a read on AR, one in the
  // port's skid and two more waiting behind them. Host writes of the two
  // waiting lines, the later line first, must drop both reads. The B
  // responses of the writes are held, so a read that still went out would
  // overlap its write, which the tier model flags. The hold comes one line
  // later in each trial, so the waiting reads carry every copier read ID in
  // turn.
  task automatic writes_of_lines_behind_a_held_copier_read();
    for (int trial = 0; trial < 28; trial++) begin
      bit        tier = trial[0];
      bit [25:0] page = make_page(18'h8700 + trial, 8'hC0 + 8'(trial));
      int        offsets [4] = '{3, 2, 4, 5};
      int        held_line;
      int        slot;
      bit        failed;
      longint    reads_before;
      longint    start;
      add_page(page, tier, 0);
      wait_tiers_idle(8);
      reads_before = tier ? far_memory.copy_ar_count : near_memory.copy_ar_count;
      fw_start_new(page, slot, 0);
      start = cycle;
      while ((tier ? far_memory.copy_ar_count : near_memory.copy_ar_count) - reads_before < 24 + trial &&
             cycle - start < 1000)
        @(negedge clk);
      set_ar_ready(tier, 0);
      cycles(12);
      if (!(tier ? far_arvalid && far_arid[6] : near_arvalid && near_arid[6])) begin
        fail($sformatf("no copier read of page %h held on AR", page));
        set_ar_ready(tier, 100);
      end else begin
        held_line = tier ? far_araddr[11:6] : near_araddr[11:6];
        set_b_stall(tier, 100);
        foreach (offsets[i])
          host_write(line_address(page, held_line + offsets[i]), new_data());
        start = cycle;
        while ((tier ? far_memory.b_queue.size() : near_memory.b_queue.size()) < 4 && cycle - start < 300)
          @(negedge clk);
        set_ar_ready(tier, 100);
        cycles(60);
        set_b_stall(tier, 0);
      end
      wait_responses(2000);
      fw_wait_done(slot, failed);
      if (failed)
        fail($sformatf("page %h failed", page));
      fw_end(slot, 1);
    end
  endtask

  // Host reads and copier reads share the near AR channel. The interface
  // sets no share, so we check only that neither side waits for as long as
  // the other keeps it busy.
  task automatic host_and_copier_share_ar();
    bit [25:0] reader = make_page(18'h8500, 8'h70);
    bit [25:0] moving = make_page(18'h8501, 8'h71);
    longint    start;
    longint    reads_before;
    longint    last_answer = -1;
    int        slot;
    bit [31:0] done;
    add_page(reader, 0, 0);
    fw_refill(reader);

    // host reads while the copier has queued pages all the time
    for (int i = 0; i < 40; i++) begin
      bit [25:0] page = make_page(18'h8510 + i, 8'h72 + i[7:0]);
      add_page(page, 0, 0);
      stream_pages.push_back(page);
    end
    fork
      stream_firmware();
    join_none
    start = cycle;
    while (tier_writes[0] + tier_writes[1] < 64 && cycle - start < 2000)
      @(negedge clk);
    start = cycle;
    for (int i = 0; i < 300; i++)
      host_read(line_address(reader, i % 64), start + 4 * i);
    begin
      longint copy_reads = near_memory.copy_ar_count;
      longint last_copy_read = cycle;
      while (model.outstanding() != 0 || !host.empty()) begin
        @(negedge clk);
        if (near_memory.copy_ar_count != copy_reads) begin
          copy_reads = near_memory.copy_ar_count;
          last_copy_read = cycle;
        end
        if (cycle - last_copy_read > 100) begin
          fail("host reads of the near tier waited until the copier had no page left to read");
          break;
        end
      end
    end
    $display("300 host reads of the near tier answered in %0d cycles while the copier read it, %0d pages copied",
             cycle - start, stream_next);
    finish_stream();

    // Pages copy while the host reads the near tier in every cycle. The
    // turns that the two sides find when they first meet depend on the
    // traffic before, so three pages follow one another.
    reader_pages.push_back(reader);
    for (int round = 0; round < 3; round++) begin
      bit [25:0] page = round == 0 ? moving : make_page(18'h8550 + round, 8'hF8 + 8'(round));
      add_page(page, 0, 0);
      fw_start_new(page, slot, 0);
      start = cycle;
      reads_before = requests_accepted;
      reader_run = 1;
      do
        reg_read(REG_DONE0 + 4 * (slot / 32), done);
      while (!done[slot % 32] && cycle - start < 6000);
      $display("a page copied in %0d cycles while the host made %0d requests", cycle - start,
               requests_accepted - reads_before);
      if (!done[slot % 32])
        fail("the copier made no progress while the host read the near tier in every cycle");
      fw_end(slot, 1);
    end
    reader_run = 0;
    reader_pages.delete();
    wait_responses();
  endtask

  task automatic test_copier();
    tiers_ready(COPY_OUTSTANDING);
    bring_up();

    step("host writes to lines whose copier reads are out, near and far source");
    copier_read_then_host_write(0);
    copier_read_then_host_write(1);

    step("copier returns swept around a host write to the same line");
    copier_return_sweep();

    step("END of a slot beside an active slot with the same low slot bits");
    for (int i = 0; i < 3; i++) begin
      end_beside_same_low_bits(16 << i, 1);
      end_beside_same_low_bits(16 << i, 0);
    end

    step("END of queued pages beside queued pages whose slots differ in one high bit");
    end_beside_queued_pages();

    step("copier reads with AR held back on the near tier");
    copier_ar_backpressure();

    step("host writes after END of a page whose copier reads wait for AR");
    writes_after_end_of_held_copier_reads(0);
    writes_after_end_of_held_copier_reads(1);

    step("host writes of the lines waiting behind a copier read held on AR");
    writes_of_lines_behind_a_held_copier_read();

    step("host and copier reads on one AR channel");
    host_and_copier_share_ar();
    final_checks();
  endtask

  // Writes to many lines of one tier wait for their B responses while reads
  // of the same lines arrive; no read may reach the tier before the B of a
  // write to its line, which the tier model checks.
  task automatic reads_behind_unacknowledged_writes(bit tier);
    bit [25:0] targets [6];
    bit [31:0] addresses [$];
    // Empty the queue on entry. Verilator 5.032 keeps a task's automatic
    // locals from one call to the next at the same call site.
    addresses.delete();
    for (int i = 0; i < 6; i++) begin
      targets[i] = make_page(18'h9000 + 8 * tier + i, 8'h10 + 8 * tier + i[7:0]);
      if (i < 3)
        add_page(targets[i], tier, 0);
      else
        add_page_at(targets[i], tier, (26'h1 << (4 * i + tier)) ^ (26'h3 << (20 - i)), 0);
      fw_refill(targets[i]);
    end
    wait_tiers_idle(8);
    set_b_stall(tier, 100);
    for (int i = 0; i < 96; i++)
      addresses.push_back(line_address(targets[i % 6], (i * 37 + i / 6) % 64));
    foreach (addresses[i])
      host_write(addresses[i], new_data());
    foreach (addresses[i]) begin
      host_read(addresses[i]);
      if (i % 6 == 0)
        host_read(addresses[i] ^ 32'h1);
    end
    cycles(300);
    set_b_stall(tier, 70);
    cycles(300);
    set_b_stall(tier, 0);
    wait_responses(4000);
    for (int i = 0; i < 24; i++) begin
      host_write(addresses[i], new_data());
      host_read(addresses[95 - i]);
      host_read(addresses[i]);
    end
    wait_responses(4000);
  endtask

  // A write to a migrating page needs both write queues; while one is full
  // of host writes that its tier does not take, the write gets no NDR.
  task automatic write_waits_for_both_queues(bit held, bit held_is_dest);
    bit [25:0] moving = make_page(18'h9100 + 2 * held + held_is_dest, 8'h30 + 2 * held + held_is_dest);
    bit [25:0] fillers [2];
    bit [15:0] tag;
    int        slot;
    bit        failed;
    longint    start;
    longint    writes_before [2];
    add_page(moving, held_is_dest ? !held : held, 0);
    fw_start_new(moving, slot);
    fw_wait_done(slot, failed);
    for (int i = 0; i < 2; i++) begin
      fillers[i] = make_page(18'h9110 + 4 * held + 2 * held_is_dest + i, 8'h38 + i[7:0]);
      add_page(fillers[i], held, 0);
      fw_refill(fillers[i]);
    end
    wait_tiers_idle(8);
    writes_before = tier_writes;
    set_hold_writes(held, 1);
    for (int i = 0; i < 128; i++)
      host_write(line_address(fillers[i / 64], i % 64), new_data());
    start = cycle;
    while ((model.outstanding() != 0 || !host.empty()) && cycle - start < 1500)
      @(negedge clk);
    if (model.outstanding() != 0 || !host.empty())
      fail($sformatf("%0d of 128 host writes not completed with the %s tier holding AW; its write queue holds 128 lines",
                     model.outstanding() + host.rwd_queue.size(), held ? "far" : "near"));
    host_write(line_address(moving, 5), new_data());
    tag = next_tag;
    host_read(line_address(moving, 5));
    host_write(line_address(moving, 6), new_data());
    cycles(200);
    if (!model.expected.exists(tag))
      fail($sformatf("NDR for a write to migrating page %h while the %s tier's write queue was full", moving,
                     held ? "far" : "near"));
    set_hold_writes(held, 0);
    wait_responses(3000);
    wait_tiers_idle(8);
    if (tier_writes[held] - writes_before[held] != 130 || tier_writes[!held] - writes_before[!held] != 2)
      fail($sformatf("%0d writes on the %s tier and %0d on the other for 130 and 2 host writes that need them",
                     tier_writes[held] - writes_before[held], held ? "far" : "near",
                     tier_writes[!held] - writes_before[!held]));
    fw_end(slot, 1);
    for (int line = 0; line < 8; line++)
      host_read(line_address(moving, line));
    wait_responses();
  endtask

  // Frames with one bit set or one bit clear, on both tiers, as plain pages
  // and as copier destinations, so that each address bit is driven both ways.
  task automatic frames_over_the_range();
    int        group [$];
    int        count = 0;
    bit        failed;
    bit        refused;
    for (int b = 0; b < 26; b++)
      for (int tier = 0; tier < 2; tier++) begin
        bit [25:0] frame = (b + tier) % 2 ? ~(26'h1 << b) : 26'h1 << b;
        bit [25:0] page = make_page(18'h9200 + 2 * b + tier, 8'h80 + 2 * b[7:0] + tier[7:0]);
        if (frame_taken.exists({tier[0], frame}))
          continue;
        add_page_at(page, tier[0], frame, 0);
        fw_refill(page);
        host_write(line_address(page, b), new_data());
        host_write(line_address(page, 63 - b), new_data());
        host_read(line_address(page, b));
      end
    wait_responses();
    for (int i = 0; i < 52; i++) begin
      int        b = i / 2;
      bit        dest_tier = i % 2;
      bit [25:0] dest = (b + dest_tier) % 2 ? 26'h1 << b : ~(26'h1 << b);
      bit [25:0] page = make_page(18'h9300 + i, 8'hC0 + i[7:0] % 48);
      int        slot = free_slot();
      if (!frame_taken.exists({dest_tier, dest})) begin
        frame_taken[{dest_tier, dest}] = 1;
        add_page(page, !dest_tier, 0);
        fw_start(page, slot, dest, refused, 0);
        host_write(line_address(page, 63 - b), new_data());
        group.push_back(slot);
        count++;
      end
      if (group.size() == 8 || i == 51) begin
        foreach (group[j]) begin
          fw_wait_done(group[j], failed);
          if (failed)
            fail($sformatf("the page of slot %0d failed", group[j]));
          fw_end(group[j], 1);
        end
        group.delete();
      end
    end
    $display("%0d pages copied to frames with one bit set or clear", count);
  endtask

  task automatic poll_busy_clear(output longint clear_cycle, input int limit = 5000);
    bit [31:0] status;
    longint    start = cycle;
    clear_cycle = -1;
    do begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_BUSY])
        clear_cycle = cycle;
    end while (status[STATUS_BUSY] && cycle - start < limit);
    if (clear_cycle < 0)
      fail("STATUS.BUSY never cleared after END");
  endtask

  // Slow host reads, each with the tier lines that it may go to, and the
  // cycle of its return
  bit [31:0] slow_address [$][2];
  bit        slow_tier [$][2];

  function automatic int send_slow_read(bit [25:0] page, int line, int latency);
    bit [31:0] source = {pages[page].frame, line[5:0]};
    set_slow_read(pages[page].tier, source, latency);
    slow_address.push_back('{source, source});
    slow_tier.push_back('{pages[page].tier, pages[page].tier});
    host_read(line_address(page, line));
    return slow_address.size() - 1;
  endfunction

  // a migrating page's read goes to the source or, once the line is copied,
  // to the destination
  function automatic void send_slow_migrating_read(int slot, int line, int latency);
    bit [25:0] page = model.slot_page[slot];
    bit [31:0] source = {pages[page].frame, line[5:0]};
    bit [31:0] dest = {model.slot_dest_frame[slot], line[5:0]};
    set_slow_read(pages[page].tier, source, latency);
    set_slow_read(model.slot_dest_tier[slot], dest, latency);
    slow_address.push_back('{source, dest});
    slow_tier.push_back('{pages[page].tier, model.slot_dest_tier[slot]});
    host_read(line_address(page, line));
  endfunction

  function automatic longint slow_return(int read);
    longint first = host_return_cycle(slow_tier[read][0], slow_address[read][0]);
    longint second = host_return_cycle(slow_tier[read][1], slow_address[read][1]);
    return first > second ? first : second;
  endfunction

  // END waits for every host read sent to a tier before it was applied, and
  // for no later one. A read sent while one END waits is earlier than the
  // next END. The REFILLs and INVALIDATEs before the first END wait for no
  // read.
  task automatic end_waits_for_earlier_reads(int between);
    bit [25:0] moving [2];
    bit [25:0] reader [2];
    bit [25:0] spare = make_page(18'h9420 + between, 8'hF0 + between[7:0]);
    int        slots [2];
    int        after;
    bit        failed;
    longint    start;
    longint    clear_cycle;
    for (int i = 0; i < 2; i++) begin
      moving[i] = make_page(18'h9400 + 2 * between + i, 8'hE0 + 2 * between[7:0] + i[7:0]);
      reader[i] = make_page(18'h9410 + 2 * between + i, 8'hE8 + 2 * between[7:0] + i[7:0]);
      add_page(moving[i], (between + i) % 2, 0);
      add_page(reader[i], i[0], 0);
      fw_refill(reader[i]);
      fw_start_new(moving[i], slots[i]);
    end
    add_page(spare, 0, 0);
    fw_wait_done(slots[0], failed);
    fw_wait_done(slots[1], failed);
    wait_tiers_idle(8);
    slow_address.delete();
    slow_tier.delete();

    // reads before the first END, then the commands between
    void'(send_slow_read(reader[between % 2], 0, 700));
    send_slow_migrating_read(slots[0], 7, 600);
    cycles(40);
    for (int i = 0; i < between; i++) begin
      start = cycle;
      if (i % 2 == 0)
        fw_refill(spare);
      else
        fw_command(CMD_INVALIDATE, spare[7:0], model.find_way(spare), 0, spare[25:8], 0, 0, failed);
      if (cycle - start > 300)
        fail($sformatf("command %0d before END took %0d cycles; it waited for host reads", i, cycle - start));
    end

    // each END waits for the reads before it and for none after it
    for (int i = 0; i < 2; i++) begin
      fw_end(slots[i], 1, 0);
      cycles(30);
      after = send_slow_read(reader[(between + i + 1) % 2], 1 + i, 1400 * (i + 1));
      poll_busy_clear(clear_cycle);
      for (int r = 0; r < after; r++)
        if (slow_return(r) < 0 || slow_return(r) > clear_cycle)
          fail($sformatf("END %0d complete in cycle %0d before a host read sent earlier returned (line %h)", i,
                         clear_cycle, slow_address[r][1]));
      if (slow_return(after) >= 0 && slow_return(after) < clear_cycle)
        fail($sformatf("END %0d complete in cycle %0d, after a host read sent after it returned in cycle %0d", i,
                       clear_cycle, slow_return(after)));
    end
    wait_responses(6000);
    near_memory.slow_read.delete();
    far_memory.slow_read.delete();
    for (int line = 0; line < 64; line += 7)
      host_read(line_address(moving[0], line));
    wait_responses();
  endtask

  // Thirty-two host reads are out on the near tier when END is applied, and
  // one of them returns long after the others. Each read in turn is the late
  // one, in two consecutive ENDs.
  task automatic end_waits_for_the_last_of_32_reads();
    bit [25:0] reader = make_page(18'h9600, 8'hD0);
    bit [25:0] moving [16];
    int        slots [16];
    bit        failed;
    add_page(reader, 0, 0);
    fw_refill(reader);
    for (int batch = 0; batch < 4; batch++) begin
      for (int i = 0; i < 16; i++) begin
        moving[i] = make_page(18'h9610 + 16 * batch + i, 8'h00 + i[7:0]);
        add_page(moving[i], i[0], 0);
        fw_start_new(moving[i], slots[i], 0);
      end
      for (int i = 0; i < 16; i++)
        fw_wait_done(slots[i], failed);
      for (int i = 0; i < 16; i++) begin
        int     late = (16 * batch + i) / 2;
        longint start;
        longint sent;
        longint clear_cycle;
        longint returned;
        wait_tiers_idle(4);
        slow_address.delete();
        slow_tier.delete();
        start = cycle;
        sent = host_reads(0);
        for (int r = 0; r < 32; r++)
          void'(send_slow_read(reader, r, r == late ? 400 : 100));
        while (host_reads(0) - sent < 32 && cycle - start < 300)
          @(negedge clk);
        if (host_reads(0) - sent < 32)
          fail($sformatf("only %0d of 32 host reads reached the near tier", host_reads(0) - sent));
        fw_end(slots[i], 1, 0);
        poll_busy_clear(clear_cycle);
        returned = slow_return(late);
        if (returned < start || returned > clear_cycle)
          fail($sformatf("END complete in cycle %0d before read %0d of 32, sent before it, returned", clear_cycle,
                         late));
        wait_responses(2000);
      end
    end
    near_memory.slow_read.delete();
  endtask

  // One write and one read of the same line at a time, with the B response
  // held back, over every line of a page; the tier model flags a read that
  // goes out before the B.
  task automatic isolated_write_read_pairs(bit tier);
    bit [25:0] page = make_page(18'h9500 + tier, 8'h50 + tier);
    add_page(page, tier, 0);
    fw_refill(page);
    wait_tiers_idle(8);
    for (int line = 0; line < 64; line++) begin
      set_b_stall(tier, 100);
      host_write(line_address(page, line), new_data());
      host_read(line_address(page, line));
      cycles(30);
      set_b_stall(tier, 0);
      wait_responses(1000);
    end
  endtask

  // Reads of lines written a few writes earlier, while B responses trail
  // the writes by a varying distance.
  task automatic reads_of_recent_writes(bit tier);
    bit [25:0] targets [4];
    bit [31:0] written [$];
    int        stalls [3] = '{0, 25, 50};
    for (int i = 0; i < 4; i++) begin
      targets[i] = make_page(18'h9510 + 4 * tier + i, 8'h54 + 8'(4 * tier + i));
      add_page(targets[i], tier, 0);
      fw_refill(targets[i]);
    end
    wait_tiers_idle(8);
    for (int phase = 0; phase < 6; phase++) begin
      set_b_stall(tier, stalls[phase % 3]);
      if (tier)
        far_memory.write_latency = phase < 3 ? 4 : 14;
      else
        near_memory.write_latency = phase < 3 ? 4 : 14;
      written.delete();
      for (int i = 0; i < 128; i++) begin
        bit [31:0] address = line_address(targets[i % 4], (i * 5 + i / 64 + phase) % 64);
        host_write(address, new_data());
        written.push_back(address);
        if (i >= 8)
          host_read(written[i - 1 - (i + phase) % 8]);
      end
      wait_responses(8000);
    end
    set_b_stall(tier, 0);
    near_memory.write_latency = 6;
    far_memory.write_latency = 6;
  endtask

  // Host reads of each line of a migrating page just after the copier's
  // write of it reaches the destination, with the destination's B responses
  // trailing; the tier model flags a read that overlaps that write.
  task automatic reads_of_lines_being_copied(bit source_tier);
    for (int round = 0; round < 3; round++) begin
      bit [25:0] page = make_page(18'h9530 + 4 * source_tier + round, 8'h64 + 8'(4 * source_tier + round));
      bit        dest_tier = !source_tier;
      int        slot;
      bit        failed;
      longint    start;
      add_page(page, source_tier, 0);
      set_b_stall(dest_tier, 20 * round + 20);
      if (dest_tier)
        far_memory.write_latency = 4 + 6 * round;
      else
        near_memory.write_latency = 4 + 6 * round;
      fw_start_new(page, slot, 0);
      start = cycle;
      for (int line = 0; line < 64; line++) begin
        bit [31:0] dest = {model.slot_dest_frame[slot], line[5:0]};
        while (!(dest_tier ? far_memory.writes_outstanding.exists(dest) : near_memory.writes_outstanding.exists(dest)) &&
               !(dest_tier ? far_memory.acknowledged.exists(dest) : near_memory.acknowledged.exists(dest)) &&
               cycle - start < 3000)
          @(negedge clk);
        repeat ((line + round) % 3)
          @(negedge clk);
        host_read(line_address(page, line));
      end
      fw_wait_done(slot, failed);
      wait_responses(3000);
      set_b_stall(dest_tier, 0);
      fw_end(slot, 1);
    end
    near_memory.write_latency = 6;
    far_memory.write_latency = 6;
  endtask

  // Once a line is copied and no write of it waits for its B response on the
  // destination, a host read of the migrating page goes to the destination
  // tier. We read every line of a done page, then write and read each line
  // with the tiers idle in between, in two passes that 8 writes of another
  // page on the destination tier set apart.
  task automatic reads_of_a_copied_page(bit source_tier);
    bit [25:0] page = make_page(18'h9540 + source_tier, 8'h6C + source_tier);
    bit [25:0] filler = make_page(18'h9542 + source_tier, 8'h6E + source_tier);
    bit        dest_tier = !source_tier;
    longint    reads_before [2];
    int        wrong = 0;
    int        slot;
    bit        failed;
    add_page(page, source_tier, 0);
    add_page(filler, dest_tier, 0);
    fw_refill(filler);
    fw_start_new(page, slot);
    fw_wait_done(slot, failed);
    if (failed)
      fail($sformatf("page %h failed on its way to the %s tier", page, dest_tier ? "far" : "near"));
    wait_tiers_idle(8);

    reads_before[0] = host_reads(0);
    reads_before[1] = host_reads(1);
    for (int line = 0; line < 64; line++)
      host_read(line_address(page, line));
    wait_responses(2000);
    if (host_reads(dest_tier) - reads_before[dest_tier] != 64 || host_reads(source_tier) != reads_before[source_tier])
      fail($sformatf("reads of the 64 lines of done page %h went %0d to the destination and %0d to the source",
                     page, host_reads(dest_tier) - reads_before[dest_tier],
                     host_reads(source_tier) - reads_before[source_tier]));

    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        for (int i = 0; i < 8; i++)
          host_write(line_address(filler, i), new_data());
        wait_responses(1000);
      end
      for (int line = 0; line < 64; line++) begin
        host_write(line_address(page, line), new_data());
        wait_responses(1000);
        wait_tiers_idle(2);
        reads_before[0] = host_reads(0);
        reads_before[1] = host_reads(1);
        host_read(line_address(page, line));
        wait_responses(1000);
        if (host_reads(dest_tier) - reads_before[dest_tier] != 1) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("read of copied line %0d of page %h went to the source after the B of its write (pass %0d)",
                           line, page, pass));
        end
      end
    end
    if (wrong > 4)
      fail($sformatf("%0d reads of copied lines of page %h went to the source", wrong, page));
    fw_end(slot, 1);
  endtask

  // END waits for the B response of every write accepted before it, on the
  // near and on the far tier, also when it follows another END.
  task automatic end_waits_for_b(bit tier);
    bit [25:0] plain = make_page(18'h9520 + tier, 8'h5C + tier);
    bit [25:0] moving [2];
    int        slots [2];
    bit [31:0] status;
    bit        failed;
    longint    start;
    longint    clear_cycle;
    longint    b_cycle;
    add_page(plain, tier, 0);
    fw_refill(plain);
    for (int i = 0; i < 2; i++) begin
      moving[i] = make_page(18'h9522 + 2 * tier + i, 8'h5E + i[7:0]);
      add_page(moving[i], i[0], 0);
      fw_start_new(moving[i], slots[i]);
      fw_wait_done(slots[i], failed);
    end
    wait_tiers_idle(8);
    for (int i = 0; i < 2; i++) begin
      set_b_stall(tier, 100);
      host_write(line_address(plain, 10 + i), new_data());
      start = cycle;
      while ((tier ? far_memory.b_queue.size() : near_memory.b_queue.size()) == 0 && cycle - start < 200)
        @(negedge clk);
      fw_end(slots[i], 1, 0);

      // BUSY must stay set in every poll while the B is held
      b_cycle = cycle + 150;
      clear_cycle = -1;
      while (cycle < b_cycle && clear_cycle < 0) begin
        reg_read(REG_STATUS, status);
        if (!status[STATUS_BUSY])
          clear_cycle = cycle;
      end
      set_b_stall(tier, 0);
      if (clear_cycle >= 0)
        fail($sformatf("END %0d complete in cycle %0d while the %s tier held the B response of an earlier write until cycle %0d",
                       i, clear_cycle, tier ? "far" : "near", b_cycle));
      else
        poll_busy_clear(clear_cycle);
      wait_responses(1000);
    end
  endtask

  task automatic test_ordering();
    tiers_ready(20);
    bring_up();

    step("reads of many lines behind writes whose B responses are held back");
    reads_behind_unacknowledged_writes(0);
    reads_behind_unacknowledged_writes(1);

    step("a write and a read of one line at a time, B held back, every line of a page");
    isolated_write_read_pairs(0);
    isolated_write_read_pairs(1);

    step("reads of lines written a few writes before, B responses trailing");
    reads_of_recent_writes(0);
    reads_of_recent_writes(1);

    step("host reads of lines just copied, destination B responses trailing");
    reads_of_lines_being_copied(0);
    reads_of_lines_being_copied(1);

    step("host reads of a copied page go to the destination once no write of the line waits for B there");
    reads_of_a_copied_page(0);
    reads_of_a_copied_page(1);

    step("END waits for the B responses of earlier writes on either tier");
    end_waits_for_b(0);
    end_waits_for_b(1);

    step("a write to a migrating page while one of its write queues is full");
    for (int i = 0; i < 4; i++)
      write_waits_for_both_queues(i[0], i[1]);

    step("frames with single bits set or clear, on both tiers");
    frames_over_the_range();

    step("ENDs behind earlier host reads, with 0 to 3 commands before the first");
    for (int i = 0; i < 4; i++)
      end_waits_for_earlier_reads(i);

    step("END with 32 host reads out, each in turn returning last");
    end_waits_for_the_last_of_32_reads();
    final_checks();
  endtask

  // run selection and watchdog; every test is a process of its own

  bit tests_go = 0;

  initial begin
    int seed = 1;
    int limit_cycles = 200000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("watchdog=%d", limit_cycles));
    trace = $test$plusargs("trace");
    if (!(test_name inside {"workload", "latency", "race", "remap", "errors", "core_reset", "reg_reset", "stress", "copier",
                            "ordering", "reset_command", "fail_stop", "fail_done", "end_error",
                            "fail_waiting", "written_waiting"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run(0);
    end
    tests_go = 1;
    @(negedge clk);
    while (cycle < limit_cycles)
      @(negedge clk);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, limit_cycles));
    finish_run(0);
  end

  initial begin
    wait (tests_go);
    if (test_name == "workload") begin
      test_workload();
      finish_run(1);
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "latency") begin
      test_latency();
      finish_run(1);
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "race") begin
      test_race();
      finish_run(1);
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "remap") begin
      test_remap();
      finish_run(1);
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "errors") begin
      test_errors();
      finish_run(1);
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run(1);
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "reg_reset") begin
      test_reg_reset();
      finish_run(1);
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "stress") begin
      test_stress();
      finish_run(1);
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "copier") begin
      test_copier();
      finish_run(1);
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "ordering") begin
      test_ordering();
      finish_run(1);
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "reset_command") begin
      test_reset_command();
      finish_run(1);
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "fail_stop") begin
      test_fail_stop();
      finish_run(1);
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "fail_done") begin
      test_fail_done();
      finish_run(1);
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "end_error") begin
      test_end_error();
      finish_run(1);
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "fail_waiting") begin
      test_fail_waiting();
      finish_run(1);
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "written_waiting") begin
      test_written_waiting();
      finish_run(1);
    end
  end

endmodule
