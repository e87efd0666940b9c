// Reset synchronizer and port gating for one clock domain.
// The assertion of rst_n is caught at once by an asynchronously cleared
// synchronizer and then passes two more flops into the domain. The ports close
// on the next edge, and the synchronous reset rst follows one edge later and is
// held until a counter has seen the domain released for 16 cycles.
module sd_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic ports_open
);

  logic       caught_n;
  logic       settle;
  logic       released;
  logic [3:0] hold_count;

  // catch the assertion
  sd_sync #(
    .WIDTH(1)
  ) u_catch (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (caught_n)
  );

  always_ff @(posedge clk) begin
    settle <= caught_n;
    released <= settle;
  end

  // hold after release
  always_ff @(posedge clk) begin
    if (!released) begin
      hold_count <= '0;
    end else if (hold_count != 4'hf) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  // The ports close on the same edge that clears the counter, and rst
  // follows the counter one edge later, so no port is open while the logic
  // behind it is in reset.
  always_ff @(posedge clk) begin
    ports_open <= released && hold_count == 4'hf;
    rst <= hold_count != 4'hf;
  end

endmodule
