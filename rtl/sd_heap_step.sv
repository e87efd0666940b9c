// One level of the heap descent, with the key compares done by the caller
module sd_heap_step (
  input  logic        hole,
  input  logic [31:0] carry0,
  input  logic        carry0_valid,
  input  logic [31:0] carry1,
  input  logic        carry1_valid,
  input  logic [31:0] node,
  input  logic        node_valid,
  input  logic [31:0] left,
  input  logic        left_valid,
  input  logic [31:0] right,
  input  logic        right_valid,
  input  logic        prefer_right,
  input  logic        carry0_lt_node,
  input  logic        carry1_lt_node,
  input  logic        carry0_lt_left,
  input  logic        carry0_lt_right,
  input  logic        left_lt_right,
  output logic [31:0] node_next,
  output logic        node_next_valid,
  output logic        hole_next,
  output logic [31:0] carry0_next,
  output logic        carry0_next_valid,
  output logic [31:0] carry1_next,
  output logic        carry1_next_valid,
  output logic        go_right
);

  logic left_wins;
  logic right_wins;
  logic fill;
  logic place;
  logic swap;
  logic carry1_first;

  // hole: smallest of carry head and valid children
  assign left_wins = hole & left_valid & (~right_valid | left_lt_right) & (~carry0_valid | ~carry0_lt_left);
  assign right_wins = hole & right_valid & (~left_valid | ~left_lt_right) & (~carry0_valid | ~carry0_lt_right);
  assign fill = hole & carry0_valid & ~left_wins & ~right_wins;

  // no hole: place on a free slot or swap with a larger entry
  assign place = ~hole & carry0_valid & ~node_valid;
  assign swap = ~hole & carry0_valid & node_valid & carry0_lt_node;
  assign carry1_first = carry1_valid & carry1_lt_node;

  always_comb begin
    node_next = node;
    node_next_valid = node_valid & ~hole;
    hole_next = 1'b0;
    carry0_next = carry0;
    carry0_next_valid = carry0_valid;
    carry1_next = carry1;
    carry1_next_valid = carry1_valid;
    go_right = prefer_right;

    if (left_wins) begin
      node_next = left;
      node_next_valid = 1'b1;
      hole_next = 1'b1;
      go_right = 1'b0;
    end

    if (right_wins) begin
      node_next = right;
      node_next_valid = 1'b1;
      hole_next = 1'b1;
      go_right = 1'b1;
    end

    if (fill | place) begin
      node_next = carry0;
      node_next_valid = 1'b1;
      carry0_next = carry1;
      carry0_next_valid = carry1_valid;
      carry1_next_valid = 1'b0;
    end

    // the displaced entry joins the carry list in order
    if (swap) begin
      node_next = carry0;
      node_next_valid = 1'b1;
      carry0_next = carry1_first ? carry1 : node;
      carry0_next_valid = 1'b1;
      carry1_next = carry1_first ? node : carry1;
      carry1_next_valid = carry1_valid;
    end
  end

endmodule
