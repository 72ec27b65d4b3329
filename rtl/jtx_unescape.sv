module jtx_unescape (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic [255:0] class_data,
  input  logic [5:0]   class_length,
  input  logic         class_last,
  input  logic [31:0]  class_quote,
  input  logic [31:0]  class_escaped,
  input  logic [31:0]  class_inside,
  input  logic         class_valid,
  output logic         class_ready,

  output logic [7:0]   decoded [32],
  output logic [31:0]  emit,
  output logic [5:0]   count [33],
  output logic [31:0]  open_quote,
  output logic [31:0][2:0] role,
  output logic [31:0]  scalar_start,
  output logic [1:0]   separator_before [32],
  output logic [1:0]   separator_end,
  output logic [31:0]  string_error,
  output logic [3:0]   piece_need,
  output logic         piece_empty,
  output logic [5:0]   piece_mark,
  output logic [5:0]   length,
  output logic         last,
  output logic         out_valid,
  input  logic         out_ready
);

  logic [7:0]  bytes [32];
  logic [31:0] inner;
  logic [31:0] lead;
  logic [31:0] escape_char;
  logic [31:0] escape_u;
  logic [31:0] hex_ok;
  logic [3:0]  hex [32];
  logic [31:0] digit;
  logic [31:0] outside;
  logic [31:0] colon_here;
  logic [31:0] comma_here;
  logic [31:0] structural;
  logic [31:0] punctuation;
  logic [31:0] space;

  // lookback of the previous beat (index 0 is the byte just before this beat)
  logic [3:0]  hex_history [5];
  logic [3:0]  escape_u_history;
  logic [3:0]  high_history;

  // extended views: index k + 5 is position k, 0..4 are positions -5..-1
  logic [3:0]  hex_view [37];
  logic [36:0] escape_u_view;
  logic [36:0] high_view;
  logic [31:0] high_end;

  logic [7:0]  value [32];
  logic [31:0] produce;
  logic [31:0] failure;
  logic [31:0] role_h1;
  logic [31:0] role_h2;
  logic [31:0] role_h3;
  logic [31:0] role_h4;

  // character classes
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      bytes[i] = class_data[8*i +: 8];
      inner[i] = class_inside[i] & ~class_quote[i];
      lead[i] = inner[i] & (bytes[i] == 8'h5c) & ~class_escaped[i];
      escape_char[i] = inner[i] & class_escaped[i];
      escape_u[i] = escape_char[i] & (bytes[i] == 8'h75);
      outside[i] = ~class_inside[i] & ~class_quote[i];
      colon_here[i] = bytes[i] == 8'h3a;
      comma_here[i] = bytes[i] == 8'h2c;
      punctuation[i] = bytes[i] == 8'h7b || bytes[i] == 8'h7d || bytes[i] == 8'h5b || bytes[i] == 8'h5d
                    || colon_here[i] || comma_here[i];
      space[i] = bytes[i] == 8'h20 || bytes[i] == 8'h09 || bytes[i] == 8'h0a || bytes[i] == 8'h0d;
      structural[i] = punctuation[i] & ~class_inside[i];
      digit[i] = bytes[i] >= 8'h30 && bytes[i] <= 8'h39;
      hex_ok[i] = 1'b1;
      if (digit[i])
        hex[i] = bytes[i][3:0];
      else if ((bytes[i] >= 8'h41 && bytes[i] <= 8'h46) || (bytes[i] >= 8'h61 && bytes[i] <= 8'h66))
        hex[i] = bytes[i][3:0] + 4'd9;
      else begin
        hex[i] = 4'd0;
        hex_ok[i] = 1'b0;
      end
    end
  end

  // escape roles and surrogate ends
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      hex_view[k] = hex_history[4-k];
      escape_u_view[k] = k >= 1 ? escape_u_history[4-k] : 1'b0;
      high_view[k] = k >= 1 ? high_history[4-k] : 1'b0;
    end
    for (int i = 0; i < 32; i++) begin
      hex_view[i+5] = hex[i];
      escape_u_view[i+5] = escape_u[i];
    end
    for (int i = 0; i < 32; i++) begin
      role_h1[i] = escape_u_view[i+4];
      role_h2[i] = escape_u_view[i+3];
      role_h3[i] = escape_u_view[i+2];
      role_h4[i] = escape_u_view[i+1];
      high_end[i] = role_h4[i] & (hex_view[i+2] == 4'hd) & (hex_view[i+3][3:2] == 2'b10);
      high_view[i+5] = high_end[i];
    end
  end

  // decoded byte and syntax check of each position
  logic [3:0] h1;
  logic [3:0] h2;
  logic [3:0] h3;
  logic [3:0] h4;
  logic [3:0] high_last;
  logic       surrogate;
  logic       wide;
  logic       narrow;
  logic [4:0] plane;
  logic       low_class;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      value[i] = bytes[i];
      produce[i] = 1'b0;
      failure[i] = 1'b0;
      h1 = 4'd0;
      h2 = 4'd0;
      h3 = 4'd0;
      h4 = 4'd0;
      high_last = hex_view[i];
      surrogate = 1'b0;
      wide = 1'b0;
      narrow = 1'b0;
      plane = 5'd0;
      low_class = 1'b0;

      if (inner[i] & (bytes[i] < 8'h20))
        failure[i] = 1'b1;

      if (role_h1[i] | role_h2[i] | role_h3[i] | role_h4[i]) begin
        if (~hex_ok[i])
          failure[i] = 1'b1;
      end

      if (role_h2[i]) begin
        h1 = hex_view[i+4];
        h2 = hex_view[i+5];
        surrogate = (h1 == 4'hd) & h2[3];
        low_class = surrogate & h2[2];
        produce[i] = ((h1 != 4'd0) | h2[3]) & ~surrogate;
        value[i] = {4'he, h1};
        if (high_view[i+1] & ~low_class)
          failure[i] = 1'b1;
        if (low_class & ~high_view[i+1])
          failure[i] = 1'b1;
      end else if (role_h3[i]) begin
        h1 = hex_view[i+3];
        h2 = hex_view[i+4];
        h3 = hex_view[i+5];
        surrogate = (h1 == 4'hd) & h2[3];
        wide = (h1 != 4'd0) | h2[3];
        narrow = (h2 != 4'd0) | h3[3];
        plane = {1'b0, h2[1:0], h3[3:2]} + 5'd1;
        produce[i] = wide | narrow;
        if (surrogate & ~h2[2])
          value[i] = {5'b11110, plane[4:2]};
        else if (surrogate)
          value[i] = {2'b10, high_last[1:0], h2[1:0], h3[3:2]};
        else if (wide)
          value[i] = {2'b10, h2, h3[3:2]};
        else
          value[i] = {3'b110, h2[2:0], h3[3:2]};
      end else if (role_h4[i]) begin
        h1 = hex_view[i+2];
        h2 = hex_view[i+3];
        h3 = hex_view[i+4];
        h4 = hex_view[i+5];
        surrogate = (h1 == 4'hd) & h2[3];
        wide = (h1 != 4'd0) | h2[3];
        narrow = (h2 != 4'd0) | h3[3];
        produce[i] = 1'b1;
        if (surrogate & ~h2[2])
          value[i] = {2'b10, h3[3:2] + 2'd1, h3[1:0], h4[3:2]};
        else if (wide | narrow)
          value[i] = {2'b10, h3[1:0], h4};
        else
          value[i] = {1'b0, h3[2:0], h4};
      end else if (role_h1[i]) begin
        produce[i] = 1'b0;
      end else if (escape_char[i]) begin
        produce[i] = ~escape_u[i];
        case (bytes[i])
          8'h22: value[i] = 8'h22;
          8'h5c: value[i] = 8'h5c;
          8'h2f: value[i] = 8'h2f;
          8'h62: value[i] = 8'h08;
          8'h66: value[i] = 8'h0c;
          8'h6e: value[i] = 8'h0a;
          8'h72: value[i] = 8'h0d;
          8'h74: value[i] = 8'h09;
          8'h75: value[i] = 8'h75;
          default: failure[i] = 1'b1;
        endcase
      end else if (inner[i]) begin
        produce[i] = ~lead[i];
      end else if (outside[i] & digit[i]) begin
        produce[i] = 1'b1;
      end

      // a high surrogate must be followed by a backslash and a u
      if (high_view[i+4] & ~lead[i])
        failure[i] = 1'b1;
      if (high_view[i+3] & ~escape_u[i])
        failure[i] = 1'b1;
    end
  end

  // decoded byte positions, none in the padding after a packet's last byte
  logic [31:0] kept;

  always_comb begin
    for (int i = 0; i < 32; i++)
      kept[i] = produce[i] & (~class_last | (6'(i) < class_length));
  end

  // the role of each byte goes through the registers as a code, at a third of the flops of
  // one-hot marks. The top bit marks a token byte and the low two bits the separators, so the
  // separator scan needs no decoder, and the output register keeps the low three bits of token
  // bytes beside a mark of the opening quotes
  localparam logic [3:0] ROLE_NONE = 4'b0000;
  localparam logic [3:0] ROLE_COLON = 4'b0001;
  localparam logic [3:0] ROLE_COMMA = 4'b0010;
  localparam logic [3:0] ROLE_OPEN_QUOTE = 4'b1000;
  localparam logic [3:0] ROLE_CONTENT = 4'b1001;
  localparam logic [3:0] ROLE_CLOSE_QUOTE = 4'b1010;
  localparam logic [3:0] ROLE_SCALAR = 4'b1011;
  localparam logic [3:0] ROLE_OPEN_OBJECT = 4'b1100;
  localparam logic [3:0] ROLE_CLOSE_OBJECT = 4'b1101;
  localparam logic [3:0] ROLE_OPEN_ARRAY = 4'b1110;
  localparam logic [3:0] ROLE_CLOSE_ARRAY = 4'b1111;

  logic [31:0][3:0] byte_role;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (inner[i])
        byte_role[i] = ROLE_CONTENT;
      else if (class_quote[i])
        byte_role[i] = class_inside[i] ? ROLE_OPEN_QUOTE : ROLE_CLOSE_QUOTE;
      else if (outside[i] & ~punctuation[i] & ~space[i])
        byte_role[i] = ROLE_SCALAR;
      else if (structural[i] & (bytes[i] == 8'h7b))
        byte_role[i] = ROLE_OPEN_OBJECT;
      else if (structural[i] & (bytes[i] == 8'h7d))
        byte_role[i] = ROLE_CLOSE_OBJECT;
      else if (structural[i] & (bytes[i] == 8'h5b))
        byte_role[i] = ROLE_OPEN_ARRAY;
      else if (structural[i] & (bytes[i] == 8'h5d))
        byte_role[i] = ROLE_CLOSE_ARRAY;
      else if (structural[i] & colon_here[i])
        byte_role[i] = ROLE_COLON;
      else if (structural[i] & comma_here[i])
        byte_role[i] = ROLE_COMMA;
      else
        byte_role[i] = ROLE_NONE;
    end
  end

  // decode register
  logic [7:0]  decode_decoded [32];
  logic [31:0] decode_emit;
  logic [31:0] decode_open_quote;
  logic [31:0][3:0] decode_role;
  logic [31:0] decode_string_error;
  logic [5:0]  decode_length;
  logic        decode_last;
  logic        decode_valid;
  logic        decode_ready;
  logic        load;

  assign class_ready = ~decode_valid | decode_ready;
  assign load = class_valid & class_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      escape_u_history <= '0;
      high_history <= '0;
    end else begin
      if (class_ready)
        decode_valid <= class_valid;
      if (load) begin
        for (int k = 0; k < 4; k++) begin
          escape_u_history[k] <= escape_u[31-k] & ~class_last;
          high_history[k] <= high_end[31-k] & ~class_last;
        end
      end
    end
  end

  logic decode_clock;

  jtx_clock_gate decode_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clock(decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    for (int k = 0; k < 5; k++)
      hex_history[k] <= hex[31-k];
    for (int i = 0; i < 32; i++) begin
      decode_decoded[i] <= value[i];
    end
    decode_emit <= kept;
    decode_open_quote <= class_quote & class_inside;
    decode_role <= byte_role;
    decode_string_error <= failure;
    decode_length <= class_length;
    decode_last <= class_last;
  end

  // count register: emits below each position within its group of eight, the emits of the
  // groups below each group, and the emits behind the last opening quote of the beat and of its
  // first half, so the piece cuts need no copy of the count
  logic [2:0]  group_below [32];
  logic [3:0]  group_total [4];
  logic [5:0]  groups_before [5];
  logic [31:0] quote_after;
  logic [15:0] quote_before;
  logic [31:0] emit_after;
  logic [15:0] emit_before;
  logic [3:0]  after_group [4];
  logic [3:0]  before_group [2];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_total[g] = '0;
      for (int m = 0; m < 8; m++) begin
        group_below[8*g + m] = group_total[g][2:0];
        group_total[g] = group_total[g] + {3'd0, decode_emit[8*g + m]};
      end
    end
    groups_before[0] = '0;
    for (int g = 0; g < 4; g++)
      groups_before[g+1] = groups_before[g] + {2'd0, group_total[g]};
    for (int i = 0; i < 32; i++)
      quote_after[i] = ~|(decode_open_quote >> i);
    for (int i = 0; i < 16; i++)
      quote_before[i] = |(decode_open_quote[15:0] >> (i + 1));
    emit_after = decode_emit & quote_after;
    emit_before = decode_emit[15:0] & quote_before;
    for (int g = 0; g < 4; g++) begin
      after_group[g] = '0;
      for (int i = 0; i < 8; i++)
        after_group[g] = after_group[g] + {3'd0, emit_after[8*g + i]};
    end
    for (int g = 0; g < 2; g++) begin
      before_group[g] = '0;
      for (int i = 0; i < 8; i++)
        before_group[g] = before_group[g] + {3'd0, emit_before[8*g + i]};
    end
  end

  logic [7:0]  first_decoded [32];
  logic [31:0] first_emit;
  logic [31:0][3:0] first_role;
  logic [31:0] first_string_error;
  logic [5:0]  first_length;
  logic        first_last;
  logic [2:0]  first_group_below [32];
  logic [5:0]  first_groups_before [5];
  logic [3:0]  first_after [4];
  logic [3:0]  first_before [2];
  logic        first_quote;
  logic        first_quote_low;
  logic        first_after_none;
  logic        first_emit_none;
  logic        first_valid;
  logic        first_ready;
  logic        count_load;

  assign decode_ready = ~first_valid | first_ready;
  assign count_load = decode_valid & decode_ready;

  always_ff @(posedge clk) begin
    if (rst)
      first_valid <= 1'b0;
    else if (decode_ready)
      first_valid <= decode_valid;
  end

  logic count_clock;

  jtx_clock_gate count_gate (
    .clk(clk),
    .enable(count_load),
    .test_enable(test_enable),
    .gated_clock(count_clock)
  );

  always_ff @(posedge count_clock) begin
    for (int i = 0; i < 32; i++) first_decoded[i] <= decode_decoded[i];
    first_emit <= decode_emit;
    first_role <= decode_role;
    first_string_error <= decode_string_error;
    first_length <= decode_length;
    first_last <= decode_last;
    for (int i = 0; i < 32; i++) first_group_below[i] <= group_below[i];
    for (int i = 0; i < 5; i++) first_groups_before[i] <= groups_before[i];
    for (int i = 0; i < 4; i++) first_after[i] <= after_group[i];
    for (int i = 0; i < 2; i++) first_before[i] <= before_group[i];
    first_quote <= |decode_open_quote;
    first_quote_low <= |decode_open_quote[15:0];
    first_after_none <= ~|emit_after;
    first_emit_none <= ~|decode_emit;
  end

  // a count of the emits below position i can't exceed i, so the bits above are masked where
  // the count is read, which leaves their flops unread
  function automatic logic [5:0] count_bits(input int most);
    return 6'((1 << $clog2(most + 1)) - 1);
  endfunction

  // marks of each role
  logic [31:0] first_open_quote;
  logic [31:0] first_scalar;
  logic [31:0] first_colon;
  logic [31:0] first_comma;
  logic [31:0] first_token_byte;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      first_open_quote[i] = first_role[i] == ROLE_OPEN_QUOTE;
      first_scalar[i] = first_role[i] == ROLE_SCALAR;
      first_colon[i] = ~first_role[i][3] & first_role[i][0];
      first_comma[i] = ~first_role[i][3] & first_role[i][1];
      first_token_byte[i] = first_role[i][3];
    end
  end

  // decoded byte positions, each from the count within its group and those of the groups below
  logic [2:0] below_in_group [32];
  logic [5:0] below_groups [5];
  logic [5:0] running [33];

  always_comb begin
    for (int g = 0; g <= 4; g++)
      below_groups[g] = first_groups_before[g] & count_bits(8 * g);
    for (int i = 0; i < 32; i++) begin
      below_in_group[i] = first_group_below[i] & 3'(count_bits(i % 8));
      running[i] = {3'd0, below_in_group[i]} + below_groups[i / 8];
    end
    running[32] = below_groups[4];
  end

  // piece cuts: a string carried in cuts where its count since the piece start reaches 16 or
  // 32, and one opened in the first half cuts at most once, 16 bytes on, in the second half;
  // the count since the piece start is kept modulo 16 with a flag for none
  logic [3:0] piece_phase;
  logic       piece_none;
  logic [3:0] phase_next;
  logic       none_next;
  logic [3:0] after_total;
  logic [3:0] emit_total;
  logic [5:0] mark_cut;

  always_comb begin
    after_total = first_after[0] + first_after[1] + first_after[2] + first_after[3];
    emit_total = below_groups[4][3:0];
    mark_cut = 6'd16 + {2'd0, first_before[0]} + {2'd0, first_before[1]};
    if (first_quote) begin
      phase_next = after_total;
      none_next = first_after_none;
    end else begin
      phase_next = piece_phase + emit_total;
      none_next = piece_none & first_emit_none;
    end
  end

  // separators since the last token byte
  localparam logic [1:0] SEPARATOR_NONE = 2'd0;
  localparam logic [1:0] SEPARATOR_COLON = 2'd1;
  localparam logic [1:0] SEPARATOR_COMMA = 2'd2;
  localparam logic [1:0] SEPARATOR_BAD = 2'd3;

  // a scan of (cleared, one or more, two or more, colon among them) since the last token byte,
  // joined block by block as in the prefix copy, with the carry from the previous beat put in
  // only at the end
  logic        single_before;
  logic        double_before;
  logic        colon_before;
  logic [31:0] cleared [6];
  logic [31:0] single [6];
  logic [31:0] double [6];
  logic [31:0] colon [6];
  logic [31:0] single_held;
  logic [31:0] double_held;
  logic [31:0] colon_held;
  logic [1:0]  separator_next [32];
  logic [1:0]  separator_last;

  always_comb begin
    cleared[0] = first_token_byte;
    single[0] = first_colon | first_comma;
    double[0] = '0;
    colon[0] = first_colon;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (((i >> level) & 1) == 1) begin
          cleared[level+1][i] = cleared[level][i] | cleared[level][((i >> level) << level) - 1];
          single[level+1][i] = single[level][i] | (~cleared[level][i] & single[level][((i >> level) << level) - 1]);
          double[level+1][i] = double[level][i]
                             | (~cleared[level][i] & (double[level][((i >> level) << level) - 1]
                                                    | (single[level][((i >> level) << level) - 1] & single[level][i])));
          colon[level+1][i] = colon[level][i] | (~cleared[level][i] & colon[level][((i >> level) << level) - 1]);
        end else begin
          cleared[level+1][i] = cleared[level][i];
          single[level+1][i] = single[level][i];
          double[level+1][i] = double[level][i];
          colon[level+1][i] = colon[level][i];
        end
      end
    end
    single_held = single[5] | (~cleared[5] & {32{single_before}});
    double_held = double[5] | (~cleared[5] & ({32{double_before}} | ({32{single_before}} & single[5])));
    colon_held = colon[5] | (~cleared[5] & {32{colon_before}});
  end

  function automatic logic [1:0] separator_class(input logic held_single, input logic held_double,
                                                 input logic held_colon);
    if (held_double)
      return SEPARATOR_BAD;
    else if (held_single)
      return held_colon ? SEPARATOR_COLON : SEPARATOR_COMMA;
    else
      return SEPARATOR_NONE;
  endfunction

  always_comb begin
    separator_next[0] = separator_class(single_before, double_before, colon_before);
    for (int p = 1; p < 32; p++)
      separator_next[p] = separator_class(single_held[p-1], double_held[p-1], colon_held[p-1]);
    separator_last = separator_class(single_held[31], double_held[31], colon_held[31]);
  end

  // first bytes of numbers and literals, with the run carried across beats
  logic        scalar_tail;
  logic [31:0] first_scalar_start;

  always_comb begin
    for (int p = 0; p < 32; p++)
      first_scalar_start[p] = first_scalar[p] & (p == 0 ? ~scalar_tail : ~first_scalar[(p+31) % 32]);
  end

  // output register
  logic [5:0] count_held [33];
  logic       second_load;

  always_comb begin
    for (int i = 0; i < 33; i++)
      count[i] = count_held[i] & count_bits(i);
  end

  assign first_ready = ~out_valid | out_ready;
  assign second_load = first_valid & first_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      single_before <= 1'b0;
      double_before <= 1'b0;
      colon_before <= 1'b0;
      scalar_tail <= 1'b0;
      piece_phase <= 4'd0;
      piece_none <= 1'b1;
    end else begin
      if (first_ready)
        out_valid <= first_valid;
      if (second_load) begin
        scalar_tail <= first_scalar[31] & ~first_last;
        single_before <= single_held[31] & ~first_last;
        double_before <= double_held[31] & ~first_last;
        colon_before <= colon_held[31] & ~first_last;
        piece_phase <= first_last ? 4'd0 : phase_next;
        piece_none <= first_last | none_next;
      end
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
    for (int i = 0; i < 32; i++) begin
      decoded[i] <= first_decoded[i];
      separator_before[i] <= separator_next[i];
    end
    for (int i = 0; i < 33; i++)
      count_held[i] <= running[i];
    separator_end <= separator_last;
    emit <= first_emit;
    open_quote <= first_open_quote;
    for (int i = 0; i < 32; i++)
      role[i] <= first_role[i][2:0] & {3{first_role[i][3]}};
    scalar_start <= first_scalar_start;
    string_error <= first_string_error;
    piece_need <= 4'd0 - piece_phase;
    piece_empty <= piece_none;
    piece_mark <= mark_cut;
    length <= first_length;
    last <= first_last;
  end

endmodule
