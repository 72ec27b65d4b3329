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
  output logic [31:0]  class_backslash,
  output logic [31:0]  class_inside,
  output logic [31:0]  class_structural,
  output logic [31:0]  class_whitespace,
  output logic         class_valid,
  input  logic         class_ready
);

  // input register with the quote and backslash marks and the kept count of each eighth of the
  // beat, so the escape scan and the length start from flops
  logic [255:0] input_data;
  logic [31:0]  input_backslash;
  logic [31:0]  input_quote;
  logic [3:0]   input_kept [4];
  logic         input_last;
  logic [3:0]   group_kept [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_kept[g] = '0;
      for (int i = 0; i < 8; i++)
        group_kept[g] = group_kept[g] + {3'd0, beat_keep[8*g + i]};
    end
  end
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
    for (int i = 0; i < 32; i++) begin
      input_backslash[i] <= beat_data[8*i +: 8] == 8'h5c;
      input_quote[i] <= beat_data[8*i +: 8] == 8'h22;
    end
    input_kept <= group_kept;
    input_last <= beat_last;
  end

  logic [7:0]  bytes [32];
  logic [31:0] backslash;
  logic [31:0] quote;
  logic [31:0] structural;
  logic [31:0] whitespace;
  logic [5:0]  kept;
  logic        escape_carry;
  logic        string_carry;

  // first stage registers
  logic [255:0] first_data;
  logic [5:0]   first_kept;
  logic [31:0]  first_backslash;
  logic [31:0]  first_structural;
  logic [31:0]  first_whitespace;
  logic         first_last;
  logic [31:0]  first_quote;
  logic [31:0]  first_escaped;
  logic         first_valid;
  logic         first_ready;
  logic         first_load;

  // byte classes
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      bytes[i] = input_data[8*i +: 8];
      backslash[i] = input_backslash[i];
      quote[i] = input_quote[i];
      structural[i] = bytes[i] == 8'h7b || bytes[i] == 8'h7d || bytes[i] == 8'h5b
                   || bytes[i] == 8'h5d || bytes[i] == 8'h3a || bytes[i] == 8'h2c;
      whitespace[i] = bytes[i] == 8'h20 || bytes[i] == 8'h09 || bytes[i] == 8'h0a
                   || bytes[i] == 8'h0d;
    end
  end

  // escaped bytes: odd backslash runs, as a prefix of one-bit maps
  // (prefix circuit after Reconfigurable Computing, Stefan 2021, section 6.1.2)
  logic [31:0] escaped;
  logic        escape_out;
  logic [32:0] map_zero [6];
  logic [32:0] map_one [6];

  always_comb begin
    // map of position i takes escaped[i-1] to escaped[i]; position 0 is the identity
    map_zero[0][0] = 1'b0;
    map_one[0][0] = 1'b1;
    for (int i = 1; i <= 32; i++) begin
      map_zero[0][i] = backslash[i-1];
      map_one[0][i] = 1'b0;
    end
    for (int level = 0; level < 5; level++) begin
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
    for (int i = 0; i < 32; i++)
      escaped[i] = escape_carry ? map_one[5][i] : map_zero[5][i];
    escape_out = escape_carry ? map_one[5][32] : map_zero[5][32];
  end

  // length of a last beat is its count of kept bytes
  assign kept = ({2'd0, input_kept[0]} + {2'd0, input_kept[1]}) + ({2'd0, input_kept[2]} + {2'd0, input_kept[3]});

  assign input_ready = ~first_valid | first_ready;
  assign first_load = input_valid & input_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      escape_carry <= 1'b0;
    end else begin
      if (input_ready)
        first_valid <= input_valid;
      if (first_load)
        escape_carry <= escape_out & ~input_last;
    end
  end

  logic first_clock;

  jtx_clock_gate first_gate (
    .clk(clk),
    .enable(first_load),
    .test_enable(test_enable),
    .gated_clock(first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_data <= input_data;
    first_kept <= kept;
    first_backslash <= backslash;
    first_structural <= structural;
    first_whitespace <= whitespace;
    first_last <= input_last;
    first_quote <= quote & ~escaped;
    first_escaped <= escaped;
  end

  // in-string bytes: prefix parity of unescaped quotes
  logic [31:0] parity [6];
  logic [31:0] in_string;

  always_comb begin
    parity[0] = first_quote;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (i >= (1 << level))
          parity[level+1][i] = parity[level][i] ^ parity[level][i - (1 << level)];
        else
          parity[level+1][i] = parity[level][i];
      end
    end
    in_string = parity[5] ^ {32{string_carry}};
  end

  logic second_load;

  assign first_ready = ~class_valid | class_ready;
  assign second_load = first_valid & first_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      class_valid <= 1'b0;
      string_carry <= 1'b0;
    end else begin
      if (first_ready)
        class_valid <= first_valid;
      if (second_load)
        string_carry <= in_string[31] & ~first_last;
    end
  end

  logic second_clock;

  jtx_clock_gate second_gate (
    .clk(clk),
    .enable(second_load),
    .test_enable(test_enable),
    .gated_clock(second_clock)
  );

  always_ff @(posedge second_clock) begin
    class_data <= first_data;
    class_length <= first_last ? first_kept : 6'd32;
    class_last <= first_last;
    class_quote <= first_quote;
    class_escaped <= first_escaped;
    class_backslash <= first_backslash;
    class_inside <= in_string;
    class_structural <= first_structural & ~in_string;
    class_whitespace <= first_whitespace & ~in_string;
  end

endmodule
