// Mutant 97 against the heap: wherever the S11 level-5 step reads its leaf's
// valid bit, that bit equals the right leaf's, which is all the mutant reads.
// The lemmas below make the claim inductive.
module m97_heap_check (
  input logic        clk,
  input logic        rst,
  input logic [31:1] context_valid [8],
  input logic [2:0]  s10_context,
  input logic [2:0]  s10_index,
  input logic        s8_descend,
  input logic        s8_hole,
  input logic        s8_carry0_valid,
  input logic        s9_descend,
  input logic        s9_hole,
  input logic        s9_carry0_valid,
  input logic        s10_descend,
  input logic        s10_hole,
  input logic        s10_carry0_valid,
  input logic        s10_left_valid,
  input logic        s10_right_valid,
  input logic        s11_descend,
  input logic        s11_hole,
  input logic        s11_carry0_valid,
  input logic        s11_node_valid
);

  logic selected_valid;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    selected_valid <= s10_right_valid;
    if (rst)
      started <= 1'b1;
  end

  always_comb begin
    if (started && !rst) begin
      if (s11_descend && !s11_hole)
        assert (s11_node_valid == selected_valid);

      // lemmas: a right leaf is valid only beside a valid left leaf, S10
      // holds the valid bits of its pair word, and a hole always has a carry
      for (int c = 0; c < 8; c++)
        for (int pair = 0; pair < 8; pair++)
          assert (!context_valid[c][17 + 2 * pair] || context_valid[c][16 + 2 * pair]);
      if (s10_descend) begin
        assert (s10_left_valid == context_valid[s10_context][16 + 2 * s10_index]);
        assert (s10_right_valid == context_valid[s10_context][17 + 2 * s10_index]);
      end
      if (s8_descend)
        assert (!s8_hole || s8_carry0_valid);
      if (s9_descend)
        assert (!s9_hole || s9_carry0_valid);
      if (s10_descend)
        assert (!s10_hole || s10_carry0_valid);
      if (s11_descend)
        assert (!s11_hole || s11_carry0_valid);
    end
  end

endmodule

bind sd_heap m97_heap_check u_m97_check (.*);

// slot counter and start from reset, as the engine drives them, and inputs
// that change only with a rising clock edge
module m97_heap_inputs (
  input logic        clk,
  input logic        rst,
  input logic        test_mode,
  input logic [2:0]  slot,
  input logic        s0_pop,
  input logic        s0_clear,
  input logic        s7_descend,
  input logic [1:0]  s7_count,
  input logic [31:0] s7_x,
  input logic [31:0] s7_y,
  input logic [63:0] l4_rd_data,
  input logic [63:0] l5_rd_data
);

  (* gclk *) logic global_clock;

  logic [2:0]   slot_expected = 3'd0;
  logic [1:0]   edges = 2'd0;
  logic         clk_before = 1'b0;
  logic [200:0] inputs_before;
  logic [200:0] inputs_now;

  assign inputs_now = {rst, test_mode, slot, s0_pop, s0_clear, s7_descend, s7_count, s7_x, s7_y,
                       l4_rd_data, l5_rd_data};

  always_ff @(posedge clk) begin
    slot_expected <= rst ? 3'd0 : slot_expected + 3'd1;
    if (edges != 2'd3)
      edges <= edges + 2'd1;
  end

  always_ff @(posedge global_clock) begin
    clk_before <= clk;
    inputs_before <= inputs_now;
  end

  always_comb begin
    assume (slot == slot_expected);
    if (edges < 2'd2)
      assume (rst);
    if (!(clk && !clk_before))
      assume (inputs_now == inputs_before);
  end

endmodule

bind sd_heap m97_heap_inputs u_m97_inputs (.*);
