module jtx_classify (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_keep,
  input  logic         beat_last,
  input  logic         beat_valid,
  output logic         beat_ready,

  output logic [255:0] class_data,
  output logic [5:0]   class_length,
  output logic         class_last,
  output logic [31:0]  class_quote,
  output logic [31:0]  class_escaped,
  output logic [31:0]  class_inside,
  output logic         class_valid,
  input  logic         class_ready
);

  // escaped bytes: odd backslash runs, as a prefix of one-bit maps; map of position i takes
  // escaped[i-1] to escaped[i], position 0 is the identity
  // (prefix circuit after Reconfigurable Computing, Stefan 2021, section 6.1.2)
  localparam int INPUT_LEVELS = 4;

  logic [31:0] backslash;
  logic [31:0] quote;
  logic [32:0] map_zero [INPUT_LEVELS+1];
  logic [32:0] map_one [INPUT_LEVELS+1];
  logic [3:0]  group_kept [4];

  // byte marks, the first levels of the escape scan and the kept count of each eighth
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      backslash[i] = beat_data[8*i +: 8] == 8'h5c;
      quote[i] = beat_data[8*i +: 8] == 8'h22;
    end
    map_zero[0][0] = 1'b0;
    map_one[0][0] = 1'b1;
    for (int i = 1; i <= 32; i++) begin
      map_zero[0][i] = backslash[i-1];
      map_one[0][i] = 1'b0;
    end
    for (int level = 0; level < INPUT_LEVELS; level++) begin
      for (int i = 0; i <= 32; i++) begin
        if (i >= (1 << level)) begin
          map_zero[level+1][i] = map_zero[level][i - (1 << level)] ? map_one[level][i] : map_zero[level][i];
          map_one[level+1][i] = map_one[level][i - (1 << level)] ? map_one[level][i] : map_zero[level][i];
        end else begin
          map_zero[level+1][i] = map_zero[level][i];
          map_one[level+1][i] = map_one[level][i];
        end
      end
    end
    for (int g = 0; g < 4; g++) begin
      group_kept[g] = '0;
      for (int i = 0; i < 8; i++)
        group_kept[g] = group_kept[g] + {3'd0, beat_keep[8*g + i]};
    end
  end

  // input register
  logic [255:0] input_data;
  logic [31:0]  input_quote;
  logic [32:0]  input_zero;
  logic [32:0]  input_one;
  logic [3:0]   input_kept [4];
  logic         input_last;
  logic         input_valid;
  logic         input_ready;
  logic         input_load;

  assign beat_ready = ~input_valid | input_ready;
  assign input_load = beat_valid & beat_ready;

  always_ff @(posedge clk) begin
    if (rst)
      input_valid <= 1'b0;
    else if (beat_ready)
      input_valid <= beat_valid;
  end

  logic input_clock;

  jtx_clock_gate input_gate (
    .clk(clk),
    .enable(input_load),
    .test_enable(test_enable),
    .gated_clock(input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= beat_data;
    input_quote <= quote;
    input_zero <= map_zero[INPUT_LEVELS];
    input_one <= map_one[INPUT_LEVELS];
    for (int i = 0; i < 4; i++) input_kept[i] <= group_kept[i];
    input_last <= beat_last;
  end

  // rest of the escape scan, and the in-string parity for both values of the escape carry, so
  // the two carries only pick between finished results
  logic [31:0] escaped;
  logic [31:0] unescaped_quote;
  logic        escape_out;
  logic        escape_carry;
  logic        string_carry;
  logic [5:0]  kept;
  logic [32:0] scan_zero [INPUT_LEVELS:5];
  logic [32:0] scan_one [INPUT_LEVELS:5];
  logic [31:0] quote_zero;
  logic [31:0] quote_one;

  always_comb begin
    scan_zero[INPUT_LEVELS] = input_zero;
    scan_one[INPUT_LEVELS] = input_one;
    for (int level = INPUT_LEVELS; level < 5; level++) begin
      for (int i = 0; i <= 32; i++) begin
        if (i >= (1 << level)) begin
          scan_zero[level+1][i] = scan_zero[level][i - (1 << level)] ? scan_one[level][i] : scan_zero[level][i];
          scan_one[level+1][i] = scan_one[level][i - (1 << level)] ? scan_one[level][i] : scan_zero[level][i];
        end else begin
          scan_zero[level+1][i] = scan_zero[level][i];
          scan_one[level+1][i] = scan_one[level][i];
        end
      end
    end
    quote_zero = input_quote & ~scan_zero[5][31:0];
    quote_one = input_quote & ~scan_one[5][31:0];
    escaped = escape_carry ? scan_one[5][31:0] : scan_zero[5][31:0];
    escape_out = escape_carry ? scan_one[5][32] : scan_zero[5][32];
    unescaped_quote = escape_carry ? quote_one : quote_zero;
  end

  // in-string bytes: prefix parity of unescaped quotes
  logic [31:0] parity_zero [6];
  logic [31:0] parity_one [6];
  logic [31:0] parity;
  logic [31:0] in_string;

  always_comb begin
    parity_zero[0] = quote_zero;
    parity_one[0] = quote_one;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (((i >> level) & 1) == 1) begin
          parity_zero[level+1][i] = parity_zero[level][i] ^ parity_zero[level][((i >> level) << level) - 1];
          parity_one[level+1][i] = parity_one[level][i] ^ parity_one[level][((i >> level) << level) - 1];
        end else begin
          parity_zero[level+1][i] = parity_zero[level][i];
          parity_one[level+1][i] = parity_one[level][i];
        end
      end
    end
    parity = escape_carry ? parity_one[5] : parity_zero[5];
    in_string = parity ^ {32{string_carry}};
  end

  // length of a last beat is its count of kept bytes
  assign kept = ({2'd0, input_kept[0]} + {2'd0, input_kept[1]}) + ({2'd0, input_kept[2]} + {2'd0, input_kept[3]});

  // class register
  logic class_load;

  assign input_ready = ~class_valid | class_ready;
  assign class_load = input_valid & input_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      class_valid <= 1'b0;
      escape_carry <= 1'b0;
      string_carry <= 1'b0;
    end else begin
      if (input_ready)
        class_valid <= input_valid;
      if (class_load) begin
        escape_carry <= escape_out & ~input_last;
        string_carry <= in_string[31] & ~input_last;
      end
    end
  end

  logic class_clock;

  jtx_clock_gate class_gate (
    .clk(clk),
    .enable(class_load),
    .test_enable(test_enable),
    .gated_clock(class_clock)
  );

  always_ff @(posedge class_clock) begin
    class_data <= input_data;
    class_length <= input_last ? kept : 6'd32;
    class_last <= input_last;
    class_quote <= unescaped_quote;
    class_escaped <= escaped;
    class_inside <= in_string;
  end

endmodule
