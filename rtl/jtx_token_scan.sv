module jtx_token_scan
  import jtx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic [7:0]  decoded [32],
  input  logic [31:0] emit,
  input  logic [5:0]  count [33],
  input  logic [31:0] open_quote,
  input  logic [31:0][2:0] role,
  input  logic [31:0] scalar_start,
  input  logic [1:0]  separator_before [32],
  input  logic [1:0]  separator_end,
  input  logic [31:0] string_error,
  input  logic [3:0]  piece_need,
  input  logic        piece_empty,
  input  logic [5:0]  piece_mark,
  input  logic [5:0]  length,
  input  logic        last,
  input  logic        in_valid,
  output logic        in_ready,

  // slot 0 ends a number or literal left open by the previous beat, slot p + 1 is position p
  output logic [32:0] slot_event,
  output logic [3:0]  slot_kind [33],
  output logic [32:0] slot_final,
  output logic [5:0]  slot_start [33],
  output logic [5:0]  slot_piece [33],
  output logic [5:0]  slot_finish [33],
  output logic [1:0]  slot_separator [33],
  output logic [32:0] slot_negative,
  output logic [32:0] slot_fraction,
  output logic [32:0] slot_error,
  output logic [3:0]  slot_window [33],
  output logic [31:0] slot_cut,
  output logic [7:0]  text_byte [32],
  output logic [31:0] text_keep,
  output logic [4:0]  text_shift [32],
  output logic [5:0]  text_count,
  output logic [15:0] base,
  output logic [15:0] carried_start,
  output logic        carried_piece,
  output logic        carried_over,
  output logic        too_long,
  output logic        open_string,
  output logic [1:0]  end_separator,
  output logic        open_first,
  output logic [1:0]  open_separator,
  output logic [19:0] message_length,
  output logic        out_last,
  output logic        out_valid,
  input  logic        out_ready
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

  // scalar classes by first character
  localparam logic [1:0] CLASS_NUMBER = 2'd0;
  localparam logic [1:0] CLASS_TRUE = 2'd1;
  localparam logic [1:0] CLASS_FALSE = 2'd2;
  localparam logic [1:0] CLASS_NULL = 2'd3;

  // separator classes
  localparam logic [1:0] SEPARATOR_NONE = 2'd0;
  localparam logic [1:0] SEPARATOR_COLON = 2'd1;
  localparam logic [1:0] SEPARATOR_COMMA = 2'd2;
  localparam logic [1:0] SEPARATOR_BAD = 2'd3;

  // the text carry holds the last 20 decoded bytes, so a token's text starts at index 20 of the
  // text that the next stage packs
  localparam logic [6:0] TEXT_ORIGIN = 7'd20;

  // state carried from the previous beat
  // byte offset of the beat and of the next one, multiples of 32, so a position within the beat
  // is joined on and a full last beat takes the next offset. bit 20 is sticky and marks a
  // saturated length, since the bits below it only matter in a message under 16 KB
  logic [20:0] offset;
  logic [20:0] offset_ahead;
  // carries out of bits 10:5 and 15:11 are registered a beat ahead, so no carry runs the width
  logic        ahead_low_full;
  logic        ahead_middle_full;
  logic        scalar_before;
  logic [15:0] token_start;
  logic [5:0]  token_piece;
  logic [1:0]  token_class;
  logic [1:0]  token_separator;
  logic        token_negative;
  logic        piece_seen_before;
  logic        over_before;
  logic        token_end_bad;
  logic [3:0]  code_before [2];

  // scalar character codes, from the decoded bytes, which are the input bytes wherever a code is
  // read; a byte that an unfinished \u changed lies behind a string error
  logic [3:0] code [32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      case (decoded[i])
        8'h30: code[i] = CODE_ZERO;
        8'h2d: code[i] = CODE_MINUS;
        8'h2b: code[i] = CODE_PLUS;
        8'h2e: code[i] = CODE_POINT;
        8'h65: code[i] = CODE_LOWER_E;
        8'h45: code[i] = CODE_UPPER_E;
        8'h74: code[i] = CODE_T;
        8'h72: code[i] = CODE_R;
        8'h75: code[i] = CODE_U;
        8'h66: code[i] = CODE_F;
        8'h61: code[i] = CODE_A;
        8'h6c: code[i] = CODE_L;
        8'h73: code[i] = CODE_S;
        8'h6e: code[i] = CODE_N;
        default: code[i] = decoded[i] >= 8'h31 && decoded[i] <= 8'h39 ? CODE_DIGIT : CODE_OTHER;
      endcase
    end
  end

  // byte roles, as the unescape stage codes them, and the last bytes of numbers and literals
  logic [31:0] content;
  logic [31:0] close_quote;
  logic [31:0] scalar;
  logic [31:0] scalar_end;
  logic [31:0] bracket;
  logic [31:0] open_object;
  logic [31:0] close_object;
  logic [31:0] open_array;
  logic [31:0] close_array;
  logic [31:0] position_valid;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      content[p] = role[p] == 3'b001;
      close_quote[p] = role[p] == 3'b010;
      scalar[p] = role[p] == 3'b011;
      bracket[p] = role[p][2];
      open_object[p] = role[p] == 3'b100;
      close_object[p] = role[p] == 3'b101;
      open_array[p] = role[p] == 3'b110;
      close_array[p] = role[p] == 3'b111;
      position_valid[p] = ~last | (6'(p) < length);
    end
    for (int p = 0; p < 32; p++)
      scalar_end[p] = scalar[p] & (p == 31 ? last : ~scalar[(p+1) % 32]);
  end

  // token facts copied from the token's first byte, the piece start as its text index
  localparam int INFO_BITS = 17;

  logic [6:0]           text_index [33];
  logic [31:0]          token_mark;
  logic [INFO_BITS-1:0] info_value [32];
  logic [INFO_BITS-1:0] info_initial;
  logic [INFO_BITS-1:0] info [32];
  logic [31:0]          info_marked;
  logic [1:0]           first_class [32];

  always_comb begin
    for (int p = 0; p <= 32; p++)
      text_index[p] = TEXT_ORIGIN + {1'b0, count[p]};
    for (int p = 0; p < 32; p++) begin
      case (code[p])
        CODE_T: first_class[p] = CLASS_TRUE;
        CODE_F: first_class[p] = CLASS_FALSE;
        CODE_N: first_class[p] = CLASS_NULL;
        default: first_class[p] = CLASS_NUMBER;
      endcase
      info_value[p] = {first_class[p], separator_before[p], code[p] == CODE_MINUS,
                       text_index[p][5:0], 1'b0, 5'(p)};
    end
    token_mark = open_quote | scalar_start;
    info_initial = {token_class, token_separator, token_negative, token_piece, 6'b100000};
  end

  jtx_prefix_copy #(.WIDTH(32), .VALUE_BITS(INFO_BITS)) info_scan (
    .mark(token_mark),
    .value(info_value),
    .initial_value(info_initial),
    .copied(info),
    .marked(info_marked)
  );

  logic [5:0] info_start [32];
  logic [5:0] info_piece [32];
  logic       info_negative [32];
  logic [1:0] info_separator [32];
  logic [1:0] info_class [32];

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      info_start[p] = info[p][5:0];
      info_piece[p] = info[p][11:6];
      info_negative[p] = info[p][12];
      info_separator[p] = info[p][14:13];
      info_class[p] = info[p][16:15];
    end
  end

  // piece cuts: the 17th and 33rd decoded byte of a piece start a new piece. A string carried in
  // cuts where its count modulo 16 meets the need worked out upstream; one opened in the beat
  // can only reach 16 bytes when it opened in the first half and the cut falls in the second
  logic [31:0] cut;
  logic [31:0] mark_high;

  always_comb begin
    for (int p = 0; p < 32; p++)
      mark_high[p] = p >= 16 && |(token_mark[31:16] << (31 - p));
    for (int p = 0; p < 32; p++) begin
      if (info_marked[p])
        cut[p] = p >= 16 && !mark_high[p] && count[p] == piece_mark;
      else
        cut[p] = (count[p][3:0] == piece_need) & ~(piece_empty & (count[p] == 6'd0));
      cut[p] = cut[p] & emit[p] & content[p];
    end
  end

  // number and literal syntax
  logic [2:0]  rank [32];
  logic [3:0]  code_view [34];
  logic [31:0] scalar_failure;
  logic [31:0] end_failure;

  function automatic logic [3:0] word_code(input logic [1:0] word, input logic [2:0] index);
    logic [3:0] result;
    result = CODE_OTHER;
    case (word)
      CLASS_TRUE:
        case (index)
          3'd0: result = CODE_T;
          3'd1: result = CODE_R;
          3'd2: result = CODE_U;
          3'd3: result = CODE_LOWER_E;
          default: result = CODE_OTHER;
        endcase
      CLASS_FALSE:
        case (index)
          3'd0: result = CODE_F;
          3'd1: result = CODE_A;
          3'd2: result = CODE_L;
          3'd3: result = CODE_S;
          3'd4: result = CODE_LOWER_E;
          default: result = CODE_OTHER;
        endcase
      default:
        case (index)
          3'd0: result = CODE_N;
          3'd1: result = CODE_U;
          3'd2: result = CODE_L;
          3'd3: result = CODE_L;
          default: result = CODE_OTHER;
        endcase
    endcase
    return result;
  endfunction

  function automatic logic [2:0] word_last(input logic [1:0] word);
    return word == CLASS_FALSE ? 3'd4 : 3'd3;
  endfunction

  always_comb begin
    code_view[0] = code_before[1];
    code_view[1] = code_before[0];
    for (int p = 0; p < 32; p++)
      code_view[p+2] = code[p];
  end

  // fraction and exponent marks within a number, with the run carried across beats
  logic [31:0] is_point;
  logic [31:0] is_exponent;
  logic [31:0] point_held;
  logic [31:0] exponent_held;
  logic        point_carry;
  logic        exponent_carry;
  logic [31:0] point_before;
  logic [31:0] exponent_before;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      is_point[p] = scalar[p] & (code[p] == CODE_POINT);
      is_exponent[p] = scalar[p] & ((code[p] == CODE_LOWER_E) | (code[p] == CODE_UPPER_E));
    end
  end

  jtx_prefix_hold #(.WIDTH(32)) point_scan (
    .set(is_point),
    .clear(scalar_start),
    .initial_value(point_carry),
    .held(point_held)
  );

  jtx_prefix_hold #(.WIDTH(32)) exponent_scan (
    .set(is_exponent),
    .clear(scalar_start),
    .initial_value(exponent_carry),
    .held(exponent_held)
  );

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      point_before[p] = ~scalar_start[p] & (p == 0 ? point_carry : point_held[(p+31) % 32]);
      exponent_before[p] = ~scalar_start[p] & (p == 0 ? exponent_carry : exponent_held[(p+31) % 32]);
    end
  end

  // distance of each byte from its number's or literal's first byte (held at 5), and the
  // literal class for the syntax check, from the first byte when it is at most four back, else
  // from the carry; a later byte of a literal is checked as a number, because the literal has
  // already failed at the byte after its last letter
  logic [2:0]  rank_carry;
  logic [1:0]  class_carry;
  logic [1:0]  near_class [32];

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      near_class[p] = p <= 4 ? class_carry : CLASS_NUMBER;
      rank[p] = 3'd5;
      for (int back = 4; back >= 0; back--) begin
        if (p - back >= 0) begin
          if (scalar_start[p-back]) begin
            near_class[p] = first_class[p-back];
            rank[p] = 3'(back);
          end
        end
      end
      if (rank[p] == 3'd5 && p < 4 && 4'(rank_carry) + 4'(p) + 4'd1 < 4'd5)
        rank[p] = rank_carry + 3'(p) + 3'd1;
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
      last_found[0][i] = scalar_start[i];
      last_class[0][i] = first_class[i];
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        last_found[level+1][i] = last_found[level][2*i] | last_found[level][2*i+1];
        last_class[level+1][i] = last_found[level][2*i+1] ? last_class[level][2*i+1] : last_class[level][2*i];
      end
    end
    class_last_start = last_found[5][0] ? last_class[5][0] : class_carry;
  end

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      logic [3:0] here;
      logic [3:0] previous;
      logic [3:0] previous_two;
      logic       after_exponent;
      logic       after_digit;
      logic       digit_here;
      here = code[p];
      previous = code_view[p+1];
      previous_two = code_view[p];
      after_exponent = (rank[p] != 3'd0) & ((previous == CODE_LOWER_E) | (previous == CODE_UPPER_E));
      after_digit = (rank[p] != 3'd0) & ((previous == CODE_ZERO) | (previous == CODE_DIGIT));
      digit_here = (here == CODE_ZERO) | (here == CODE_DIGIT);
      scalar_failure[p] = 1'b0;
      end_failure[p] = 1'b0;
      if (near_class[p] != CLASS_NUMBER) begin
        if (rank[p] > word_last(near_class[p]) || here != word_code(near_class[p], rank[p]))
          scalar_failure[p] = 1'b1;
        if (p < 31 && rank[p] == word_last(near_class[p]) && scalar[(p+1) % 32])
          scalar_failure[p] = 1'b1;
        end_failure[p] = rank[p] != word_last(near_class[p]);
      end else begin
        case (here)
          CODE_ZERO, CODE_DIGIT:
            if ((previous == CODE_ZERO)
                && (rank[p] == 3'd1 || (rank[p] == 3'd2 && previous_two == CODE_MINUS)))
              scalar_failure[p] = 1'b1;
          CODE_MINUS:
            if (rank[p] != 3'd0 && !after_exponent)
              scalar_failure[p] = 1'b1;
          CODE_PLUS:
            if (!after_exponent)
              scalar_failure[p] = 1'b1;
          CODE_POINT:
            if (!after_digit || point_before[p] || exponent_before[p])
              scalar_failure[p] = 1'b1;
          CODE_LOWER_E, CODE_UPPER_E:
            if (!after_digit || exponent_before[p])
              scalar_failure[p] = 1'b1;
          default:
            scalar_failure[p] = 1'b1;
        endcase
        if (rank[p] != 3'd0 && !digit_here && !((here == CODE_PLUS || here == CODE_MINUS) && after_exponent)) begin
          if (previous == CODE_MINUS || previous == CODE_PLUS || previous == CODE_POINT)
            scalar_failure[p] = 1'b1;
        end
        if (rank[p] != 3'd0 && after_exponent && !digit_here && here != CODE_PLUS && here != CODE_MINUS)
          scalar_failure[p] = 1'b1;
        end_failure[p] = !digit_here;
      end
    end
  end

  // events and their facts
  logic [32:0] event_next;
  logic [3:0]  kind_next [33];
  logic [32:0] final_next;
  logic [5:0]  start_next [33];
  logic [5:0]  piece_next [33];
  logic [5:0]  finish_next [33];
  logic [1:0]  separator_next [33];
  logic [32:0] negative_next;
  logic [32:0] fraction_next;
  logic [32:0] error_next;

  function automatic logic [3:0] scalar_kind(input logic [1:0] word);
    case (word)
      CLASS_TRUE: return ITEM_TRUE;
      CLASS_FALSE: return ITEM_FALSE;
      CLASS_NULL: return ITEM_NULL;
      default: return ITEM_NUM;
    endcase
  endfunction

  always_comb begin
    event_next[0] = scalar_before & ~scalar[0];
    kind_next[0] = scalar_kind(token_class);
    final_next[0] = 1'b0;
    start_next[0] = 6'b100000;
    piece_next[0] = token_piece;
    finish_next[0] = 6'(TEXT_ORIGIN);
    separator_next[0] = token_separator;
    negative_next[0] = token_negative;
    fraction_next[0] = point_carry | exponent_carry;
    error_next[0] = event_next[0] & token_end_bad;
    for (int p = 0; p < 32; p++) begin
      event_next[p+1] = position_valid[p]
                      & (bracket[p] | close_quote[p] | cut[p] | scalar_end[p]);
      if (open_object[p])
        kind_next[p+1] = ITEM_OBJ_OPEN;
      else if (close_object[p])
        kind_next[p+1] = ITEM_OBJ_CLOSE;
      else if (open_array[p])
        kind_next[p+1] = ITEM_ARR_OPEN;
      else if (close_array[p])
        kind_next[p+1] = ITEM_ARR_CLOSE;
      else if (scalar[p])
        kind_next[p+1] = scalar_kind(info_class[p]);
      else
        kind_next[p+1] = ITEM_STR;
      final_next[p+1] = close_quote[p];
      start_next[p+1] = bracket[p] ? {1'b0, 5'(p)} : info_start[p];
      piece_next[p+1] = info_piece[p];
      finish_next[p+1] = cut[p] ? text_index[p][5:0] : text_index[p+1][5:0];
      separator_next[p+1] = bracket[p] ? separator_before[p] : info_separator[p];
      negative_next[p+1] = info_negative[p];
      fraction_next[p+1] = point_held[p] | exponent_held[p];
      error_next[p+1] = position_valid[p]
                      & (string_error[p]
                       | (scalar[p] & scalar_failure[p])
                       | (scalar_end[p] & end_failure[p]));
    end
  end

  // events that are not piece cuts, counted over windows of eight positions for the next stage's
  // ranks; a beat holds two cuts at most, which that stage adds in
  logic [31:0] plain;
  logic [3:0]  plain_window [33];

  always_comb begin
    for (int p = 0; p < 32; p++)
      plain[p] = position_valid[p] & (bracket[p] | close_quote[p] | scalar_end[p]);
  end

  jtx_prefix_count #(.WIDTH(32), .COUNT_BITS(4), .LEVELS(3)) plain_count (
    .bits(plain),
    .counts(plain_window)
  );

  // state left for the next beat
  logic        token_carried;

  // the open piece's start in the next beat's text is worked out there from registered values
  logic [6:0] carried_length;
  logic [6:0] carried_piece_length;

  always_comb begin
    if (carried_length > 7'd32)
      carried_piece_length = carried_length - 7'd32;
    else if (carried_length > 7'd16)
      carried_piece_length = carried_length - 7'd16;
    else
      carried_piece_length = carried_length;
    if (scalar_before)
      token_piece = carried_length > 7'd20 ? 6'd0 : 6'(TEXT_ORIGIN - carried_length);
    else
      token_piece = 6'(TEXT_ORIGIN - carried_piece_length);
  end

  assign token_carried = info_start[31][5];

  // piece facts of a string left open, worked out a cycle late from the registered piece start,
  // so they stay off the copy of the token facts
  logic        open_carried;
  logic        open_inside;
  logic        open_last;
  logic        piece_seen;
  logic        over_seen;

  always_comb begin
    piece_seen = ~open_last & ((open_carried & piece_seen_before) | (carried_length > 7'd16));
    over_seen = ~open_last & ((open_carried & over_before) | (carried_length > 7'd20));
    open_first = open_inside & (carried_length <= 7'd16) & ~(open_carried & piece_seen_before);
  end

  assign carried_piece = piece_seen_before;
  assign carried_over = over_before;

  logic load;

  assign in_ready = ~out_valid | out_ready;
  assign load = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (in_ready)
      out_valid <= in_valid;
  end

  // the carried state resets through its gate, so a reset clears it while no beat is loaded
  logic carry_clock;

  jtx_clock_gate carry_gate (
    .clk(clk),
    .enable(rst || load),
    .test_enable(test_enable),
    .gated_clock(carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    if (rst) begin
      offset <= '0;
      offset_ahead <= 21'd32;
      ahead_low_full <= 1'b0;
      ahead_middle_full <= 1'b0;
      scalar_before <= 1'b0;
      piece_seen_before <= 1'b0;
      over_before <= 1'b0;
      open_last <= 1'b1;
      token_end_bad <= 1'b0;
      point_carry <= 1'b0;
      exponent_carry <= 1'b0;
      rank_carry <= 3'd5;
      class_carry <= CLASS_NUMBER;
    end else begin
      piece_seen_before <= piece_seen;
      over_before <= over_seen;
      open_last <= last;
      point_carry <= point_held[31] & ~last;
      exponent_carry <= exponent_held[31] & ~last;
      rank_carry <= last ? 3'd5 : rank[31];
      class_carry <= last ? CLASS_NUMBER : class_last_start;
      if (last) begin
        offset <= '0;
        offset_ahead <= 21'd32;
        ahead_low_full <= 1'b0;
        ahead_middle_full <= 1'b0;
        scalar_before <= 1'b0;
        token_end_bad <= 1'b0;
      end else begin
        offset <= offset_ahead;
        offset_ahead[10:5] <= offset_ahead[10:5] + 6'd1;
        offset_ahead[15:11] <= offset_ahead[15:11] + {4'd0, ahead_low_full};
        offset_ahead[19:16] <= offset_ahead[19:16] + {3'd0, ahead_low_full & ahead_middle_full};
        offset_ahead[20] <= offset_ahead[20] | (ahead_low_full & ahead_middle_full & (offset_ahead[19:16] == 4'hf));
        ahead_low_full <= offset_ahead[10:5] == 6'h3e;
        ahead_middle_full <= offset_ahead[15:11] == (ahead_low_full ? 5'h1e : 5'h1f);
        scalar_before <= scalar[31];
        token_end_bad <= end_failure[31];
      end
    end
  end

  logic load_clock;

  jtx_clock_gate load_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clock(load_clock)
  );

  always_ff @(posedge load_clock) begin
    token_start <= token_carried ? token_start : {offset[15:5], info_start[31][4:0]};
    token_class <= info_class[31];
    token_separator <= info_separator[31];
    token_negative <= info_negative[31];
    code_before[0] <= code[31];
    code_before[1] <= code[30];
    // decoded bytes of the last token since its piece start, taken at the load so that the
    // next beat's piece bounds start from a register
    carried_length <= {1'b0, text_index[32][5:0] - info[31][11:6]};
    open_carried <= token_carried;
    open_inside <= open_quote[31] | content[31];
  end

  // the bytes are packed by the first two levels of the compaction here and the rest in the next
  // stage, each moving down by its count of dropped bytes
  logic [4:0]  text_drop [32];
  logic [31:0] text_present;
  logic [4:0]  text_distance [32];
  logic [7:0]  text_moved [32];

  always_comb begin
    for (int i = 0; i < 32; i++)
      text_drop[i] = 5'(i) - count[i][4:0];
  end

  jtx_compact #(.WIDTH(32), .VALUE_BITS(8), .COUNT_BITS(5), .FIRST_LEVEL(0), .LAST_LEVEL(2)) text_early (
    .keep(emit),
    .distance_in(text_drop),
    .value(decoded),
    .present_out(text_present),
    .distance_out(text_distance),
    .packed_value(text_moved)
  );

  // slot 0 starts and finishes at constants, a start at position p lies at or below it, a
  // finish within p + 1 bytes of the text origin, and a window counts at most eight events, so
  // the bits that can't change are put in at the outputs and their flops go unread
  function automatic logic [5:0] count_bits(input int most);
    return 6'((1 << $clog2(most + 1)) - 1);
  endfunction

  function automatic logic [5:0] finish_bits(input int most);
    logic [5:0] bits;
    bits = '0;
    for (int c = 0; c <= most; c++)
      bits = bits | (6'(TEXT_ORIGIN + c) ^ 6'(TEXT_ORIGIN));
    return bits;
  endfunction

  logic [5:0] start_held [33];
  logic [5:0] finish_held [33];
  logic [3:0] window_held [33];

  always_comb begin
    slot_start[0] = 6'b100000;
    slot_finish[0] = 6'(TEXT_ORIGIN);
    slot_window[0] = 4'd0;
    for (int s = 1; s < 33; s++) begin
      slot_start[s] = start_held[s] & {1'b1, 5'(count_bits(s - 1))};
      slot_finish[s] = (finish_held[s] & finish_bits(s)) | (6'(TEXT_ORIGIN) & ~finish_bits(s));
      slot_window[s] = window_held[s] & 4'(count_bits(s < 8 ? s : 8));
    end
  end

  // output register
  // the message length comes from the two offsets with no adder, and saturates at 2^20 - 1
  logic [20:0] end_offset;

  assign end_offset = length[5] ? offset_ahead : {offset[20:5], length[4:0]};

  always_ff @(posedge load_clock) begin
    slot_event <= event_next;
    slot_final <= final_next;
    slot_negative <= negative_next;
    slot_fraction <= fraction_next;
    slot_error <= error_next;
    for (int i = 0; i < 33; i++) window_held[i] <= plain_window[i];
    slot_cut <= cut;
    for (int s = 0; s < 33; s++) begin
      slot_kind[s] <= kind_next[s];
      start_held[s] <= start_next[s];
      slot_piece[s] <= piece_next[s];
      finish_held[s] <= finish_next[s];
      slot_separator[s] <= separator_next[s];
    end
    for (int i = 0; i < 32; i++) text_byte[i] <= text_moved[i];
    for (int i = 0; i < 32; i++) text_shift[i] <= text_distance[i];
    text_keep <= text_present;
    text_count <= count[32];
    base <= offset[15:0];
    carried_start <= token_start;
    too_long <= (offset > 21'd16384) | ((offset == 21'd16384) & (~last | (length != 6'd0)));
    open_string <= open_quote[31] | content[31];
    open_separator <= info_separator[31];
    end_separator <= separator_end;
    message_length <= end_offset[20] ? 20'hfffff : end_offset[19:0];
    out_last <= last;
  end

endmodule
