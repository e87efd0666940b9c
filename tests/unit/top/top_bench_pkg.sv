// Decision function shared by the stand-in engine and the top unit testbench
package top_bench_pkg;

  // Fold of one bundle's eight rows, so a decision shows which rows it saw.
  function automatic logic [63:0] bundle_sum(input logic [127:0] rows [8]);
    logic [63:0] sum;
    sum = 64'h0;
    for (int r = 0; r < 8; r++) begin
      sum = {sum[58:0], sum[63:59]} ^ rows[r][63:0] ^ rows[r][127:64] ^ 64'(r);
    end
    return sum;
  endfunction

  // Search time in cycles for a vector, fixed by its tag and cap.
  function automatic int search_cycles(input logic [7:0] tag, input logic [4:0] cap);
    return 8 * int'(cap) + 8 * int'(tag[1:0]);
  endfunction

  function automatic logic [31:0] decision_symbols(input logic [127:0] y, input logic [63:0] sum);
    return y[31:0] ^ y[95:64] ^ sum[31:0];
  endfunction

  // metric carries the cap, the scale and part of the bundle fold
  function automatic logic [19:0] decision_metric(input logic [4:0] cap, input logic [3:0] scale, input logic [63:0] sum);
    return {cap, scale, sum[42:32]};
  endfunction

  function automatic logic decision_cap(input logic [127:0] y, input logic [63:0] sum);
    return y[127] ^ sum[63];
  endfunction

  // one heap drop for every vector whose tag ends in 3
  function automatic logic decision_drop(input logic [7:0] tag);
    return tag[1:0] == 2'd3;
  endfunction

endpackage
