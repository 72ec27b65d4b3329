module jtx_prefix_count #(
  parameter int WIDTH = 32,
  parameter int COUNT_BITS = $clog2(WIDTH + 1),
  parameter int LEVELS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic [COUNT_BITS-1:0] counts [WIDTH+1]
);

  // counts[i] is the number of ones among the 2 to the LEVELS bits below bit i, so all ones below
  // it at the default
  // (prefix circuit after Reconfigurable Computing, Stefan 2021, section 6.1.2)

  logic [COUNT_BITS-1:0] partial [LEVELS+1][WIDTH+1];

  always_comb begin
    partial[0][0] = '0;
    for (int i = 1; i <= WIDTH; i++)
      partial[0][i] = {{(COUNT_BITS-1){1'b0}}, bits[i-1]};
    // a sum after a level is at most two to that level, so the bits above it are cut off to
    // keep each adder as narrow as its operands
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i <= WIDTH; i++) begin
        if (i >= (1 << level))
          partial[level+1][i] = (partial[level][i] & COUNT_BITS'((2 << level) - 1))
                              + (partial[level][i - (1 << level)] & COUNT_BITS'((2 << level) - 1));
        else
          partial[level+1][i] = partial[level][i] & COUNT_BITS'((2 << level) - 1);
      end
    end
    for (int i = 0; i <= WIDTH; i++)
      counts[i] = partial[LEVELS][i];
  end

endmodule
