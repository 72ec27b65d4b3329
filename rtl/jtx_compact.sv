module jtx_compact #(
  parameter int WIDTH = 32,
  parameter int VALUE_BITS = 8,
  parameter int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      keep,
  input  logic [COUNT_BITS-1:0] distance_in [WIDTH],
  input  logic [VALUE_BITS-1:0] value [WIDTH],
  output logic [VALUE_BITS-1:0] packed_value [WIDTH]
);

  // each kept element i moves down by distance_in[i], its count of dropped elements below it;
  // the moves go by one bit of the distance a level, low bit first, so no two collide
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]      present [LEVELS+1];
  logic [COUNT_BITS-1:0] distance [LEVELS+1][WIDTH];
  logic [VALUE_BITS-1:0] moving [LEVELS+1][WIDTH];

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      present[0][i] = keep[i];
      distance[0][i] = distance_in[i];
      moving[0][i] = value[i];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i + (1 << level) < WIDTH && present[level][i + (1 << level)]
            && distance[level][i + (1 << level)][level]) begin
          present[level+1][i] = 1'b1;
          distance[level+1][i] = distance[level][i + (1 << level)];
          moving[level+1][i] = moving[level][i + (1 << level)];
        end else begin
          present[level+1][i] = present[level][i] & ~distance[level][i][level];
          distance[level+1][i] = distance[level][i];
          moving[level+1][i] = moving[level][i];
        end
      end
    end
    for (int i = 0; i < WIDTH; i++)
      packed_value[i] = present[LEVELS][i] ? moving[LEVELS][i] : '0;
  end

endmodule
