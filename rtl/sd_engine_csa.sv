// Levels of 3:2 carry-save compression over a set of rows
module sd_engine_csa
  import sd_pkg::*;
#(
  parameter int ROWS = 3,
  parameter int LEVELS = 1,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] rows_in [ROWS],
  output logic [WIDTH-1:0] rows_out [csa_rows(ROWS, LEVELS)]
);

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = csa_rows(ROWS, level);
    logic [WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : g_first
      assign rows = rows_in;
    end else begin : g_compress
      localparam int PREVIOUS = csa_rows(ROWS, level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = g_level[level-1].rows[3*group];
        assign b = g_level[level-1].rows[3*group+1];
        assign c = g_level[level-1].rows[3*group+2];
        assign rows[2*group] = a ^ b ^ c;
        assign rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : g_pass
        assign rows[2*GROUPS+row-3*GROUPS] = g_level[level-1].rows[row];
      end
    end
  end

  assign rows_out = g_level[LEVELS].rows;

endmodule
