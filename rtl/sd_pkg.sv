// Shared parameters, heap entry fields and small helpers
package sd_pkg;

  // search sizes
  localparam int NUM_CONTEXTS = 8;
  localparam int NUM_LEVELS = 8;
  localparam int NUM_RECORDS = 32;
  localparam int ROOT_LEVEL = 8;

  // register limits
  localparam int CAP_MIN = 8;
  localparam int CAP_MAX = 24;
  localparam int CAP_RESET = 24;

  // metrics
  localparam int METRIC_BITS = 20;
  localparam logic [19:0] METRIC_MAX = 20'hfffff;
  localparam int SQUARE_BITS = 30;
  localparam int B_BITS = 23;
  localparam int E_BITS = 24;
  localparam logic [14:0] ABS_CLAMP = 15'd32767;

  // heap entry fields
  localparam int ENTRY_BITS = 32;
  localparam int ENTRY_METRIC_MSB = 31;
  localparam int ENTRY_METRIC_LSB = 12;
  localparam int ENTRY_LEVEL_MSB = 11;
  localparam int ENTRY_LEVEL_LSB = 9;
  localparam int ENTRY_RECORD_MSB = 8;
  localparam int ENTRY_RECORD_LSB = 4;
  localparam int ENTRY_SYMBOL_MSB = 3;
  localparam int ENTRY_SYMBOL_LSB = 0;
  localparam int KEY_BITS = 25;

  // residual word of a node record
  localparam int RESID_B_MSB = 22;
  localparam int RESID_K0_MSB = 26;
  localparam int RESID_K0_LSB = 23;
  localparam int RESID_DIR_BIT = 27;

  function automatic logic [31:0] make_entry(input logic [19:0] metric, input logic [2:0] level, input logic [4:0] record, input logic [3:0] symbol);
    make_entry = {metric, level, record, symbol};
  endfunction

  function automatic logic [19:0] entry_metric(input logic [31:0] entry);
    entry_metric = entry[ENTRY_METRIC_MSB:ENTRY_METRIC_LSB];
  endfunction

  function automatic logic [2:0] entry_level(input logic [31:0] entry);
    entry_level = entry[ENTRY_LEVEL_MSB:ENTRY_LEVEL_LSB];
  endfunction

  function automatic logic [4:0] entry_record(input logic [31:0] entry);
    entry_record = entry[ENTRY_RECORD_MSB:ENTRY_RECORD_LSB];
  endfunction

  function automatic logic [3:0] entry_symbol(input logic [31:0] entry);
    entry_symbol = entry[ENTRY_SYMBOL_MSB:ENTRY_SYMBOL_LSB];
  endfunction

  // ordering key {metric, record}
  function automatic logic [24:0] entry_key(input logic [31:0] entry);
    entry_key = {entry[ENTRY_METRIC_MSB:ENTRY_METRIC_LSB], entry[ENTRY_RECORD_MSB:ENTRY_RECORD_LSB]};
  endfunction

  function automatic logic entry_less(input logic [31:0] left, input logic [31:0] right);
    entry_less = entry_key(left) < entry_key(right);
  endfunction

  // rows left after some levels of 3:2 compression
  function automatic int csa_rows(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    csa_rows = count;
  endfunction

  // Residual folded for the squarer: {clamp, negative, x}, with x = |e| for
  // e >= 0 and x = |e| - 1 for e < 0, and clamp set where |e| > 32767.
  function automatic logic [16:0] fold_residual(input logic [23:0] residual);
    logic        negative;
    logic [22:0] magnitude;
    negative = residual[23];
    magnitude = residual[22:0] ^ {23{negative}};
    fold_residual = {(|magnitude[22:15]) | (negative & (&magnitude[14:0])), negative, magnitude[14:0]};
  endfunction

  // Path word (level j in bits 4j+3:4j) to the decision symbols, stream k
  // in bits 8k+7:8k with level k+4 above level k.
  function automatic logic [31:0] pack_symbols(input logic [31:0] path);
    logic [31:0] symbols;
    for (int k = 0; k < 4; k++) begin
      symbols[8*k +: 4] = path[4*k +: 4];
      symbols[8*k+4 +: 4] = path[4*(k+4) +: 4];
    end
    pack_symbols = symbols;
  endfunction

endpackage
