// Reference model of Batfish-PME as seen at its ports and registers
package batfish_pme_model;

  typedef bit [511:0] line_t;

  // M2S Req opcodes
  localparam bit [3:0] REQ_MEM_INV      = 4'b0000;
  localparam bit [3:0] REQ_MEM_RD       = 4'b0001;
  localparam bit [3:0] REQ_MEM_RD_DATA  = 4'b0010;
  localparam bit [3:0] REQ_MEM_RD_FWD   = 4'b0011;
  localparam bit [3:0] REQ_MEM_WR_FWD   = 4'b0100;
  localparam bit [3:0] REQ_MEM_SPEC_RD  = 4'b1000;
  localparam bit [3:0] REQ_MEM_INV_NT   = 4'b1001;
  localparam bit [3:0] REQ_MEM_CLN_EVCT = 4'b1010;

  // M2S RwD opcodes
  localparam bit [2:0] RWD_MEM_WR       = 3'b001;
  localparam bit [2:0] RWD_MEM_WR_PTL   = 3'b010;
  localparam bit [2:0] RWD_BI_CONFLICT  = 3'b100;

  // register byte offsets
  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_STATUS     = 12'h004;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h008;
  localparam bit [11:0] REG_ERROR      = 12'h00C;
  localparam bit [11:0] REG_MISS       = 12'h010;
  localparam bit [11:0] REG_CMD_INDEX  = 12'h020;
  localparam bit [11:0] REG_CMD_TAG    = 12'h024;
  localparam bit [11:0] REG_CMD_FRAME  = 12'h028;
  localparam bit [11:0] REG_CMD_DEST   = 12'h02C;
  localparam bit [11:0] REG_CMD_OP     = 12'h030;
  localparam bit [11:0] REG_DONE0      = 12'h040;
  localparam bit [11:0] REG_FAILED0    = 12'h050;
  localparam bit [11:0] REG_ACTIVE0    = 12'h060;

  localparam bit [31:0] ID_VALUE         = 32'h4246_0001;
  localparam bit [31:0] IRQ_ENABLE_RESET = 32'h7;

  // STATUS bits
  localparam int STATUS_BUSY  = 0;
  localparam int STATUS_MISS  = 1;
  localparam int STATUS_DONE  = 2;
  localparam int STATUS_ERROR = 3;

  // ERROR bits
  localparam int ERROR_REQ_OPCODE      = 0;
  localparam int ERROR_PARTIAL_WRITE   = 1;
  localparam int ERROR_RWD_OPCODE      = 2;
  localparam int ERROR_READ_ERROR      = 3;
  localparam int ERROR_WRITE_ERROR     = 4;
  localparam int ERROR_COMMAND_REFUSED = 5;

  // commands
  localparam bit [2:0] CMD_REFILL     = 3'd1;
  localparam bit [2:0] CMD_INVALIDATE = 3'd2;
  localparam bit [2:0] CMD_START      = 3'd3;
  localparam bit [2:0] CMD_END        = 3'd4;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // Content of a tier line that nobody has written. The tier models and the
  // model share it, so unwritten lines need no storage.
  function automatic line_t initial_line(bit tier, bit [31:0] address);
    line_t value;
    bit [31:0] x;
    x = address ^ (tier ? 32'h9E37_79B9 : 32'h7F4A_7C15);
    for (int i = 0; i < 16; i++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      x = x + 32'h6D2B_79F5 + i;
      value[i*32 +: 32] = x;
    end
    return value;
  endfunction

  function automatic bit [7:0] page_set(bit [31:0] line_address);
    return line_address[13:6];
  endfunction

  function automatic bit [17:0] page_tag(bit [31:0] line_address);
    return line_address[31:14];
  endfunction

  function automatic bit [32:0] image_key(bit tier, bit [31:0] tier_address);
    return {tier, tier_address};
  endfunction

  typedef struct {
    bit        hit;
    bit [1:0]  way;
    bit        tier;
    bit [25:0] frame;
    bit        migrating;
    bit [6:0]  slot;
  } translation_t;

  typedef enum int {EXPECT_NDR, EXPECT_DRS} response_kind_t;

  typedef struct {
    response_kind_t kind;
    bit             resolved;
    line_t          data;
    bit             data_unknown;
    bit             poison_required;
    bit             poison_allowed;
    bit [31:0]      address;
    longint         accept_cycle;
  } expectation_t;

  typedef struct {
    bit        is_write;
    bit [15:0] tag;
    bit [31:0] address;
    line_t     data;
    longint    accept_cycle;
  } request_t;

  class engine_model;

    // remap cache
    bit        way_valid     [256][2];
    bit [17:0] way_tag       [256][2];
    bit        way_tier      [256][2];
    bit [25:0] way_frame     [256][2];
    bit        way_migrating [256][2];
    bit [6:0]  way_slot      [256][2];

    // migration slots
    bit        slot_active       [128];
    bit        slot_source_tier  [128];
    bit [25:0] slot_source_frame [128];
    bit        slot_dest_tier    [128];
    bit [25:0] slot_dest_frame   [128];
    bit [25:0] slot_page         [128];
    bit        slot_must_fail    [128];
    bit        slot_end_failed   [128];
    line_t     slot_history      [128][64][$];

    // Host writes accepted while their page migrated, by tier line and
    // data, with the slot. A B error of one after END was applied belongs
    // to the migration and not to the plain page.
    int migrating_write [bit [544:0]];

    // Logical tier content: what every tier line holds once all writes
    // ordered so far have completed. Lines missing here hold initial_line.
    line_t image   [bit [32:0]];
    bit    unknown [bit [32:0]];

    // tier lines whose reads the bench answers with an error
    bit read_error_address [bit [32:0]];

    // Where firmware keeps each host page. A request whose translation is
    // missing waits for a command that restores it from here, so its data
    // comes from here too, whenever the engine looks it up.
    bit        backing_tier  [bit [25:0]];
    bit [25:0] backing_frame [bit [25:0]];

    expectation_t expected [int];

    // Host writes without their NDR yet, with the content that they replace
    // on the source. Such a write may still be held behind a miss and replay
    // after a START of its page, so the copier may see the older content.
    bit [32:0] pending_key [bit [15:0]];
    line_t     pending_old [bit [15:0]];

    bit [5:0] error_bits;

    // how many responses were compared, for the run's summary
    int reads_compared = 0;
    int reads_poisoned = 0;
    int reads_unknown = 0;
    int completions = 0;

    function new();
      reset_core();
      error_bits = '0;
    endfunction

    // core reset: translations, slots, errors and expectations are gone
    function void reset_core();
      foreach (way_valid[s, w]) begin
        way_valid[s][w] = 0;
        way_migrating[s][w] = 0;
      end
      foreach (slot_active[s]) begin
        slot_active[s] = 0;
        slot_must_fail[s] = 0;
        slot_end_failed[s] = 0;
      end
      migrating_write.delete();
      expected.delete();
      pending_key.delete();
      pending_old.delete();
      error_bits = '0;
    endfunction

    // tier content

    function line_t read_image(bit tier, bit [31:0] tier_address);
      bit [32:0] key = image_key(tier, tier_address);
      if (image.exists(key))
        return image[key];
      return initial_line(tier, tier_address);
    endfunction

    function bit image_unknown(bit tier, bit [31:0] tier_address);
      return unknown.exists(image_key(tier, tier_address));
    endfunction

    function void write_image(bit tier, bit [31:0] tier_address, line_t data);
      bit [32:0] key = image_key(tier, tier_address);
      image[key] = data;
      if (unknown.exists(key))
        unknown.delete(key);
    endfunction

    function void forget_image(bit tier, bit [31:0] tier_address);
      unknown[image_key(tier, tier_address)] = 1;
    endfunction

    // translation

    function translation_t lookup(bit [31:0] line_address);
      translation_t t;
      bit [7:0] set = page_set(line_address);
      t.hit = 0;
      for (int w = 0; w < 2; w++)
        if (way_valid[set][w] && way_tag[set][w] == page_tag(line_address)) begin
          t.hit = 1;
          t.way = w;
          t.tier = way_tier[set][w];
          t.frame = way_frame[set][w];
          t.migrating = way_migrating[set][w];
          t.slot = way_slot[set][w];
        end
      return t;
    endfunction

    function int find_way(bit [25:0] page);
      bit [7:0] set = page[7:0];
      for (int w = 0; w < 2; w++)
        if (way_valid[set][w] && way_tag[set][w] == page[25:8])
          return w;
      return -1;
    endfunction

    // host requests, in acceptance order

    function bit is_read_opcode(bit [3:0] opcode);
      return opcode == REQ_MEM_RD || opcode == REQ_MEM_RD_DATA;
    endfunction

    function void accept_req(bit [3:0] opcode, bit [15:0] tag, bit [31:0] address, longint cycle);
      request_t request;
      case (opcode)
        REQ_MEM_RD, REQ_MEM_RD_DATA: begin
          request.is_write = 0;
          request.tag = tag;
          request.address = address;
          request.accept_cycle = cycle;
          add_expectation(EXPECT_DRS, tag, address, cycle);
          enter_lookup(request);
        end
        REQ_MEM_SPEC_RD: ;
        REQ_MEM_INV, REQ_MEM_INV_NT, REQ_MEM_CLN_EVCT: begin
          add_expectation(EXPECT_NDR, tag, address, cycle);
          expected[tag].resolved = 1;
          error_bits[ERROR_REQ_OPCODE] = 1;
        end
        default:
          error_bits[ERROR_REQ_OPCODE] = 1;
      endcase
    endfunction

    function void accept_rwd(bit [2:0] opcode, bit [15:0] tag, bit [31:0] address, line_t data, longint cycle);
      request_t request;
      case (opcode)
        RWD_MEM_WR: begin
          request.is_write = 1;
          request.tag = tag;
          request.address = address;
          request.data = data;
          request.accept_cycle = cycle;
          add_expectation(EXPECT_NDR, tag, address, cycle);
          enter_lookup(request);
        end
        RWD_MEM_WR_PTL: begin
          add_expectation(EXPECT_NDR, tag, address, cycle);
          expected[tag].resolved = 1;
          error_bits[ERROR_PARTIAL_WRITE] = 1;
        end
        default:
          error_bits[ERROR_RWD_OPCODE] = 1;
      endcase
    endfunction

    function void add_expectation(response_kind_t kind, bit [15:0] tag, bit [31:0] address, longint cycle);
      expectation_t e;
      e.kind = kind;
      e.resolved = 0;
      e.data = '0;
      e.data_unknown = 0;
      e.poison_required = 0;
      e.poison_allowed = 0;
      e.address = address;
      e.accept_cycle = cycle;
      expected[tag] = e;
    endfunction

    function void set_backing(bit [25:0] page, bit tier, bit [25:0] frame);
      backing_tier[page] = tier;
      backing_frame[page] = frame;
    endfunction

    // The translation a request gets: the remap entry, or where firmware
    // will refill it from. Commands keep a page's content where it was, so
    // a request sees the same data on either side of one.
    function translation_t route(bit [31:0] line_address);
      translation_t t = lookup(line_address);
      bit [25:0] page = line_address[31:6];
      if (!t.hit && backing_tier.exists(page)) begin
        t.hit = 1;
        t.tier = backing_tier[page];
        t.frame = backing_frame[page];
        t.migrating = 0;
      end
      return t;
    endfunction

    function void enter_lookup(request_t request);
      translation_t t = route(request.address);
      if (!t.hit)
        return;
      if (request.is_write)
        perform_write(request, t);
      else
        perform_read(request, t);
    endfunction

    function void perform_write(request_t request, translation_t t);
      bit [31:0] source_address = {t.frame, request.address[5:0]};
      pending_key[request.tag] = image_key(t.tier, source_address);
      pending_old[request.tag] = read_image(t.tier, source_address);
      write_image(t.tier, source_address, request.data);
      if (t.migrating) begin
        bit [31:0] dest_address = {slot_dest_frame[t.slot], request.address[5:0]};
        migrating_write[{image_key(t.tier, source_address), request.data}] = t.slot;
        migrating_write[{image_key(slot_dest_tier[t.slot], dest_address), request.data}] = t.slot;
        write_image(slot_dest_tier[t.slot], dest_address, request.data);
        slot_history[t.slot][request.address[5:0]].push_back(request.data);
      end
      expected[request.tag].resolved = 1;
    endfunction

    function void perform_read(request_t request, translation_t t);
      bit [31:0] source_address = {t.frame, request.address[5:0]};
      bit source_error = read_error_address.exists(image_key(t.tier, source_address));
      bit dest_error = 0;
      if (t.migrating) begin
        bit [31:0] dest_address = {slot_dest_frame[t.slot], request.address[5:0]};
        dest_error = read_error_address.exists(image_key(slot_dest_tier[t.slot], dest_address));
      end
      expected[request.tag].resolved = 1;
      expected[request.tag].data = read_image(t.tier, source_address);
      expected[request.tag].data_unknown = image_unknown(t.tier, source_address);
      expected[request.tag].poison_allowed = source_error || dest_error;
      expected[request.tag].poison_required = source_error && (!t.migrating || dest_error);
    endfunction

    // responses; each returns an empty string or the reason it is wrong

    function string check_ndr(bit [15:0] tag);
      if (!expected.exists(tag))
        return $sformatf("NDR with tag %h that has no request waiting for a response", tag);
      if (expected[tag].kind != EXPECT_NDR)
        return $sformatf("NDR with tag %h of a read (address %h)", tag, expected[tag].address);
      if (!expected[tag].resolved)
        return $sformatf("NDR with tag %h (accepted in cycle %0d) for page %h, which firmware never placed", tag,
                         expected[tag].accept_cycle, expected[tag].address[31:6]);
      expected.delete(tag);
      pending_key.delete(tag);
      pending_old.delete(tag);
      completions++;
      return "";
    endfunction

    function string check_drs(bit [15:0] tag, bit poison, line_t data);
      expectation_t e;
      if (!expected.exists(tag))
        return $sformatf("DRS with tag %h that has no request waiting for a response", tag);
      e = expected[tag];
      if (e.kind != EXPECT_DRS)
        return $sformatf("DRS with tag %h of a request that expects NDR (address %h)", tag, e.address);
      if (!e.resolved)
        return $sformatf("DRS with tag %h (accepted in cycle %0d) for page %h, which firmware never placed", tag,
                         e.accept_cycle, e.address[31:6]);
      expected.delete(tag);
      if (poison) begin
        if (!e.poison_allowed)
          return $sformatf("DRS tag %h address %h poisoned, but no tier answered the line with an error", tag, e.address);
        error_bits[ERROR_READ_ERROR] = 1;
        reads_poisoned++;
        return "";
      end
      if (e.poison_required)
        return $sformatf("DRS tag %h address %h not poisoned, but the tier answers the line with an error", tag, e.address);
      if (e.data_unknown)
        reads_unknown++;
      else
        reads_compared++;
      if (!e.data_unknown && data != e.data)
        return $sformatf("DRS tag %h address %h data %h, expected %h (read accepted in cycle %0d)",
                         tag, e.address, data[63:0], e.data[63:0], e.accept_cycle);
      return "";
    endfunction

    function int outstanding();
      return expected.size();
    endfunction

    // commands; returns 1 when the engine must refuse the command

    // queue_full tells whether the copier held 16 queued pages, which only
    // the caller can know from what it has seen at the ports
    function bit apply_command(bit [2:0] op, bit [31:0] index, bit [31:0] tag_value, bit [31:0] frame_value,
                               bit [31:0] dest_value, bit queue_full = 0);
      bit [7:0] set = index[7:0];
      int way = index[8];
      bit [6:0] slot = index[22:16];
      bit [17:0] tag = tag_value[17:0];
      bit way_busy = way_valid[set][way] && way_migrating[set][way];
      bit refused = 0;
      case (op)
        CMD_REFILL: begin
          refused = way_busy;
          if (!refused) begin
            way_valid[set][way] = 1;
            way_tag[set][way] = tag;
            way_tier[set][way] = frame_value[31];
            way_frame[set][way] = frame_value[25:0];
            way_migrating[set][way] = 0;
          end
        end
        CMD_INVALIDATE: begin
          refused = way_busy;
          if (!refused)
            way_valid[set][way] = 0;
        end
        CMD_START: begin
          refused = slot_active[slot] || way_busy || dest_value[31] == frame_value[31] || queue_full;
          if (!refused) begin
            way_valid[set][way] = 1;
            way_tag[set][way] = tag;
            way_tier[set][way] = frame_value[31];
            way_frame[set][way] = frame_value[25:0];
            way_migrating[set][way] = 1;
            way_slot[set][way] = slot;
            slot_active[slot] = 1;
            slot_source_tier[slot] = frame_value[31];
            slot_source_frame[slot] = frame_value[25:0];
            slot_dest_tier[slot] = dest_value[31];
            slot_dest_frame[slot] = dest_value[25:0];
            slot_page[slot] = {tag, set};
            slot_must_fail[slot] = 0;
            slot_end_failed[slot] = 0;
            // the destination gets the source content, line by line
            for (int line = 0; line < 64; line++) begin
              bit [31:0] source_address = {frame_value[25:0], line[5:0]};
              bit [31:0] dest_address = {dest_value[25:0], line[5:0]};
              line_t value = read_image(frame_value[31], source_address);
              write_image(dest_value[31], dest_address, value);
              if (image_unknown(frame_value[31], source_address))
                forget_image(dest_value[31], dest_address);
              slot_history[slot][line].delete();
              slot_history[slot][line].push_back(value);
              foreach (pending_key[tag])
                if (pending_key[tag] == image_key(frame_value[31], source_address))
                  slot_history[slot][line].push_back(pending_old[tag]);
            end
          end
        end
        CMD_END: begin
          refused = !slot_active[slot] || !way_busy || way_slot[set][way] != slot;
          if (!refused) begin
            bit final_tier = frame_value[31];
            bit [25:0] final_frame = frame_value[25:0];
            bit on_dest = final_tier == slot_dest_tier[slot] && final_frame == slot_dest_frame[slot];
            way_tag[set][way] = tag;
            way_tier[set][way] = final_tier;
            way_frame[set][way] = final_frame;
            way_migrating[set][way] = 0;
            slot_active[slot] = 0;
            // A destination left behind holds whatever the copier got to.
            // A source left behind may or may not get the host writes
            // accepted just before END, as END acts between two lookups.
            for (int line = 0; line < 64; line++)
              if (!on_dest || slot_must_fail[slot])
                forget_image(slot_dest_tier[slot], {slot_dest_frame[slot], line[5:0]});
              else
                forget_image(slot_source_tier[slot], {slot_source_frame[slot], line[5:0]});
          end
        end
        default: refused = 0;
      endcase
      if (refused)
        error_bits[ERROR_COMMAND_REFUSED] = 1;
      return refused;
    endfunction

    // tier events

    function int slot_of_frame(bit tier, bit [25:0] frame, bit dest_only);
      for (int s = 0; s < 128; s++)
        if (slot_active[s]) begin
          if (slot_dest_tier[s] == tier && slot_dest_frame[s] == frame)
            return s;
          if (!dest_only && slot_source_tier[s] == tier && slot_source_frame[s] == frame)
            return s;
        end
      return -1;
    endfunction

    // A write answered with an error fails a migrating page, or else sets
    // WRITE_ERROR. A write of a migrating page whose error comes after END
    // was applied, which END waits for, fails the slot at END completion
    // on the destination and is dropped on the source; so is a copier write
    // of the page, recognised by its data. The line keeps its old content,
    // which the bench no longer knows once later writes have been ordered
    // after it.
    function void write_error_seen(bit tier, bit [31:0] tier_address, line_t data);
      int slot = slot_of_frame(tier, tier_address[31:6], 0);
      bit [544:0] key = {image_key(tier, tier_address), data};
      if (slot >= 0)
        slot_must_fail[slot] = 1;
      else if (migrating_write.exists(key)) begin
        int ended = migrating_write[key];
        if (tier == slot_dest_tier[ended] && tier_address[31:6] == slot_dest_frame[ended])
          slot_end_failed[ended] = 1;
      end else begin
        int copier = -1;
        for (int s = 0; s < 128; s++)
          if (!slot_active[s] && slot_dest_tier[s] == tier && slot_dest_frame[s] == tier_address[31:6])
            foreach (slot_history[s][tier_address[5:0]][i])
              if (slot_history[s][tier_address[5:0]][i] == data)
                copier = s;
        if (copier >= 0)
          slot_end_failed[copier] = 1;
        else
          error_bits[ERROR_WRITE_ERROR] = 1;
      end
      forget_image(tier, tier_address);
    endfunction

    function void copy_read_error_seen(bit tier, bit [31:0] tier_address);
      int slot = slot_of_frame(tier, tier_address[31:6], 0);
      if (slot >= 0)
        slot_must_fail[slot] = 1;
    endfunction

    // Is a destination line one of the values it may hold once the page is
    // done: the copy or any host write since START.
    function bit done_value_allowed(int slot, int line, line_t value);
      foreach (slot_history[slot][line][i])
        if (slot_history[slot][line][i] == value)
          return 1;
      return 0;
    endfunction

    // register views

    function int active_slots();
      int count = 0;
      foreach (slot_active[s])
        count += slot_active[s];
      return count;
    endfunction

    function bit [31:0] active_word(int k);
      bit [31:0] value = '0;
      for (int i = 0; i < 32; i++)
        value[i] = slot_active[32*k + i];
      return value;
    endfunction

    // FAILED of slots that are not active: set by an error that END waited for
    function bit [31:0] end_failed_word(int k);
      bit [31:0] value = '0;
      for (int i = 0; i < 32; i++)
        value[i] = !slot_active[32*k + i] && slot_end_failed[32*k + i];
      return value;
    endfunction

  endclass

endpackage
