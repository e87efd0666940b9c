// Interference cancellation for the child level, b = y - sum R(c,j) v(k_j).
// Each symbol value is written as four signed binary digits, v = sum (2k_i - 1) 2^i,
// so every product is four shifted copies of R(c,j) or its complement, with the
// complement's +1 terms gathered into one small correction row. S2 compresses
// the thirty rows to five, and S3 finishes the tree and the carry-propagate add.
module sd_cancel
  import sd_pkg::*;
(
  input  logic               clk_s3,
  input  logic [127:0]       s2_row,
  input  logic signed [15:0] s2_y,
  input  logic [31:0]        s2_path,
  input  logic [3:0]         s2_level,
  output logic signed [22:0] s3_b
);

  localparam int ROWS = 30;
  localparam int FIRST_LEVELS = 5;
  localparam int MIDDLE_ROWS = csa_rows(ROWS, FIRST_LEVELS);
  localparam int LAST_LEVELS = 3;

  logic [22:0] rows [ROWS];
  logic [6:0]  correction;

  // term j is present when column j lies above the child level
  always_comb begin
    correction = '0;
    for (int column = 1; column < 8; column++) begin
      if (4'(column) >= s2_level) begin
        correction = correction + 7'(s2_path[4*column +: 4]);
      end
    end
  end

  assign rows[0] = 23'(s2_y);
  assign rows[1] = 23'(correction);

  for (genvar column = 1; column < 8; column++) begin : g_term
    logic signed [22:0] factor;
    logic               active;
    assign factor = 23'(signed'(s2_row[16*column +: 16]));
    assign active = 4'(column) >= s2_level;
    for (genvar digit = 0; digit < 4; digit++) begin : g_digit
      logic negate;
      assign negate = s2_path[4*column+digit];
      assign rows[2+4*(column-1)+digit] = active ? ((negate ? ~factor : factor) <<< digit) : '0;
    end
  end

  // first levels of the tree
  logic [22:0] middle [MIDDLE_ROWS];
  logic [22:0] middle_q [MIDDLE_ROWS];

  sd_engine_csa #(
    .ROWS(ROWS),
    .LEVELS(FIRST_LEVELS),
    .WIDTH(23)
  ) u_first (
    .rows_in(rows),
    .rows_out(middle)
  );

  always_ff @(posedge clk_s3) begin
    middle_q <= middle;
  end

  // end of the tree and the final add
  logic [22:0] last [2];

  sd_engine_csa #(
    .ROWS(MIDDLE_ROWS),
    .LEVELS(LAST_LEVELS),
    .WIDTH(23)
  ) u_last (
    .rows_in(middle_q),
    .rows_out(last)
  );

  assign s3_b = signed'(last[0] + last[1]);

endmodule
