// Both input streams enter through two-entry buffers whose tready comes from
// a flop. Factor rows are framed into bundles and broadcast from one register
// to every engine's factor store, and a bundle turns valid once its last row
// is in every store. Vectors go to a free waiting-vector register with the
// CAP and SCALE of the cycle in which they are taken, and per-bundle in-use
// counts hold a rewrite back until the searches on the old rows have ended.
module sd_dispatch #(
  parameter int NUM_ENGINES = 4,
  parameter int WRITE_LATENCY = 3
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,
  input  logic                        ports_open,

  input  logic                        enable,
  input  logic [4:0]                  cap,
  input  logic [3:0]                  scale,

  input  logic                        fct_tvalid,
  output logic                        fct_tready,
  input  logic [127:0]                fct_tdata,
  input  logic [3:0]                  fct_tuser,
  input  logic                        fct_tlast,

  input  logic                        vec_tvalid,
  output logic                        vec_tready,
  input  logic [127:0]                vec_tdata,
  input  logic [11:0]                 vec_tuser,

  output logic                        bc_valid,
  output logic [3:0]                  bc_bundle,
  output logic [2:0]                  bc_row,
  output logic [127:0]                bc_data,

  output logic [NUM_ENGINES-1:0]      wv_load,
  output logic [127:0]                wv_y,
  output logic [7:0]                  wv_tag,
  output logic [3:0]                  wv_bundle,
  output logic [4:0]                  wv_cap,
  output logic [3:0]                  wv_scale,
  input  logic [NUM_ENGINES-1:0]      wv_full,
  input  logic [NUM_ENGINES-1:0]      ctx_free,

  input  logic [NUM_ENGINES-1:0]      done_valid,
  input  logic [NUM_ENGINES-1:0][3:0] done_bundle,

  output logic [15:0]                 bundle_valid,
  output logic                        vector_accepted,
  output logic                        framing_error,
  output logic                        holds_vector
);

  // Up to nine vectors an engine (eight contexts and the waiting register)
  // plus the one in the output register, 46 at five engines.
  localparam int COUNT_WIDTH = 6;

  // factor input buffer
  logic         fct_ready;
  logic [1:0]   fct_count;
  logic [127:0] fct_head_data;
  logic [3:0]   fct_head_bundle;
  logic         fct_head_last;
  logic [127:0] fct_tail_data;
  logic [3:0]   fct_tail_bundle;
  logic         fct_tail_last;
  logic         fct_push;
  logic         fct_pop;
  logic         fct_write_head;
  logic         fct_write_tail;
  logic         fct_head_clk;
  logic         fct_tail_clk;
  logic [1:0]   fct_count_next;

  assign fct_tready = fct_ready && ports_open;
  assign fct_push = fct_tvalid && fct_tready;
  assign fct_write_head = (fct_push && (fct_count == 2'd0 || (fct_count == 2'd1 && fct_pop))) || (fct_pop && fct_count == 2'd2);
  assign fct_write_tail = fct_push && fct_count == 2'd1 && !fct_pop;
  assign fct_count_next = fct_count + {1'b0, fct_push} - {1'b0, fct_pop};

  sd_clock_gate u_gate_fct_head (
    .clk      (clk),
    .enable   (fct_write_head || rst),
    .test_mode(test_mode),
    .gclk     (fct_head_clk)
  );

  sd_clock_gate u_gate_fct_tail (
    .clk      (clk),
    .enable   (fct_write_tail || rst),
    .test_mode(test_mode),
    .gclk     (fct_tail_clk)
  );

  always_ff @(posedge fct_head_clk) begin
    if (fct_count == 2'd2) begin
      fct_head_data <= fct_tail_data;
      fct_head_bundle <= fct_tail_bundle;
      fct_head_last <= fct_tail_last;
    end else begin
      fct_head_data <= fct_tdata;
      fct_head_bundle <= fct_tuser;
      fct_head_last <= fct_tlast;
    end
  end

  always_ff @(posedge fct_tail_clk) begin
    fct_tail_data <= fct_tdata;
    fct_tail_bundle <= fct_tuser;
    fct_tail_last <= fct_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fct_count <= 2'd0;
      fct_ready <= 1'b0;
    end else begin
      fct_count <= fct_count_next;
      fct_ready <= enable && fct_count_next != 2'd2;
    end
  end

  // vector input buffer
  logic         vec_ready;
  logic [1:0]   vec_count;
  logic [127:0] vec_head_data;
  logic [11:0]  vec_head_user;
  logic [127:0] vec_tail_data;
  logic [11:0]  vec_tail_user;
  logic         vec_push;
  logic         vec_pop;
  logic         vec_write_head;
  logic         vec_write_tail;
  logic         vec_head_clk;
  logic         vec_tail_clk;
  logic [1:0]   vec_count_next;

  assign vec_tready = vec_ready && ports_open;
  assign vec_push = vec_tvalid && vec_tready;
  assign vec_write_head = (vec_push && (vec_count == 2'd0 || (vec_count == 2'd1 && vec_pop))) || (vec_pop && vec_count == 2'd2);
  assign vec_write_tail = vec_push && vec_count == 2'd1 && !vec_pop;
  assign vec_count_next = vec_count + {1'b0, vec_push} - {1'b0, vec_pop};

  sd_clock_gate u_gate_vec_head (
    .clk      (clk),
    .enable   (vec_write_head || rst),
    .test_mode(test_mode),
    .gclk     (vec_head_clk)
  );

  sd_clock_gate u_gate_vec_tail (
    .clk      (clk),
    .enable   (vec_write_tail || rst),
    .test_mode(test_mode),
    .gclk     (vec_tail_clk)
  );

  always_ff @(posedge vec_head_clk) begin
    if (vec_count == 2'd2) begin
      vec_head_data <= vec_tail_data;
      vec_head_user <= vec_tail_user;
    end else begin
      vec_head_data <= vec_tdata;
      vec_head_user <= vec_tuser;
    end
  end

  always_ff @(posedge vec_tail_clk) begin
    vec_tail_data <= vec_tdata;
    vec_tail_user <= vec_tuser;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vec_count <= 2'd0;
      vec_ready <= 1'b0;
    end else begin
      vec_count <= vec_count_next;
      vec_ready <= enable && vec_count_next != 2'd2;
    end
  end

  assign vector_accepted = vec_push;

  // bundle state
  logic [COUNT_WIDTH-1:0] in_use [16];
  logic [15:0]            busy;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      busy[b] = in_use[b] != '0;
    end
  end

  // framing
  logic [2:0] expected_row;
  logic [3:0] current_bundle;
  logic       fct_head_valid;
  logic       index_change;
  logic       first_row;
  logic       claim;
  logic       row_taken;
  logic       first_row_taken;
  logic       discard;

  assign fct_head_valid = fct_count != 2'd0;
  assign index_change = fct_head_valid && expected_row != 3'd0 && fct_head_bundle != current_bundle;
  assign first_row = fct_head_valid && expected_row == 3'd0;

  // A head beat that will be or is about to be row 0 claims its bundle, so
  // vectors for it wait, also in the cycle that resynchronizes on a new index.
  assign claim = fct_head_valid && !fct_head_last && (expected_row == 3'd0 || fct_head_bundle != current_bundle);

  always_comb begin
    row_taken = 1'b0;
    first_row_taken = 1'b0;
    discard = 1'b0;
    if (first_row) begin
      if (fct_head_last) begin
        discard = 1'b1;
      end else if (!busy[fct_head_bundle]) begin
        row_taken = 1'b1;
        first_row_taken = 1'b1;
      end
    end else if (fct_head_valid && !index_change) begin
      if (fct_head_last != (expected_row == 3'd7)) begin
        discard = 1'b1;
      end else begin
        row_taken = 1'b1;
      end
    end
  end

  assign fct_pop = row_taken || discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      expected_row <= 3'd0;
      current_bundle <= 4'd0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= index_change || discard;
      if (index_change || discard) begin
        expected_row <= 3'd0;
      end else if (row_taken) begin
        expected_row <= expected_row + 3'd1;
      end
      if (first_row_taken) begin
        current_bundle <= fct_head_bundle;
      end
    end
  end

  // broadcast register
  logic bc_clk;

  sd_clock_gate u_gate_broadcast (
    .clk      (clk),
    .enable   (row_taken || rst),
    .test_mode(test_mode),
    .gclk     (bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_bundle <= fct_head_bundle;
    bc_row <= expected_row;
    bc_data <= fct_head_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= row_taken;
    end
  end

  // Bundle valid after the last write. The broadcast register is the first
  // of WRITE_LATENCY stages. A first row for the same bundle cancels a
  // completion still on its way (and wins over one in its last stage), so a
  // rewrite close behind is never marked valid by the bundle before it.
  localparam int SETTLE = WRITE_LATENCY - 1;

  logic [SETTLE-1:0] settle_valid;
  logic [3:0]        settle_bundle [SETTLE];
  logic              complete_valid;
  logic [3:0]        complete_bundle;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_valid <= '0;
    end else begin
      settle_valid[0] <= bc_valid && bc_row == 3'd7 && !(first_row_taken && fct_head_bundle == bc_bundle);
      for (int s = 1; s < SETTLE; s++) begin
        settle_valid[s] <= settle_valid[s-1] && !(first_row_taken && fct_head_bundle == settle_bundle[s-1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    settle_bundle[0] <= bc_bundle;
    for (int s = 1; s < SETTLE; s++) begin
      settle_bundle[s] <= settle_bundle[s-1];
    end
  end

  assign complete_bundle = settle_bundle[SETTLE-1];
  assign complete_valid = settle_valid[SETTLE-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      bundle_valid <= 16'd0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        if (first_row_taken && fct_head_bundle == 4'(b)) begin
          bundle_valid[b] <= 1'b0;
        end else if (complete_valid && complete_bundle == 4'(b)) begin
          bundle_valid[b] <= 1'b1;
        end
      end
    end
  end

  // vector head
  logic                   vec_head_valid;
  logic [3:0]             vec_head_bundle;
  logic                   vec_bundle_ready;
  logic [NUM_ENGINES-1:0] engine_open;
  logic [NUM_ENGINES-1:0] engine_choice;
  logic                   engine_found;

  assign vec_head_valid = vec_count != 2'd0;
  assign vec_head_bundle = vec_head_user[11:8];
  assign vec_bundle_ready = bundle_valid[vec_head_bundle] && !(claim && fct_head_bundle == vec_head_bundle);
  assign engine_open = ~wv_full & ~wv_load;

  // Prefer an engine with a free context, then any open waiting register.
  always_comb begin
    engine_choice = '0;
    engine_found = 1'b0;
    for (int i = 0; i < NUM_ENGINES; i++) begin
      if (!engine_found && engine_open[i] && ctx_free[i]) begin
        engine_choice[i] = 1'b1;
        engine_found = 1'b1;
      end
    end
    for (int i = 0; i < NUM_ENGINES; i++) begin
      if (!engine_found && engine_open[i]) begin
        engine_choice[i] = 1'b1;
        engine_found = 1'b1;
      end
    end
  end

  assign vec_pop = vec_head_valid && vec_bundle_ready && engine_found;

  // waiting-vector output register
  logic wv_clk;

  sd_clock_gate u_gate_waiting (
    .clk      (clk),
    .enable   (vec_pop || rst),
    .test_mode(test_mode),
    .gclk     (wv_clk)
  );

  always_ff @(posedge wv_clk) begin
    wv_y <= vec_head_data;
    wv_tag <= vec_head_user[7:0];
    wv_bundle <= vec_head_bundle;
    wv_cap <= cap;
    wv_scale <= scale;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wv_load <= '0;
    end else if (vec_pop) begin
      wv_load <= engine_choice;
    end else begin
      wv_load <= '0;
    end
  end

  assign holds_vector = vec_head_valid || wv_load != '0;

  // in-use counts
  logic [NUM_ENGINES-1:0]      done_seen;
  logic [NUM_ENGINES-1:0][3:0] done_seen_bundle;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_seen <= '0;
      done_seen_bundle <= '0;
    end else begin
      done_seen <= done_valid;
      done_seen_bundle <= done_bundle;
    end
  end

  logic [COUNT_WIDTH-1:0] in_use_next [16];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      in_use_next[b] = in_use[b];
      if (vec_pop && vec_head_bundle == 4'(b)) begin
        in_use_next[b] = in_use_next[b] + 1'b1;
      end
      for (int i = 0; i < NUM_ENGINES; i++) begin
        if (done_seen[i] && done_seen_bundle[i] == 4'(b)) begin
          in_use_next[b] = in_use_next[b] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (rst) begin
        in_use[b] <= '0;
      end else begin
        in_use[b] <= in_use_next[b];
      end
    end
  end

endmodule
