// Simulation model of the fakeregfile_64x64 macro
module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Descent check. The heap writes a pair word only as the end of a
  // read-modify-write, two or three cycles after it read the same word.
  // The check starts after 16 edges without a read, which every core reset
  // gives, so that nothing is judged from the state before reset. From then
  // on every write is judged, also those within a later reset. It runs only
  // in the testbench's runs, which name a +test: the scan shift simulation
  // fills the engines with shifted patterns, under which no port rule holds.
  reg [5:0] read_addr_1;
  reg [5:0] read_addr_2;
  reg [5:0] read_addr_3;
  reg       read_1;
  reg       read_2;
  reg       read_3;
  reg [4:0] quiet_edges;
  reg       armed;

  reg       judged;

  initial begin
    quiet_edges = 5'd0;
    armed = 1'b0;
    judged = $test$plusargs("test=");
  end

  always @(posedge rclk) begin
    read_1 <= ren_in;
    read_2 <= read_1;
    read_3 <= read_2;
    read_addr_1 <= raddr_in;
    read_addr_2 <= read_addr_1;
    read_addr_3 <= read_addr_2;
  end

  always @(posedge wclk) begin
    if (ren_in)
      quiet_edges <= 5'd0;
    else if (quiet_edges != 5'd16)
      quiet_edges <= quiet_edges + 5'd1;
    if (quiet_edges == 5'd16)
      armed <= 1'b1;
    if (judged && armed === 1'b1 && wen_in === 1'b1
        && !(read_2 === 1'b1 && read_addr_2 === waddr_in)
        && !(read_3 === 1'b1 && read_addr_3 === waddr_in))
      $error("fakeregfile_64x64: write of word %0d without its read two or three cycles before", waddr_in);
  end

endmodule
