module jtx_tokenize
  import jtx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_keep,
  input  logic         beat_last,
  input  logic         beat_valid,
  output logic         beat_ready,

  output item_t        items [ITEM_LANES],
  output logic [ITEM_LANES-1:0] items_valid,
  input  logic         items_ready
);

  // classifier
  logic [255:0] class_data;
  logic [5:0]   class_length;
  logic         class_last;
  logic [31:0]  class_quote;
  logic [31:0]  class_escaped;
  logic [31:0]  class_inside;
  logic         class_valid;
  logic         class_ready;

  jtx_classify classify (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_last(beat_last),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .class_data(class_data),
    .class_length(class_length),
    .class_last(class_last),
    .class_quote(class_quote),
    .class_escaped(class_escaped),
    .class_inside(class_inside),
    .class_valid(class_valid),
    .class_ready(class_ready)
  );

  // escape decoding
  logic [7:0]  decoded [32];
  logic [31:0] emit;
  logic [5:0]  count [33];
  logic [31:0] open_quote;
  logic [31:0][2:0] role;
  logic [31:0] scalar_start;
  logic [1:0]  separator_before [32];
  logic [1:0]  separator_end;
  logic [31:0] string_error;
  logic [3:0]  piece_need;
  logic        piece_empty;
  logic [5:0]  piece_mark;
  logic [5:0]  decoded_length;
  logic        decoded_last;
  logic        decoded_valid;
  logic        decoded_ready;

  jtx_unescape unescape (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .class_data(class_data),
    .class_length(class_length),
    .class_last(class_last),
    .class_quote(class_quote),
    .class_escaped(class_escaped),
    .class_inside(class_inside),
    .class_valid(class_valid),
    .class_ready(class_ready),
    .decoded(decoded),
    .emit(emit),
    .count(count),
    .open_quote(open_quote),
    .role(role),
    .scalar_start(scalar_start),
    .separator_before(separator_before),
    .separator_end(separator_end),
    .string_error(string_error),
    .piece_need(piece_need),
    .piece_empty(piece_empty),
    .piece_mark(piece_mark),
    .length(decoded_length),
    .last(decoded_last),
    .out_valid(decoded_valid),
    .out_ready(decoded_ready)
  );

  // token boundaries, events and text
  logic [32:0] slot_event;
  logic [3:0]  slot_kind [33];
  logic [32:0] slot_final;
  logic [5:0]  slot_start [33];
  logic [5:0]  slot_piece [33];
  logic [5:0]  slot_finish [33];
  logic [1:0]  slot_separator [33];
  logic [32:0] slot_negative;
  logic [32:0] slot_fraction;
  logic [32:0] slot_error;
  logic [3:0]  slot_window [33];
  logic [31:0] slot_cut;
  logic [7:0]  text_byte [32];
  logic [31:0] text_keep;
  logic [4:0]  text_shift [32];
  logic [5:0]  text_count;
  logic [15:0] base;
  logic [15:0] carried_start;
  logic        carried_piece;
  logic        carried_over;
  logic        too_long;
  logic        open_string;
  logic [1:0]  end_separator;
  logic        open_first;
  logic [1:0]  open_separator;
  logic [19:0] message_length;
  logic        scan_last;
  logic        scan_valid;
  logic        scan_ready;

  jtx_token_scan token_scan (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .decoded(decoded),
    .emit(emit),
    .count(count),
    .open_quote(open_quote),
    .role(role),
    .scalar_start(scalar_start),
    .separator_before(separator_before),
    .separator_end(separator_end),
    .string_error(string_error),
    .piece_need(piece_need),
    .piece_empty(piece_empty),
    .piece_mark(piece_mark),
    .length(decoded_length),
    .last(decoded_last),
    .in_valid(decoded_valid),
    .in_ready(decoded_ready),
    .slot_event(slot_event),
    .slot_kind(slot_kind),
    .slot_final(slot_final),
    .slot_start(slot_start),
    .slot_piece(slot_piece),
    .slot_finish(slot_finish),
    .slot_separator(slot_separator),
    .slot_negative(slot_negative),
    .slot_fraction(slot_fraction),
    .slot_error(slot_error),
    .slot_window(slot_window),
    .slot_cut(slot_cut),
    .text_byte(text_byte),
    .text_keep(text_keep),
    .text_shift(text_shift),
    .text_count(text_count),
    .base(base),
    .carried_start(carried_start),
    .carried_piece(carried_piece),
    .carried_over(carried_over),
    .too_long(too_long),
    .open_string(open_string),
    .end_separator(end_separator),
    .open_first(open_first),
    .open_separator(open_separator),
    .message_length(message_length),
    .out_last(scan_last),
    .out_valid(scan_valid),
    .out_ready(scan_ready)
  );

  // events into lanes
  logic [ITEM_LANES-1:0] lane_valid;
  logic [ITEM_LANES-1:0] lane_end;
  logic [ITEM_LANES-1:0] lane_bad;
  logic [ITEM_LANES-1:0] lane_second;
  logic [3:0]  lane_kind [ITEM_LANES];
  logic [ITEM_LANES-1:0] lane_final;
  logic [5:0]  lane_start [ITEM_LANES];
  logic [5:0]  lane_stop [ITEM_LANES];
  logic [5:0]  lane_text_index [ITEM_LANES];
  logic [4:0]  lane_text_length [ITEM_LANES];
  logic [ITEM_LANES-1:0] lane_first_piece;
  logic [1:0]  lane_separator [ITEM_LANES];
  logic [ITEM_LANES-1:0] lane_negative;
  logic [ITEM_LANES-1:0] lane_fraction;
  logic [15:0] beat_base [2];
  logic [15:0] beat_carried_start [2];
  logic        beat_carried_over [2];
  logic [3:0]  lane_bad_reason [ITEM_LANES];
  logic [3:0]  lane_end_reason [ITEM_LANES];
  logic [1:0]  lane_end_separator [ITEM_LANES];
  logic [ITEM_LANES-1:0] lane_open_first;
  logic [19:0] beat_message_length [2];
  logic [7:0]  beat_text [2][52];
  logic        lanes_valid;
  logic        lanes_ready;

  jtx_item_select item_select (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .slot_event(slot_event),
    .slot_kind(slot_kind),
    .slot_final(slot_final),
    .slot_start(slot_start),
    .slot_piece(slot_piece),
    .slot_finish(slot_finish),
    .slot_separator(slot_separator),
    .slot_negative(slot_negative),
    .slot_fraction(slot_fraction),
    .slot_error(slot_error),
    .slot_window(slot_window),
    .slot_cut(slot_cut),
    .text_byte(text_byte),
    .text_keep(text_keep),
    .text_shift(text_shift),
    .text_count(text_count),
    .base(base),
    .carried_start(carried_start),
    .carried_piece(carried_piece),
    .carried_over(carried_over),
    .too_long(too_long),
    .open_string(open_string),
    .end_separator(end_separator),
    .open_first(open_first),
    .open_separator(open_separator),
    .message_length(message_length),
    .in_last(scan_last),
    .in_valid(scan_valid),
    .in_ready(scan_ready),
    .lane_valid(lane_valid),
    .lane_end(lane_end),
    .lane_bad(lane_bad),
    .lane_second(lane_second),
    .lane_kind(lane_kind),
    .lane_final(lane_final),
    .lane_start(lane_start),
    .lane_stop(lane_stop),
    .lane_text_index(lane_text_index),
    .lane_text_length(lane_text_length),
    .lane_first_piece(lane_first_piece),
    .lane_separator(lane_separator),
    .lane_negative(lane_negative),
    .lane_fraction(lane_fraction),
    .beat_base(beat_base),
    .beat_carried_start(beat_carried_start),
    .beat_carried_over(beat_carried_over),
    .lane_bad_reason(lane_bad_reason),
    .lane_end_reason(lane_end_reason),
    .lane_end_separator(lane_end_separator),
    .lane_open_first(lane_open_first),
    .beat_message_length(beat_message_length),
    .beat_text(beat_text),
    .out_valid(lanes_valid),
    .out_ready(lanes_ready)
  );

  // grammar and items out
  jtx_item_check item_check (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .lane_valid(lane_valid),
    .lane_end(lane_end),
    .lane_bad(lane_bad),
    .lane_second(lane_second),
    .lane_kind(lane_kind),
    .lane_final(lane_final),
    .lane_start(lane_start),
    .lane_stop(lane_stop),
    .lane_text_index(lane_text_index),
    .lane_text_length(lane_text_length),
    .lane_first_piece(lane_first_piece),
    .lane_separator(lane_separator),
    .lane_negative(lane_negative),
    .lane_fraction(lane_fraction),
    .beat_base(beat_base),
    .beat_carried_start(beat_carried_start),
    .beat_carried_over(beat_carried_over),
    .lane_bad_reason(lane_bad_reason),
    .lane_end_reason(lane_end_reason),
    .lane_end_separator(lane_end_separator),
    .lane_open_first(lane_open_first),
    .beat_message_length(beat_message_length),
    .beat_text(beat_text),
    .in_valid(lanes_valid),
    .in_ready(lanes_ready),
    .items(items),
    .items_valid(items_valid),
    .items_ready(items_ready)
  );

endmodule
