// Clamped square min(|e|, 32767)^2 of a residual, from its folded form.
// A negative residual arrives as its complement x = |e| - 1 and is squared as
// (x + 1)^2 = x^2 + 2x + 1, so no negation sits in front of the tree.
module sd_engine_square
  import sd_pkg::*;
(
  input  logic        negative,
  input  logic        clamp,
  input  logic [14:0] x,
  output logic [29:0] square
);

  localparam int ROWS = 16;
  localparam int LEVELS = 6;
  localparam logic [29:0] CLAMPED = 30'(32767 * 32767);

  // folded partial products of x^2, then the 2x + 1 row
  logic [29:0] rows [ROWS];

  for (genvar bit_index = 0; bit_index < 15; bit_index++) begin : g_row
    logic [29:0] upper;
    assign upper = (30'(x) >> (bit_index + 1)) << (2 * bit_index + 2);
    assign rows[bit_index] = x[bit_index] ? (upper | (30'd1 << (2 * bit_index))) : '0;
  end

  assign rows[15] = negative ? {14'd0, x, 1'b1} : '0;

  logic [29:0] sums [2];

  sd_engine_csa #(
    .ROWS(ROWS),
    .LEVELS(LEVELS),
    .WIDTH(30)
  ) u_tree (
    .rows_in(rows),
    .rows_out(sums)
  );

  assign square = clamp ? CLAMPED : sums[0] + sums[1];

endmodule
