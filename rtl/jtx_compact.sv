module jtx_compact #(
  parameter int WIDTH = 32,
  parameter int VALUE_BITS = 8,
  parameter int COUNT_BITS = $clog2(WIDTH + 1),
  parameter int FIRST_LEVEL = 0,
  parameter int LAST_LEVEL = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      keep,
  input  logic [COUNT_BITS-1:0] distance_in [WIDTH],
  input  logic [VALUE_BITS-1:0] value [WIDTH],
  output logic [WIDTH-1:0]      present_out,
  output logic [COUNT_BITS-1:0] distance_out [WIDTH],
  output logic [VALUE_BITS-1:0] packed_value [WIDTH]
);

  // each kept element i moves down by distance_in[i], its count of dropped elements below it;
  // the moves go by one bit of the distance a level, low bit first, so no two collide. Levels
  // FIRST_LEVEL up to LAST_LEVEL are done here, so a compaction can be split by a register
  logic [WIDTH-1:0]      present [FIRST_LEVEL:LAST_LEVEL];
  logic [COUNT_BITS-1:0] distance [FIRST_LEVEL:LAST_LEVEL][WIDTH];
  logic [VALUE_BITS-1:0] moving [FIRST_LEVEL:LAST_LEVEL][WIDTH];

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      present[FIRST_LEVEL][i] = keep[i];
      distance[FIRST_LEVEL][i] = distance_in[i];
      moving[FIRST_LEVEL][i] = value[i];
    end
    for (int level = FIRST_LEVEL; level < LAST_LEVEL; level++) begin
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
    for (int i = 0; i < WIDTH; i++) begin
      present_out[i] = present[LAST_LEVEL][i];
      distance_out[i] = distance[LAST_LEVEL][i];
      packed_value[i] = present[LAST_LEVEL][i] ? moving[LAST_LEVEL][i] : '0;
    end
  end

endmodule
