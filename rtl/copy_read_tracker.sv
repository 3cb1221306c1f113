// Copier reads outstanding on the tiers, for the host write hold.
// A copier read that a host write kills is still outstanding on the source tier, and the write must
// not reach that line before the read has returned. We watch the copier's reads from the handshake
// with a tier port to the return, indexed by the copier's table entry, and keep the tier and the
// low 14 bits of the tier line address of each. A write loading into stage 4 takes a mask of the entries
// that may read its source line, and is held while any of them is outstanding.
module copy_read_tracker #(
  parameter int ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  // copier reads handed to the tier ports
  input  logic        near_issue,
  input  logic        far_issue,
  input  logic [5:0]  issue_entry,
  input  logic [13:0] issue_address,

  // copier returns taken from the tier ports
  input  logic        near_return,
  input  logic [5:0]  near_return_entry,
  input  logic        far_return,
  input  logic [5:0]  far_return_entry,

  // write hold
  input  logic        hazard_load,
  input  logic        hazard_tier,
  input  logic [13:0] hazard_address,
  output logic        copy_hazard
);

  // Line key: tier, eight frame bits and the line. Frames that share the key only hold a write a
  // little longer.
  localparam int KEY_BITS = 15;
  localparam logic [ENTRIES-1:0] FIRST = 1;

  logic [ENTRIES-1:0]  outstanding_q;
  logic [KEY_BITS-1:0] key_q [ENTRIES];
  logic [ENTRIES-1:0]  mask_q;

  logic [ENTRIES-1:0]  issue_onehot;
  logic [ENTRIES-1:0]  return_onehot;
  logic [KEY_BITS-1:0] issue_key;
  logic [KEY_BITS-1:0] hazard_key;
  logic [ENTRIES-1:0]  mask_d;

  assign issue_key = {far_issue, issue_address};
  assign hazard_key = {hazard_tier, hazard_address};
  assign issue_onehot = (near_issue | far_issue) ? (FIRST << issue_entry) : '0;
  assign return_onehot = (near_return ? (FIRST << near_return_entry) : '0)
                       | (far_return ? (FIRST << far_return_entry) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= (outstanding_q & ~return_onehot) | issue_onehot;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (issue_onehot[e]) begin
        key_q[e] <= issue_key;
      end
    end
  end

  // Mask at stage-4 load, with the read handed over in the same cycle
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      mask_d[e] = (outstanding_q[e] & (key_q[e] == hazard_key)) | (issue_onehot[e] & (issue_key == hazard_key));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else if (hazard_load) begin
      mask_q <= mask_d;
    end
  end

  assign copy_hazard = |(mask_q & outstanding_q);

endmodule
