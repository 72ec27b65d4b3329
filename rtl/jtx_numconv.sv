module jtx_numconv
  import jtx_pkg::*;
#(
  parameter int CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [79:0] in_digits,
  input  logic        in_negative,

  output logic        out_valid,
  input  logic        out_ready,
  output number_t     out_number
);

  // magnitudes below 10^20 need 67 bits
  localparam int WIDTH = 67;

  function automatic logic [WIDTH-1:0] power_of_ten(input int exponent);
    logic [WIDTH-1:0] value;
    value = 1;
    for (int i = 0; i < exponent; i++) value = value * 10;
    return value;
  endfunction

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // bytes taken by the varint of a 64-bit value
  function automatic logic [3:0] varint_length(input logic [63:0] value);
    logic [3:0] length;
    length = 4'd1;
    for (int k = 1; k < 10; k++) begin
      if ((value >> (7 * k)) != '0) length = 4'(k + 1);
    end
    return length;
  endfunction

  function automatic logic [79:0] varint_bytes(input logic [63:0] value, input logic [3:0] length);
    logic [69:0] padded;
    logic [79:0] bytes;
    padded = {6'b0, value};
    for (int k = 0; k < 10; k++) begin
      bytes[8*k +: 8] = (4'(k) < length) ? {4'(k + 1) < length, padded[7*k +: 7]} : 8'h00;
    end
    return bytes;
  endfunction

  logic accept;
  logic [3:0] occupancy;
  logic popped;

  assign accept = in_valid && in_ready;

  // every number holds a credit from its accept until the join pops it from its own buffer;
  // the pop comes back as a registered pulse and is taken into a flop here first
  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      popped <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      popped <= out_ready;
      occupancy <= occupancy + 4'(accept) - 4'(popped);
      in_ready <= (occupancy + 4'(accept) - 4'(popped)) < 4'(CREDITS);
    end
  end

  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  logic stage1_clock;
  logic stage2_clock;
  logic stage3_clock;
  logic stage4_clock;

  jtx_clock_gate u_gate1 (.clk(clk), .enable(accept), .test_enable(test_enable), .gated_clock(stage1_clock));
  jtx_clock_gate u_gate2 (.clk(clk), .enable(stage1_valid), .test_enable(test_enable), .gated_clock(stage2_clock));
  jtx_clock_gate u_gate3 (.clk(clk), .enable(stage2_valid), .test_enable(test_enable), .gated_clock(stage3_clock));
  jtx_clock_gate u_gate4 (.clk(clk), .enable(stage3_valid), .test_enable(test_enable), .gated_clock(stage4_clock));

  // digit-constant select
  logic [WIDTH-1:0] partial [MAX_DIGITS];

  for (genvar i = 0; i < MAX_DIGITS; i++) begin : g_digit
    localparam logic [WIDTH-1:0] POWER = power_of_ten(i);
    always_comb begin
      partial[i] = '0;
      for (int d = 1; d < 10; d++) begin
        if (in_digits[4*i +: 4] == 4'(d)) partial[i] = WIDTH'(d) * POWER;
      end
    end
  end

  // carry-save levels 20, 14, 10, 7, 5
  logic [WIDTH-1:0] level1 [14];
  logic [WIDTH-1:0] level2 [10];
  logic [WIDTH-1:0] level3 [7];
  logic [WIDTH-1:0] level4 [5];

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(partial[3*g], partial[3*g+1], partial[3*g+2]);
    end
    level1[12] = partial[18];
    level1[13] = partial[19];

    for (int g = 0; g < 4; g++) begin
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[8] = level1[12];
    level2[9] = level1[13];

    for (int g = 0; g < 3; g++) begin
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[6] = level2[9];

    for (int g = 0; g < 2; g++) begin
      {level4[2*g+1], level4[2*g]} = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end
    level4[4] = level3[6];
  end

  logic [WIDTH-1:0] stage1_operand [5];
  logic stage1_negative;

  always_ff @(posedge stage1_clock) begin
    stage1_operand <= level4;
    stage1_negative <= in_negative;
  end

  // carry-save levels 5, 4, 3, 2
  logic [WIDTH-1:0] level5 [4];
  logic [WIDTH-1:0] level6 [3];
  logic [WIDTH-1:0] level7 [2];

  always_comb begin
    {level5[1], level5[0]} = compress(stage1_operand[0], stage1_operand[1], stage1_operand[2]);
    level5[2] = stage1_operand[3];
    level5[3] = stage1_operand[4];
    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];
    {level7[1], level7[0]} = compress(level6[0], level6[1], level6[2]);
  end

  // the final addition is split at bit 33 over two stages
  localparam int LOW = 33;

  logic [LOW:0] stage2_low;
  logic [WIDTH-LOW-1:0] stage2_sum_high;
  logic [WIDTH-LOW-1:0] stage2_carry_high;
  logic stage2_negative;

  always_ff @(posedge stage2_clock) begin
    stage2_low <= (LOW+1)'(level7[0][LOW-1:0]) + (LOW+1)'(level7[1][LOW-1:0]);
    stage2_sum_high <= level7[0][WIDTH-1:LOW];
    stage2_carry_high <= level7[1][WIDTH-1:LOW];
    stage2_negative <= stage1_negative;
  end

  // upper half, and the lower half less one for the decrement below
  logic [WIDTH-1:0] stage3_magnitude;
  logic [LOW-1:0] stage3_low_less_one;
  logic stage3_low_zero;
  logic stage3_negative;

  always_ff @(posedge stage3_clock) begin
    stage3_magnitude <= {stage2_sum_high + stage2_carry_high + (WIDTH-LOW)'(stage2_low[LOW]), stage2_low[LOW-1:0]};
    stage3_low_less_one <= stage2_low[LOW-1:0] - 1'b1;
    stage3_low_zero <= stage2_low[LOW-1:0] == '0;
    stage3_negative <= stage2_negative;
  end

  // sign, range flags and the shared decrement
  logic magnitude_zero;
  logic negative_value;
  logic [63:0] magnitude_less_one;
  logic fits_i32;
  logic fits_u32;
  logic fits_i64;
  logic fits_u64;

  assign magnitude_zero = stage3_low_zero && stage3_magnitude[WIDTH-1:LOW] == '0;
  assign negative_value = stage3_negative && !magnitude_zero;
  assign magnitude_less_one = {stage3_magnitude[63:LOW] - (64-LOW)'(stage3_low_zero), stage3_low_less_one};
  assign fits_u32 = !negative_value && stage3_magnitude[WIDTH-1:32] == '0;
  assign fits_u64 = !negative_value && stage3_magnitude[WIDTH-1:64] == '0;
  assign fits_i32 = negative_value ? (stage3_magnitude <= WIDTH'(64'h8000_0000))
                                   : (stage3_magnitude[WIDTH-1:31] == '0);
  assign fits_i64 = negative_value ? (stage3_magnitude <= WIDTH'(64'h8000_0000_0000_0000))
                                   : (stage3_magnitude[WIDTH-1:63] == '0);

  // a negative value is kept as its magnitude less one: the two's complement is its inverse
  // and the zigzag code is that value shifted up with a one below
  logic [63:0] stage4_base;
  logic stage4_negative;
  logic [3:0] stage4_flags;

  always_ff @(posedge stage4_clock) begin
    stage4_base <= negative_value ? magnitude_less_one : stage3_magnitude[63:0];
    stage4_negative <= negative_value;
    stage4_flags <= {fits_i32, fits_u32, fits_i64, fits_u64};
  end

  // encodings into the output register, one number a cycle at most
  logic [3:0] varint_length_next;
  logic [3:0] zigzag_length_next;
  logic [63:0] value;
  logic [63:0] zigzag;
  logic output_clock;

  assign value = stage4_base ^ {64{stage4_negative}};
  assign zigzag = {stage4_base[62:0], stage4_negative};
  assign varint_length_next = stage4_negative ? 4'd10 : varint_length(stage4_base);
  assign zigzag_length_next = varint_length(zigzag);

  jtx_clock_gate u_gate_out (.clk(clk), .enable(stage4_valid), .test_enable(test_enable), .gated_clock(output_clock));

  always_ff @(posedge output_clock) begin
    out_number.varint <= varint_bytes(value, varint_length_next);
    out_number.varint_len <= varint_length_next;
    out_number.zigzag <= varint_bytes(zigzag, zigzag_length_next);
    out_number.zigzag_len <= zigzag_length_next;
    {out_number.fits_i32, out_number.fits_u32, out_number.fits_i64, out_number.fits_u64} <= stage4_flags;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage4_valid;
    end
  end

endmodule
