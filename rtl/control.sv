// Control registers: the AXI4-Lite slave on reg_clk.
// The slave handles one write and one read at a time; a write waits for both its address and its
// data and answers one cycle later. CMD_OP raises the command request, which stays up until the
// command sequencer acknowledges the finished command. MISS, ERROR, DONE, FAILED, ACTIVE and the busy
// state of a taken command are read from the clk domain, whose edges line up with ours.
module control (
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         rst_n,

  // AXI4-Lite slave
  input  logic         ctl_awvalid,
  output logic         ctl_awready,
  input  logic [11:2]  ctl_awaddr,
  input  logic         ctl_wvalid,
  output logic         ctl_wready,
  input  logic [31:0]  ctl_wdata,
  input  logic [3:0]   ctl_wstrb,
  output logic         ctl_bvalid,
  input  logic         ctl_bready,
  output logic [1:0]   ctl_bresp,
  input  logic         ctl_arvalid,
  output logic         ctl_arready,
  input  logic [11:2]  ctl_araddr,
  output logic         ctl_rvalid,
  input  logic         ctl_rready,
  output logic [31:0]  ctl_rdata,
  output logic [1:0]   ctl_rresp,
  output logic         ctl_irq,

  // command to the clk domain
  output logic         command_request,
  output logic [2:0]   command_op,
  output logic [7:0]   command_set,
  output logic         command_way,
  output logic [6:0]   command_slot,
  output logic [17:0]  command_tag,
  output logic         command_tier,
  output logic [25:0]  command_frame,
  output logic         command_dest_tier,
  output logic [25:0]  command_dest_frame,
  input  logic         command_busy,
  input  logic         command_acknowledge,

  // status from the clk domain
  input  logic         miss_valid,
  input  logic [25:0]  miss_page,
  input  logic [5:0]   error,
  input  logic [127:0] done,
  input  logic [127:0] failed,
  input  logic [127:0] active,
  output logic         error_clear,
  output logic [5:0]   error_clear_mask
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h002;
  localparam logic [9:0] ADDRESS_ERROR = 10'h003;
  localparam logic [9:0] ADDRESS_MISS = 10'h004;
  localparam logic [9:0] ADDRESS_CMD_INDEX = 10'h008;
  localparam logic [9:0] ADDRESS_CMD_TAG = 10'h009;
  localparam logic [9:0] ADDRESS_CMD_FRAME = 10'h00A;
  localparam logic [9:0] ADDRESS_CMD_DEST = 10'h00B;
  localparam logic [9:0] ADDRESS_CMD_OP = 10'h00C;

  // Writable fields
  localparam logic [31:0] MASK_IRQ_ENABLE = 32'h0000_0007;
  localparam logic [31:0] MASK_CMD_INDEX = 32'h007F_01FF;
  localparam logic [31:0] MASK_CMD_TAG = 32'h0003_FFFF;
  localparam logic [31:0] MASK_CMD_FRAME = 32'h83FF_FFFF;

  localparam logic [31:0] BLOCK_ID = 32'h4246_0001;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe, input logic [31:0] mask);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[b*8 +: 8] = strobe[b] ? new_value[b*8 +: 8] : old_value[b*8 +: 8];
    end
    return merged & mask;
  endfunction

  logic [31:0] irq_enable_q;
  logic [31:0] cmd_index_q;
  logic [31:0] cmd_tag_q;
  logic [31:0] cmd_frame_q;
  logic [31:0] cmd_dest_q;
  logic [2:0]  cmd_op_q;
  logic        request_q;
  logic        busy;

  assign busy = request_q | command_busy | command_acknowledge;

  // Write channel
  logic        aw_full_q;
  logic [9:0]  aw_address_q;
  logic        w_full_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strobe_q;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic        aw_room_q;
  logic        w_room_q;
  logic        aw_fire;
  logic        w_fire;
  logic        write_go;
  logic        aw_full_d;
  logic        w_full_d;
  logic        b_valid_d;

  assign aw_fire = ctl_awvalid & ctl_awready;
  assign w_fire = ctl_wvalid & ctl_wready;
  assign write_go = aw_full_q & w_full_q & ~b_valid_q;
  assign aw_full_d = aw_full_q ? ~write_go : aw_fire;
  assign w_full_d = w_full_q ? ~write_go : w_fire;
  assign b_valid_d = b_valid_q ? ~ctl_bready : write_go;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      b_valid_q <= 1'b0;
      aw_room_q <= 1'b1;
      w_room_q <= 1'b1;
    end else begin
      aw_full_q <= aw_full_d;
      w_full_q <= w_full_d;
      b_valid_q <= b_valid_d;
      aw_room_q <= ~aw_full_d & ~b_valid_d;
      w_room_q <= ~w_full_d & ~b_valid_d;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (aw_fire) begin
      aw_address_q <= ctl_awaddr;
    end
    if (w_fire) begin
      w_data_q <= ctl_wdata;
      w_strobe_q <= ctl_wstrb;
    end
  end

  // Core reset seen on reg_clk
  // The core reset closes this port too, because the command side behind it is in reset. It is
  // taken through a flop, since a clk-domain input has no time left to reach a reg_clk output.
  logic core_open_q;

  always_ff @(posedge reg_clk) begin
    core_open_q <= rst_n;
  end

  // A core reset drops the write that the port holds when it closes, even if its
  // other half arrives after the reset, so that no CMD_OP taken at the closing edge
  // reaches the command side and none answered there gets OKAY.
  logic write_dropped_q;
  logic write_open;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      write_dropped_q <= 1'b0;
    end else if (write_go) begin
      write_dropped_q <= 1'b0;
    end else if (!core_open_q && (aw_full_q || w_full_q)) begin
      write_dropped_q <= 1'b1;
    end
  end

  assign write_open = core_open_q & rst_n & ~write_dropped_q;

  // Outputs drop at once with the register reset, and the readies rise in the first cycle after it.
  assign ctl_awready = aw_room_q & reg_rst_n & core_open_q;
  assign ctl_wready = w_room_q & reg_rst_n & core_open_q;
  assign ctl_bvalid = b_valid_q & reg_rst_n;
  assign ctl_bresp = b_resp_q;

  // Register write
  logic write_ok;
  logic command_accept;
  logic valid_op;

  assign valid_op = (w_data_q[2:0] != 3'd0) & (w_data_q[2:0] <= 3'd4);
  assign command_accept = write_go & (aw_address_q == ADDRESS_CMD_OP) & valid_op & ~busy & write_open;

  always_comb begin
    case (aw_address_q)
      ADDRESS_IRQ_ENABLE, ADDRESS_ERROR, ADDRESS_CMD_INDEX, ADDRESS_CMD_TAG, ADDRESS_CMD_FRAME, ADDRESS_CMD_DEST: begin
        write_ok = 1'b1;
      end
      ADDRESS_CMD_OP: begin
        write_ok = valid_op & ~busy & write_open;
      end
      default: begin
        write_ok = 1'b0;
      end
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      b_resp_q <= OKAY;
    end else if (write_go) begin
      b_resp_q <= write_ok ? OKAY : SLVERR;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      irq_enable_q <= 32'h0000_0007;
      cmd_index_q <= '0;
      cmd_tag_q <= '0;
      cmd_frame_q <= '0;
      cmd_dest_q <= '0;
      cmd_op_q <= '0;
    end else if (write_go) begin
      case (aw_address_q)
        ADDRESS_IRQ_ENABLE: irq_enable_q <= merge_bytes(irq_enable_q, w_data_q, w_strobe_q, MASK_IRQ_ENABLE);
        ADDRESS_CMD_INDEX: cmd_index_q <= merge_bytes(cmd_index_q, w_data_q, w_strobe_q, MASK_CMD_INDEX);
        ADDRESS_CMD_TAG: cmd_tag_q <= merge_bytes(cmd_tag_q, w_data_q, w_strobe_q, MASK_CMD_TAG);
        ADDRESS_CMD_FRAME: cmd_frame_q <= merge_bytes(cmd_frame_q, w_data_q, w_strobe_q, MASK_CMD_FRAME);
        ADDRESS_CMD_DEST: cmd_dest_q <= merge_bytes(cmd_dest_q, w_data_q, w_strobe_q, MASK_CMD_FRAME);
        ADDRESS_CMD_OP: begin
          if (command_accept) begin
            cmd_op_q <= w_data_q[2:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Command request
  // Either reset drops a request that the clk domain has not taken yet; a taken command goes on.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || !rst_n) begin
      request_q <= 1'b0;
    end else if (command_accept) begin
      request_q <= 1'b1;
    end else if (command_acknowledge) begin
      request_q <= 1'b0;
    end
  end

  assign command_request = request_q;
  assign command_op = cmd_op_q;
  assign command_set = cmd_index_q[7:0];
  assign command_way = cmd_index_q[8];
  assign command_slot = cmd_index_q[22:16];
  assign command_tag = cmd_tag_q[17:0];
  assign command_tier = cmd_frame_q[31];
  assign command_frame = cmd_frame_q[25:0];
  assign command_dest_tier = cmd_dest_q[31];
  assign command_dest_frame = cmd_dest_q[25:0];

  // ERROR clear, one reg_clk cycle long
  logic       clear_q;
  logic [5:0] clear_mask_q;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || !rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= write_go & (aw_address_q == ADDRESS_ERROR) & write_open;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (write_go & (aw_address_q == ADDRESS_ERROR)) begin
      clear_mask_q <= w_data_q[5:0];
    end
  end

  assign error_clear = clear_q;
  assign error_clear_mask = clear_mask_q;

  // Read channel
  logic        r_valid_q;
  logic [31:0] r_data_q;
  logic [1:0]  r_resp_q;
  logic        ar_room_q;
  logic        ar_fire;
  logic        r_valid_d;
  logic [31:0] read_value;
  logic        read_mapped;
  logic [31:0] status;
  logic [31:0] miss_value;

  assign ar_fire = ctl_arvalid & ctl_arready;
  assign r_valid_d = r_valid_q ? ~ctl_rready : ar_fire;
  assign status = {28'd0, |error, |done, miss_valid, busy};

  // The page register has no reset and keeps the last page after the miss clears, so the
  // field is gated with the valid bit.
  assign miss_value = {miss_valid, 5'd0, miss_valid ? miss_page : 26'd0};

  always_comb begin
    read_mapped = 1'b1;
    read_value = 32'd0;
    case (ctl_araddr)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_STATUS: read_value = status;
      ADDRESS_IRQ_ENABLE: read_value = irq_enable_q;
      ADDRESS_ERROR: read_value = {26'd0, error};
      ADDRESS_MISS: read_value = miss_value;
      ADDRESS_CMD_INDEX: read_value = cmd_index_q;
      ADDRESS_CMD_TAG: read_value = cmd_tag_q;
      ADDRESS_CMD_FRAME: read_value = cmd_frame_q;
      ADDRESS_CMD_DEST: read_value = cmd_dest_q;
      ADDRESS_CMD_OP: read_value = 32'd0;
      10'h010, 10'h011, 10'h012, 10'h013: read_value = done[ctl_araddr[3:2]*32 +: 32];
      10'h014, 10'h015, 10'h016, 10'h017: read_value = failed[ctl_araddr[3:2]*32 +: 32];
      10'h018, 10'h019, 10'h01A, 10'h01B: read_value = active[ctl_araddr[3:2]*32 +: 32];
      default: read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      r_valid_q <= 1'b0;
      ar_room_q <= 1'b1;
    end else begin
      r_valid_q <= r_valid_d;
      ar_room_q <= ~r_valid_d;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (ar_fire) begin
      r_data_q <= read_value;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      r_resp_q <= OKAY;
    end else if (ar_fire) begin
      r_resp_q <= read_mapped ? OKAY : SLVERR;
    end
  end

  assign ctl_arready = ar_room_q & reg_rst_n & core_open_q;
  assign ctl_rvalid = r_valid_q & reg_rst_n;
  assign ctl_rdata = r_data_q;
  assign ctl_rresp = r_resp_q;

  // Interrupt
  logic irq_q;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= (irq_enable_q[0] & miss_valid) | (irq_enable_q[1] & |done) | (irq_enable_q[2] & |error);
    end
  end

  assign ctl_irq = irq_q & reg_rst_n;

endmodule
