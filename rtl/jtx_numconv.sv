module jtx_numconv
  import jtx_pkg::*;
#(
  parameter int CREDITS = CONVERTER_CREDITS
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

  localparam int OCCUPANCY_BITS = $clog2(CREDITS + 1);

  logic accept;
  logic [OCCUPANCY_BITS-1:0] occupancy;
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
      occupancy <= occupancy + OCCUPANCY_BITS'(accept) - OCCUPANCY_BITS'(popped);
      in_ready <= (occupancy + OCCUPANCY_BITS'(accept) - OCCUPANCY_BITS'(popped)) < OCCUPANCY_BITS'(CREDITS);
    end
  end

  logic input_valid;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      input_valid <= accept;
      stage1_valid <= input_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  logic input_clock;
  logic stage1_clock;
  logic stage2_clock;
  logic stage3_clock;
  logic stage4_clock;

  jtx_clock_gate u_gate0 (.clk(clk), .enable(accept), .test_enable(test_enable), .gated_clock(input_clock));
  jtx_clock_gate u_gate1 (.clk(clk), .enable(input_valid), .test_enable(test_enable), .gated_clock(stage1_clock));
  jtx_clock_gate u_gate2 (.clk(clk), .enable(stage1_valid), .test_enable(test_enable), .gated_clock(stage2_clock));
  jtx_clock_gate u_gate3 (.clk(clk), .enable(stage2_valid), .test_enable(test_enable), .gated_clock(stage3_clock));
  jtx_clock_gate u_gate4 (.clk(clk), .enable(stage3_valid), .test_enable(test_enable), .gated_clock(stage4_clock));

  // input register: the digits come from the dispatcher's queue select and are held one-hot,
  // so each bit of a digit's multiple is a plain OR of the digit values that set it
  logic [8:0] input_digit [MAX_DIGITS];
  logic input_negative;

  always_ff @(posedge input_clock) begin
    for (int i = 0; i < MAX_DIGITS; i++) begin
      for (int d = 1; d < 10; d++) input_digit[i][d-1] <= in_digits[4*i +: 4] == 4'(d);
    end
    input_negative <= in_negative;
  end

  // digit-constant select
  logic [WIDTH-1:0] partial [MAX_DIGITS];

  for (genvar i = 0; i < MAX_DIGITS; i++) begin : g_digit
    localparam logic [WIDTH-1:0] POWER = power_of_ten(i);
    always_comb begin
      partial[i] = '0;
      for (int d = 1; d < 10; d++) begin
        partial[i] = partial[i] | ({WIDTH{input_digit[i][d-1]}} & (WIDTH'(d) * POWER));
      end
    end
  end

  // carry-save levels 20, 14, 10, 7
  logic [WIDTH-1:0] level1 [14];
  logic [WIDTH-1:0] level2 [10];
  logic [WIDTH-1:0] level3 [7];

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
  end

  // bits that a compression can set: any bit of the sum, and a carry where two inputs can meet
  function automatic logic [2*WIDTH-1:0] compress_mask(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                        input logic [WIDTH-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a | b | c};
  endfunction

  // bits that can be set in each row of level 3, from the digit multiples through the same
  // compressions; the others are zero and get no flop
  function automatic logic [7*WIDTH-1:0] row_masks();
    logic [WIDTH-1:0] digit_mask [MAX_DIGITS];
    logic [WIDTH-1:0] mask1 [14];
    logic [WIDTH-1:0] mask2 [10];
    logic [WIDTH-1:0] mask3 [7];
    for (int i = 0; i < MAX_DIGITS; i++) begin
      digit_mask[i] = '0;
      for (int d = 1; d < 10; d++) digit_mask[i] = digit_mask[i] | (WIDTH'(d) * power_of_ten(i));
    end
    for (int g = 0; g < 6; g++) begin
      {mask1[2*g+1], mask1[2*g]} = compress_mask(digit_mask[3*g], digit_mask[3*g+1], digit_mask[3*g+2]);
    end
    mask1[12] = digit_mask[18];
    mask1[13] = digit_mask[19];
    for (int g = 0; g < 4; g++) begin
      {mask2[2*g+1], mask2[2*g]} = compress_mask(mask1[3*g], mask1[3*g+1], mask1[3*g+2]);
    end
    mask2[8] = mask1[12];
    mask2[9] = mask1[13];
    for (int g = 0; g < 3; g++) begin
      {mask3[2*g+1], mask3[2*g]} = compress_mask(mask2[3*g], mask2[3*g+1], mask2[3*g+2]);
    end
    mask3[6] = mask2[9];
    return {mask3[6], mask3[5], mask3[4], mask3[3], mask3[2], mask3[1], mask3[0]};
  endfunction

  localparam logic [7*WIDTH-1:0] ROW_MASKS = row_masks();

  logic [WIDTH-1:0] stage1_operand [7];
  logic stage1_negative;

  for (genvar r = 0; r < 7; r++) begin : g_operand
    for (genvar b = 0; b < WIDTH; b++) begin : g_bit
      if (ROW_MASKS[r*WIDTH + b]) begin : g_held
        logic held;
        always_ff @(posedge stage1_clock) held <= level3[r][b];
        assign stage1_operand[r][b] = held;
      end else begin : g_zero
        assign stage1_operand[r][b] = 1'b0;
      end
    end
  end

  // a negative value leaves the tree as its magnitude less one, from a row of ones added for
  // it; negative zero is kept as zero
  logic digits_zero;

  always_comb begin
    digits_zero = 1'b1;
    for (int i = 0; i < MAX_DIGITS; i++) digits_zero = digits_zero && input_digit[i] == '0;
  end

  always_ff @(posedge stage1_clock) stage1_negative <= input_negative && !digits_zero;

  // carry-save levels 8, 6, 4, 3, 2
  logic [WIDTH-1:0] level4 [6];
  logic [WIDTH-1:0] level5 [4];
  logic [WIDTH-1:0] level6 [3];
  logic [WIDTH-1:0] level7 [2];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      {level4[2*g+1], level4[2*g]} = compress(stage1_operand[3*g], stage1_operand[3*g+1], stage1_operand[3*g+2]);
    end
    level4[4] = stage1_operand[6];
    level4[5] = {WIDTH{stage1_negative}};
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    {level5[3], level5[2]} = compress(level4[3], level4[4], level4[5]);
    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];
    {level7[1], level7[0]} = compress(level6[0], level6[1], level6[2]);
  end

  // the last two rows are registered ahead of the final addition
  logic [WIDTH-1:0] stage2_sum;
  logic [WIDTH-1:0] stage2_carry;
  logic stage2_negative;

  always_ff @(posedge stage2_clock) begin
    stage2_sum <= level7[0];
    stage2_carry <= level7[1];
    stage2_negative <= stage1_negative;
  end

  // the final addition is split at bit 33 over two stages
  localparam int LOW = 33;

  logic [LOW:0] stage3_low;
  logic [WIDTH-LOW-1:0] stage3_sum_high;
  logic [WIDTH-LOW-1:0] stage3_carry_high;
  logic stage3_negative;

  always_ff @(posedge stage3_clock) begin
    stage3_low <= (LOW+1)'(stage2_sum[LOW-1:0]) + (LOW+1)'(stage2_carry[LOW-1:0]);
    stage3_sum_high <= stage2_sum[WIDTH-1:LOW];
    stage3_carry_high <= stage2_carry[WIDTH-1:LOW];
    stage3_negative <= stage2_negative;
  end

  // the base is the magnitude, or the magnitude less one for a negative value: the two's
  // complement is its inverse and the zigzag code is that value shifted up with a one below
  logic [WIDTH-1:0] stage4_base;
  logic stage4_negative;

  always_ff @(posedge stage4_clock) begin
    stage4_base <= {stage3_sum_high + stage3_carry_high + (WIDTH-LOW)'(stage3_low[LOW]), stage3_low[LOW-1:0]};
    stage4_negative <= stage3_negative;
  end

  // range flags: a negative value fits when its magnitude less one is below the power of two
  logic [3:0] flags;

  assign flags[3] = stage4_base[WIDTH-1:31] == '0;
  assign flags[2] = !stage4_negative && stage4_base[WIDTH-1:32] == '0;
  assign flags[1] = stage4_base[WIDTH-1:63] == '0;
  assign flags[0] = !stage4_negative && stage4_base[WIDTH-1:64] == '0;

  // encodings into the output register, one number a cycle at most
  logic [3:0] varint_length_next;
  logic [3:0] zigzag_length_next;
  logic [63:0] value;
  logic [63:0] zigzag;
  logic output_clock;

  assign value = stage4_base[63:0] ^ {64{stage4_negative}};
  assign zigzag = {stage4_base[62:0], stage4_negative};
  assign varint_length_next = stage4_negative ? 4'd10 : varint_length(stage4_base[63:0]);
  assign zigzag_length_next = varint_length(zigzag);

  jtx_clock_gate u_gate_out (.clk(clk), .enable(stage4_valid), .test_enable(test_enable), .gated_clock(output_clock));

  always_ff @(posedge output_clock) begin
    out_number.varint <= varint_bytes(value, varint_length_next);
    out_number.varint_len <= varint_length_next;
    out_number.zigzag <= varint_bytes(zigzag, zigzag_length_next);
    out_number.zigzag_len <= zigzag_length_next;
    {out_number.fits_i32, out_number.fits_u32, out_number.fits_i64, out_number.fits_u64} <= flags;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage4_valid;
    end
  end

endmodule
