// Logic of the 1.2 drop count fix for one heap, as built from spare cells.
// The ports are the 1.1 register outputs that it reads, which are the
// flops' inverted outputs, and the nets that it drives. It holds the same
// expressions as the 1.2 RTL patch of sd_heap, and the equivalence proof of
// the ECO's netlist against a synthesis of that RTL checks that they agree.
module sd_drops_fix (
  input  logic [2:0] owed_n,
  input  logic [1:0] last_n,
  input  logic       drop_n,
  input  logic       rst_n,
  input  logic [5:0] fours_n,
  output logic       low2_n,
  output logic       drop_event,
  output logic [5:0] fours_next
);

  logic [2:0] owed;
  logic [1:0] last;
  logic [5:0] fours;
  logic       fours_held;
  logic       four_up;
  logic       four_down;

  assign owed = ~owed_n;
  assign last = ~last_n;
  assign fours = ~fours_n;

  // count of fours and the low count that the adder reads
  assign fours_held = fours != 6'd0;
  assign four_up = owed[2] & (owed[1] | owed[0]);
  assign four_down = (owed == 3'd0) & fours_held;
  assign low2_n = ~(~owed[1] & ~owed[0] & (owed[2] | fours_held));
  assign fours_next = rst_n ? fours + 6'(four_up) - 6'(four_down) : 6'd0;

  // drop event, from the low two bits modulo 4
  assign drop_event = ~drop_n & (last != owed[1:0] + 2'd1);

endmodule
