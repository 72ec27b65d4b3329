module jtx_item_check
  import jtx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic [ITEM_LANES-1:0] lane_valid,
  input  logic [ITEM_LANES-1:0] lane_end,
  input  logic [ITEM_LANES-1:0] lane_bad,
  input  logic [ITEM_LANES-1:0] lane_second,
  input  logic [3:0]  lane_kind [ITEM_LANES],
  input  logic [ITEM_LANES-1:0] lane_final,
  input  logic [5:0]  lane_start [ITEM_LANES],
  input  logic [5:0]  lane_stop [ITEM_LANES],
  input  logic [5:0]  lane_text_index [ITEM_LANES],
  input  logic [4:0]  lane_text_length [ITEM_LANES],
  input  logic [ITEM_LANES-1:0] lane_first_piece,
  input  logic [1:0]  lane_separator [ITEM_LANES],
  input  logic [ITEM_LANES-1:0] lane_negative,
  input  logic [ITEM_LANES-1:0] lane_fraction,
  input  logic [15:0] beat_base [2],
  input  logic [15:0] beat_carried_start [2],
  input  logic        beat_carried_over [2],
  input  logic [3:0]  lane_bad_reason [ITEM_LANES],
  input  logic [3:0]  lane_end_reason [ITEM_LANES],
  input  logic [1:0]  lane_end_separator [ITEM_LANES],
  input  logic [ITEM_LANES-1:0] lane_open_first,
  input  logic [19:0] beat_message_length [2],
  input  logic [7:0]  beat_text [2][52],
  input  logic        in_valid,
  output logic        in_ready,

  output item_t       items [ITEM_LANES],
  output logic [ITEM_LANES-1:0] items_valid,
  input  logic        items_ready
);

  localparam logic [1:0] SEPARATOR_NONE = 2'd0;
  localparam logic [1:0] SEPARATOR_COLON = 2'd1;
  localparam logic [1:0] SEPARATOR_COMMA = 2'd2;
  localparam logic [1:0] SEPARATOR_BAD = 2'd3;

  // what the last accepted item was, one hot so that each check reads one bit
  localparam int OBJECT_OPEN_BIT = 1;
  localparam int ARRAY_OPEN_BIT = 2;
  localparam int KEY_BIT = 3;
  localparam int VALUE_BIT = 4;
  localparam logic [4:0] AFTER_NOTHING = 5'b00001;
  localparam logic [4:0] AFTER_OBJECT_OPEN = 5'b00010;
  localparam logic [4:0] AFTER_ARRAY_OPEN = 5'b00100;
  localparam logic [4:0] AFTER_KEY = 5'b01000;
  localparam logic [4:0] AFTER_VALUE = 5'b10000;

  // nesting state, held in the shape stage
  logic [31:0] stack_valid;
  logic [31:0] stack_object;
  logic [4:0]  previous;
  logic        string_key;
  logic        started;
  logic        root_done;

  // failure state: the malformed mark is held in the grammar stage, and the first reason a cycle
  // later, because only the mark steers the lanes
  logic        malformed;
  logic [3:0]  reason;

  // lane facts that need no grammar
  logic [5:0]  stop_step [ITEM_LANES];
  logic [7:0]  window [ITEM_LANES][20];
  logic [127:0] string_text [ITEM_LANES];
  logic [79:0]  digit_text [ITEM_LANES];
  logic [ITEM_LANES-1:0] over_digits;

  // byte shifter of one beat's text, high distance bit first, so each level keeps only the bytes still needed
  function automatic logic [159:0] text_window(input logic [7:0] bytes [52], input logic [5:0] distance);
    logic [7:0] level [52];
    logic [159:0] result;
    for (int j = 0; j < 52; j++)
      level[j] = bytes[j];
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      for (int j = 0; j < 52; j++) begin
        if (distance[bit_index])
          level[j] = j + (1 << bit_index) < 52 ? level[j + (1 << bit_index)] : 8'd0;
      end
    end
    for (int j = 0; j < 20; j++)
      result[8*j +: 8] = level[j];
    return result;
  endfunction

  always_comb begin
    logic [7:0]   source [52];
    logic [159:0] shifted;
    for (int k = 0; k < ITEM_LANES; k++) begin
      // a piece cut stops before its byte
      stop_step[k] = ((lane_kind[k] == ITEM_STR) & ~lane_final[k]) ? lane_stop[k] - 6'd1 : lane_stop[k];
      // a number's digit count is held at 31, and one carried from an earlier beat counts too
      over_digits[k] = (lane_text_length[k] > 5'd20) | (lane_start[k][5] & beat_carried_over[lane_second[k]]);
      for (int j = 0; j < 52; j++)
        source[j] = lane_second[k] ? beat_text[1][j] : beat_text[0][j];
      shifted = text_window(source, lane_text_index[k]);
      for (int j = 0; j < 20; j++)
        window[k][j] = shifted[8*j +: 8];
    end
  end

  // shape stage: nesting, the last item and the key place follow from the items alone, never
  // from a failure, so each lane's entry state is worked out a cycle ahead of the checks
  typedef struct packed {
    logic       open;
    logic       full;
    logic       object;
    logic [4:0] previous;
    logic       string_key;
    logic       started;
    logic       root_done;
    logic       key_guess;
  } entry_t;

  entry_t      entry [ITEM_LANES];
  logic [31:0] next_stack_valid;
  logic [31:0] next_stack_object;
  logic [4:0]  next_previous;
  logic        next_string_key;
  logic        next_started;
  logic        next_root_done;

  // lane operations, from the lane's own fields
  logic [ITEM_LANES-1:0] lane_reset;
  logic [ITEM_LANES-1:0] lane_push;
  logic [ITEM_LANES-1:0] lane_pop;
  logic [ITEM_LANES-1:0] lane_piece;
  logic [ITEM_LANES-1:0] lane_string;
  logic [ITEM_LANES-1:0] lane_object;
  logic [ITEM_LANES-1:0] lane_uncolon;

  always_comb begin
    for (int k = 0; k < ITEM_LANES; k++) begin
      lane_reset[k] = lane_valid[k] & lane_end[k];
      lane_push[k] = lane_valid[k] & ~lane_end[k]
                   & ((lane_kind[k] == ITEM_OBJ_OPEN) | (lane_kind[k] == ITEM_ARR_OPEN));
      lane_pop[k] = lane_valid[k] & ~lane_end[k]
                  & ((lane_kind[k] == ITEM_OBJ_CLOSE) | (lane_kind[k] == ITEM_ARR_CLOSE));
      lane_piece[k] = lane_valid[k] & ~lane_end[k] & (lane_kind[k] == ITEM_STR) & ~lane_first_piece[k];
      lane_string[k] = lane_valid[k] & ~lane_end[k] & (lane_kind[k] == ITEM_STR) & lane_first_piece[k];
      lane_object[k] = lane_kind[k] == ITEM_OBJ_OPEN;
      lane_uncolon[k] = lane_separator[k] != SEPARATOR_COLON;
    end
  end

  // nesting, lane after lane: a plain shift each
  logic [31:0] valid_chain [ITEM_LANES+1];
  logic [31:0] object_chain [ITEM_LANES+1];

  always_comb begin
    valid_chain[0] = stack_valid;
    object_chain[0] = stack_object;
    for (int k = 0; k < ITEM_LANES; k++) begin
      if (lane_reset[k]) begin
        valid_chain[k+1] = '0;
        object_chain[k+1] = '0;
      end else if (lane_push[k]) begin
        valid_chain[k+1] = {valid_chain[k][30:0], 1'b1};
        object_chain[k+1] = {object_chain[k][30:0], lane_object[k]};
      end else if (lane_pop[k]) begin
        valid_chain[k+1] = {1'b0, valid_chain[k][31:1]};
        object_chain[k+1] = {1'b0, object_chain[k][31:1]};
      end else begin
        valid_chain[k+1] = valid_chain[k];
        object_chain[k+1] = object_chain[k];
      end
    end
    next_stack_valid = valid_chain[ITEM_LANES];
    next_stack_object = object_chain[ITEM_LANES];
  end

  // last item, key place and message start, with each lane's nesting taken from the chain
  always_comb begin
    logic key_guess;

    next_previous = previous;
    next_string_key = string_key;
    next_started = started;
    next_root_done = root_done;

    for (int k = 0; k < ITEM_LANES; k++) begin
      entry[k].open = valid_chain[k][0];
      entry[k].full = valid_chain[k][31];
      entry[k].object = object_chain[k][0];
      entry[k].previous = next_previous;
      entry[k].string_key = next_string_key;
      entry[k].started = next_started;
      entry[k].root_done = next_root_done;
      key_guess = object_chain[k][0] & lane_uncolon[k];
      entry[k].key_guess = key_guess;
      // a string piece sets the state as if it were the last one
      if (lane_reset[k]) begin
        next_previous = AFTER_NOTHING;
        next_string_key = 1'b0;
        next_started = 1'b0;
        next_root_done = 1'b0;
      end else if (lane_piece[k])
        next_previous = next_string_key ? AFTER_KEY : AFTER_VALUE;
      else if (lane_push[k]) begin
        next_previous = lane_object[k] ? AFTER_OBJECT_OPEN : AFTER_ARRAY_OPEN;
        next_started = 1'b1;
      end else if (lane_pop[k]) begin
        next_previous = AFTER_VALUE;
        next_root_done = ~valid_chain[k][1];
      end else if (lane_string[k]) begin
        next_string_key = key_guess;
        next_previous = key_guess ? AFTER_KEY : AFTER_VALUE;
      end else if (lane_valid[k])
        next_previous = AFTER_VALUE;
    end
  end

  // shape register
  entry_t      shape_entry [ITEM_LANES];
  logic [ITEM_LANES-1:0] shape_lane_valid;
  logic [ITEM_LANES-1:0] shape_end;
  logic [ITEM_LANES-1:0] shape_bad;
  logic [3:0]  shape_kind [ITEM_LANES];
  logic [ITEM_LANES-1:0] shape_final;
  logic [ITEM_LANES-1:0] shape_first_piece;
  logic [1:0]  shape_separator [ITEM_LANES];
  logic [ITEM_LANES-1:0] shape_negative;
  logic [ITEM_LANES-1:0] shape_fraction;
  logic [4:0]  shape_text_length [ITEM_LANES];
  logic [3:0]  shape_bad_reason [ITEM_LANES];
  logic [3:0]  shape_end_reason [ITEM_LANES];
  logic [1:0]  shape_end_separator [ITEM_LANES];
  logic [ITEM_LANES-1:0] shape_open_first;
  logic [ITEM_LANES-1:0] shape_second;
  logic [5:0]  shape_start [ITEM_LANES];
  logic [5:0]  shape_stop_step [ITEM_LANES];
  logic [1:0][10:0] shape_base;
  logic [1:0][15:0] shape_carried_start;
  logic [1:0][19:0] shape_message_length;
  logic [ITEM_LANES-1:0] shape_over_digits;
  logic [127:0] shape_window [ITEM_LANES];
  logic [15:0] shape_digit_tail [ITEM_LANES];
  logic        shape_valid;
  logic        shape_ready;
  logic        shape_load;

  assign in_ready = ~shape_valid | shape_ready;
  assign shape_load = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst)
      shape_valid <= 1'b0;
    else if (in_ready)
      shape_valid <= in_valid;
  end

  // the nesting state resets through its gate, so a reset clears it while no beat is loaded
  logic nesting_clock;

  jtx_clock_gate nesting_gate (
    .clk(clk),
    .enable(rst || shape_load),
    .test_enable(test_enable),
    .gated_clock(nesting_clock)
  );

  always_ff @(posedge nesting_clock) begin
    if (rst) begin
      stack_valid <= '0;
      stack_object <= '0;
      previous <= AFTER_NOTHING;
      string_key <= 1'b0;
      started <= 1'b0;
      root_done <= 1'b0;
    end else begin
      stack_valid <= next_stack_valid;
      stack_object <= next_stack_object;
      previous <= next_previous;
      string_key <= next_string_key;
      started <= next_started;
      root_done <= next_root_done;
    end
  end

  logic shape_clock;

  jtx_clock_gate shape_gate (
    .clk(clk),
    .enable(shape_load),
    .test_enable(test_enable),
    .gated_clock(shape_clock)
  );

  always_ff @(posedge shape_clock) begin
    shape_lane_valid <= lane_valid;
    shape_end <= lane_end;
    shape_bad <= lane_bad;
    shape_final <= lane_final;
    shape_first_piece <= lane_first_piece;
    shape_negative <= lane_negative;
    shape_fraction <= lane_fraction;
    shape_open_first <= lane_open_first;
    shape_over_digits <= over_digits;
    shape_second <= lane_second;
    for (int b = 0; b < 2; b++) begin
      shape_base[b] <= beat_base[b][15:5];
      shape_carried_start[b] <= beat_carried_start[b];
      shape_message_length[b] <= beat_message_length[b];
    end
    for (int k = 0; k < ITEM_LANES; k++) begin
      shape_entry[k] <= entry[k];
      shape_kind[k] <= lane_kind[k];
      shape_separator[k] <= lane_separator[k];
      shape_text_length[k] <= lane_text_length[k];
      shape_bad_reason[k] <= lane_bad_reason[k];
      shape_end_reason[k] <= lane_end_reason[k];
      shape_end_separator[k] <= lane_end_separator[k];
      shape_start[k] <= lane_start[k];
      shape_stop_step[k] <= stop_step[k];
      for (int j = 0; j < 16; j++)
        shape_window[k][8*j +: 8] <= window[k][j];
      for (int j = 0; j < 4; j++)
        shape_digit_tail[k][4*j +: 4] <= window[k][16+j][3:0];
    end
  end

  // grammar checks, each lane from its own entry state; only the failure runs from lane to lane
  item_t       formed [ITEM_LANES];
  logic [ITEM_LANES-1:0] formed_valid;
  logic        next_malformed;
  logic [ITEM_LANES:0] next_source;
  logic [ITEM_LANES-1:0] lane_ending;
  logic [ITEM_LANES-1:0] lane_failing;
  logic [ITEM_LANES-1:0] lane_formable;
  logic [3:0]  lane_failure [ITEM_LANES];
  logic [3:0]  lane_end_failure [ITEM_LANES];
  logic [ITEM_LANES-1:0] formed_prior;
  logic [ITEM_LANES:0] formed_source [ITEM_LANES];

  function automatic logic separator_wrong(input logic [1:0] separator, input logic [4:0] after);
    return (separator == SEPARATOR_BAD)
         | ((separator == SEPARATOR_COLON) & ~after[KEY_BIT])
         | ((separator == SEPARATOR_COMMA) & ~after[VALUE_BIT]);
  endfunction

  always_comb begin
    logic [3:0] kind;
    logic       is_string;
    logic       is_open;
    logic       is_close;
    logic       key_place;
    logic       key_guess;
    logic       value_place;
    logic       object_here;
    logic       none;
    logic       wrong;
    logic       grammar_bad;
    logic [4:0] after;
    logic [1:0] separator;

    for (int k = 0; k < ITEM_LANES; k++) begin
      formed[k] = '0;
      kind = shape_kind[k];
      is_string = kind == ITEM_STR;
      is_open = (kind == ITEM_OBJ_OPEN) | (kind == ITEM_ARR_OPEN);
      is_close = (kind == ITEM_OBJ_CLOSE) | (kind == ITEM_ARR_CLOSE);
      object_here = shape_entry[k].object;
      after = shape_entry[k].previous;
      separator = shape_separator[k];
      none = separator == SEPARATOR_NONE;
      wrong = separator_wrong(separator, after);
      key_place = shape_entry[k].open & object_here
                & ((after[OBJECT_OPEN_BIT] & none)
                 | (after[VALUE_BIT] & (separator == SEPARATOR_COMMA)));
      key_guess = shape_entry[k].key_guess;
      value_place = (after[KEY_BIT] & (separator == SEPARATOR_COLON))
                  | (after[ARRAY_OPEN_BIT] & none)
                  | (after[VALUE_BIT] & (separator == SEPARATOR_COMMA) & ~object_here);
      lane_ending[k] = shape_lane_valid[k] & shape_end[k];
      lane_failing[k] = 1'b0;
      lane_failure[k] = 4'd0;
      lane_formable[k] = 1'b0;

      // an end item's own reason, used when the message is not yet malformed; a string left
      // open checks its place as if it had ended here
      if (shape_open_first[k] & ~shape_entry[k].started)
        lane_end_failure[k] = BAD_BARE_VALUE;
      else if (shape_open_first[k] & shape_entry[k].root_done)
        lane_end_failure[k] = BAD_BARE_VALUE;
      else if (shape_open_first[k] & wrong)
        lane_end_failure[k] = BAD_SYNTAX;
      else if (shape_open_first[k] & ~key_place & ~value_place)
        lane_end_failure[k] = BAD_SYNTAX;
      else if (shape_end_reason[k] != 4'd0)
        lane_end_failure[k] = shape_end_reason[k];
      else if (~shape_entry[k].started)
        lane_end_failure[k] = BAD_BARE_VALUE;
      else if (shape_entry[k].open)
        lane_end_failure[k] = separator_wrong(shape_end_separator[k], after) ? BAD_SYNTAX : BAD_UNBALANCED;
      else if (shape_end_separator[k] != SEPARATOR_NONE)
        lane_end_failure[k] = BAD_BARE_VALUE;
      else
        lane_end_failure[k] = 4'd0;

      if (lane_ending[k]) begin
        formed[k].kind = ITEM_END;
      end else if (shape_lane_valid[k] & is_string & ~shape_first_piece[k]) begin
        // later pieces of a string whose place was checked at its first piece
        lane_failing[k] = shape_bad[k];
        lane_failure[k] = shape_bad_reason[k];
        lane_formable[k] = ~shape_entry[k].string_key | shape_final[k];
        if (shape_entry[k].string_key) begin
          formed[k].kind = ITEM_KEY;
          formed[k].flags = 4'b0001;
          formed[k].len = 5'd16;
        end else begin
          formed[k].kind = ITEM_STR;
          formed[k].flags = {2'd0, shape_final[k], 1'b0};
          formed[k].len = shape_text_length[k];
        end
      end else if (shape_lane_valid[k]) begin
        // the failing bit is worked out flat, apart from the reason, which only the reason uses
        if (~shape_entry[k].started)
          grammar_bad = ~((kind == ITEM_OBJ_OPEN) & none);
        else
          grammar_bad = shape_entry[k].root_done | wrong
                      | (is_close & (((kind == ITEM_OBJ_CLOSE) != object_here) | ~none | after[KEY_BIT]))
                      | (~is_close & ~(is_string & key_place) & ~value_place)
                      | (is_open & shape_entry[k].full);
        lane_failing[k] = shape_bad[k] | grammar_bad;

        if (shape_bad[k] & (shape_bad_reason[k] == BAD_TOO_LONG))
          lane_failure[k] = BAD_TOO_LONG;
        else if (~shape_entry[k].started)
          lane_failure[k] = grammar_bad ? BAD_BARE_VALUE : shape_bad_reason[k];
        else if (shape_entry[k].root_done)
          lane_failure[k] = none & is_close ? BAD_UNBALANCED : BAD_BARE_VALUE;
        else if (wrong)
          lane_failure[k] = BAD_SYNTAX;
        else if (is_close & ((kind == ITEM_OBJ_CLOSE) != object_here))
          lane_failure[k] = BAD_UNBALANCED;
        else if (grammar_bad & ~(is_open & shape_entry[k].full & (is_string & key_place | value_place)))
          lane_failure[k] = BAD_SYNTAX;
        else if (grammar_bad)
          lane_failure[k] = BAD_DEPTH;
        else
          lane_failure[k] = shape_bad_reason[k];

        formed[k].kind = item_kind_t'(kind);
        lane_formable[k] = 1'b1;
        if (is_string & key_guess) begin
          lane_formable[k] = shape_final[k];
          formed[k].kind = ITEM_KEY;
          formed[k].len = shape_text_length[k];
        end else if (is_string) begin
          formed[k].flags = {2'd0, shape_final[k], 1'b1};
          formed[k].len = shape_text_length[k];
        end else if (kind == ITEM_NUM) begin
          formed[k].flags = {1'b0, shape_over_digits[k] & ~shape_fraction[k], shape_fraction[k], shape_negative[k]};
          formed[k].len = shape_text_length[k];
        end
      end
    end
  end

  // the malformed mark runs from lane to lane; once set, only the end item leaves, with the
  // first reason. The reason is named by its source, the held reason (bit 0) or a lane's own
  // failure (bit k + 1), and none for zero
  always_comb begin
    next_malformed = malformed;
    next_source = {{ITEM_LANES{1'b0}}, 1'b1};
    for (int k = 0; k < ITEM_LANES; k++) begin
      if (lane_ending[k]) begin
        formed_valid[k] = 1'b1;
        formed_prior[k] = next_malformed;
        formed_source[k] = next_source;
        next_malformed = 1'b0;
        next_source = '0;
      end else begin
        formed_valid[k] = ~next_malformed & ~lane_failing[k] & lane_formable[k];
        formed_prior[k] = 1'b0;
        formed_source[k] = '0;
        if (~next_malformed & lane_failing[k]) begin
          next_malformed = 1'b1;
          next_source = (ITEM_LANES+1)'(2 << k);
        end
      end
    end
  end

  // offsets from the beat facts, which are held once for both beats rather than in every lane;
  // a beat's base is a multiple of 32, so the position within the beat is joined on
  logic [15:0] start_offset [ITEM_LANES];
  logic [15:0] stop_offset [ITEM_LANES];
  logic [19:0] lane_message_length [ITEM_LANES];

  always_comb begin
    for (int k = 0; k < ITEM_LANES; k++) begin
      start_offset[k] = shape_start[k][5] ? shape_carried_start[shape_second[k]]
                                          : {shape_base[shape_second[k]], shape_start[k][4:0]};
      stop_offset[k] = {shape_base[shape_second[k]] + {10'd0, shape_stop_step[k][5]}, shape_stop_step[k][4:0]};
      lane_message_length[k] = shape_message_length[shape_second[k]];
    end
  end

  // text, start and stop follow the lane's kind alone, so only a few bits wait for the grammar
  item_t settled [ITEM_LANES];

  always_comb begin
    for (int k = 0; k < ITEM_LANES; k++) begin
      for (int j = 0; j < 16; j++)
        string_text[k][8*j +: 8] = 5'(j) < shape_text_length[k] ? shape_window[k][8*j +: 8] : 8'd0;
      for (int j = 0; j < 4; j++)
        digit_text[k][4*j +: 4] = 5'(j) < shape_text_length[k] ? shape_digit_tail[k][4*(3-j) +: 4] : 4'd0;
      for (int j = 4; j < 20; j++)
        digit_text[k][4*j +: 4] = 5'(j) < shape_text_length[k] ? shape_window[k][8*(19-j) +: 4] : 4'd0;
      settled[k].kind = formed[k].kind;
      settled[k].flags = formed[k].flags;
      settled[k].len = formed[k].len;
      if (shape_end[k]) begin
        settled[k].flags = {3'd0, lane_end_failure[k] != 4'd0};
        settled[k].start = '0;
        // the stop holds the length's low 16 bits and the text's second byte its top bits
        settled[k].stop = lane_message_length[k][15:0];
        settled[k].text = {116'd0, lane_message_length[k][19:16], 4'd0, lane_end_failure[k]};
      end else begin
        settled[k].start = start_offset[k];
        settled[k].stop = stop_offset[k];
        if (shape_kind[k] == ITEM_NUM)
          settled[k].text = {48'd0, digit_text[k]};
        else if (shape_kind[k] == ITEM_STR)
          settled[k].text = string_text[k];
        else
          settled[k].text = '0;
      end
    end
  end

  // formed lanes register, so the grammar and the packing get a cycle each
  item_t       formed_items [ITEM_LANES];
  logic [ITEM_LANES-1:0] formed_malformed;
  logic [ITEM_LANES:0] formed_first [ITEM_LANES];
  logic [3:0]  formed_failure [ITEM_LANES];
  logic [ITEM_LANES:0] formed_state;
  logic [3:0]  first_reason [ITEM_LANES];
  logic [3:0]  state_reason;
  logic [ITEM_LANES-1:0] formed_mask;
  logic        formed_any;
  logic        formed_ready;
  logic        load;

  assign formed_ready = ~(|items_valid) | items_ready;
  assign shape_ready = ~formed_any | formed_ready;
  assign load = shape_valid & shape_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      formed_any <= 1'b0;
      formed_mask <= '0;
      malformed <= 1'b0;
      reason <= 4'd0;
      formed_state <= {{ITEM_LANES{1'b0}}, 1'b1};
    end else begin
      if (shape_ready) begin
        formed_any <= shape_valid & (|formed_valid);
        formed_mask <= shape_valid ? formed_valid : '0;
      end
      // the held reason follows the formed register, which takes a beat only at a load
      if (shape_ready) begin
        reason <= state_reason;
        formed_state <= load ? next_source : {{ITEM_LANES{1'b0}}, 1'b1};
      end
      if (load)
        malformed <= next_malformed;
    end
  end

  logic formed_clock;

  jtx_clock_gate formed_gate (
    .clk(clk),
    .enable(shape_ready),
    .test_enable(test_enable),
    .gated_clock(formed_clock)
  );

  always_ff @(posedge formed_clock) begin
    for (int k = 0; k < ITEM_LANES; k++)
      formed_items[k] <= settled[k];
    formed_malformed <= formed_prior;
    for (int i = 0; i < ITEM_LANES; i++) formed_first[i] <= formed_source[i];
    for (int i = 0; i < ITEM_LANES; i++) formed_failure[i] <= lane_failure[i];
  end

  // first reasons from their sources
  always_comb begin
    state_reason = {4{formed_state[0]}} & reason;
    for (int j = 0; j < ITEM_LANES; j++)
      state_reason = state_reason | ({4{formed_state[j+1]}} & formed_failure[j]);
    for (int k = 0; k < ITEM_LANES; k++) begin
      first_reason[k] = {4{formed_first[k][0]}} & reason;
      for (int j = 0; j < k; j++)
        first_reason[k] = first_reason[k] | ({4{formed_first[k][j+1]}} & formed_failure[j]);
    end
  end

  // a short name's NUL byte is found here, a cycle after its text is cut out
  item_t       named_items [ITEM_LANES];

  always_comb begin
    for (int k = 0; k < ITEM_LANES; k++) begin
      named_items[k] = formed_items[k];
      // an end item of a message already malformed takes the first reason, put in here so the
      // grammar's run across the lanes stops at a register
      if (formed_malformed[k]) begin
        named_items[k].flags[0] = 1'b1;
        named_items[k].text[3:0] = first_reason[k];
      end
      if (formed_items[k].kind == ITEM_KEY && !formed_items[k].flags[0]) begin
        for (int j = 0; j < 16; j++) begin
          if (5'(j) < formed_items[k].len && formed_items[k].text[8*j +: 8] == 8'd0)
            named_items[k].flags[1] = 1'b1;
        end
      end
    end
  end

  // valid items close up toward lane 0
  item_t       packed_items [ITEM_LANES];
  logic [ITEM_LANES-1:0] packed_valid;

  always_comb begin
    int place;
    place = 0;
    for (int k = 0; k < ITEM_LANES; k++) begin
      packed_items[k] = '0;
      packed_valid[k] = 1'b0;
    end
    for (int k = 0; k < ITEM_LANES; k++) begin
      if (formed_mask[k]) begin
        packed_items[place] = named_items[k];
        packed_valid[place] = 1'b1;
        place = place + 1;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst)
      items_valid <= '0;
    else if (formed_ready)
      items_valid <= packed_valid;
  end

  logic output_clock;

  jtx_clock_gate output_gate (
    .clk(clk),
    .enable(formed_ready & formed_any),
    .test_enable(test_enable),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    for (int k = 0; k < ITEM_LANES; k++)
      items[k] <= packed_items[k];
  end

endmodule
