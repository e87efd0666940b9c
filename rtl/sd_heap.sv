// Bounded min-heap and spill store for the eight contexts of one engine.
// A pass rebuilds one context's heap along a single path from the root: level 1
// at S7, level 2 at S8, level 3 at S9 against the level-4 pair word, level 4 at
// S10 against the level-5 pair word, and level 5 at S11, which writes both pair
// words back and merges what is left into the spill store. We keep the smallest
// open entry of every context in a best register written at S7, so S0 only
// selects by context.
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

  import sd_pkg::entry_less;

  localparam int CONTEXTS = 8;
  localparam logic [63:0] LOW_HALF = {32'h0, 32'hffffffff};
  localparam logic [63:0] HIGH_HALF = {32'hffffffff, 32'h0};

  // slots below a given slot, itself included
  function automatic logic [31:1] subtree(input int top);
    subtree = '0;
    for (int index = 1; index <= 31; index++) begin
      for (int shift = 0; shift < 5; shift++) begin
        if ((index >> shift) == top) begin
          subtree[index] = 1'b1;
        end
      end
    end
  endfunction

  function automatic logic [4:0] count_ones(input logic [31:1] bits);
    count_ones = '0;
    for (int index = 1; index <= 31; index++) begin
      count_ones = count_ones + 5'(bits[index]);
    end
  endfunction

  // the right subtree has more free slots than the left one
  function automatic logic right_emptier(input logic [31:1] valid, input int left_top);
    right_emptier = count_ones(valid & subtree(left_top)) > count_ones(valid & subtree(left_top + 1));
  endfunction

  // context state, gathered from the per-context registers below
  logic [31:0] context_node [CONTEXTS][1:7];
  logic [31:1] context_valid [CONTEXTS];
  logic [31:0] context_spill [CONTEXTS][SPILL_DEPTH];
  logic [SPILL_DEPTH-1:0] context_spill_valid [CONTEXTS];
  logic [1:0]  context_spill_pops [CONTEXTS];
  logic [31:0] context_best [CONTEXTS];
  logic        context_best_valid [CONTEXTS];
  logic        context_best_spill [CONTEXTS];

  // stage contexts
  logic [2:0] s7_context;
  logic [2:0] s9_context;
  logic [2:0] s10_context;
  logic [2:0] s11_context;

  assign s7_context = slot + 3'd1;
  assign s9_context = slot - 3'd1;
  assign s10_context = slot - 3'd2;
  assign s11_context = slot - 3'd3;

  // S0: best entry out, pop and clear
  logic pop_root;
  logic pop_spill;

  assign s0_best = context_best[slot];
  assign s0_best_valid = context_best_valid[slot];
  assign pop_root = s0_pop & context_best_valid[slot] & ~context_best_spill[slot];
  assign pop_spill = s0_pop & context_best_valid[slot] & context_best_spill[slot];

  // S7 inputs
  logic [31:0] root;
  logic        root_valid;
  logic [31:0] child2;
  logic        child2_valid;
  logic [31:0] child3;
  logic        child3_valid;
  logic [31:0] head;
  logic        head_valid;
  logic        two;

  assign root = context_node[s7_context][1];
  assign child2 = context_node[s7_context][2];
  assign child3 = context_node[s7_context][3];
  assign root_valid = context_valid[s7_context][1];
  assign child2_valid = context_valid[s7_context][2];
  assign child3_valid = context_valid[s7_context][3];
  assign two = s7_count == 2'd2;

  // Pops of the spill head are only counted until the next merge, so the
  // head is the first entry that has not been popped.
  always_comb begin
    head = context_spill[s7_context][0];
    head_valid = 1'b0;
    for (int index = 0; index < SPILL_DEPTH && index < 4; index++) begin
      if (context_spill_pops[s7_context] == 2'(index)) begin
        head = context_spill[s7_context][index];
        head_valid = context_spill_valid[s7_context][index];
      end
    end
  end

  // S7 compares, all side by side
  logic x_lt_y;
  logic x_lt_head;
  logic y_lt_head;
  logic x_lt_root;
  logic y_lt_root;
  logic head_lt_root;
  logic x_lt_child2;
  logic x_lt_child3;
  logic y_lt_child2;
  logic y_lt_child3;
  logic head_lt_child2;
  logic head_lt_child3;
  logic child2_lt_child3;

  assign x_lt_y = entry_less(s7_x, s7_y);
  assign x_lt_head = entry_less(s7_x, head);
  assign y_lt_head = entry_less(s7_y, head);
  assign x_lt_root = entry_less(s7_x, root);
  assign y_lt_root = entry_less(s7_y, root);
  assign head_lt_root = entry_less(head, root);
  assign x_lt_child2 = entry_less(s7_x, child2);
  assign x_lt_child3 = entry_less(s7_x, child3);
  assign y_lt_child2 = entry_less(s7_y, child2);
  assign y_lt_child3 = entry_less(s7_y, child3);
  assign head_lt_child2 = entry_less(head, child2);
  assign head_lt_child3 = entry_less(head, child3);
  assign child2_lt_child3 = entry_less(child2, child3);

  // S7 carry list: the new entries, topped up from the spill head
  logic [31:0] other;
  logic        other_valid;
  logic        x_lt_other;
  logic        other_lt_root;
  logic        other_lt_child2;
  logic        other_lt_child3;
  logic        x_first;
  logic [31:0] s7_carry0;
  logic [31:0] s7_carry1;
  logic        topup;

  assign other = two ? s7_y : head;
  assign other_valid = two | head_valid;
  assign x_lt_other = two ? x_lt_y : x_lt_head;
  assign other_lt_root = two ? y_lt_root : head_lt_root;
  assign other_lt_child2 = two ? y_lt_child2 : head_lt_child2;
  assign other_lt_child3 = two ? y_lt_child3 : head_lt_child3;
  assign x_first = ~other_valid | x_lt_other;
  assign s7_carry0 = x_first ? s7_x : other;
  assign s7_carry1 = x_first ? other : s7_x;
  assign topup = s7_descend & ~two & head_valid;

  // S7 level 1; a root that is not valid is the hole left by the pop
  logic [31:0] root_next;
  logic        root_next_valid;
  logic        level1_hole;
  logic [31:0] level1_carry0;
  logic        level1_carry0_valid;
  logic [31:0] level1_carry1;
  logic        level1_carry1_valid;
  logic        level1_right;

  sd_heap_step u_level1 (
    .hole(~root_valid),
    .carry0(s7_carry0),
    .carry0_valid(1'b1),
    .carry1(s7_carry1),
    .carry1_valid(other_valid),
    .node(root),
    .node_valid(root_valid),
    .left(child2),
    .left_valid(child2_valid),
    .right(child3),
    .right_valid(child3_valid),
    .prefer_right(right_emptier(context_valid[s7_context], 2)),
    .carry0_lt_node(x_first ? x_lt_root : other_lt_root),
    .carry1_lt_node(x_first ? other_lt_root : x_lt_root),
    .carry0_lt_left(x_first ? x_lt_child2 : other_lt_child2),
    .carry0_lt_right(x_first ? x_lt_child3 : other_lt_child3),
    .left_lt_right(child2_lt_child3),
    .node_next(root_next),
    .node_next_valid(root_next_valid),
    .hole_next(level1_hole),
    .carry0_next(level1_carry0),
    .carry0_next_valid(level1_carry0_valid),
    .carry1_next(level1_carry1),
    .carry1_next_valid(level1_carry1_valid),
    .go_right(level1_right)
  );

  // S7 best entry for the context's next S0. It is the smallest of the new
  // entries, the spill head and either the root or, with a hole, its children,
  // because entries still carried below the root are all larger than it.
  logic use_x;
  logic use_y;
  logic use_head;
  logic use_child2;
  logic use_child3;
  logic use_root;
  logic win_x;
  logic win_y;
  logic win_head;
  logic win_child2;
  logic win_child3;
  logic win_root;
  logic [31:0] best_next;
  logic        best_next_valid;
  logic        best_next_spill;

  assign use_x = s7_descend;
  assign use_y = s7_descend & two;
  assign use_head = head_valid;
  assign use_child2 = s7_descend & ~root_valid & child2_valid;
  assign use_child3 = s7_descend & ~root_valid & child3_valid;
  assign use_root = root_valid;

  assign win_x = use_x & (~use_y | x_lt_y) & (~use_head | x_lt_head) & (~use_child2 | x_lt_child2) & (~use_child3 | x_lt_child3) & (~use_root | x_lt_root);
  assign win_y = use_y & ~x_lt_y & (~use_head | y_lt_head) & (~use_child2 | y_lt_child2) & (~use_child3 | y_lt_child3) & (~use_root | y_lt_root);
  assign win_head = use_head & (~use_x | ~x_lt_head) & (~use_y | ~y_lt_head) & (~use_child2 | head_lt_child2) & (~use_child3 | head_lt_child3) & (~use_root | head_lt_root);
  assign win_child2 = use_child2 & ~x_lt_child2 & (~use_y | ~y_lt_child2) & (~use_head | ~head_lt_child2) & (~use_child3 | child2_lt_child3);
  assign win_child3 = use_child3 & ~x_lt_child3 & (~use_y | ~y_lt_child3) & (~use_head | ~head_lt_child3) & (~use_child2 | ~child2_lt_child3);
  assign win_root = use_root & (~use_x | ~x_lt_root) & (~use_y | ~y_lt_root) & (~use_head | ~head_lt_root);

  assign best_next = ({32{win_x}} & s7_x) | ({32{win_y}} & s7_y) | ({32{win_head}} & head) | ({32{win_child2}} & child2) | ({32{win_child3}} & child3) | ({32{win_root}} & root);
  assign best_next_valid = use_x | use_head | use_root;
  assign best_next_spill = win_head & ~topup;

  // S8 pipeline
  logic        s8_descend;
  logic        s8_hole;
  logic [31:0] s8_carry0;
  logic        s8_carry0_valid;
  logic [31:0] s8_carry1;
  logic        s8_carry1_valid;
  logic        s8_index;
  logic [31:0] s8_node;
  logic        s8_node_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_descend <= 1'b0;
    end else begin
      s8_descend <= s7_descend;
    end
  end

  always_ff @(posedge clk) begin
    s8_hole <= level1_hole;
    s8_carry0 <= level1_carry0;
    s8_carry0_valid <= level1_carry0_valid;
    s8_carry1 <= level1_carry1;
    s8_carry1_valid <= level1_carry1_valid;
    s8_index <= level1_right;
    s8_node <= level1_right ? child3 : child2;
    s8_node_valid <= level1_right ? child3_valid : child2_valid;
  end

  // S8 level 2, slot 2 + s8_index, children in slots 4 to 7
  logic [2:0]  s8_context;
  logic [31:1] s8_valid;
  logic [31:0] level2_left;
  logic [31:0] level2_right;
  logic        level2_left_valid;
  logic        level2_right_valid;
  logic [3:0]  level3_prefer;
  logic [31:0] level2_next;
  logic        level2_next_valid;
  logic        level2_hole;
  logic [31:0] level2_carry0;
  logic        level2_carry0_valid;
  logic [31:0] level2_carry1;
  logic        level2_carry1_valid;
  logic        level2_right_path;
  logic [1:0]  level3_index;

  assign s8_context = slot;
  assign s8_valid = context_valid[s8_context];
  assign level2_left = s8_index ? context_node[s8_context][6] : context_node[s8_context][4];
  assign level2_right = s8_index ? context_node[s8_context][7] : context_node[s8_context][5];
  assign level2_left_valid = s8_index ? s8_valid[6] : s8_valid[4];
  assign level2_right_valid = s8_index ? s8_valid[7] : s8_valid[5];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      level3_prefer[index] = right_emptier(s8_valid, 8 + 2 * index);
    end
  end

  sd_heap_step u_level2 (
    .hole(s8_hole),
    .carry0(s8_carry0),
    .carry0_valid(s8_carry0_valid),
    .carry1(s8_carry1),
    .carry1_valid(s8_carry1_valid),
    .node(s8_node),
    .node_valid(s8_node_valid),
    .left(level2_left),
    .left_valid(level2_left_valid),
    .right(level2_right),
    .right_valid(level2_right_valid),
    .prefer_right(s8_index ? right_emptier(s8_valid, 6) : right_emptier(s8_valid, 4)),
    .carry0_lt_node(entry_less(s8_carry0, s8_node)),
    .carry1_lt_node(entry_less(s8_carry1, s8_node)),
    .carry0_lt_left(entry_less(s8_carry0, level2_left)),
    .carry0_lt_right(entry_less(s8_carry0, level2_right)),
    .left_lt_right(entry_less(level2_left, level2_right)),
    .node_next(level2_next),
    .node_next_valid(level2_next_valid),
    .hole_next(level2_hole),
    .carry0_next(level2_carry0),
    .carry0_next_valid(level2_carry0_valid),
    .carry1_next(level2_carry1),
    .carry1_next_valid(level2_carry1_valid),
    .go_right(level2_right_path)
  );

  assign level3_index = {s8_index, level2_right_path};

  // S8 level-4 read: the children of the level-3 slot on the path
  logic        l4_rd_en;
  logic [5:0]  l4_rd_addr;
  logic [63:0] l4_rd_data;
  logic        l4_wr_en;
  logic [5:0]  l4_wr_addr;
  logic [63:0] l4_wr_data;
  logic [63:0] l4_wr_mask;

  assign l4_rd_en = s8_descend;
  assign l4_rd_addr = {1'b0, s8_context, level3_index};

  // S9 pipeline
  logic        s9_descend;
  logic        s9_popped;
  logic        s9_hole;
  logic [31:0] s9_carry0;
  logic        s9_carry0_valid;
  logic [31:0] s9_carry1;
  logic        s9_carry1_valid;
  logic [1:0]  s9_index;
  logic [31:0] s9_node;
  logic        s9_node_valid;
  logic        s9_left_valid;
  logic        s9_right_valid;
  logic        s9_prefer;

  always_ff @(posedge clk) begin
    if (rst) begin
      s9_descend <= 1'b0;
    end else begin
      s9_descend <= s8_descend;
    end
  end

  // The S0 pop of this context's next pass lands before this pass merges
  // into the spill store, so we note it here and shorten the store at S11.
  always_ff @(posedge clk) begin
    s9_popped <= pop_spill;
    s9_hole <= level2_hole;
    s9_carry0 <= level2_carry0;
    s9_carry0_valid <= level2_carry0_valid;
    s9_carry1 <= level2_carry1;
    s9_carry1_valid <= level2_carry1_valid;
    s9_index <= level3_index;
    s9_node <= level2_right_path ? level2_right : level2_left;
    s9_node_valid <= level2_right_path ? level2_right_valid : level2_left_valid;
    s9_left_valid <= s8_valid[8 + 2 * level3_index];
    s9_right_valid <= s8_valid[9 + 2 * level3_index];
    s9_prefer <= level3_prefer[level3_index];
  end

  // S9 level 3 against the level-4 pair word
  logic [31:1] s9_valid;
  logic [31:0] level3_left;
  logic [31:0] level3_right;
  logic [31:0] level3_next;
  logic        level3_next_valid;
  logic        level3_hole;
  logic [31:0] level3_carry0;
  logic        level3_carry0_valid;
  logic [31:0] level3_carry1;
  logic        level3_carry1_valid;
  logic        level3_right_path;
  logic [2:0]  level4_index;

  assign s9_valid = context_valid[s9_context];
  assign level3_left = l4_rd_data[31:0];
  assign level3_right = l4_rd_data[63:32];

  sd_heap_step u_level3 (
    .hole(s9_hole),
    .carry0(s9_carry0),
    .carry0_valid(s9_carry0_valid),
    .carry1(s9_carry1),
    .carry1_valid(s9_carry1_valid),
    .node(s9_node),
    .node_valid(s9_node_valid),
    .left(level3_left),
    .left_valid(s9_left_valid),
    .right(level3_right),
    .right_valid(s9_right_valid),
    .prefer_right(s9_prefer),
    .carry0_lt_node(entry_less(s9_carry0, s9_node)),
    .carry1_lt_node(entry_less(s9_carry1, s9_node)),
    .carry0_lt_left(entry_less(s9_carry0, level3_left)),
    .carry0_lt_right(entry_less(s9_carry0, level3_right)),
    .left_lt_right(entry_less(level3_left, level3_right)),
    .node_next(level3_next),
    .node_next_valid(level3_next_valid),
    .hole_next(level3_hole),
    .carry0_next(level3_carry0),
    .carry0_next_valid(level3_carry0_valid),
    .carry1_next(level3_carry1),
    .carry1_next_valid(level3_carry1_valid),
    .go_right(level3_right_path)
  );

  assign level4_index = {s9_index, level3_right_path};

  // S9 level-5 read: the children of the level-4 slot on the path
  logic        l5_rd_en;
  logic [5:0]  l5_rd_addr;
  logic [63:0] l5_rd_data;
  logic        l5_wr_en;
  logic [5:0]  l5_wr_addr;
  logic [63:0] l5_wr_data;
  logic [63:0] l5_wr_mask;

  assign l5_rd_en = s9_descend;
  assign l5_rd_addr = {s9_context, level4_index};

  // S10 pipeline
  logic        s10_descend;
  logic        s10_popped;
  logic        s10_hole;
  logic [31:0] s10_carry0;
  logic        s10_carry0_valid;
  logic [31:0] s10_carry1;
  logic        s10_carry1_valid;
  logic [2:0]  s10_index;
  logic [31:0] s10_node;
  logic        s10_node_valid;
  logic        s10_left_valid;
  logic        s10_right_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s10_descend <= 1'b0;
    end else begin
      s10_descend <= s9_descend;
    end
  end

  always_ff @(posedge clk) begin
    s10_popped <= s9_popped;
    s10_hole <= level3_hole;
    s10_carry0 <= level3_carry0;
    s10_carry0_valid <= level3_carry0_valid;
    s10_carry1 <= level3_carry1;
    s10_carry1_valid <= level3_carry1_valid;
    s10_index <= level4_index;
    s10_node <= level3_right_path ? level3_right : level3_left;
    s10_node_valid <= level3_right_path ? s9_right_valid : s9_left_valid;
    s10_left_valid <= s9_valid[16 + 2 * level4_index];
    s10_right_valid <= s9_valid[17 + 2 * level4_index];
  end

  // S10 level 4 against the level-5 pair word
  logic [31:0] level4_left;
  logic [31:0] level4_right;
  logic [31:0] level4_next;
  logic        level4_next_valid;
  logic        level4_hole;
  logic [31:0] level4_carry0;
  logic        level4_carry0_valid;
  logic [31:0] level4_carry1;
  logic        level4_carry1_valid;
  logic        level4_right_path;

  assign level4_left = l5_rd_data[31:0];
  assign level4_right = l5_rd_data[63:32];

  sd_heap_step u_level4 (
    .hole(s10_hole),
    .carry0(s10_carry0),
    .carry0_valid(s10_carry0_valid),
    .carry1(s10_carry1),
    .carry1_valid(s10_carry1_valid),
    .node(s10_node),
    .node_valid(s10_node_valid),
    .left(level4_left),
    .left_valid(s10_left_valid),
    .right(level4_right),
    .right_valid(s10_right_valid),
    .prefer_right(s10_left_valid & ~s10_right_valid),
    .carry0_lt_node(entry_less(s10_carry0, s10_node)),
    .carry1_lt_node(entry_less(s10_carry1, s10_node)),
    .carry0_lt_left(entry_less(s10_carry0, level4_left)),
    .carry0_lt_right(entry_less(s10_carry0, level4_right)),
    .left_lt_right(entry_less(level4_left, level4_right)),
    .node_next(level4_next),
    .node_next_valid(level4_next_valid),
    .hole_next(level4_hole),
    .carry0_next(level4_carry0),
    .carry0_next_valid(level4_carry0_valid),
    .carry1_next(level4_carry1),
    .carry1_next_valid(level4_carry1_valid),
    .go_right(level4_right_path)
  );

  // S11 pipeline
  logic        s11_descend;
  logic        s11_popped;
  logic        s11_hole;
  logic [31:0] s11_carry0;
  logic        s11_carry0_valid;
  logic [31:0] s11_carry1;
  logic        s11_carry1_valid;
  logic [3:0]  s11_index;
  logic [31:0] s11_node;
  logic        s11_node_valid;
  logic [31:0] s11_level4;

  always_ff @(posedge clk) begin
    if (rst) begin
      s11_descend <= 1'b0;
    end else begin
      s11_descend <= s10_descend;
    end
  end

  always_ff @(posedge clk) begin
    s11_popped <= s10_popped;
    s11_hole <= level4_hole;
    s11_carry0 <= level4_carry0;
    s11_carry0_valid <= level4_carry0_valid;
    s11_carry1 <= level4_carry1;
    s11_carry1_valid <= level4_carry1_valid;
    s11_index <= {s10_index, level4_right_path};
    s11_node <= level4_right_path ? level4_right : level4_left;
    s11_node_valid <= level4_right_path ? s10_right_valid : s10_left_valid;
    s11_level4 <= level4_next;
  end

  // S11 level 5, a leaf slot
  logic        carry0_lt_leaf;
  logic        carry1_lt_leaf;
  logic        leaf_place;
  logic        leaf_swap;
  logic        leaf_keep;
  logic        carry1_first;
  logic [31:0] level5_next;
  logic        level5_next_valid;

  assign carry0_lt_leaf = entry_less(s11_carry0, s11_node);
  assign carry1_lt_leaf = entry_less(s11_carry1, s11_node);
  assign leaf_place = s11_carry0_valid & (s11_hole | ~s11_node_valid | carry0_lt_leaf);
  assign leaf_swap = s11_carry0_valid & ~s11_hole & s11_node_valid & carry0_lt_leaf;
  assign leaf_keep = s11_carry0_valid & ~s11_hole & s11_node_valid & ~carry0_lt_leaf;
  assign carry1_first = s11_carry1_valid & carry1_lt_leaf;
  assign level5_next = leaf_place ? s11_carry0 : s11_node;
  assign level5_next_valid = leaf_place | (~s11_hole & s11_node_valid);

  // S11 leftovers, each taken from one of three sources
  logic        rest0_carry0;
  logic        rest0_carry1;
  logic        rest0_leaf;
  logic        rest1_carry1;
  logic        rest1_leaf;
  logic [31:0] rest0;
  logic [31:0] rest1;
  logic        rest0_valid;
  logic        rest1_valid;

  assign rest0_carry0 = leaf_keep;
  assign rest0_carry1 = (leaf_place & ~leaf_swap) | (leaf_swap & carry1_first);
  assign rest0_leaf = leaf_swap & ~carry1_first;
  assign rest1_carry1 = leaf_keep | (leaf_swap & ~carry1_first);
  assign rest1_leaf = leaf_swap & carry1_first;
  assign rest0 = ({32{rest0_carry0}} & s11_carry0) | ({32{rest0_carry1}} & s11_carry1) | ({32{rest0_leaf}} & s11_node);
  assign rest1 = ({32{rest1_carry1}} & s11_carry1) | ({32{rest1_leaf}} & s11_node);
  assign rest0_valid = leaf_swap | leaf_keep | (leaf_place & s11_carry1_valid);
  assign rest1_valid = (leaf_swap | leaf_keep) & s11_carry1_valid;

  // S11 spill merge: every leftover source against every stored entry
  logic [31:0] stored [SPILL_DEPTH];
  logic [SPILL_DEPTH-1:0] stored_valid;
  logic [1:0]  stored_pops;
  logic [SPILL_DEPTH-1:0] rest0_below;
  logic [SPILL_DEPTH-1:0] rest1_below;
  logic [31:0] merged [SPILL_DEPTH];
  logic [SPILL_DEPTH-1:0] merged_valid;
  logic [2:0]  rest_count;
  logic [$clog2(SPILL_DEPTH + 3)-1:0] total;
  logic [$clog2(SPILL_DEPTH + 3)-1:0] room;
  logic [$clog2(SPILL_DEPTH + 3)-1:0] kept;
  logic [$clog2(SPILL_DEPTH + 3)-1:0] dropped;
  logic        merge;

  // the pops counted since the last merge leave first
  assign stored_pops = context_spill_pops[s11_context];
  assign stored_valid = context_spill_valid[s11_context] >> stored_pops;

  always_comb begin
    for (int index = 0; index < SPILL_DEPTH; index++) begin
      stored[index] = context_spill[s11_context][index];
      for (int shift = 1; shift < 4 && index + shift < SPILL_DEPTH; shift++) begin
        if (stored_pops == 2'(shift)) begin
          stored[index] = context_spill[s11_context][index + shift];
        end
      end
    end
  end

  // a stored entry lies below the leftover
  always_comb begin
    for (int index = 0; index < SPILL_DEPTH; index++) begin
      rest0_below[index] = stored_valid[index] & ~((rest0_carry0 & entry_less(s11_carry0, stored[index])) | (rest0_carry1 & entry_less(s11_carry1, stored[index])) | (rest0_leaf & entry_less(s11_node, stored[index])));
      rest1_below[index] = stored_valid[index] & ~((rest1_carry1 & entry_less(s11_carry1, stored[index])) | (rest1_leaf & entry_less(s11_node, stored[index])));
    end
  end

  // position i takes the entry of rank i
  always_comb begin
    for (int index = 0; index < SPILL_DEPTH; index++) begin
      logic take_same;
      logic take_one;
      logic take_two;
      logic take_rest0;
      logic take_rest1;
      take_same = stored_valid[index] & (~rest0_valid | rest0_below[index]);
      take_one = 1'b0;
      take_two = 1'b0;
      take_rest0 = rest0_valid & ~rest0_below[index];
      take_rest1 = 1'b0;
      if (index >= 1) begin
        take_one = stored_valid[index - 1] & rest0_valid & ~rest0_below[index - 1] & (~rest1_valid | rest1_below[index - 1]);
        take_rest0 = take_rest0 & rest0_below[index - 1];
        take_rest1 = rest1_valid & ~rest1_below[index - 1];
      end
      if (index >= 2) begin
        take_two = stored_valid[index - 2] & rest1_valid & ~rest1_below[index - 2];
        take_rest1 = take_rest1 & rest1_below[index - 2];
      end
      merged[index] = ({32{take_same}} & stored[index]) | ({32{take_rest0}} & rest0) | ({32{take_rest1}} & rest1);
      if (index >= 1) begin
        merged[index] = merged[index] | ({32{take_one}} & stored[index - 1]);
      end
      if (index >= 2) begin
        merged[index] = merged[index] | ({32{take_two}} & stored[index - 2]);
      end
    end
  end

  // keep at most SPILL_DEPTH entries, one fewer if the next pass has popped the store
  assign rest_count = 3'(rest0_valid) + 3'(rest1_valid);
  assign total = $bits(total)'(count_ones(31'(stored_valid))) + $bits(total)'(rest_count);
  assign room = $bits(room)'(SPILL_DEPTH) - $bits(room)'(s11_popped);
  assign kept = total < room ? total : room;
  assign dropped = total - kept;
  assign merge = s11_descend & (rest0_valid | (stored_pops != 2'd0));

  always_comb begin
    for (int index = 0; index < SPILL_DEPTH; index++) begin
      merged_valid[index] = $bits(kept)'(index) < kept;
    end
  end

  // The drop port carries one entry a cycle, so a second drop of the same
  // pass is owed and sent in a later cycle.
  logic [2:0] drops_owed_q;
  logic [3:0] drops_due;
  logic [3:0] drops_left;

  assign drops_due = 4'(drops_owed_q) + (merge ? 4'(dropped) : 4'd0);
  assign drops_left = drops_due - 4'(drops_due != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      drop <= 1'b0;
      drops_owed_q <= '0;
    end else begin
      drop <= drops_due != 4'd0;
      drops_owed_q <= drops_left > 4'd7 ? 3'd7 : drops_left[2:0];
    end
  end

  // S11 pair word writes, one half each
  assign l4_wr_en = s11_descend;
  assign l4_wr_addr = {1'b0, s11_context, s11_index[3:2]};
  assign l4_wr_data = {s11_level4, s11_level4};
  assign l4_wr_mask = s11_index[1] ? HIGH_HALF : LOW_HALF;
  assign l5_wr_en = s11_descend;
  assign l5_wr_addr = {s11_context, s11_index[3:1]};
  assign l5_wr_data = {level5_next, level5_next};
  assign l5_wr_mask = s11_index[0] ? HIGH_HALF : LOW_HALF;

  sd_sram_64x64 u_sram_l4 (
    .clk(clk),
    .rd_en(l4_rd_en),
    .rd_addr(l4_rd_addr),
    .rd_data(l4_rd_data),
    .wr_en(l4_wr_en),
    .wr_addr(l4_wr_addr),
    .wr_data(l4_wr_data),
    .wr_mask(l4_wr_mask)
  );

  sd_sram_64x64 u_sram_l5 (
    .clk(clk),
    .rd_en(l5_rd_en),
    .rd_addr(l5_rd_addr),
    .rd_data(l5_rd_data),
    .wr_en(l5_wr_en),
    .wr_addr(l5_wr_addr),
    .wr_data(l5_wr_data),
    .wr_mask(l5_wr_mask)
  );

  // port rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!s7_descend || s7_count == 2'd1 || s7_count == 2'd2);
      assert (!s0_pop || s0_best_valid);
      assert (!(s0_clear && s8_descend));
    end
  end

  // per-context registers, each group on its own clock gate
  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context
    localparam logic [2:0] CONTEXT = 3'(context_index);

    logic at_s0;
    logic at_s7;
    logic at_s8;
    logic at_s9;
    logic at_s10;
    logic at_s11;

    assign at_s0 = slot == CONTEXT;
    assign at_s7 = s7_context == CONTEXT;
    assign at_s8 = s8_context == CONTEXT;
    assign at_s9 = s9_context == CONTEXT;
    assign at_s10 = s10_context == CONTEXT;
    assign at_s11 = s11_context == CONTEXT;

    // slots 1 to 7
    for (genvar slot_index = 1; slot_index <= 7; slot_index++) begin : g_node
      logic        write;
      logic        node_clock;
      logic [31:0] node_d;
      logic [31:0] node_q;

      if (slot_index == 1) begin : g_level1
        assign write = at_s7 & s7_descend;
        assign node_d = root_next;
      end else if (slot_index <= 3) begin : g_level2
        assign write = at_s8 & s8_descend & (s8_index == 1'(slot_index - 2));
        assign node_d = level2_next;
      end else begin : g_level3
        assign write = at_s9 & s9_descend & (s9_index == 2'(slot_index - 4));
        assign node_d = level3_next;
      end

      sd_clock_gate u_gate (
        .clk(clk),
        .enable(write | rst),
        .test_mode(test_mode),
        .gclk(node_clock)
      );

      always_ff @(posedge node_clock) begin
        node_q <= node_d;
      end

      assign context_node[context_index][slot_index] = node_q;
    end

    // valid bits
    logic        valid_write;
    logic        valid_clock;
    logic [31:1] valid_d;
    logic [31:1] valid_q;

    assign valid_write = (at_s0 & (s0_clear | s0_pop)) | (at_s7 & s7_descend) | (at_s8 & s8_descend) | (at_s9 & s9_descend) | (at_s10 & s10_descend) | (at_s11 & s11_descend);

    always_comb begin
      valid_d = valid_q;
      if (at_s0 & pop_root) begin
        valid_d[1] = 1'b0;
      end
      if (at_s7 & s7_descend) begin
        valid_d[1] = root_next_valid;
      end
      if (at_s8 & s8_descend) begin
        valid_d[2 + s8_index] = level2_next_valid;
      end
      if (at_s9 & s9_descend) begin
        valid_d[4 + s9_index] = level3_next_valid;
      end
      if (at_s10 & s10_descend) begin
        valid_d[8 + s10_index] = level4_next_valid;
      end
      if (at_s11 & s11_descend) begin
        valid_d[16 + s11_index] = level5_next_valid;
      end
      if (at_s0 & s0_clear) begin
        valid_d = '0;
      end
    end

    sd_clock_gate u_gate_valid (
      .clk(clk),
      .enable(valid_write | rst),
      .test_mode(test_mode),
      .gclk(valid_clock)
    );

    always_ff @(posedge valid_clock) begin
      if (rst) begin
        valid_q <= '0;
      end else begin
        valid_q <= valid_d;
      end
    end

    assign context_valid[context_index] = valid_q;

    // spill valid bits and the pops not yet merged, on the same gate
    logic [SPILL_DEPTH-1:0] spill_valid_q;
    logic [1:0]             spill_pops_q;
    logic                   spill_popped;

    assign spill_popped = (at_s0 & pop_spill) | (at_s7 & topup);

    always_ff @(posedge valid_clock) begin
      if (rst | (at_s0 & s0_clear)) begin
        spill_valid_q <= '0;
        spill_pops_q <= '0;
      end else if (at_s11 & merge) begin
        spill_valid_q <= merged_valid;
        spill_pops_q <= '0;
      end else if (spill_popped & (spill_pops_q != 2'd3)) begin
        spill_pops_q <= spill_pops_q + 2'd1;
      end
    end

    assign context_spill_valid[context_index] = spill_valid_q;
    assign context_spill_pops[context_index] = spill_pops_q;

    // spill store, written only by the S11 merge
    logic        spill_clock;
    logic [31:0] spill_q [SPILL_DEPTH];

    sd_clock_gate u_gate_spill (
      .clk(clk),
      .enable((at_s11 & merge) | rst),
      .test_mode(test_mode),
      .gclk(spill_clock)
    );

    always_ff @(posedge spill_clock) begin
      spill_q <= merged;
    end

    assign context_spill[context_index] = spill_q;

    // best entry, refreshed at every S7
    logic        best_clock;
    logic [31:0] best_q;
    logic        best_valid_q;
    logic        best_spill_q;

    sd_clock_gate u_gate_best (
      .clk(clk),
      .enable(at_s7 | rst),
      .test_mode(test_mode),
      .gclk(best_clock)
    );

    always_ff @(posedge best_clock) begin
      if (rst) begin
        best_valid_q <= 1'b0;
      end else begin
        best_valid_q <= best_next_valid;
      end
    end

    always_ff @(posedge best_clock) begin
      best_q <= best_next;
      best_spill_q <= best_next_spill;
    end

    assign context_best[context_index] = best_q;
    assign context_best_valid[context_index] = best_valid_q;
    assign context_best_spill[context_index] = best_spill_q;
  end

endmodule
