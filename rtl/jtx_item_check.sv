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
  input  logic [15:0] beat_message_length [2],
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

  // what the last accepted item was
  localparam logic [2:0] AFTER_NOTHING = 3'd0;
  localparam logic [2:0] AFTER_OBJECT_OPEN = 3'd1;
  localparam logic [2:0] AFTER_ARRAY_OPEN = 3'd2;
  localparam logic [2:0] AFTER_KEY = 3'd3;
  localparam logic [2:0] AFTER_VALUE = 3'd4;

  // grammar state
  logic [31:0] stack_valid;
  logic [31:0] stack_object;
  logic [2:0]  previous;
  logic        string_key;
  logic        started;
  logic        root_done;
  logic        malformed;
  logic [3:0]  reason;

  // lane facts that need no grammar
  logic [15:0] start_offset [ITEM_LANES];
  logic [15:0] stop_offset [ITEM_LANES];
  logic [15:0] lane_message_length [ITEM_LANES];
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
      start_offset[k] = lane_start[k][5] ? beat_carried_start[lane_second[k]]
                                         : beat_base[lane_second[k]] + {11'd0, lane_start[k][4:0]};
      // a piece cut stops before its byte
      if ((lane_kind[k] == ITEM_STR) & ~lane_final[k])
        stop_offset[k] = beat_base[lane_second[k]] + {10'd0, lane_stop[k]} - 16'd1;
      else
        stop_offset[k] = beat_base[lane_second[k]] + {10'd0, lane_stop[k]};
      lane_message_length[k] = beat_message_length[lane_second[k]];
      // a number's digit count is held at 31, and one carried from an earlier beat counts too
      over_digits[k] = (lane_text_length[k] > 5'd20) | (lane_start[k][5] & beat_carried_over[lane_second[k]]);
      for (int j = 0; j < 52; j++)
        source[j] = lane_second[k] ? beat_text[1][j] : beat_text[0][j];
      shifted = text_window(source, lane_text_index[k]);
      for (int j = 0; j < 20; j++)
        window[k][j] = shifted[8*j +: 8];
      for (int j = 0; j < 16; j++)
        string_text[k][8*j +: 8] = 5'(j) < lane_text_length[k] ? window[k][j] : 8'd0;
      for (int j = 0; j < 20; j++)
        digit_text[k][4*j +: 4] = 5'(j) < lane_text_length[k] ? window[k][19-j][3:0] : 4'd0;
    end
  end

  // grammar, one lane after another
  item_t       formed [ITEM_LANES];
  logic [ITEM_LANES-1:0] formed_valid;
  logic [31:0] next_stack_valid;
  logic [31:0] next_stack_object;
  logic [2:0]  next_previous;
  logic        next_string_key;
  logic        next_started;
  logic        next_root_done;
  logic        next_malformed;
  logic [3:0]  next_reason;

  function automatic logic separator_wrong(input logic [1:0] separator, input logic [2:0] after);
    return (separator == SEPARATOR_BAD)
         | ((separator == SEPARATOR_COLON) & (after != AFTER_KEY))
         | ((separator == SEPARATOR_COMMA) & (after != AFTER_VALUE));
  endfunction

  always_comb begin
    logic [3:0] kind;
    logic [3:0] failure;
    logic       is_string;
    logic       is_open;
    logic       is_close;
    logic       key_place;
    logic       key_guess;
    logic       value_place;
    logic       object_here;
    logic [1:0] separator;

    next_stack_valid = stack_valid;
    next_stack_object = stack_object;
    next_previous = previous;
    next_string_key = string_key;
    next_started = started;
    next_root_done = root_done;
    next_malformed = malformed;
    next_reason = reason;

    for (int k = 0; k < ITEM_LANES; k++) begin
      formed[k] = '0;
      formed_valid[k] = 1'b0;
      kind = lane_kind[k];
      failure = 4'd0;
      is_string = kind == ITEM_STR;
      is_open = (kind == ITEM_OBJ_OPEN) | (kind == ITEM_ARR_OPEN);
      is_close = (kind == ITEM_OBJ_CLOSE) | (kind == ITEM_ARR_CLOSE);
      object_here = next_stack_object[0];
      separator = lane_separator[k];
      key_place = next_stack_valid[0] & object_here
                & (((next_previous == AFTER_OBJECT_OPEN) & (separator == SEPARATOR_NONE))
                 | ((next_previous == AFTER_VALUE) & (separator == SEPARATOR_COMMA)));
      key_guess = object_here & (separator != SEPARATOR_COLON);
      value_place = ((next_previous == AFTER_KEY) & (separator == SEPARATOR_COLON))
                  | ((next_previous == AFTER_ARRAY_OPEN) & (separator == SEPARATOR_NONE))
                  | ((next_previous == AFTER_VALUE) & (separator == SEPARATOR_COMMA) & ~object_here);

      if (lane_valid[k] & lane_end[k]) begin
        // a string left open checks its place as if it had ended here
        if (next_malformed)
          failure = next_reason;
        else if (lane_open_first[k] & ~next_started)
          failure = BAD_BARE_VALUE;
        else if (lane_open_first[k] & next_root_done)
          failure = BAD_BARE_VALUE;
        else if (lane_open_first[k] & separator_wrong(separator, next_previous))
          failure = BAD_SYNTAX;
        else if (lane_open_first[k] & ~key_place & ~value_place)
          failure = BAD_SYNTAX;
        else if (lane_end_reason[k] != 4'd0)
          failure = lane_end_reason[k];
        else if (~next_started)
          failure = BAD_BARE_VALUE;
        else if (next_stack_valid[0])
          failure = separator_wrong(lane_end_separator[k], next_previous) ? BAD_SYNTAX : BAD_UNBALANCED;
        else if (lane_end_separator[k] != SEPARATOR_NONE)
          failure = BAD_BARE_VALUE;
        formed_valid[k] = 1'b1;
        formed[k].kind = ITEM_END;
        formed[k].flags = {3'd0, failure != 4'd0};
        formed[k].start = '0;
        formed[k].stop = lane_message_length[k];
        formed[k].text = {124'd0, failure};
        next_stack_valid = '0;
        next_stack_object = '0;
        next_previous = AFTER_NOTHING;
        next_string_key = 1'b0;
        next_started = 1'b0;
        next_root_done = 1'b0;
        next_malformed = 1'b0;
        next_reason = 4'd0;
      end else if (lane_valid[k] & is_string & ~lane_first_piece[k]) begin
        // later pieces of a string whose place was checked at its first piece
        if (lane_bad[k])
          failure = lane_bad_reason[k];
        else if (next_string_key) begin
          if (lane_final[k]) begin
            formed_valid[k] = 1'b1;
            formed[k].kind = ITEM_KEY;
            formed[k].flags = 4'b0001;
            formed[k].len = 5'd16;
            formed[k].text = string_text[k];
          end
        end else begin
          formed_valid[k] = 1'b1;
          formed[k].kind = ITEM_STR;
          formed[k].flags = {2'd0, lane_final[k], 1'b0};
          formed[k].len = lane_text_length[k];
          formed[k].text = string_text[k];
        end
        next_previous = next_string_key ? AFTER_KEY : AFTER_VALUE;
        formed[k].start = start_offset[k];
        formed[k].stop = stop_offset[k];
      end else if (lane_valid[k]) begin
        if (lane_bad[k] & (lane_bad_reason[k] == BAD_TOO_LONG))
          failure = BAD_TOO_LONG;
        else if (~next_started)
          failure = (kind == ITEM_OBJ_OPEN) & (separator == SEPARATOR_NONE) ? 4'd0 : BAD_BARE_VALUE;
        else if (next_root_done)
          failure = (separator == SEPARATOR_NONE) & is_close ? BAD_UNBALANCED : BAD_BARE_VALUE;
        else if (separator_wrong(separator, next_previous))
          failure = BAD_SYNTAX;
        else if (is_close) begin
          if ((kind == ITEM_OBJ_CLOSE) != object_here)
            failure = BAD_UNBALANCED;
          else if ((separator != SEPARATOR_NONE) | (next_previous == AFTER_KEY))
            failure = BAD_SYNTAX;
        end else if (~(is_string & key_place) & ~value_place)
          failure = BAD_SYNTAX;
        else if (is_open & next_stack_valid[31])
          failure = BAD_DEPTH;
        if (failure == 4'd0 && lane_bad[k])
          failure = lane_bad_reason[k];

        // the state moves on even past a failure and in a malformed message, and a string
        // piece sets the state as if it were the last one, so each lane's state follows from the
        // lane before it alone; the state is wrong only after a failure, and a malformed message
        // ignores it until its end item clears it
        begin
          formed[k].kind = item_kind_t'(kind);
          formed[k].start = start_offset[k];
          formed[k].stop = stop_offset[k];
          if (is_open) begin
            formed_valid[k] = failure == 4'd0;
            formed[k].stop = start_offset[k] + 16'd1;
            next_stack_valid = {next_stack_valid[30:0], 1'b1};
            next_stack_object = {next_stack_object[30:0], kind == ITEM_OBJ_OPEN};
            next_previous = kind == ITEM_OBJ_OPEN ? AFTER_OBJECT_OPEN : AFTER_ARRAY_OPEN;
            next_started = 1'b1;
          end else if (is_close) begin
            formed_valid[k] = failure == 4'd0;
            formed[k].stop = start_offset[k] + 16'd1;
            next_stack_valid = {1'b0, next_stack_valid[31:1]};
            next_stack_object = {1'b0, next_stack_object[31:1]};
            next_previous = AFTER_VALUE;
            next_root_done = ~next_stack_valid[0];
          end else if (is_string & key_guess) begin
            next_string_key = 1'b1;
            next_previous = AFTER_KEY;
            if (lane_final[k]) begin
              formed_valid[k] = failure == 4'd0;
              formed[k].kind = ITEM_KEY;
              formed[k].flags = 4'd0;
              formed[k].len = lane_text_length[k];
              formed[k].text = string_text[k];
            end
          end else if (is_string) begin
            next_string_key = 1'b0;
            formed_valid[k] = failure == 4'd0;
            formed[k].flags = {2'd0, lane_final[k], 1'b1};
            formed[k].len = lane_text_length[k];
            formed[k].text = string_text[k];
            next_previous = AFTER_VALUE;
          end else if (kind == ITEM_NUM) begin
            formed_valid[k] = failure == 4'd0;
            formed[k].flags = {1'b0, over_digits[k] & ~lane_fraction[k], lane_fraction[k], lane_negative[k]};
            formed[k].len = lane_text_length[k];
            formed[k].text = {48'd0, digit_text[k]};
            next_previous = AFTER_VALUE;
          end else begin
            formed_valid[k] = failure == 4'd0;
            next_previous = AFTER_VALUE;
          end
        end
      end
      if (next_malformed & ~(lane_valid[k] & lane_end[k]))
        formed_valid[k] = 1'b0;
      else if (failure != 4'd0 && !(lane_valid[k] & lane_end[k])) begin
        next_malformed = 1'b1;
        next_reason = failure;
      end
    end
  end

  // text, start and stop follow the lane's kind alone, so only a few bits wait for the grammar
  item_t settled [ITEM_LANES];

  always_comb begin
    for (int k = 0; k < ITEM_LANES; k++) begin
      settled[k].kind = formed[k].kind;
      settled[k].flags = formed[k].flags;
      settled[k].len = formed[k].len;
      if (lane_end[k]) begin
        settled[k].start = '0;
        settled[k].stop = lane_message_length[k];
        settled[k].text = {124'd0, formed[k].text[3:0]};
      end else begin
        settled[k].start = start_offset[k];
        settled[k].stop = stop_offset[k];
        if (lane_kind[k] == ITEM_NUM)
          settled[k].text = {48'd0, digit_text[k]};
        else if (lane_kind[k] == ITEM_STR)
          settled[k].text = string_text[k];
        else
          settled[k].text = '0;
      end
    end
  end

  // formed lanes register, so the grammar and the packing get a cycle each
  item_t       formed_items [ITEM_LANES];
  logic [ITEM_LANES-1:0] formed_mask;
  logic        formed_any;
  logic        formed_ready;
  logic        load;

  assign formed_ready = ~(|items_valid) | items_ready;
  assign in_ready = ~formed_any | formed_ready;
  assign load = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      formed_any <= 1'b0;
      formed_mask <= '0;
      stack_valid <= '0;
      stack_object <= '0;
      previous <= AFTER_NOTHING;
      string_key <= 1'b0;
      started <= 1'b0;
      root_done <= 1'b0;
      malformed <= 1'b0;
      reason <= 4'd0;
    end else begin
      if (in_ready) begin
        formed_any <= in_valid & (|formed_valid);
        formed_mask <= in_valid ? formed_valid : '0;
      end
      if (load) begin
        stack_valid <= next_stack_valid;
        stack_object <= next_stack_object;
        previous <= next_previous;
        string_key <= next_string_key;
        started <= next_started;
        root_done <= next_root_done;
        malformed <= next_malformed;
        reason <= next_reason;
      end
    end
  end

  logic formed_clock;

  jtx_clock_gate formed_gate (
    .clk(clk),
    .enable(in_ready),
    .test_enable(test_enable),
    .gated_clock(formed_clock)
  );

  always_ff @(posedge formed_clock) begin
    for (int k = 0; k < ITEM_LANES; k++)
      formed_items[k] <= settled[k];
  end

  // a short name's NUL byte is found here, a cycle after its text is cut out
  item_t       named_items [ITEM_LANES];

  always_comb begin
    for (int k = 0; k < ITEM_LANES; k++) begin
      named_items[k] = formed_items[k];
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
