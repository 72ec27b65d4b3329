module jtx_item_select
  import jtx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [32:0] slot_event,
  input  logic [3:0]  slot_kind [33],
  input  logic [32:0] slot_final,
  input  logic [5:0]  slot_start [33],
  input  logic [5:0]  slot_piece [33],
  input  logic [5:0]  slot_finish [33],
  input  logic [1:0]  slot_separator [33],
  input  logic [32:0] slot_negative,
  input  logic [32:0] slot_fraction,
  input  logic [32:0] slot_error,
  input  logic [7:0]  text [52],
  input  logic [15:0] base,
  input  logic [15:0] carried_start,
  input  logic        carried_piece,
  input  logic        carried_over,
  input  logic        too_long,
  input  logic        open_string,
  input  logic [1:0]  end_separator,
  input  logic        open_first,
  input  logic [1:0]  open_separator,
  input  logic [15:0] message_length,
  input  logic        in_last,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [ITEM_LANES-1:0] lane_valid,
  output logic [ITEM_LANES-1:0] lane_end,
  output logic [ITEM_LANES-1:0] lane_bad,
  output logic [ITEM_LANES-1:0] lane_second,
  output logic [3:0]  lane_kind [ITEM_LANES],
  output logic [ITEM_LANES-1:0] lane_final,
  output logic [5:0]  lane_start [ITEM_LANES],
  output logic [5:0]  lane_piece [ITEM_LANES],
  output logic [5:0]  lane_finish [ITEM_LANES],
  output logic [5:0]  lane_stop [ITEM_LANES],
  output logic [1:0]  lane_separator [ITEM_LANES],
  output logic [ITEM_LANES-1:0] lane_negative,
  output logic [ITEM_LANES-1:0] lane_fraction,
  output logic [15:0] lane_base [ITEM_LANES],
  output logic [15:0] lane_carried_start [ITEM_LANES],
  output logic [ITEM_LANES-1:0] lane_carried_piece,
  output logic [ITEM_LANES-1:0] lane_carried_over,
  output logic [3:0]  lane_bad_reason [ITEM_LANES],
  output logic [3:0]  lane_end_reason [ITEM_LANES],
  output logic [1:0]  lane_end_separator [ITEM_LANES],
  output logic [ITEM_LANES-1:0] lane_open_first,
  output logic [1:0]  lane_open_separator [ITEM_LANES],
  output logic [15:0] lane_message_length [ITEM_LANES],
  output logic [7:0]  lane_text [104],
  output logic        out_valid,
  input  logic        out_ready
);

  typedef struct packed {
    logic [32:0]       usable;
    logic [32:0][5:0]  rank;
    logic [32:0]       spoiled;
    logic [5:0]        usable_total;
    logic              has_spoiled;
    logic              last;
    logic [32:0][3:0]  kind;
    logic [32:0]       final_piece;
    logic [32:0][5:0]  start;
    logic [32:0][5:0]  piece;
    logic [32:0][5:0]  finish;
    logic [32:0][1:0]  separator;
    logic [32:0]       negative;
    logic [32:0]       fraction;
    logic [51:0][7:0]  text;
    logic [15:0]       base;
    logic [15:0]       carried_start;
    logic              carried_piece;
    logic              carried_over;
    logic [3:0]        bad_reason;
    logic [3:0]        end_reason;
    logic [1:0]        end_separator;
    logic              open_first;
    logic [1:0]        open_separator;
    logic [15:0]       message_length;
  } beat_t;

  // first error of the beat, and the event it spoils
  logic        dead;
  logic        pending;
  logic [3:0]  pending_reason;
  logic [32:0] failure;
  logic [32:0] failure_seen;
  logic [32:0] usable;
  logic [32:0] spoiled;
  logic [3:0]  first_reason;
  logic [5:0]  rank [34];
  beat_t       incoming;

  always_comb begin
    failure = slot_error;
    failure[0] = slot_error[0] | pending | too_long;
    if (pending)
      first_reason = pending_reason;
    else if (too_long)
      first_reason = BAD_TOO_LONG;
    else
      first_reason = BAD_SYNTAX;
    for (int s = 0; s < 33; s++)
      failure_seen[s] = |(failure & (33'h1_ffff_ffff >> (32 - s)));
    usable = slot_event & ~failure_seen & {33{~dead}};
    spoiled = slot_event & failure_seen & {33{~dead}};
  end

  jtx_prefix_count #(.WIDTH(33), .COUNT_BITS(6)) usable_count (
    .bits(usable),
    .counts(rank)
  );

  always_comb begin
    incoming.usable = usable;
    incoming.spoiled = spoiled & ~(spoiled - 33'd1);
    incoming.usable_total = rank[33];
    incoming.has_spoiled = |spoiled;
    incoming.last = in_last;
    incoming.final_piece = slot_final;
    incoming.negative = slot_negative;
    incoming.fraction = slot_fraction;
    for (int s = 0; s < 33; s++) begin
      incoming.rank[s] = rank[s];
      incoming.kind[s] = slot_kind[s];
      incoming.start[s] = slot_start[s];
      incoming.piece[s] = slot_piece[s];
      incoming.finish[s] = slot_finish[s];
      incoming.separator[s] = slot_separator[s];
    end
    for (int j = 0; j < 52; j++)
      incoming.text[j] = text[j];
    incoming.base = base;
    incoming.carried_start = carried_start;
    incoming.carried_piece = carried_piece;
    incoming.carried_over = carried_over;
    incoming.bad_reason = first_reason;
    if (dead | (|spoiled))
      incoming.end_reason = 4'd0;
    else if (pending | (|failure))
      incoming.end_reason = first_reason;
    else if (open_string)
      incoming.end_reason = BAD_OPEN_STRING;
    else
      incoming.end_reason = 4'd0;
    incoming.end_separator = end_separator;
    incoming.open_first = open_first & ~dead & ~(|spoiled);
    incoming.open_separator = open_separator;
    incoming.message_length = message_length;
  end

  // two beats in hand: lanes left over by the current beat take the next one's first events
  beat_t       current;
  beat_t       upcoming;
  logic        current_valid;
  logic        upcoming_valid;
  logic [5:0]  cursor;
  logic [6:0]  current_total;
  logic [6:0]  upcoming_total;
  logic [6:0]  remaining;
  logic        current_done;
  logic [6:0]  upcoming_taken;
  logic        advance;
  logic        shift;
  logic        load;

  always_comb begin
    current_total = {1'b0, current.usable_total} + {6'd0, current.has_spoiled} + {6'd0, current.last};
    upcoming_total = {1'b0, upcoming.usable_total} + {6'd0, upcoming.has_spoiled} + {6'd0, upcoming.last};
    remaining = current_valid ? current_total - {1'b0, cursor} : 7'd0;
    current_done = remaining <= 7'(ITEM_LANES);
    if (!upcoming_valid)
      upcoming_taken = 7'd0;
    else if (upcoming_total < 7'(ITEM_LANES) - remaining)
      upcoming_taken = upcoming_total;
    else
      upcoming_taken = 7'(ITEM_LANES) - remaining;
  end

  assign advance = ~out_valid | out_ready;
  assign shift = advance & current_done;
  assign in_ready = ~upcoming_valid | shift;
  assign load = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      upcoming_valid <= 1'b0;
      dead <= 1'b0;
      pending <= 1'b0;
      pending_reason <= 4'd0;
      cursor <= '0;
    end else begin
      if (shift) begin
        current_valid <= upcoming_valid;
        cursor <= upcoming_taken[5:0];
      end else if (advance) begin
        cursor <= cursor + 6'(ITEM_LANES);
      end
      if (in_ready)
        upcoming_valid <= in_valid;
      if (load) begin
        dead <= (dead | (|spoiled)) & ~in_last;
        pending <= (pending | (|failure)) & ~(|spoiled) & ~dead & ~in_last;
        if (~pending)
          pending_reason <= first_reason;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift)
      current <= upcoming;
    if (load)
      upcoming <= incoming;
  end

  // lanes take the events in order from the cursor
  logic [ITEM_LANES-1:0] pick_valid;
  logic [ITEM_LANES-1:0] pick_second;
  logic [ITEM_LANES-1:0] pick_end;
  logic [ITEM_LANES-1:0] pick_bad;
  logic [32:0] pick [ITEM_LANES];
  logic [3:0]  pick_kind [ITEM_LANES];
  logic [ITEM_LANES-1:0] pick_final;
  logic [5:0]  pick_start [ITEM_LANES];
  logic [5:0]  pick_piece [ITEM_LANES];
  logic [5:0]  pick_finish [ITEM_LANES];
  logic [5:0]  pick_stop [ITEM_LANES];
  logic [1:0]  pick_separator [ITEM_LANES];
  logic [ITEM_LANES-1:0] pick_negative;
  logic [ITEM_LANES-1:0] pick_fraction;

  always_comb begin
    beat_t source;
    logic [6:0] index;
    logic [6:0] total;
    for (int k = 0; k < ITEM_LANES; k++) begin
      pick_second[k] = 7'(k) >= remaining;
      source = pick_second[k] ? upcoming : current;
      index = pick_second[k] ? 7'(k) - remaining : {1'b0, cursor} + 7'(k);
      total = pick_second[k] ? upcoming_total : current_total;
      pick_valid[k] = (pick_second[k] ? upcoming_valid : current_valid) & (index < total);
      pick_bad[k] = source.has_spoiled & (index == {1'b0, source.usable_total});
      pick_end[k] = source.last & (index == {1'b0, source.usable_total} + {6'd0, source.has_spoiled});
      for (int s = 0; s < 33; s++)
        pick[k][s] = (source.usable[s] & ({1'b0, source.rank[s]} == index))
                   | (pick_bad[k] & source.spoiled[s]);
      pick_kind[k] = '0;
      pick_final[k] = 1'b0;
      pick_start[k] = '0;
      pick_piece[k] = '0;
      pick_finish[k] = '0;
      pick_stop[k] = '0;
      pick_separator[k] = '0;
      pick_negative[k] = 1'b0;
      pick_fraction[k] = 1'b0;
      for (int s = 0; s < 33; s++) begin
        pick_kind[k] = pick_kind[k] | ({4{pick[k][s]}} & source.kind[s]);
        pick_final[k] = pick_final[k] | (pick[k][s] & source.final_piece[s]);
        pick_start[k] = pick_start[k] | ({6{pick[k][s]}} & source.start[s]);
        pick_piece[k] = pick_piece[k] | ({6{pick[k][s]}} & source.piece[s]);
        pick_finish[k] = pick_finish[k] | ({6{pick[k][s]}} & source.finish[s]);
        pick_separator[k] = pick_separator[k] | ({2{pick[k][s]}} & source.separator[s]);
        pick_negative[k] = pick_negative[k] | (pick[k][s] & source.negative[s]);
        pick_fraction[k] = pick_fraction[k] | (pick[k][s] & source.fraction[s]);
        // a piece cut stops before its byte, every other event one past it
        if (s > 0 && (source.kind[s] != ITEM_STR || source.final_piece[s]))
          pick_stop[k] = pick_stop[k] | ({6{pick[k][s]}} & 6'(s));
        else if (s > 0)
          pick_stop[k] = pick_stop[k] | ({6{pick[k][s]}} & 6'(s - 1));
      end
    end
  end

  // lane register
  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= |pick_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      lane_valid <= pick_valid;
      lane_second <= pick_second;
      lane_end <= pick_end;
      lane_bad <= pick_bad;
      lane_final <= pick_final;
      lane_negative <= pick_negative;
      lane_fraction <= pick_fraction;
      for (int k = 0; k < ITEM_LANES; k++) begin
        lane_kind[k] <= pick_kind[k];
        lane_start[k] <= pick_start[k];
        lane_piece[k] <= pick_piece[k];
        lane_finish[k] <= pick_finish[k];
        lane_stop[k] <= pick_stop[k];
        lane_separator[k] <= pick_separator[k];
        lane_base[k] <= pick_second[k] ? upcoming.base : current.base;
        lane_carried_start[k] <= pick_second[k] ? upcoming.carried_start : current.carried_start;
        lane_carried_piece[k] <= pick_second[k] ? upcoming.carried_piece : current.carried_piece;
        lane_carried_over[k] <= pick_second[k] ? upcoming.carried_over : current.carried_over;
        lane_bad_reason[k] <= pick_second[k] ? upcoming.bad_reason : current.bad_reason;
        lane_end_reason[k] <= pick_second[k] ? upcoming.end_reason : current.end_reason;
        lane_end_separator[k] <= pick_second[k] ? upcoming.end_separator : current.end_separator;
        lane_open_first[k] <= pick_second[k] ? upcoming.open_first : current.open_first;
        lane_open_separator[k] <= pick_second[k] ? upcoming.open_separator : current.open_separator;
        lane_message_length[k] <= pick_second[k] ? upcoming.message_length : current.message_length;
      end
      for (int j = 0; j < 52; j++) begin
        lane_text[j] <= current.text[j];
        lane_text[j+52] <= upcoming.text[j];
      end
    end
  end

endmodule
