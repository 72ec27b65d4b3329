module jtx_prefix_copy #(
  parameter int WIDTH = 32,
  parameter int VALUE_BITS = 8
) (
  input  logic [WIDTH-1:0]      mark,
  input  logic [VALUE_BITS-1:0] value [WIDTH],
  input  logic [VALUE_BITS-1:0] initial_value,
  output logic [VALUE_BITS-1:0] copied [WIDTH],
  output logic [VALUE_BITS-1:0] reached [WIDTH],
  output logic [WIDTH-1:0]      marked
);

  // copied[i] is the value at the last mark at or below i, else the initial value; reached[i]
  // is that value before the initial one is put in, for use where marked[i] is set
  // (prefix circuit after Reconfigurable Computing, Stefan 2021, section 6.1.2)
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]      seen [LEVELS+1];
  logic [VALUE_BITS-1:0] held [LEVELS+1][WIDTH];

  always_comb begin
    seen[0] = mark;
    for (int i = 0; i < WIDTH; i++)
      held[0][i] = value[i];
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << level) && !seen[level][i]) begin
          seen[level+1][i] = seen[level][i - (1 << level)];
          held[level+1][i] = held[level][i - (1 << level)];
        end else begin
          seen[level+1][i] = seen[level][i];
          held[level+1][i] = held[level][i];
        end
      end
    end
    for (int i = 0; i < WIDTH; i++) begin
      copied[i] = seen[LEVELS][i] ? held[LEVELS][i] : initial_value;
      reached[i] = held[LEVELS][i];
    end
    marked = seen[LEVELS];
  end

endmodule
