module jtx_unescape (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic [255:0] class_data,
  input  logic [5:0]   class_length,
  input  logic         class_last,
  input  logic [31:0]  class_quote,
  input  logic [31:0]  class_escaped,
  input  logic [31:0]  class_backslash,
  input  logic [31:0]  class_inside,
  input  logic [31:0]  class_structural,
  input  logic [31:0]  class_whitespace,
  input  logic         class_valid,
  output logic         class_ready,

  output logic [7:0]   decoded [32],
  output logic [31:0]  emit,
  output logic [5:0]   count [33],
  output logic [3:0]   code [32],
  output logic [31:0]  open_quote,
  output logic [31:0]  close_quote,
  output logic [31:0]  content,
  output logic [31:0]  scalar,
  output logic [31:0]  scalar_start,
  output logic [31:0]  scalar_end,
  output logic [31:0]  open_object,
  output logic [31:0]  close_object,
  output logic [31:0]  open_array,
  output logic [31:0]  close_array,
  output logic [1:0]   separator_before [32],
  output logic [1:0]   separator_end,
  output logic [31:0]  string_error,
  output logic [31:0]  mark_reach [5],
  output logic [1:0]   word_class [32],
  output logic [2:0]   scalar_rank [32],
  output logic [1:0]   scalar_class [32],
  output logic [31:0]  point_before,
  output logic [31:0]  exponent_before,
  output logic [31:0]  fraction,
  output logic         fraction_before,
  output logic [3:0]   piece_need,
  output logic         piece_empty,
  output logic [5:0]   piece_mark,
  output logic [5:0]   length,
  output logic         last,
  output logic         out_valid,
  input  logic         out_ready
);

  // scalar character codes
  localparam logic [3:0] CODE_OTHER = 4'd0;
  localparam logic [3:0] CODE_ZERO = 4'd1;
  localparam logic [3:0] CODE_DIGIT = 4'd2;
  localparam logic [3:0] CODE_MINUS = 4'd3;
  localparam logic [3:0] CODE_PLUS = 4'd4;
  localparam logic [3:0] CODE_POINT = 4'd5;
  localparam logic [3:0] CODE_LOWER_E = 4'd6;
  localparam logic [3:0] CODE_UPPER_E = 4'd7;
  localparam logic [3:0] CODE_T = 4'd8;
  localparam logic [3:0] CODE_R = 4'd9;
  localparam logic [3:0] CODE_U = 4'd10;
  localparam logic [3:0] CODE_F = 4'd11;
  localparam logic [3:0] CODE_A = 4'd12;
  localparam logic [3:0] CODE_L = 4'd13;
  localparam logic [3:0] CODE_S = 4'd14;
  localparam logic [3:0] CODE_N = 4'd15;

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
      lead[i] = inner[i] & class_backslash[i] & ~class_escaped[i];
      escape_char[i] = inner[i] & class_escaped[i];
      escape_u[i] = escape_char[i] & (bytes[i] == 8'h75);
      outside[i] = ~class_inside[i] & ~class_quote[i];
      // the classifier leaves the structural and space marks unmasked by the string, so that
      // mask is taken here
      structural[i] = class_structural[i] & ~class_inside[i];
      colon_here[i] = bytes[i] == 8'h3a;
      comma_here[i] = bytes[i] == 8'h2c;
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

  // decode register
  logic [7:0]  decode_decoded [32];
  logic [31:0] decode_emit;
  logic [31:0] decode_open_quote;
  logic [31:0] decode_close_quote;
  logic [31:0] decode_content;
  logic [31:0] decode_scalar;
  logic [31:0] decode_open_object;
  logic [31:0] decode_close_object;
  logic [31:0] decode_open_array;
  logic [31:0] decode_close_array;
  logic [31:0] decode_colon;
  logic [31:0] decode_comma;
  logic [31:0] decode_string_error;
  logic [31:0] decode_token_byte;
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
    decode_close_quote <= class_quote & ~class_inside;
    decode_content <= inner;
    decode_scalar <= outside & ~class_structural & ~class_whitespace;
    for (int i = 0; i < 32; i++) begin
      decode_open_object[i] <= structural[i] & (bytes[i] == 8'h7b);
      decode_close_object[i] <= structural[i] & (bytes[i] == 8'h7d);
      decode_open_array[i] <= structural[i] & (bytes[i] == 8'h5b);
      decode_close_array[i] <= structural[i] & (bytes[i] == 8'h5d);
      decode_colon[i] <= structural[i] & colon_here[i];
      decode_comma[i] <= structural[i] & comma_here[i];
    end
    decode_string_error <= failure;
    decode_token_byte <= class_quote | inner | (outside & ~class_structural & ~class_whitespace)
                      | (structural & ~colon_here & ~comma_here);
    decode_length <= class_length;
    decode_last <= class_last;
  end

  // count register: emits counted over windows of eight, and the emits behind the last opening
  // quote of the beat and of its first half, so the piece cuts need no copy of the count
  logic [3:0]  window [33];
  logic [31:0] quote_after;
  logic [15:0] quote_before;
  logic [31:0] emit_after;
  logic [15:0] emit_before;
  logic [3:0]  after_group [4];
  logic [3:0]  before_group [2];

  jtx_prefix_count #(.WIDTH(32), .COUNT_BITS(4), .LEVELS(3)) emit_window (
    .bits(decode_emit),
    .counts(window)
  );

  always_comb begin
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

  // scalar character codes, from the decoded bytes, which are the input bytes wherever a code is
  // read; a byte that an unfinished \u changed lies behind a string error
  logic [3:0] scalar_code [32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      case (decode_decoded[i])
        8'h30: scalar_code[i] = CODE_ZERO;
        8'h2d: scalar_code[i] = CODE_MINUS;
        8'h2b: scalar_code[i] = CODE_PLUS;
        8'h2e: scalar_code[i] = CODE_POINT;
        8'h65: scalar_code[i] = CODE_LOWER_E;
        8'h45: scalar_code[i] = CODE_UPPER_E;
        8'h74: scalar_code[i] = CODE_T;
        8'h72: scalar_code[i] = CODE_R;
        8'h75: scalar_code[i] = CODE_U;
        8'h66: scalar_code[i] = CODE_F;
        8'h61: scalar_code[i] = CODE_A;
        8'h6c: scalar_code[i] = CODE_L;
        8'h73: scalar_code[i] = CODE_S;
        8'h6e: scalar_code[i] = CODE_N;
        default: scalar_code[i] = decode_decoded[i] >= 8'h31 && decode_decoded[i] <= 8'h39 ? CODE_DIGIT : CODE_OTHER;
      endcase
    end
  end

  logic [7:0]  first_decoded [32];
  logic [31:0] first_emit;
  logic [3:0]  first_code [32];
  logic [31:0] first_open_quote;
  logic [31:0] first_close_quote;
  logic [31:0] first_content;
  logic [31:0] first_scalar;
  logic [31:0] first_open_object;
  logic [31:0] first_close_object;
  logic [31:0] first_open_array;
  logic [31:0] first_close_array;
  logic [31:0] first_colon;
  logic [31:0] first_comma;
  logic [31:0] first_string_error;
  logic [31:0] first_token_byte;
  logic [5:0]  first_length;
  logic        first_last;
  logic [3:0]  first_window [33];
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
    first_decoded <= decode_decoded;
    first_code <= scalar_code;
    first_emit <= decode_emit;
    first_open_quote <= decode_open_quote;
    first_close_quote <= decode_close_quote;
    first_content <= decode_content;
    first_scalar <= decode_scalar;
    first_open_object <= decode_open_object;
    first_close_object <= decode_close_object;
    first_open_array <= decode_open_array;
    first_close_array <= decode_close_array;
    first_colon <= decode_colon;
    first_comma <= decode_comma;
    first_string_error <= decode_string_error;
    first_token_byte <= decode_token_byte;
    first_length <= decode_length;
    first_last <= decode_last;
    first_window <= window;
    first_after <= after_group;
    first_before <= before_group;
    first_quote <= |decode_open_quote;
    first_quote_low <= |decode_open_quote[15:0];
    first_after_none <= ~|emit_after;
    first_emit_none <= ~|decode_emit;
  end

  // decoded byte positions, the last two levels of the count
  logic [4:0] sixteen [33];
  logic [5:0] running [33];

  always_comb begin
    for (int i = 0; i <= 32; i++)
      sixteen[i] = {1'b0, first_window[i]} + (i >= 8 ? {1'b0, first_window[i-8]} : 5'd0);
    for (int i = 0; i <= 32; i++)
      running[i] = {1'b0, sixteen[i]} + (i >= 16 ? {1'b0, sixteen[i-16]} : 6'd0);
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
    emit_total = first_window[8] + first_window[16] + first_window[24] + first_window[32];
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
  // with the carry from the previous beat put in only at the end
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
        if (i >= (1 << level)) begin
          cleared[level+1][i] = cleared[level][i] | cleared[level][i - (1 << level)];
          single[level+1][i] = single[level][i] | (~cleared[level][i] & single[level][i - (1 << level)]);
          double[level+1][i] = double[level][i]
                             | (~cleared[level][i] & (double[level][i - (1 << level)]
                                                    | (single[level][i - (1 << level)] & single[level][i])));
          colon[level+1][i] = colon[level][i] | (~cleared[level][i] & colon[level][i - (1 << level)]);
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

  // number and literal bounds, with the run carried across beats
  logic        scalar_tail;
  logic [31:0] first_scalar_start;
  logic [31:0] first_scalar_end;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      first_scalar_start[p] = first_scalar[p] & (p == 0 ? ~scalar_tail : ~first_scalar[(p+31) % 32]);
      first_scalar_end[p] = first_scalar[p] & (p == 31 ? first_last : ~first_scalar[(p+1) % 32]);
    end
  end

  // fraction and exponent marks within a number, with the run carried across beats
  logic [31:0] is_point;
  logic [31:0] is_exponent;
  logic [31:0] point_held;
  logic [31:0] exponent_held;
  logic        point_carry;
  logic        exponent_carry;
  logic [31:0] point_next;
  logic [31:0] exponent_next;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      is_point[p] = first_scalar[p] & (first_code[p] == CODE_POINT);
      is_exponent[p] = first_scalar[p] & ((first_code[p] == CODE_LOWER_E) | (first_code[p] == CODE_UPPER_E));
    end
  end

  jtx_prefix_hold #(.WIDTH(32)) point_scan (
    .set(is_point),
    .clear(first_scalar_start),
    .initial_value(point_carry),
    .held(point_held)
  );

  jtx_prefix_hold #(.WIDTH(32)) exponent_scan (
    .set(is_exponent),
    .clear(first_scalar_start),
    .initial_value(exponent_carry),
    .held(exponent_held)
  );

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      point_next[p] = ~first_scalar_start[p] & (p == 0 ? point_carry : point_held[(p+31) % 32]);
      exponent_next[p] = ~first_scalar_start[p] & (p == 0 ? exponent_carry : exponent_held[(p+31) % 32]);
    end
  end

  // distance of each byte from its number's or literal's first byte (held at 5), and the
  // literal class for the syntax check, from the first byte when it is at most four back, else
  // from the carry; a later byte of a literal is checked as a number, because the literal has
  // already failed at the byte after its last letter
  localparam logic [1:0] CLASS_NUMBER = 2'd0;
  localparam logic [1:0] CLASS_TRUE = 2'd1;
  localparam logic [1:0] CLASS_FALSE = 2'd2;
  localparam logic [1:0] CLASS_NULL = 2'd3;

  logic [2:0]  rank_carry;
  logic [1:0]  class_carry;
  logic [1:0]  start_class [32];
  logic [2:0]  rank_next [32];
  logic [1:0]  class_next [32];

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      case (first_code[p])
        CODE_T: start_class[p] = CLASS_TRUE;
        CODE_F: start_class[p] = CLASS_FALSE;
        CODE_N: start_class[p] = CLASS_NULL;
        default: start_class[p] = CLASS_NUMBER;
      endcase
    end
    for (int p = 0; p < 32; p++) begin
      class_next[p] = p <= 4 ? class_carry : CLASS_NUMBER;
      rank_next[p] = 3'd5;
      for (int back = 4; back >= 0; back--) begin
        if (p - back >= 0) begin
          if (first_scalar_start[p-back]) begin
            class_next[p] = start_class[p-back];
            rank_next[p] = 3'(back);
          end
        end
      end
      if (rank_next[p] == 3'd5 && p < 4 && 4'(rank_carry) + 4'(p) + 4'd1 < 4'd5)
        rank_next[p] = rank_carry + 3'(p) + 3'd1;
    end
  end

  // class of the last first byte, for the next beat, by a tree of pairs
  logic       last_found [6][32];
  logic [1:0] last_class [6][32];
  logic [1:0] class_last_start;

  always_comb begin
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 32; i++) begin
        last_found[level][i] = 1'b0;
        last_class[level][i] = CLASS_NUMBER;
      end
    end
    for (int i = 0; i < 32; i++) begin
      last_found[0][i] = first_scalar_start[i];
      last_class[0][i] = start_class[i];
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        last_found[level+1][i] = last_found[level][2*i] | last_found[level][2*i+1];
        last_class[level+1][i] = last_found[level][2*i+1] ? last_class[level][2*i+1] : last_class[level][2*i];
      end
    end
    class_last_start = last_found[5][0] ? last_class[5][0] : class_carry;
  end

  // token marks (opening quotes and first bytes of numbers and literals) scanned ahead for the
  // token scan's copy, level by level
  logic [31:0] reach [6];

  always_comb begin
    reach[0] = first_open_quote | first_scalar_start;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++)
        reach[level+1][i] = reach[level][i] | (i >= (1 << level) ? reach[level][(i + 32 - (1 << level)) % 32] : 1'b0);
    end
  end

  // output register
  logic second_load;

  assign first_ready = ~out_valid | out_ready;
  assign second_load = first_valid & first_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      single_before <= 1'b0;
      double_before <= 1'b0;
      colon_before <= 1'b0;
      scalar_tail <= 1'b0;
      point_carry <= 1'b0;
      exponent_carry <= 1'b0;
      rank_carry <= 3'd5;
      class_carry <= CLASS_NUMBER;
      piece_phase <= 4'd0;
      piece_none <= 1'b1;
    end else begin
      if (first_ready)
        out_valid <= first_valid;
      if (second_load) begin
        scalar_tail <= first_scalar[31] & ~first_last;
        point_carry <= point_held[31] & ~first_last;
        rank_carry <= first_last ? 3'd5 : rank_next[31];
        class_carry <= first_last ? CLASS_NUMBER : class_last_start;
        exponent_carry <= exponent_held[31] & ~first_last;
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
      code[i] <= first_code[i];
      separator_before[i] <= separator_next[i];
    end
    for (int i = 0; i < 33; i++)
      count[i] <= running[i];
    separator_end <= separator_last;
    emit <= first_emit;
    open_quote <= first_open_quote;
    close_quote <= first_close_quote;
    content <= first_content;
    scalar <= first_scalar;
    scalar_start <= first_scalar_start;
    scalar_end <= first_scalar_end;
    open_object <= first_open_object;
    close_object <= first_close_object;
    open_array <= first_open_array;
    close_array <= first_close_array;
    string_error <= first_string_error;
    for (int level = 0; level < 5; level++)
      mark_reach[level] <= reach[level+1];
    scalar_rank <= rank_next;
    word_class <= start_class;
    scalar_class <= class_next;
    point_before <= point_next;
    exponent_before <= exponent_next;
    fraction <= point_held | exponent_held;
    fraction_before <= point_carry | exponent_carry;
    piece_need <= 4'd0 - piece_phase;
    piece_empty <= piece_none;
    piece_mark <= mark_cut;
    length <= first_length;
    last <= first_last;
  end

endmodule
