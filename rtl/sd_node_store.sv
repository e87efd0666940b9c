// Node records, two per word, in the path and residual memories
module sd_node_store (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [2:0]  rd_context,
  input  logic [4:0]  rd_record,
  output logic [31:0] rd_path,
  output logic [31:0] rd_resid,
  input  logic        wr_en,
  input  logic [2:0]  wr_context,
  input  logic [4:0]  wr_record,
  input  logic [31:0] wr_path,
  input  logic [31:0] wr_resid
);

  logic        rd_half;
  logic [63:0] path_word;
  logic [63:0] resid_word;
  logic [63:0] wr_mask;

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_half <= rd_record[0];
    end
  end

  assign wr_mask = wr_record[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  sd_sram_128x64 u_sram_path (
    .clk(clk),
    .rd_en(rd_en),
    .rd_addr({rd_context, rd_record[4:1]}),
    .rd_data(path_word),
    .wr_en(wr_en),
    .wr_addr({wr_context, wr_record[4:1]}),
    .wr_data({wr_path, wr_path}),
    .wr_mask(wr_mask)
  );

  sd_sram_128x64 u_sram_resid (
    .clk(clk),
    .rd_en(rd_en),
    .rd_addr({rd_context, rd_record[4:1]}),
    .rd_data(resid_word),
    .wr_en(wr_en),
    .wr_addr({wr_context, wr_record[4:1]}),
    .wr_data({wr_resid, wr_resid}),
    .wr_mask(wr_mask)
  );

  assign rd_path = rd_half ? path_word[63:32] : path_word[31:0];
  assign rd_resid = rd_half ? resid_word[63:32] : resid_word[31:0];

endmodule
