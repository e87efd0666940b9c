// Search engine: eight contexts interleaved on one eight-stage expansion loop.
// Context c owns the cycles where the free-running slot counter equals c. At S0
// it takes the smallest open node (or its slicing node, deepest node or the
// tree root), applies the cap rules and reads the node's record. S1 to S6
// cancel, slice and score the best child and the next sibling, and S7 passes
// the new entries to the heap or, on a final pass, the decision to the
// decision register.
module sd_engine
  import sd_pkg::*;
#(
  parameter int SPILL_DEPTH = 4,
  parameter int BROADCAST_STAGES = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         bc_valid,
  input  logic [3:0]   bc_bundle,
  input  logic [2:0]   bc_row,
  input  logic [127:0] bc_data,
  input  logic         wv_load,
  input  logic [127:0] wv_y,
  input  logic [7:0]   wv_tag,
  input  logic [3:0]   wv_bundle,
  input  logic [4:0]   wv_cap,
  input  logic [3:0]   wv_scale,
  output logic         wv_full,
  output logic         ctx_free,
  output logic         dr_valid,
  output logic [31:0]  dr_symbols,
  output logic [19:0]  dr_metric,
  output logic [7:0]   dr_tag,
  output logic         dr_cap,
  output logic         dr_load,
  input  logic         dr_take,
  output logic         done_valid,
  output logic [3:0]   done_bundle,
  output logic         drop,
  output logic         idle
);

  localparam logic [1:0] KIND_ORDINARY = 2'd0;
  localparam logic [1:0] KIND_ROOT = 2'd1;
  localparam logic [1:0] KIND_SLICE = 2'd2;
  localparam logic [1:0] KIND_HANDOUT = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic        cap_flag;
    logic [19:0] metric;
    logic [3:0]  level;
    logic [4:0]  record;
    logic [4:0]  child_record;
    logic [3:0]  symbol;
    logic [3:0]  sibling;
    logic        has_sibling;
    logic [3:0]  child_symbol;
    logic [3:0]  scale;
    logic [31:0] path;
  } pass_t;

  // slot counter and stage contexts
  logic [2:0] slot;
  logic [2:0] stage_context [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  for (genvar stage = 0; stage < 8; stage++) begin : g_stage_context
    assign stage_context[stage] = slot - 3'(stage);
  end

  // context state
  logic         busy [8];
  logic         slicing [8];
  logic [4:0]   left [8];
  logic [4:0]   next_record [8];
  logic         deep_valid [8];
  logic [31:0]  deep_entry [8];
  logic [31:0]  slice_entry [8];
  logic [15:0]  context_y [8][8];
  logic [7:0]   context_tag [8];
  logic [3:0]   context_bundle [8];
  logic [3:0]   context_scale [8];
  logic [14:0]  diagonal [8][8];

  // waiting-vector register
  logic [127:0] wait_y;
  logic [7:0]   wait_tag;
  logic [3:0]   wait_bundle;
  logic [4:0]   wait_cap;
  logic [3:0]   wait_scale;

  // pipeline
  logic  stage_valid [8];
  pass_t pass [8];
  pass_t pass_out [8];
  logic  [19:0] child_metric_s7;
  logic  [19:0] sibling_metric_s7;
  logic  [22:0] b_own_s2;
  logic  [14:0] diagonal_child_s3;

  // heap
  logic        s0_best_valid;
  logic [31:0] s0_best;
  logic        s0_pop;
  logic        s0_clear;
  logic        s7_descend;
  logic [1:0]  s7_count;
  logic [31:0] s7_x;
  logic [31:0] s7_y;

  // decision hand-over at S7
  logic s7_final;
  logic s7_hand;

  // S0: choose the entry and apply the cap rules
  logic [2:0]  context_s0;
  logic        s0_load;
  logic        s0_active;
  logic [3:0]  deep_level;
  logic [3:0]  deep_floor;
  logic [2:0]  best_level;
  pass_t       s0_pass;
  logic        s0_counted;

  assign context_s0 = stage_context[0];
  assign s0_load = !busy[context_s0] && wv_full;
  assign s0_active = busy[context_s0] || s0_load;
  assign deep_level = deep_valid[context_s0] ? {1'b0, entry_level(deep_entry[context_s0])} : 4'd8;
  assign deep_floor = (deep_level == 4'd0) ? 4'd1 : deep_level;
  assign best_level = entry_level(s0_best);

  always_comb begin
    logic [31:0] entry;
    s0_pass = '0;
    entry = s0_best;
    s0_pass.kind = KIND_ORDINARY;
    s0_pass.cap_flag = 1'b0;

    if (s0_load) begin
      entry = '0;
      s0_pass.kind = (wait_cap == 5'(CAP_MIN)) ? KIND_SLICE : KIND_ROOT;
      s0_pass.cap_flag = (wait_cap == 5'(CAP_MIN));
    end else if (slicing[context_s0]) begin
      entry = slice_entry[context_s0];
      s0_pass.kind = (entry_level(entry) == 3'd0) ? KIND_HANDOUT : KIND_SLICE;
      s0_pass.cap_flag = 1'b1;
    end else if (best_level == 3'd0) begin
      s0_pass.kind = KIND_HANDOUT;
    end else if (left[context_s0] == 5'(best_level)) begin
      s0_pass.kind = KIND_SLICE;
      s0_pass.cap_flag = 1'b1;
    end else if (left[context_s0] == 5'(deep_floor)) begin
      entry = deep_entry[context_s0];
      s0_pass.kind = (deep_level == 4'd0) ? KIND_HANDOUT : KIND_SLICE;
      s0_pass.cap_flag = 1'b1;
    end

    s0_pass.metric = entry_metric(entry);
    s0_pass.level = s0_load ? 4'(ROOT_LEVEL) : {1'b0, entry_level(entry)};
    s0_pass.record = entry_record(entry);
    s0_pass.symbol = entry_symbol(entry);
    s0_pass.child_record = s0_load ? 5'd0 : next_record[context_s0];
    s0_pass.scale = s0_load ? wait_scale : context_scale[context_s0];
  end

  assign s0_counted = s0_active && (s0_pass.kind != KIND_HANDOUT);
  assign s0_pop = s0_active && !s0_load && (s0_pass.kind == KIND_ORDINARY);
  assign s0_clear = s0_load;

  // clock gates for the loop stages
  logic stage_clock [8];

  assign stage_valid[0] = s0_active;
  assign pass[0] = s0_pass;
  assign stage_clock[0] = clk;

  for (genvar stage = 1; stage < 8; stage++) begin : g_stage
    sd_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage-1] | rst),
      .test_mode(test_mode),
      .gclk(stage_clock[stage])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[stage] <= 1'b0;
      end else begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end

    pass_t pass_q;

    always_ff @(posedge stage_clock[stage]) begin
      pass_q <= pass_out[stage-1];
    end

    assign pass[stage] = pass_q;
  end

  // S1: record out, factor read for the child level
  logic [31:0] record_path;
  logic [31:0] record_resid;
  logic [31:0] s1_path;
  logic [3:0]  s1_sibling;
  logic        s1_has_sibling;
  logic [2:0]  s1_child_row;

  // The node's own symbol goes into its level's field. Written as a select
  // for each level, because a part-select write at a variable offset was
  // read as no write at all by the Yosys front end that sign-off uses.
  for (genvar level = 0; level < 8; level++) begin : g_s1_path
    always_comb begin
      if (pass[1].level == 4'(ROOT_LEVEL)) begin
        s1_path[4*level +: 4] = 4'd0;
      end else if (pass[1].level[2:0] == 3'(level)) begin
        s1_path[4*level +: 4] = pass[1].symbol;
      end else begin
        s1_path[4*level +: 4] = record_path[4*level +: 4];
      end
    end
  end

  assign s1_child_row = 3'(pass[1].level - 4'd1);

  assign pass_out[0] = pass[0];

  always_comb begin
    pass_out[1] = pass[1];
    pass_out[1].path = s1_path;
    pass_out[1].sibling = s1_sibling;
    pass_out[1].has_sibling = s1_has_sibling;
  end

  always_ff @(posedge stage_clock[2]) begin
    b_own_s2 <= record_resid[RESID_B_MSB:0];
    diagonal_own_s2 <= diagonal[stage_context[1]][pass[1].level[2:0]];
  end

  // S2: factor row out, diagonal cache write, cancellation starts
  logic [127:0] factor_row;
  logic [2:0]   child_level_s2;
  logic [14:0]  diagonal_child_s2;
  logic [15:0]  y_child_s2;
  logic [14:0]  diagonal_own_s2;

  assign child_level_s2 = 3'(pass[2].level - 4'd1);
  assign diagonal_child_s2 = factor_row[16*child_level_s2 +: 15];
  assign y_child_s2 = context_y[stage_context[2]][child_level_s2];

  assign pass_out[2] = pass[2];

  always_ff @(posedge stage_clock[3]) begin
    diagonal_child_s3 <= diagonal_child_s2;
  end

  // S3: end of the cancellation tree
  logic [22:0] b_child_s3;

  assign pass_out[3] = pass[3];

  // S4: slice the child, write its record
  logic [22:0] b_child_s4;
  logic [3:0]  k0_child_s4;
  logic        up_child_s4;
  logic        record_write;

  assign record_write = stage_valid[4] && (pass[4].kind != KIND_HANDOUT);

  always_comb begin
    pass_out[4] = pass[4];
    pass_out[4].child_symbol = k0_child_s4;
    if (pass[4].level == 4'd1) begin
      pass_out[4].path[3:0] = k0_child_s4;
    end
  end

  // S5: child square
  assign pass_out[5] = pass[5];

  // S6: metrics, deepest and slicing nodes
  logic [19:0] child_metric_s6;
  logic [19:0] sibling_metric_s6;
  logic [2:0]  child_level_s6;
  logic [31:0] child_entry_s6;
  logic        deep_update;
  logic        slice_update;

  assign child_level_s6 = 3'(pass[6].level - 4'd1);
  assign child_entry_s6 = make_entry(child_metric_s6, child_level_s6, pass[6].child_record, pass[6].child_symbol);
  assign deep_update = stage_valid[6]
      && (pass[6].kind == KIND_ORDINARY || pass[6].kind == KIND_ROOT)
      && (!deep_valid[stage_context[6]] || child_level_s6 < entry_level(deep_entry[stage_context[6]]));
  assign slice_update = stage_valid[6] && (pass[6].kind == KIND_SLICE);

  assign pass_out[6] = pass[6];
  assign pass_out[7] = pass[7];

  always_ff @(posedge stage_clock[7]) begin
    child_metric_s7 <= (pass[6].kind == KIND_HANDOUT) ? pass[6].metric : child_metric_s6;
    sibling_metric_s7 <= sibling_metric_s6;
  end

  // S7: new entries to the heap, decision to the decision register
  assign s7_final = stage_valid[7] && (pass[7].kind == KIND_HANDOUT || (pass[7].kind == KIND_SLICE && pass[7].level == 4'd1));
  assign s7_hand = s7_final && !dr_valid;
  assign s7_descend = stage_valid[7] && (pass[7].kind == KIND_ORDINARY || pass[7].kind == KIND_ROOT);
  assign s7_count = (pass[7].kind == KIND_ORDINARY && pass[7].has_sibling) ? 2'd2 : 2'd1;
  assign s7_x = make_entry(child_metric_s7, 3'(pass[7].level - 4'd1), pass[7].child_record, pass[7].child_symbol);
  assign s7_y = make_entry(sibling_metric_s7, pass[7].level[2:0], pass[7].record, pass[7].sibling);

  // context control
  logic control_clock;

  sd_clock_gate u_control_gate (
    .clk(clk),
    .enable(s0_active | stage_valid[6] | stage_valid[7] | rst),
    .test_mode(test_mode),
    .gclk(control_clock)
  );

  for (genvar index = 0; index < 8; index++) begin : g_context
    logic s0_here;
    logic s6_here;
    logic s7_here;

    assign s0_here = s0_active && (context_s0 == 3'(index));
    assign s6_here = stage_context[6] == 3'(index);
    assign s7_here = s7_hand && (stage_context[7] == 3'(index));

    always_ff @(posedge control_clock) begin
      if (rst) begin
        busy[index] <= 1'b0;
        slicing[index] <= 1'b0;
        left[index] <= '0;
        next_record[index] <= '0;
        deep_valid[index] <= 1'b0;
      end else begin
        if (s0_here) begin
          if (s0_load) begin
            busy[index] <= 1'b1;
            slicing[index] <= s0_pass.kind == KIND_SLICE;
            left[index] <= wait_cap - 5'd1;
            next_record[index] <= 5'd1;
            deep_valid[index] <= 1'b0;
          end else if (s0_pass.kind != KIND_HANDOUT) begin
            slicing[index] <= slicing[index] || (s0_pass.kind == KIND_SLICE);
            left[index] <= left[index] - 5'd1;
            next_record[index] <= next_record[index] + 5'd1;
          end
        end
        if (s6_here && deep_update) begin
          deep_valid[index] <= 1'b1;
        end
        if (s7_here) begin
          busy[index] <= 1'b0;
          slicing[index] <= 1'b0;
        end
      end
    end

    // vector loaded at S0 of pass 1
    logic vector_clock;

    sd_clock_gate u_vector_gate (
      .clk(clk),
      .enable((s0_load && context_s0 == 3'(index)) | rst),
      .test_mode(test_mode),
      .gclk(vector_clock)
    );

    logic [127:0] y_q;
    logic [7:0]   tag_q;
    logic [3:0]   bundle_q;
    logic [3:0]   scale_q;

    always_ff @(posedge vector_clock) begin
      y_q <= wait_y;
      tag_q <= wait_tag;
      bundle_q <= wait_bundle;
      scale_q <= wait_scale;
    end

    for (genvar level = 0; level < 8; level++) begin : g_y
      assign context_y[index][level] = y_q[16*level +: 16];
    end

    assign context_tag[index] = tag_q;
    assign context_bundle[index] = bundle_q;
    assign context_scale[index] = scale_q;

    // deepest and slicing nodes written at S6
    logic deep_clock;
    logic slice_clock;

    sd_clock_gate u_deep_gate (
      .clk(clk),
      .enable((deep_update && s6_here) | rst),
      .test_mode(test_mode),
      .gclk(deep_clock)
    );

    sd_clock_gate u_slice_gate (
      .clk(clk),
      .enable((slice_update && s6_here) | rst),
      .test_mode(test_mode),
      .gclk(slice_clock)
    );

    logic [31:0] deep_q;
    logic [31:0] slice_q;

    always_ff @(posedge deep_clock) begin
      deep_q <= child_entry_s6;
    end

    always_ff @(posedge slice_clock) begin
      slice_q <= child_entry_s6;
    end

    assign deep_entry[index] = deep_q;
    assign slice_entry[index] = slice_q;

    // diagonal cache, one gate a level, written at S2
    assign diagonal[index][0] = '0;

    for (genvar level = 1; level < 8; level++) begin : g_diagonal
      logic diagonal_clock;

      sd_clock_gate u_diagonal_gate (
        .clk(clk),
        .enable((stage_valid[2] && pass[2].kind != KIND_HANDOUT && stage_context[2] == 3'(index) && child_level_s2 == 3'(level)) | rst),
        .test_mode(test_mode),
        .gclk(diagonal_clock)
      );

      logic [14:0] diagonal_q;

      always_ff @(posedge diagonal_clock) begin
        diagonal_q <= diagonal_child_s2;
      end

      assign diagonal[index][level] = diagonal_q;
    end
  end

  // waiting-vector register
  logic wait_clock;
  logic wait_write;

  assign wait_write = wv_load && !wv_full;

  sd_clock_gate u_wait_gate (
    .clk(clk),
    .enable(wait_write | rst),
    .test_mode(test_mode),
    .gclk(wait_clock)
  );

  always_ff @(posedge wait_clock) begin
    wait_y <= wv_y;
    wait_tag <= wv_tag;
    wait_bundle <= wv_bundle;
    wait_cap <= wv_cap;
    wait_scale <= wv_scale;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wv_full <= 1'b0;
    end else if (wait_write) begin
      wv_full <= 1'b1;
    end else if (s0_load) begin
      wv_full <= 1'b0;
    end
  end

  // Decision register. dr_load and done_valid are high in the first cycle
  // that dr_valid shows the new decision, and a final pass loads it only
  // while dr_valid is low, so a take and a load never share a cycle.
  logic decision_clock;

  sd_clock_gate u_decision_gate (
    .clk(clk),
    .enable(s7_hand | rst),
    .test_mode(test_mode),
    .gclk(decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    dr_symbols <= pack_symbols(pass[7].path);
    dr_metric <= child_metric_s7;
    dr_tag <= context_tag[stage_context[7]];
    dr_cap <= pass[7].cap_flag;
    done_bundle <= context_bundle[stage_context[7]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dr_valid <= 1'b0;
      dr_load <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      dr_load <= s7_hand;
      done_valid <= s7_hand;
      if (s7_hand) begin
        dr_valid <= 1'b1;
      end else if (dr_take) begin
        dr_valid <= 1'b0;
      end
    end
  end

  // status
  logic any_busy;

  always_comb begin
    any_busy = 1'b0;
    ctx_free = 1'b0;
    for (int index = 0; index < 8; index++) begin
      any_busy = any_busy | busy[index];
      ctx_free = ctx_free | !busy[index];
    end
  end

  assign idle = !any_busy && !wv_full && !dr_valid;

  // memories and datapath
  sd_factor_store #(
    .BROADCAST_STAGES(BROADCAST_STAGES)
  ) u_factor_store (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .bc_valid(bc_valid),
    .bc_bundle(bc_bundle),
    .bc_row(bc_row),
    .bc_data(bc_data),
    .rd_en(stage_valid[1] && pass[1].kind != KIND_HANDOUT),
    .rd_addr({context_bundle[stage_context[1]], s1_child_row}),
    .rd_data(factor_row)
  );

  sd_node_store u_node_store (
    .clk(clk),
    .rd_en(s0_active && !s0_load),
    .rd_context(context_s0),
    .rd_record(s0_pass.record),
    .rd_path(record_path),
    .rd_resid(record_resid),
    .wr_en(record_write),
    .wr_context(stage_context[4]),
    .wr_record(pass[4].child_record),
    .wr_path(pass[4].path),
    .wr_resid({4'd0, up_child_s4, k0_child_s4, b_child_s4})
  );

  sd_heap #(
    .SPILL_DEPTH(SPILL_DEPTH)
  ) u_heap (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .slot(slot),
    .s0_best_valid(s0_best_valid),
    .s0_best(s0_best),
    .s0_pop(s0_pop),
    .s0_clear(s0_clear),
    .s7_descend(s7_descend),
    .s7_count(s7_count),
    .s7_x(s7_x),
    .s7_y(s7_y),
    .drop(drop)
  );

  sd_cancel u_cancel (
    .clk_s3(stage_clock[3]),
    .s2_row(factor_row),
    .s2_y(signed'(y_child_s2)),
    .s2_path(pass[2].path),
    .s2_level(pass[2].level),
    .s3_b(b_child_s3)
  );

  sd_enumerate u_enumerate (
    .clk_s3(stage_clock[3]),
    .clk_s4(stage_clock[4]),
    .clk_s5(stage_clock[5]),
    .clk_s6(stage_clock[6]),
    .s1_symbol(pass[1].symbol),
    .s1_k0(record_resid[RESID_K0_MSB:RESID_K0_LSB]),
    .s1_up(record_resid[RESID_DIR_BIT]),
    .s1_sibling(s1_sibling),
    .s1_has_sibling(s1_has_sibling),
    .s2_b(signed'(b_own_s2)),
    .s2_diagonal(diagonal_own_s2),
    .s2_symbol(pass[2].symbol),
    .s2_sibling(pass[2].sibling),
    .s3_b_child(signed'(b_child_s3)),
    .s3_diagonal_child(diagonal_child_s3),
    .s4_scale(pass[4].scale),
    .s4_b_child(b_child_s4),
    .s4_k0(k0_child_s4),
    .s4_up(up_child_s4),
    .s6_scale(pass[6].scale),
    .s6_metric(pass[6].metric),
    .s6_child_metric(child_metric_s6),
    .s6_sibling_metric(sibling_metric_s6)
  );

  // search bounds
  assert property (@(posedge clk) disable iff (rst) s0_counted |-> (s0_load || left[context_s0] != 5'd0));
  assert property (@(posedge clk) disable iff (rst) (wv_full && !busy[context_s0]) |-> s0_load);
  assert property (@(posedge clk) disable iff (rst) (s0_active && !s0_load && !slicing[context_s0]) |-> s0_best_valid);

endmodule
