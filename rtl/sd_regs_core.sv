// Core side of the register block: the core copies of CTRL, CAP and SCALE,
// the counters, and the snapshot that the fabric side reads them through.
module sd_regs_core #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  input  logic                   config_request,
  output logic                   config_ack,
  input  logic [9:0]             config_word,
  output logic                   enable,
  output logic [4:0]             cap,
  output logic [3:0]             scale,

  input  logic                   snapshot_request,
  output logic                   snapshot_ack,
  output logic [176:0]           snapshot,

  input  logic                   vector_accepted,
  input  logic                   decision_sent,
  input  logic                   decision_capped,
  input  logic [NUM_ENGINES-1:0] drop,
  input  logic                   framing_error,
  input  logic                   idle,
  input  logic [15:0]            bundle_valid
);

  // configuration, taken when the request arrives
  logic config_take;

  assign config_take = config_request && !config_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_ack <= 1'b0;
      enable <= 1'b0;
      cap <= 5'd24;
      scale <= 4'd0;
    end else begin
      config_ack <= config_request;
      if (config_take) begin
        enable <= config_word[9];
        cap <= config_word[8:4];
        scale <= config_word[3:0];
      end
    end
  end

  // event pulses
  logic                   vector_seen;
  logic                   decision_seen;
  logic                   capped_seen;
  logic [NUM_ENGINES-1:0] drop_seen;
  logic                   framing_seen;
  logic                   idle_seen;
  logic [2:0]             drop_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      vector_seen <= 1'b0;
      decision_seen <= 1'b0;
      capped_seen <= 1'b0;
      drop_seen <= '0;
      framing_seen <= 1'b0;
      idle_seen <= 1'b0;
    end else begin
      vector_seen <= vector_accepted;
      decision_seen <= decision_sent;
      capped_seen <= decision_capped;
      drop_seen <= drop;
      framing_seen <= framing_error;
      idle_seen <= idle;
    end
  end

  always_comb begin
    drop_total = '0;
    for (int i = 0; i < NUM_ENGINES; i++) begin
      drop_total = drop_total + 3'(drop_seen[i]);
    end
  end

  // counters
  logic [31:0] vectors;
  logic [31:0] decisions;
  logic [31:0] capped;
  logic [31:0] drops;
  logic [31:0] framing;

  always_ff @(posedge clk) begin
    if (rst) begin
      vectors <= '0;
      decisions <= '0;
      capped <= '0;
      drops <= '0;
      framing <= '0;
    end else begin
      vectors <= vectors + 32'(vector_seen);
      decisions <= decisions + 32'(decision_seen);
      capped <= capped + 32'(capped_seen);
      drops <= drops + 32'(drop_total);
      framing <= framing + 32'(framing_seen);
    end
  end

  // snapshot, held from the acknowledge until the request falls
  logic snapshot_take;
  logic snapshot_clk;

  assign snapshot_take = snapshot_request && !snapshot_ack;

  sd_clock_gate u_gate_snapshot (
    .clk      (clk),
    .enable   (snapshot_take || rst),
    .test_mode(test_mode),
    .gclk     (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      snapshot <= '0;
    end else begin
      snapshot <= {idle_seen, bundle_valid, framing, drops, capped, decisions, vectors};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request;
    end
  end

endmodule
