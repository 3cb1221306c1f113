// SDFHx1 of every threshold voltage on the kit's RVT model, with a clock-to-QN delay
`timescale 1ns / 1ps

module scan_shift_sdfhx1 (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  wire cell_qn;

  SDFHx1_ASAP7_75t_R u_cell (
    .QN  (cell_qn),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  // The netlist is simulated without delays, so a clock behind a clock gate or
  // a clock buffer rises some delta cycles after the clock port. QN moves 50 ps
  // after the edge, so every flop has sampled SI before the one ahead of it changes.
  assign #0.05 QN = cell_qn;

endmodule
