module jtx_prefix_hold #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] set,
  input  logic [WIDTH-1:0] clear,
  input  logic             initial_value,
  output logic [WIDTH-1:0] held
);

  // held[i] is one when a set comes after the last clear, both at or below i;
  // a clear and a set at the same position leave a one. Blocks join as in the prefix copy, the
  // upper block passing the lower one's value where it holds neither set nor clear
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] pass [LEVELS+1];
  logic [WIDTH-1:0] value [LEVELS+1];

  always_comb begin
    pass[0] = ~set & ~clear;
    value[0] = set;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> level) & 1) == 1) begin
          pass[level+1][i] = pass[level][i] & pass[level][((i >> level) << level) - 1];
          value[level+1][i] = value[level][i] | (pass[level][i] & value[level][((i >> level) << level) - 1]);
        end else begin
          pass[level+1][i] = pass[level][i];
          value[level+1][i] = value[level][i];
        end
      end
    end
    held = value[LEVELS] | (pass[LEVELS] & {WIDTH{initial_value}});
  end

endmodule
