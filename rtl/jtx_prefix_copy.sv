module jtx_prefix_copy #(
  parameter int WIDTH = 32,
  parameter int VALUE_BITS = 8,
  parameter int LEVELS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      mark,
  input  logic [VALUE_BITS-1:0] value [WIDTH],
  input  logic [VALUE_BITS-1:0] initial_value,
  output logic [VALUE_BITS-1:0] copied [WIDTH],
  output logic [WIDTH-1:0]      marked
);

  // copied[i] is the value at the last mark at or below i, else the initial value, and marked[i]
  // tells whether such a mark exists. Each level
  // joins blocks of two to the level positions, and the upper block takes the last value of the
  // lower one where it holds no mark of its own, so a level has WIDTH / 2 joins
  // (prefix circuit after Reconfigurable Computing, Stefan 2021, section 6.1.2)
  logic [VALUE_BITS-1:0] held [LEVELS+1][WIDTH];
  logic [WIDTH-1:0]      found [LEVELS+1];

  always_comb begin
    for (int i = 0; i < WIDTH; i++)
      held[0][i] = value[i];
    found[0] = mark;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> level) & 1) == 1 && !found[level][i]) begin
          held[level+1][i] = held[level][((i >> level) << level) - 1];
          found[level+1][i] = found[level][((i >> level) << level) - 1];
        end else begin
          held[level+1][i] = held[level][i];
          found[level+1][i] = found[level][i];
        end
      end
    end
    for (int i = 0; i < WIDTH; i++)
      copied[i] = found[LEVELS][i] ? held[LEVELS][i] : initial_value;
    marked = found[LEVELS];
  end

endmodule
