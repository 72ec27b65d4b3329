module jtx_prefix_copy #(
  parameter int WIDTH = 32,
  parameter int VALUE_BITS = 8,
  parameter int LEVELS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      seen [LEVELS+1],
  input  logic [VALUE_BITS-1:0] value [WIDTH],
  input  logic [VALUE_BITS-1:0] initial_value,
  output logic [VALUE_BITS-1:0] copied [WIDTH]
);

  // copied[i] is the value at the last mark at or below i, else the initial value. The mark scan
  // comes from outside, so its selects can come from registers: seen[level][i] is set when a
  // mark lies in the 2 to the level positions that end at i
  // (prefix circuit after Reconfigurable Computing, Stefan 2021, section 6.1.2)
  logic [VALUE_BITS-1:0] held [LEVELS+1][WIDTH];

  always_comb begin
    for (int i = 0; i < WIDTH; i++)
      held[0][i] = value[i];
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << level) && !seen[level][i])
          held[level+1][i] = held[level][i - (1 << level)];
        else
          held[level+1][i] = held[level][i];
      end
    end
    for (int i = 0; i < WIDTH; i++)
      copied[i] = seen[LEVELS][i] ? held[LEVELS][i] : initial_value;
  end

endmodule
