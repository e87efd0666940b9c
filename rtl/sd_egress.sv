// Egress for the decision stream.
// An order queue records which engine loaded its decision register, in
// completion order and, within a cycle, in engine order. The head engine's
// decision moves into a two-entry output buffer whose first entry drives
// dec_*, so the take never waits on the same cycle's dec_tready.
module sd_egress #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_mode,
  input  logic                         ports_open,

  input  logic [NUM_ENGINES-1:0]       dr_valid,
  input  logic [NUM_ENGINES-1:0][31:0] dr_symbols,
  input  logic [NUM_ENGINES-1:0][19:0] dr_metric,
  input  logic [NUM_ENGINES-1:0][7:0]  dr_tag,
  input  logic [NUM_ENGINES-1:0]       dr_cap,
  input  logic [NUM_ENGINES-1:0]       dr_load,
  output logic [NUM_ENGINES-1:0]       dr_take,

  output logic                         dec_tvalid,
  input  logic                         dec_tready,
  output logic [31:0]                  dec_tdata,
  output logic [28:0]                  dec_tuser,

  output logic                         decision_sent,
  output logic                         decision_capped,
  output logic                         holds_decision
);

  localparam int INDEX_WIDTH = 3;
  localparam int COUNT_WIDTH = 3;
  localparam int BEAT_WIDTH = 61;

  // order queue, head in entry 0
  logic [INDEX_WIDTH-1:0] queue [NUM_ENGINES];
  logic [COUNT_WIDTH-1:0] queue_count;
  logic [INDEX_WIDTH-1:0] queue_next [NUM_ENGINES];
  logic [COUNT_WIDTH-1:0] queue_count_next;
  logic [INDEX_WIDTH-1:0] head;
  logic                   take;

  // output buffer
  logic [1:0]            out_valid;
  logic [BEAT_WIDTH-1:0] out_first;
  logic [BEAT_WIDTH-1:0] out_second;
  logic [BEAT_WIDTH-1:0] head_beat;
  logic                  pop;

  logic                  head_valid;

  assign head = queue[0];

  always_comb begin
    head_valid = 1'b0;
    head_beat = '0;
    for (int i = 0; i < NUM_ENGINES; i++) begin
      if (head == INDEX_WIDTH'(i)) begin
        head_valid = dr_valid[i];
        head_beat = {dr_cap[i], dr_metric[i], dr_tag[i], dr_symbols[i]};
      end
    end
  end

  assign take = queue_count != '0 && head_valid && !out_valid[1];

  always_comb begin
    for (int i = 0; i < NUM_ENGINES; i++) begin
      dr_take[i] = take && head == INDEX_WIDTH'(i);
    end
  end

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      queue_next[e] = queue[e];
    end
    queue_count_next = queue_count;
    if (take) begin
      for (int e = 0; e < NUM_ENGINES - 1; e++) begin
        queue_next[e] = queue[e+1];
      end
      queue_count_next = queue_count - 1'b1;
    end
    for (int i = 0; i < NUM_ENGINES; i++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (dr_load[i] && queue_count_next == COUNT_WIDTH'(e)) begin
          queue_next[e] = INDEX_WIDTH'(i);
        end
      end
      if (dr_load[i]) begin
        queue_count_next = queue_count_next + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        queue[e] <= '0;
      end
    end else begin
      queue_count <= queue_count_next;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        queue[e] <= queue_next[e];
      end
    end
  end

  assign dec_tvalid = out_valid[0] && ports_open;
  assign pop = dec_tvalid && dec_tready;
  assign dec_tdata = out_first[31:0];
  assign dec_tuser = out_first[60:32];

  logic write_first;
  logic write_second;
  logic first_clk;
  logic second_clk;

  assign write_first = (take && (!out_valid[0] || pop)) || (pop && out_valid[1]);
  assign write_second = take && out_valid[0] && !pop;

  sd_clock_gate u_gate_first (
    .clk      (clk),
    .enable   (write_first || rst),
    .test_mode(test_mode),
    .gclk     (first_clk)
  );

  sd_clock_gate u_gate_second (
    .clk      (clk),
    .enable   (write_second || rst),
    .test_mode(test_mode),
    .gclk     (second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (rst) begin
      out_first <= '0;
    end else if (out_valid[1]) begin
      out_first <= out_second;
    end else begin
      out_first <= head_beat;
    end
  end

  always_ff @(posedge second_clk) begin
    out_second <= head_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 2'b00;
    end else begin
      out_valid[0] <= (out_valid[0] && !pop) || out_valid[1] || take;
      out_valid[1] <= (out_valid[1] && !pop) || (take && out_valid[0] && !pop);
    end
  end

  assign decision_sent = pop;
  assign decision_capped = pop && out_first[60];
  assign holds_decision = queue_count != '0 || out_valid != 2'b00;

endmodule
