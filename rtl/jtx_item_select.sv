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
  output logic [3:0]  lane_kind [ITEM_LANES],
  output logic [ITEM_LANES-1:0] lane_final,
  output logic [5:0]  lane_start [ITEM_LANES],
  output logic [5:0]  lane_piece [ITEM_LANES],
  output logic [5:0]  lane_finish [ITEM_LANES],
  output logic [5:0]  lane_stop [ITEM_LANES],
  output logic [1:0]  lane_separator [ITEM_LANES],
  output logic [ITEM_LANES-1:0] lane_negative,
  output logic [ITEM_LANES-1:0] lane_fraction,
  output logic [7:0]  lane_text [52],
  output logic [15:0] lane_base,
  output logic [15:0] lane_carried_start,
  output logic        lane_carried_piece,
  output logic        lane_carried_over,
  output logic [3:0]  lane_bad_reason,
  output logic [3:0]  lane_end_reason,
  output logic [1:0]  lane_end_separator,
  output logic        lane_open_first,
  output logic [1:0]  lane_open_separator,
  output logic [15:0] lane_message_length,
  output logic        out_valid,
  input  logic        out_ready
);

  // first error of the beat, and the event it spoils
  logic        dead;
  logic        pending;
  logic [3:0]  pending_reason;
  logic [32:0] failure;
  logic [32:0] failure_seen;
  logic [32:0] usable;
  logic [32:0] spoiled;
  logic [32:0] spoiled_first;
  logic [3:0]  first_reason;
  logic [5:0]  rank [34];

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
    spoiled_first = spoiled & ~(spoiled - 33'd1);
  end

  jtx_prefix_count #(.WIDTH(33), .COUNT_BITS(6)) usable_count (
    .bits(usable),
    .counts(rank)
  );

  // held beat
  logic        held_valid;
  logic [32:0] held_usable;
  logic [5:0]  held_rank [33];
  logic [32:0] held_spoiled;
  logic [5:0]  held_usable_total;
  logic        held_has_spoiled;
  logic        held_last;
  logic [3:0]  held_kind [33];
  logic [32:0] held_final;
  logic [5:0]  held_start [33];
  logic [5:0]  held_piece [33];
  logic [5:0]  held_finish [33];
  logic [1:0]  held_separator [33];
  logic [32:0] held_negative;
  logic [32:0] held_fraction;
  logic [7:0]  held_text [52];
  logic [15:0] held_base;
  logic [15:0] held_carried_start;
  logic        held_carried_piece;
  logic        held_carried_over;
  logic [3:0]  held_bad_reason;
  logic [3:0]  held_end_reason;
  logic [1:0]  held_end_separator;
  logic        held_open_first;
  logic [1:0]  held_open_separator;
  logic [15:0] held_message_length;
  logic [5:0]  cursor;
  logic        held_done;
  logic        held_release;
  logic        advance;
  logic        load;

  assign advance = ~out_valid | out_ready;
  assign held_release = held_valid & advance & held_done;
  assign in_ready = ~held_valid | held_release;
  assign load = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      dead <= 1'b0;
      pending <= 1'b0;
      pending_reason <= 4'd0;
      cursor <= '0;
    end else begin
      if (in_ready)
        held_valid <= in_valid;
      if (load) begin
        dead <= (dead | (|spoiled)) & ~in_last;
        pending <= (pending | (|failure)) & ~(|spoiled) & ~dead & ~in_last;
        if (~pending)
          pending_reason <= first_reason;
      end
      if (held_release | ~held_valid)
        cursor <= '0;
      else if (advance)
        cursor <= cursor + 6'(ITEM_LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_usable <= usable;
      held_spoiled <= spoiled_first;
      held_usable_total <= rank[33];
      held_has_spoiled <= |spoiled;
      held_last <= in_last;
      held_final <= slot_final;
      held_negative <= slot_negative;
      held_fraction <= slot_fraction;
      for (int s = 0; s < 33; s++) begin
        held_rank[s] <= rank[s];
        held_kind[s] <= slot_kind[s];
        held_start[s] <= slot_start[s];
        held_piece[s] <= slot_piece[s];
        held_finish[s] <= slot_finish[s];
        held_separator[s] <= slot_separator[s];
      end
      for (int j = 0; j < 52; j++)
        held_text[j] <= text[j];
      held_base <= base;
      held_carried_start <= carried_start;
      held_carried_piece <= carried_piece;
      held_carried_over <= carried_over;
      held_bad_reason <= first_reason;
      if (dead | (|spoiled))
        held_end_reason <= 4'd0;
      else if (pending | (|failure))
        held_end_reason <= first_reason;
      else if (open_string)
        held_end_reason <= BAD_OPEN_STRING;
      else
        held_end_reason <= 4'd0;
      held_end_separator <= end_separator;
      held_open_first <= open_first & ~dead & ~(|spoiled);
      held_open_separator <= open_separator;
      held_message_length <= message_length;
    end
  end

  // lanes take the events in order from the cursor
  logic [6:0]  total;
  logic [6:0]  index [ITEM_LANES];
  logic [32:0] pick [ITEM_LANES];
  logic [ITEM_LANES-1:0] pick_valid;
  logic [ITEM_LANES-1:0] pick_end;
  logic [ITEM_LANES-1:0] pick_bad;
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
    total = {1'b0, held_usable_total} + {6'd0, held_has_spoiled} + {6'd0, held_last};
    held_done = total <= {1'b0, cursor} + 7'(ITEM_LANES);
    for (int k = 0; k < ITEM_LANES; k++) begin
      index[k] = {1'b0, cursor} + 7'(k);
      pick_valid[k] = held_valid & (index[k] < total);
      pick_bad[k] = held_has_spoiled & (index[k] == {1'b0, held_usable_total});
      pick_end[k] = held_last & (index[k] == {1'b0, held_usable_total} + {6'd0, held_has_spoiled});
      for (int s = 0; s < 33; s++)
        pick[k][s] = (held_usable[s] & ({1'b0, held_rank[s]} == index[k]))
                   | (pick_bad[k] & held_spoiled[s]);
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
        pick_kind[k] = pick_kind[k] | ({4{pick[k][s]}} & held_kind[s]);
        pick_final[k] = pick_final[k] | (pick[k][s] & held_final[s]);
        pick_start[k] = pick_start[k] | ({6{pick[k][s]}} & held_start[s]);
        pick_piece[k] = pick_piece[k] | ({6{pick[k][s]}} & held_piece[s]);
        pick_finish[k] = pick_finish[k] | ({6{pick[k][s]}} & held_finish[s]);
        pick_separator[k] = pick_separator[k] | ({2{pick[k][s]}} & held_separator[s]);
        pick_negative[k] = pick_negative[k] | (pick[k][s] & held_negative[s]);
        pick_fraction[k] = pick_fraction[k] | (pick[k][s] & held_fraction[s]);
        // a piece cut stops before its byte, every other event one past it
        if (s > 0 && (held_kind[s] != ITEM_STR || held_final[s]))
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
      end
      for (int j = 0; j < 52; j++)
        lane_text[j] <= held_text[j];
      lane_base <= held_base;
      lane_carried_start <= held_carried_start;
      lane_carried_piece <= held_carried_piece;
      lane_carried_over <= held_carried_over;
      lane_bad_reason <= held_bad_reason;
      lane_end_reason <= held_end_reason;
      lane_end_separator <= held_end_separator;
      lane_open_first <= held_open_first;
      lane_open_separator <= held_open_separator;
      lane_message_length <= held_message_length;
    end
  end

endmodule
