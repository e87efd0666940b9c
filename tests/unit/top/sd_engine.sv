// Stand-in engine for the top unit testbench: same ports as the real engine,
// eight contexts on a slot counter, a fixed search time per vector, and a
// decision made from the vector and the bundle rows it found at the start.
module sd_engine #(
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

  import top_bench_pkg::*;

  // broadcast slices and factor store
  logic         slice_valid [BROADCAST_STAGES];
  logic [6:0]   slice_addr [BROADCAST_STAGES];
  logic [127:0] slice_data [BROADCAST_STAGES];
  logic [127:0] store [128];

  always_ff @(posedge clk) begin
    slice_valid[0] <= rst ? 1'b0 : bc_valid;
    slice_addr[0] <= {bc_bundle, bc_row};
    slice_data[0] <= bc_data;
    for (int s = 1; s < BROADCAST_STAGES; s++) begin
      slice_valid[s] <= rst ? 1'b0 : slice_valid[s-1];
      slice_addr[s] <= slice_addr[s-1];
      slice_data[s] <= slice_data[s-1];
    end
    if (slice_valid[BROADCAST_STAGES-1]) begin
      store[slice_addr[BROADCAST_STAGES-1]] <= slice_data[BROADCAST_STAGES-1];
    end
  end

  function automatic logic [63:0] store_sum(input logic [3:0] bundle);
    logic [127:0] rows [8];
    for (int r = 0; r < 8; r++) begin
      rows[r] = store[{bundle, 3'(r)}];
    end
    return bundle_sum(rows);
  endfunction

  // waiting-vector register
  logic [127:0] wait_y;
  logic [7:0]   wait_tag;
  logic [3:0]   wait_bundle;
  logic [4:0]   wait_cap;
  logic [3:0]   wait_scale;

  // contexts
  logic [2:0]   slot;
  logic         busy [8];
  int           left [8];
  logic [127:0] ctx_y [8];
  logic [7:0]   ctx_tag [8];
  logic [3:0]   ctx_bundle [8];
  logic [4:0]   ctx_cap [8];
  logic [3:0]   ctx_scale [8];
  logic [63:0]  ctx_sum [8];

  logic any_busy;
  logic any_free;

  always_comb begin
    any_busy = 1'b0;
    any_free = 1'b0;
    for (int c = 0; c < 8; c++) begin
      any_busy = any_busy | busy[c];
      any_free = any_free | !busy[c];
    end
  end

  assign ctx_free = any_free;
  assign idle = !any_busy && !wv_full && !dr_valid;

  always_ff @(posedge clk) begin
    dr_load <= 1'b0;
    done_valid <= 1'b0;
    drop <= 1'b0;
    if (rst) begin
      slot <= 3'd0;
      wv_full <= 1'b0;
      dr_valid <= 1'b0;
      for (int c = 0; c < 8; c++) begin
        busy[c] <= 1'b0;
      end
    end else begin
      slot <= slot + 3'd1;
      if (dr_take) begin
        assert (dr_valid) else $error("%m: dr_take with an empty decision register");
        dr_valid <= 1'b0;
      end
      if (wv_load) begin
        assert (!wv_full) else $error("%m: wv_load into a full waiting register");
        wv_full <= 1'b1;
        wait_y <= wv_y;
        wait_tag <= wv_tag;
        wait_bundle <= wv_bundle;
        wait_cap <= wv_cap;
        wait_scale <= wv_scale;
      end
      for (int c = 0; c < 8; c++) begin
        if (busy[c]) begin
          left[c] <= left[c] - 1;
        end
      end
      // context at S0 takes the waiting vector
      if (!busy[slot] && wv_full) begin
        busy[slot] <= 1'b1;
        left[slot] <= search_cycles(wait_tag, wait_cap) - 1;
        ctx_y[slot] <= wait_y;
        ctx_tag[slot] <= wait_tag;
        ctx_bundle[slot] <= wait_bundle;
        ctx_cap[slot] <= wait_cap;
        ctx_scale[slot] <= wait_scale;
        ctx_sum[slot] <= store_sum(wait_bundle);
        wv_full <= wv_load;
      end
      // the context at S7 of its last pass hands over its decision
      for (int c = 0; c < 8; c++) begin
        if (busy[c] && left[c] <= 0 && 3'(c + 7) == slot) begin
          if (!dr_valid) begin
            assert (store_sum(ctx_bundle[c]) == ctx_sum[c]) else $error("%m: bundle %0d rewritten during a search", ctx_bundle[c]);
            busy[c] <= 1'b0;
            dr_valid <= 1'b1;
            dr_load <= 1'b1;
            dr_symbols <= decision_symbols(ctx_y[c], ctx_sum[c]);
            dr_metric <= decision_metric(ctx_cap[c], ctx_scale[c], ctx_sum[c]);
            dr_tag <= ctx_tag[c];
            dr_cap <= decision_cap(ctx_y[c], ctx_sum[c]);
            done_valid <= 1'b1;
            done_bundle <= ctx_bundle[c];
            drop <= decision_drop(ctx_tag[c]);
          end
        end
      end
    end
  end

endmodule
