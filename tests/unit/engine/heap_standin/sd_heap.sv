// Behavioural stand-in for the heap: a plain priority queue per context with
// the heap's ports and slot timing, for the engine's unit testbench only
module sd_heap #(
  parameter int SPILL_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic [2:0]  slot,
  output logic        s0_best_valid,
  output logic [31:0] s0_best,
  input  logic        s0_pop,
  input  logic        s0_clear,
  input  logic        s7_descend,
  input  logic [1:0]  s7_count,
  input  logic [31:0] s7_x,
  input  logic [31:0] s7_y,
  output logic        drop
);

  localparam int CAPACITY = 31 + SPILL_DEPTH;

  logic [31:0] entries [8][CAPACITY];
  int          count [8];
  int          best_index;

  function automatic logic [24:0] key(input logic [31:0] entry);
    key = {entry[31:12], entry[8:4]};
  endfunction

  always_comb begin
    best_index = 0;
    for (int index = 1; index < CAPACITY; index++) begin
      if (index < count[slot] && key(entries[slot][index]) < key(entries[slot][best_index])) begin
        best_index = index;
      end
    end
    s0_best_valid = count[slot] != 0;
    s0_best = entries[slot][best_index];
  end

  // new state through nonblocking assignments, so gated-clock flops elsewhere
  // still sample this edge's s0_best
  logic [31:0] next_entries [8][CAPACITY];
  int          next_count [8];

  always @(posedge clk) begin
    int context_s7;
    next_entries = entries;
    next_count = count;
    drop <= 1'b0;
    if (rst) begin
      for (int index = 0; index < 8; index++) begin
        next_count[index] = 0;
      end
    end else begin
      if (s0_clear) begin
        next_count[slot] = 0;
      end else if (s0_pop) begin
        next_entries[slot][best_index] = next_entries[slot][next_count[slot] - 1];
        next_count[slot] = next_count[slot] - 1;
      end
      context_s7 = (int'(slot) + 1) % 8;
      if (s7_descend) begin
        if (next_count[context_s7] >= CAPACITY) begin
          drop <= 1'b1;
        end else begin
          next_entries[context_s7][next_count[context_s7]] = s7_x;
          next_count[context_s7] = next_count[context_s7] + 1;
        end
        if (s7_count == 2'd2) begin
          if (next_count[context_s7] >= CAPACITY) begin
            drop <= 1'b1;
          end else begin
            next_entries[context_s7][next_count[context_s7]] = s7_y;
            next_count[context_s7] = next_count[context_s7] + 1;
          end
        end
      end
    end
    entries <= next_entries;
    count <= next_count;
  end

endmodule
