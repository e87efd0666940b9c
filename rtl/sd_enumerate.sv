// Slicer, Schnorr-Euchner sibling order, residuals, squares and metrics.
// The next sibling comes from the record's k0 and first direction at S1, and
// the own and sibling residuals at S2 are squared at S3. The child level is
// sliced at S4 by comparing |b| with the even multiples 2mR, its residual is
// squared at S5, and S6 scales and adds both metrics with saturation.
module sd_enumerate
  import sd_pkg::*;
(
  input  logic               clk_s3,
  input  logic               clk_s4,
  input  logic               clk_s5,
  input  logic               clk_s6,

  // S1
  input  logic [3:0]         s1_symbol,
  input  logic [3:0]         s1_k0,
  input  logic               s1_up,
  output logic [3:0]         s1_sibling,
  output logic               s1_has_sibling,

  // S2
  input  logic signed [22:0] s2_b,
  input  logic [14:0]        s2_diagonal,
  input  logic [3:0]         s2_symbol,
  input  logic [3:0]         s2_sibling,

  // S3
  input  logic signed [22:0] s3_b_child,
  input  logic [14:0]        s3_diagonal_child,

  // S4
  input  logic [3:0]         s4_scale,
  output logic signed [22:0] s4_b_child,
  output logic [3:0]         s4_k0,
  output logic               s4_up,

  // S6
  input  logic [3:0]         s6_scale,
  input  logic [19:0]        s6_metric,
  output logic [19:0]        s6_child_metric,
  output logic [19:0]        s6_sibling_metric
);

  // Schnorr-Euchner next sibling
  always_comb begin
    logic signed [5:0] k0;
    logic signed [5:0] k;
    logic signed [5:0] low;
    logic signed [5:0] high;
    logic              step_up;

    k0 = 6'(s1_k0);
    k = 6'(s1_symbol);
    if (k == k0) begin
      low = k0;
      high = k0;
      step_up = s1_up;
    end else if (k > k0) begin
      high = k;
      low = s1_up ? k0 - (k - k0) + 6'sd1 : k0 - (k - k0);
      if (low < 0) begin
        low = 6'sd0;
      end
      step_up = 1'b0;
    end else begin
      low = k;
      high = s1_up ? k0 + (k0 - k) : k0 + (k0 - k) - 6'sd1;
      if (high > 15) begin
        high = 6'sd15;
      end
      step_up = 1'b1;
    end

    if (step_up && high == 15) begin
      step_up = 1'b0;
    end else if (!step_up && low == 0) begin
      step_up = 1'b1;
    end

    s1_has_sibling = !(low == 0 && high == 15);
    s1_sibling = step_up ? 4'(high + 6'sd1) : 4'(low - 6'sd1);
  end

  // own and sibling residuals, e = b - R v(k) with v = sum (2k_i - 1) 2^i
  function automatic logic signed [23:0] residual(input logic signed [22:0] b, input logic [14:0] diagonal, input logic [3:0] k);
    logic [23:0] factor;
    logic [23:0] sum;
    factor = 24'(diagonal);
    sum = 24'(b) + 24'(k);
    for (int digit = 0; digit < 4; digit++) begin
      sum = sum + ((k[digit] ? ~factor : factor) << digit);
    end
    residual = signed'(sum);
  endfunction

  logic [16:0] own_folded;
  logic [16:0] sibling_folded;

  always_ff @(posedge clk_s3) begin
    own_folded <= fold_residual(residual(s2_b, s2_diagonal, s2_symbol));
    sibling_folded <= fold_residual(residual(s2_b, s2_diagonal, s2_sibling));
  end

  // S3 squares and child multiples
  logic [29:0] own_square;
  logic [29:0] sibling_square;

  sd_engine_square u_own_square (
    .negative(own_folded[15]),
    .clamp(own_folded[16]),
    .x(own_folded[14:0]),
    .square(own_square)
  );

  sd_engine_square u_sibling_square (
    .negative(sibling_folded[15]),
    .clamp(sibling_folded[16]),
    .x(sibling_folded[14:0]),
    .square(sibling_square)
  );

  logic [29:0] own_square_q;
  logic [29:0] sibling_square_q;
  logic signed [22:0] b_child;
  logic [14:0] diagonal_child;
  logic [16:0] triple_child;
  logic [17:0] quintuple_child;
  logic [17:0] septuple_child;

  always_ff @(posedge clk_s4) begin
    own_square_q <= own_square;
    sibling_square_q <= sibling_square;
    b_child <= s3_b_child;
    diagonal_child <= s3_diagonal_child;
    triple_child <= {s3_diagonal_child, 1'b0} + 17'(s3_diagonal_child);
    quintuple_child <= {s3_diagonal_child, 2'b0} + 18'(s3_diagonal_child);
    septuple_child <= {s3_diagonal_child, 3'b0} - 18'(s3_diagonal_child);
  end

  assign s4_b_child = b_child;

  // S4 sibling square difference
  logic [29:0] square_difference;

  assign square_difference = (sibling_square_q >> s4_scale) - (own_square_q >> s4_scale);

  // S4 slicer: count the thresholds 2mR that |b| reaches, using ~b for negative b
  logic               b_negative;
  logic [21:0]        folded;
  logic [21:0]        threshold [8];
  logic signed [22:0] distance [8];
  logic [2:0]         count;

  assign b_negative = b_child[22];
  assign folded = b_child[21:0] ^ {22{b_negative}};
  assign threshold[0] = '0;
  assign threshold[1] = 22'({diagonal_child, 1'b0});
  assign threshold[2] = 22'({diagonal_child, 2'b0});
  assign threshold[3] = 22'({triple_child, 1'b0});
  assign threshold[4] = 22'({diagonal_child, 3'b0});
  assign threshold[5] = 22'({quintuple_child, 1'b0});
  assign threshold[6] = 22'({triple_child, 2'b0});
  assign threshold[7] = 22'({septuple_child, 1'b0});

  for (genvar m = 0; m < 8; m++) begin : g_threshold
    assign distance[m] = signed'({1'b0, folded}) - signed'({1'b0, threshold[m]});
  end

  always_comb begin
    count = '0;
    for (int m = 1; m < 8; m++) begin
      if (!distance[m][22]) begin
        count = 3'(m);
      end
    end
  end

  // e = d - R for b >= 0 and e = R + ~d for b < 0, d = |b| - 2 count R
  logic [23:0] selected;
  logic [23:0] child_residual;

  assign selected = 24'(distance[count]) ^ {24{b_negative}};
  assign child_residual = b_negative ? selected + 24'(diagonal_child) : selected - 24'(diagonal_child);
  assign s4_k0 = b_negative ? {1'b0, ~count} : {1'b1, count};
  assign s4_up = !child_residual[23];

  logic [16:0] child_folded;
  logic [29:0] square_difference_q;

  always_ff @(posedge clk_s5) begin
    child_folded <= fold_residual(child_residual);
    square_difference_q <= square_difference;
  end

  // S5 child square
  logic [29:0] child_square;

  sd_engine_square u_child_square (
    .negative(child_folded[15]),
    .clamp(child_folded[16]),
    .x(child_folded[14:0]),
    .square(child_square)
  );

  logic [29:0] child_square_q;
  logic [29:0] square_difference_s6;

  always_ff @(posedge clk_s6) begin
    child_square_q <= child_square;
    square_difference_s6 <= square_difference_q;
  end

  // S6 metrics
  logic [30:0] child_sum;
  logic [30:0] sibling_sum;

  assign child_sum = 31'(s6_metric) + 31'(child_square_q >> s6_scale);
  assign sibling_sum = 31'(s6_metric) + 31'(square_difference_s6);
  assign s6_child_metric = (child_sum > 31'(METRIC_MAX)) ? METRIC_MAX : child_sum[19:0];
  assign s6_sibling_metric = (sibling_sum > 31'(METRIC_MAX)) ? METRIC_MAX : sibling_sum[19:0];

endmodule
