module jtx_item_select
  import jtx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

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
  input  logic [3:0]  slot_window [33],
  input  logic [31:0] slot_cut,
  input  logic [7:0]  text_byte [32],
  input  logic [31:0] text_keep,
  input  logic [4:0]  text_shift [32],
  input  logic [5:0]  text_count,
  input  logic [15:0] base,
  input  logic [15:0] carried_start,
  input  logic        carried_piece,
  input  logic        carried_over,
  input  logic        too_long,
  input  logic        open_string,
  input  logic [1:0]  end_separator,
  input  logic        open_first,
  input  logic [1:0]  open_separator,
  input  logic [19:0] message_length,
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
  output logic [5:0]  lane_stop [ITEM_LANES],
  output logic [5:0]  lane_text_index [ITEM_LANES],
  output logic [4:0]  lane_text_length [ITEM_LANES],
  output logic [ITEM_LANES-1:0] lane_first_piece,
  output logic [1:0]  lane_separator [ITEM_LANES],
  output logic [ITEM_LANES-1:0] lane_negative,
  output logic [ITEM_LANES-1:0] lane_fraction,

  // beat facts, index 0 for lanes of the current beat and 1 for the next one
  output logic [15:0] beat_base [2],
  output logic [15:0] beat_carried_start [2],
  output logic        beat_carried_over [2],
  output logic [3:0]  lane_bad_reason [ITEM_LANES],
  output logic [3:0]  lane_end_reason [ITEM_LANES],
  output logic [1:0]  lane_end_separator [ITEM_LANES],
  output logic [ITEM_LANES-1:0] lane_open_first,
  output logic [19:0] beat_message_length [2],
  output logic [7:0]  beat_text [2][52],
  output logic        out_valid,
  input  logic        out_ready
);

  // lists hold a beat's events by rank, so a beat of more events than a list takes several
  localparam int LISTS = (33 + PICK_EVENTS - 1) / PICK_EVENTS;
  localparam int COUNT_BITS = $clog2(PICK_EVENTS + 2);

  typedef struct packed {
    logic [3:0]        kind;
    logic              final_piece;
    logic [5:0]        start;
    logic [5:0]        text_index;
    logic [4:0]        text_length;
    logic              first_piece;
    logic [1:0]        separator;
    logic [5:0]        position;
  } entry_t;

  typedef struct packed {
    entry_t [PICK_EVENTS-1:0] entry;
    logic [COUNT_BITS-1:0] usable_total;
    logic [COUNT_BITS-1:0] total;
    logic              has_spoiled;
    logic              last;
    logic [51:0][7:0]  text;
    logic [15:5]       base;
    logic [15:0]       carried_start;
    logic              carried_over;
    logic [2:0]        bad_reason;
    logic [2:0]        end_reason;
    logic [1:0]        end_separator;
    logic              open_first;
    logic [1:0]        open_separator;
    logic [19:0]       message_length;
  } list_t;

  // the part of a beat that the event stage holds; the rest depends on the message state
  typedef struct packed {
    logic [32:0][5:0]  rank;
    logic              last;
    logic [32:0][3:0]  kind;
    logic [32:0]       final_piece;
    logic [32:0][5:0]  start;
    logic [32:0][5:0]  text_index;
    logic [32:0][4:0]  text_length;
    logic [32:0]       first_piece;
    logic [32:0][1:0]  separator;
    logic [51:0][7:0]  text;
    logic [15:0]       base;
    logic [15:0]       carried_start;
    logic              carried_over;
    logic [1:0]        end_separator;
    logic              open_first;
    logic [1:0]        open_separator;
    logic [19:0]       message_length;
  } held_t;

  // event stage: ranks, first error and first events worked out from the scan's registers,
  // so the pick stage starts from flops; the message state only steers the registered facts
  logic [32:0] failure_seen;
  logic [32:0] event_seen;
  logic [32:0] spoiled_seen;
  logic [32:0] error_first;
  logic [32:0] event_first;
  logic [32:0] spoiled_raw;
  logic [32:0] spoiled_raw_first;
  logic [5:0]  rank [34];
  held_t       scanned;

  always_comb begin
    for (int s = 0; s < 33; s++) begin
      failure_seen[s] = |(slot_error & (33'h1_ffff_ffff >> (32 - s)));
      event_seen[s] = |(slot_event & (33'h1_ffff_ffff >> (32 - s)));
    end
    spoiled_raw = slot_event & failure_seen;
    for (int s = 0; s < 33; s++)
      spoiled_seen[s] = |(spoiled_raw & (33'h1_ffff_ffff >> (32 - s)));
    error_first[0] = slot_error[0];
    event_first[0] = slot_event[0];
    spoiled_raw_first[0] = spoiled_raw[0];
    for (int s = 1; s < 33; s++) begin
      error_first[s] = slot_error[s] & ~failure_seen[s-1];
      event_first[s] = slot_event[s] & ~event_seen[s-1];
      spoiled_raw_first[s] = spoiled_raw[s] & ~spoiled_seen[s-1];
    end
  end

  // rank of each slot: the event of slot 0 and the other events below it from their window
  // counts, then the cuts below it, which pick one of three sums made beside their scan
  logic [31:0] cut_one [6];
  logic [31:0] cut_two [6];
  logic [5:0]  plain_below [33];

  always_comb begin
    cut_one[0] = slot_cut;
    cut_two[0] = '0;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (i >= (1 << level)) begin
          cut_one[level+1][i] = cut_one[level][i] | cut_one[level][i - (1 << level)];
          cut_two[level+1][i] = cut_two[level][i] | cut_two[level][i - (1 << level)]
                              | (cut_one[level][i] & cut_one[level][i - (1 << level)]);
        end else begin
          cut_one[level+1][i] = cut_one[level][i];
          cut_two[level+1][i] = cut_two[level][i];
        end
      end
    end
    for (int i = 0; i <= 32; i++) begin
      plain_below[i] = {5'd0, slot_event[0]} + {2'd0, slot_window[i]};
      for (int back = 8; back <= 24; back += 8)
        if (i >= back)
          plain_below[i] = plain_below[i] + {2'd0, slot_window[i-back]};
    end
    rank[0] = 6'd0;
    rank[1] = plain_below[0];
    for (int s = 2; s <= 33; s++) begin
      if (cut_two[5][s-2])
        rank[s] = plain_below[s-1] + 6'd2;
      else if (cut_one[5][s-2])
        rank[s] = plain_below[s-1] + 6'd1;
      else
        rank[s] = plain_below[s-1];
    end
  end

  // decoded bytes packed behind the carried text, by the last three levels of the compaction;
  // the carry is the last 20 bytes of the previous beat's text, read from this stage's own register
  logic [7:0]  dense [32];
  logic [31:0] dense_present;
  logic [4:0]  dense_distance [32];
  logic [5:0]  event_text_count;
  held_t       event_beat;

  jtx_compact #(.WIDTH(32), .VALUE_BITS(8), .COUNT_BITS(5), .FIRST_LEVEL(2), .LAST_LEVEL(5)) text_compact (
    .keep(text_keep),
    .distance_in(text_shift),
    .value(text_byte),
    .present_out(dense_present),
    .distance_out(dense_distance),
    .packed_value(dense)
  );

  // piece and digit facts of each event
  logic [5:0] span [33];
  logic [4:0] piece_length [33];
  logic       continued [33];

  always_comb begin
    scanned = '0;
    for (int s = 0; s < 33; s++) begin
      span[s] = slot_finish[s] - slot_piece[s];
      continued[s] = slot_start[s][5];
      if (!slot_final[s])
        piece_length[s] = 5'd16;
      else if (span[s] > 6'd32)
        piece_length[s] = 5'(span[s] - 6'd32);
      else if (span[s] > 6'd16)
        piece_length[s] = 5'(span[s] - 6'd16);
      else
        piece_length[s] = span[s][4:0];
      // a piece starts 16 or 32 bytes past the token's piece start, or 16 bytes before a cut
      if (slot_kind[s] == ITEM_NUM) begin
        scanned.text_length[s] = span[s] > 6'd31 ? 5'd31 : span[s][4:0];
        scanned.text_index[s] = slot_finish[s] - 6'd20;
      end else begin
        scanned.text_length[s] = piece_length[s];
        if (!slot_final[s])
          scanned.text_index[s] = slot_finish[s] - 6'd16;
        else if (span[s] > 6'd32)
          scanned.text_index[s] = slot_piece[s] + 6'd32;
        else if (span[s] > 6'd16)
          scanned.text_index[s] = slot_piece[s] + 6'd16;
        else
          scanned.text_index[s] = slot_piece[s];
      end
      if (slot_final[s])
        scanned.first_piece[s] = (span[s] <= 6'd16) & ~(continued[s] & carried_piece);
      else
        scanned.first_piece[s] = (span[s] == 6'd16) & ~(continued[s] & carried_piece);
      // a number keeps its sign and fraction marks where a string keeps its piece marks
      if (slot_kind[s] == ITEM_NUM) begin
        scanned.first_piece[s] = slot_negative[s];
        scanned.final_piece[s] = slot_fraction[s];
      end else
        scanned.final_piece[s] = slot_final[s];
      scanned.rank[s] = rank[s];
      scanned.kind[s] = slot_kind[s];
      scanned.start[s] = slot_start[s];
      scanned.separator[s] = slot_separator[s];
    end
    for (int j = 0; j < 20; j++)
      scanned.text[j] = event_beat.text[6'(j) + event_text_count];
    for (int j = 0; j < 32; j++)
      scanned.text[j+20] = dense[j];
    scanned.last = in_last;
    scanned.base = base;
    scanned.carried_start = carried_start;
    scanned.carried_over = carried_over;
    scanned.end_separator = end_separator;
    scanned.open_first = open_first;
    scanned.open_separator = open_separator;
    scanned.message_length = message_length;
  end

  logic [32:0] event_usable;
  logic [32:0] event_error_first;
  logic [32:0] event_first_event;
  logic [32:0] event_spoiled_first;
  logic        event_any_error;
  logic        event_any_event;
  logic        event_any_spoiled;
  logic [5:0]  event_total;
  logic        event_too_long;
  logic        event_open_string;
  logic        event_valid;
  logic        event_ready;
  logic        event_load;
  logic [LISTS-1:0] list_index;
  logic        list_last;

  // a beat stays in the event stage until the picker takes its last list
  assign in_ready = ~event_valid | (event_ready & list_last);
  assign event_load = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst)
      event_valid <= 1'b0;
    else if (in_ready)
      event_valid <= in_valid;
  end

  logic event_clock;

  jtx_clock_gate event_gate (
    .clk(clk),
    .enable(event_load),
    .test_enable(test_enable),
    .gated_clock(event_clock)
  );

  always_ff @(posedge event_clock) begin
    event_usable <= slot_event & ~failure_seen;
    event_error_first <= error_first;
    event_first_event <= event_first;
    event_spoiled_first <= spoiled_raw_first;
    event_any_error <= |slot_error;
    event_any_event <= |slot_event;
    event_any_spoiled <= |spoiled_raw;
    event_total <= rank[33];
    event_too_long <= too_long;
    event_open_string <= open_string;
    event_text_count <= text_count;
    event_beat <= scanned;
  end

  // slot facts as the lists read them. A rank counts the events in the slots below, so it is at
  // most the slot's index, a start lies below its slot, and slot 0 ends a number or a literal
  // carried in, whose text index is 0 (a literal's text is never read). The bits that can't
  // change are put in here, so their flops go unread
  function automatic logic [5:0] count_bits(input int most);
    return 6'((1 << $clog2(most + 1)) - 1);
  endfunction

  logic [5:0] slot_rank [33];
  entry_t     slot_entry [33];

  always_comb begin
    for (int s = 0; s < 33; s++) begin
      slot_rank[s] = event_beat.rank[s] & count_bits(s);
      slot_entry[s].kind = event_beat.kind[s];
      slot_entry[s].final_piece = event_beat.final_piece[s];
      slot_entry[s].start = event_beat.start[s] & {1'b1, 5'(count_bits(s > 0 ? s - 1 : 0))};
      slot_entry[s].text_index = event_beat.text_index[s];
      slot_entry[s].text_length = event_beat.text_length[s];
      slot_entry[s].first_piece = event_beat.first_piece[s];
      slot_entry[s].separator = event_beat.separator[s];
      slot_entry[s].position = 6'(s);
    end
    slot_entry[0].start = 6'b100000;
    slot_entry[0].text_index = 6'd0;
  end

  // first error of the beat, and the event it spoils
  logic        dead;
  logic        pending;
  logic [3:0]  pending_reason;
  logic        blocked;
  logic        any_failure;
  logic        any_spoiled;
  logic [3:0]  first_reason;
  logic [5:0]  clean_total;
  logic        clean_short;
  logic [5:0]  usable_total;
  logic        list_end;
  list_t       incoming;

  // events are ranked before the failure is known; the usable ones all lie below it, so their
  // ranks hold, and the usable count is the rank at the first failure. A list counts the ranks
  // from its own base, and it holds the first failure when the clean ranks end inside it or, for
  // a failure past the beat's last event, when it is the last list. A failure in an earlier list
  // has set dead, which clears the count of every list after it
  always_comb begin
    blocked = pending | event_too_long;
    if (pending)
      first_reason = pending_reason;
    else if (event_too_long)
      first_reason = BAD_TOO_LONG;
    else
      first_reason = BAD_SYNTAX;
    clean_total = {6{~event_any_error}} & event_total;
    for (int s = 0; s < 33; s++)
      clean_total = clean_total | ({6{event_error_first[s]}} & slot_rank[s]);
    clean_short = 1'b0;
    usable_total = '0;
    for (int p = 0; p < LISTS; p++) begin
      if (list_index[p]) begin
        clean_short = clean_total < 6'((p + 1) * PICK_EVENTS);
        usable_total = clean_short ? clean_total - 6'(p * PICK_EVENTS) : 6'(PICK_EVENTS);
      end
    end
    usable_total = {6{~blocked & ~dead}} & usable_total;
    list_end = event_beat.last & list_last;
    any_failure = blocked | (event_any_error & (list_last | clean_short));
    any_spoiled = ~dead & (blocked ? event_any_event : event_any_spoiled & clean_short);
  end

  // entry i of list p is the pickable event of rank p * PICK_EVENTS + i, which can only lie in
  // that slot or above it
  logic [32:0] pickable;

  always_comb begin
    pickable = (event_usable & {33{~blocked & ~dead}})
             | ({33{~dead}} & (blocked ? event_first_event : event_spoiled_first));
    for (int i = 0; i < PICK_EVENTS; i++) begin
      incoming.entry[i] = '0;
      for (int p = 0; p < LISTS; p++)
        for (int s = p * PICK_EVENTS + i; s < 33; s++)
          if (list_index[p] & pickable[s] & (slot_rank[s] == 6'(p * PICK_EVENTS + i)))
            incoming.entry[i] = incoming.entry[i] | slot_entry[s];
    end
    incoming.usable_total = COUNT_BITS'(usable_total);
    incoming.has_spoiled = any_spoiled;
    incoming.last = list_end;
    incoming.total = COUNT_BITS'(usable_total) + COUNT_BITS'(any_spoiled) + COUNT_BITS'(list_end);
    incoming.text = event_beat.text;
    incoming.base = event_beat.base[15:5];
    incoming.carried_start = event_beat.carried_start;
    incoming.carried_over = event_beat.carried_over;
    incoming.end_separator = event_beat.end_separator;
    incoming.open_separator = event_beat.open_separator;
    incoming.message_length = event_beat.message_length;
    incoming.bad_reason = 3'(first_reason);
    if (dead | any_spoiled)
      incoming.end_reason = 3'd0;
    else if (any_failure)
      incoming.end_reason = 3'(first_reason);
    else if (event_open_string)
      incoming.end_reason = 3'(BAD_OPEN_STRING);
    else
      incoming.end_reason = 3'd0;
    incoming.open_first = event_beat.open_first & ~dead & ~any_spoiled;
  end

  // two lists in hand: lanes left over by the current list take the next one's first events;
  // a third waits behind them, so both can leave in one cycle after a dense list
  list_t       current;
  list_t       upcoming;
  list_t       queued;
  logic        current_valid;
  logic        upcoming_valid;
  logic        queued_valid;
  logic [5:0]  cursor [ITEM_LANES];
  logic [5:0]  ahead [ITEM_LANES];
  logic [5:0]  gap [ITEM_LANES];
  logic        done;
  logic [ITEM_LANES-1:0] behind;
  logic [1:0]  offset [ITEM_LANES];
  logic [6:0]  remaining;
  logic [5:0]  cursor_next;
  logic [6:0]  remaining_next;
  logic        current_done;
  logic [2:0]  lead;
  logic [6:0]  upcoming_taken;
  logic        advance;
  logic        shift;
  logic        double;
  logic        load;
  logic        refill;
  logic        fill;
  logic        enqueue;

  always_comb begin
    current_done = done;
    lead = current_done ? remaining[2:0] : 3'(ITEM_LANES);
    if (!upcoming_valid)
      upcoming_taken = 7'd0;
    else if (upcoming.total < 7'(ITEM_LANES) - {4'd0, lead})
      upcoming_taken = upcoming.total;
    else
      upcoming_taken = 7'(ITEM_LANES) - {4'd0, lead};
  end

  // each lane's rank in both beats is kept in its own register, off the pick path
  always_comb begin
    if (emptying) begin
      cursor_next = 6'd0;
      remaining_next = queued.total;
    end else if (current_done) begin
      cursor_next = upcoming_taken[5:0];
      remaining_next = upcoming_valid ? upcoming.total - upcoming_taken : 7'd0;
    end else begin
      cursor_next = cursor[0] + 6'(ITEM_LANES);
      remaining_next = remaining - 7'(ITEM_LANES);
    end
  end

  // which lanes move to the next beat, and their ranks there, for both ends of the current
  // beat, from registers alone rather than from the next count
  logic [6:0]  joined;
  logic [1:0]  there_going [ITEM_LANES];
  logic [1:0]  there_done [ITEM_LANES];
  logic [ITEM_LANES-1:0] second_going;
  logic [ITEM_LANES-1:0] second_done;
  logic [5:0]  gap_going [ITEM_LANES];
  logic [5:0]  gap_done [ITEM_LANES];
  logic        done_going;
  logic        done_done;
  logic [1:0]  there_double [ITEM_LANES];
  logic [ITEM_LANES-1:0] second_double;
  logic [5:0]  gap_double [ITEM_LANES];
  logic        done_double;
  logic        emptied;
  logic        emptying;

  always_comb begin
    joined = upcoming.total + remaining;
    for (int k = 0; k < ITEM_LANES; k++) begin
      second_going[k] = remaining <= 7'(k + ITEM_LANES);
      there_going[k] = 2'(k) - remaining[1:0];
      second_done[k] = ~upcoming_valid | (joined <= 7'(k + ITEM_LANES));
      there_done[k] = (upcoming_valid & (joined >= 7'(ITEM_LANES))) ? 2'(k) - joined[1:0] : 2'(k);
      gap_going[k] = 6'(k + 2 * ITEM_LANES) - remaining[5:0];
      gap_done[k] = (upcoming_valid & (joined >= 7'(ITEM_LANES))) ? 6'(k + 2 * ITEM_LANES) - joined[5:0]
                                                                 : 6'(k + ITEM_LANES);
    end
    done_going = remaining <= 7'(2 * ITEM_LANES);
    done_done = ~upcoming_valid | (joined <= 7'(2 * ITEM_LANES));

    // the current and upcoming beats both end in this group, so the queued beat becomes current;
    // the lanes left by a current beat that ends are the first lane's gap
    emptied = upcoming_valid & (upcoming.total <= {1'b0, gap[0]});
    emptying = current_done & queued_valid & emptied;
    for (int k = 0; k < ITEM_LANES; k++) begin
      second_double[k] = queued.total <= 7'(k);
      there_double[k] = 2'(k) - queued.total[1:0];
      gap_double[k] = 6'(k + ITEM_LANES) - 6'(queued.total);
    end
    done_double = queued.total <= 7'(ITEM_LANES);
  end

  // the upcoming beat refills from the queue when one waits there, otherwise from the event stage
  assign advance = ~out_valid | out_ready;
  assign shift = advance & current_done;
  assign double = advance & emptying;
  assign event_ready = ~queued_valid | shift;
  assign load = event_valid & event_ready;
  assign refill = shift & ~double & queued_valid;
  assign fill = event_valid & (double | (shift & ~queued_valid) | ~upcoming_valid);
  assign enqueue = event_valid & upcoming_valid & (shift ? refill : ~queued_valid);

  // the list in the event stage, one-hot, and whether it is the beat's last
  logic list_after;

  always_comb begin
    list_after = 1'b0;
    for (int p = 0; p < LISTS; p++)
      list_after = list_after | (list_index[p] & (event_total <= 6'((p + 2) * PICK_EVENTS)));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_index <= LISTS'(1);
      list_last <= 1'b1;
    end else begin
      if (load)
        list_index <= list_last ? LISTS'(1) : {list_index[LISTS-2:0], 1'b0};
      if (event_load)
        list_last <= rank[33] <= 6'(PICK_EVENTS);
      else if (load)
        list_last <= list_after;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      upcoming_valid <= 1'b0;
      queued_valid <= 1'b0;
      dead <= 1'b0;
      pending <= 1'b0;
      pending_reason <= 4'd0;
      remaining <= '0;
      done <= 1'b1;
      for (int k = 0; k < ITEM_LANES; k++) begin
        cursor[k] <= 6'(k);
        ahead[k] <= 6'(k + ITEM_LANES);
        gap[k] <= 6'(k + ITEM_LANES);
        behind[k] <= 1'b1;
        offset[k] <= 2'(k);
      end
    end else begin
      if (shift)
        current_valid <= upcoming_valid;
      if (advance) begin
        remaining <= remaining_next;
        if (emptying)
          done <= done_double;
        else
          done <= current_done ? done_done : done_going;
        for (int k = 0; k < ITEM_LANES; k++) begin
          cursor[k] <= cursor_next + 6'(k);
          ahead[k] <= cursor_next + 6'(k + ITEM_LANES);
          if (emptying) begin
            gap[k] <= gap_double[k];
            behind[k] <= second_double[k];
            offset[k] <= there_double[k];
          end else begin
            gap[k] <= current_done ? gap_done[k] : gap_going[k];
            behind[k] <= current_done ? second_done[k] : second_going[k];
            offset[k] <= current_done ? there_done[k] : there_going[k];
          end
        end
      end
      if (shift | ~upcoming_valid)
        upcoming_valid <= refill | fill;
      if (shift)
        queued_valid <= enqueue;
      else if (enqueue)
        queued_valid <= 1'b1;
      if (load) begin
        dead <= (dead | any_spoiled) & ~list_end;
        pending <= (pending | any_failure) & ~any_spoiled & ~dead & ~list_end;
        if (~pending)
          pending_reason <= first_reason;
      end
    end
  end

  logic shift_clock;
  logic load_clock;
  logic queue_clock;

  jtx_clock_gate shift_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(test_enable),
    .gated_clock(shift_clock)
  );

  jtx_clock_gate load_gate (
    .clk(clk),
    .enable(refill | fill),
    .test_enable(test_enable),
    .gated_clock(load_clock)
  );

  jtx_clock_gate queue_gate (
    .clk(clk),
    .enable(enqueue),
    .test_enable(test_enable),
    .gated_clock(queue_clock)
  );

  always_ff @(posedge shift_clock)
    current <= emptying ? queued : upcoming;

  always_ff @(posedge load_clock)
    upcoming <= queued_valid & ~emptying ? queued : incoming;

  always_ff @(posedge queue_clock)
    queued <= incoming;

  // one-hot picks, worked out a cycle ahead from the next state and held in a register, so the
  // lane fields are an and-or tree from flops. An entry's index is its rank, and the spoiled
  // event is picked at its rank like the rest
  logic [PICK_EVENTS-1:0] select [ITEM_LANES];
  logic [PICK_EVENTS-1:0] select_next [ITEM_LANES];

  function automatic logic [PICK_EVENTS-1:0] entry_at(input logic [5:0] place);
    logic [PICK_EVENTS-1:0] hit;
    for (int i = 0; i < PICK_EVENTS; i++)
      hit[i] = place == 6'(i);
    return hit;
  endfunction

  // a lane that stays in the current list picks the rank four above its own, and one that moves
  // to the upcoming list picks the rank past what the current list leaves, both held in
  // registers. A rank at or past a list's count finds a cleared entry, so no pick needs the count,
  // and a lane waiting for the upcoming list already holds its rank when that list is filled
  always_comb begin
    logic [1:0] there;
    logic       second;
    for (int k = 0; k < ITEM_LANES; k++) begin
      there = current_done ? there_done[k] : there_going[k];
      second = current_done ? second_done[k] : second_going[k];
      if (emptying)
        select_next[k] = second_double[k] ? entry_at({4'd0, there_double[k]}) : entry_at(6'(k));
      else if (second)
        select_next[k] = entry_at({4'd0, there});
      else
        select_next[k] = current_done ? entry_at(gap[k]) : entry_at(ahead[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < ITEM_LANES; k++)
        select[k] <= '0;
    end else if (advance) begin
      for (int k = 0; k < ITEM_LANES; k++)
        select[k] <= select_next[k];
    end
  end

  logic [ITEM_LANES-1:0] pick_valid;
  logic [ITEM_LANES-1:0] pick_second;
  logic [ITEM_LANES-1:0] pick_end;
  logic [ITEM_LANES-1:0] pick_bad;
  logic [PICK_EVENTS-1:0] pick [ITEM_LANES];
  logic [3:0]  pick_kind [ITEM_LANES];
  logic [ITEM_LANES-1:0] pick_final;
  logic [5:0]  pick_start [ITEM_LANES];
  logic [5:0]  pick_stop [ITEM_LANES];
  logic [5:0]  pick_text_index [ITEM_LANES];
  logic [4:0]  pick_text_length [ITEM_LANES];
  logic [ITEM_LANES-1:0] pick_first_piece;
  logic [1:0]  pick_separator [ITEM_LANES];

  always_comb begin
    for (int k = 0; k < ITEM_LANES; k++) begin
      pick_second[k] = behind[k];
      pick[k] = select[k];
      if (pick_second[k]) begin
        pick_bad[k] = upcoming.has_spoiled & |(select[k] & entry_at(6'(upcoming.usable_total)));
        pick_valid[k] = upcoming_valid & (COUNT_BITS'(offset[k]) < upcoming.total);
        pick_end[k] = upcoming.last
                    & ({4'd0, offset[k]} == 6'(upcoming.usable_total) + 6'(upcoming.has_spoiled));
      end else begin
        pick_bad[k] = current.has_spoiled & |(select[k] & entry_at(6'(current.usable_total)));
        pick_valid[k] = 1'b1;
        pick_end[k] = current.last & (cursor[k] == 6'(current.usable_total) + 6'(current.has_spoiled));
      end
    end
  end

  // the select lines of the second list are kept apart from the first, so each list gives one
  // and-or tree
  always_comb begin
    for (int k = 0; k < ITEM_LANES; k++) begin
      pick_kind[k] = '0;
      pick_final[k] = 1'b0;
      pick_start[k] = '0;
      pick_stop[k] = '0;
      pick_text_index[k] = '0;
      pick_text_length[k] = '0;
      pick_first_piece[k] = 1'b0;
      pick_separator[k] = '0;
      for (int i = 0; i < PICK_EVENTS; i++) begin
        logic first;
        logic second;
        first = pick[k][i] & ~pick_second[k];
        second = pick[k][i] & pick_second[k];
        pick_kind[k] = pick_kind[k] | ({4{first}} & current.entry[i].kind)
                     | ({4{second}} & upcoming.entry[i].kind);
        pick_final[k] = pick_final[k] | (first & current.entry[i].final_piece)
                      | (second & upcoming.entry[i].final_piece);
        pick_start[k] = pick_start[k] | ({6{first}} & current.entry[i].start)
                      | ({6{second}} & upcoming.entry[i].start);
        pick_text_index[k] = pick_text_index[k] | ({6{first}} & current.entry[i].text_index)
                           | ({6{second}} & upcoming.entry[i].text_index);
        pick_text_length[k] = pick_text_length[k] | ({5{first}} & current.entry[i].text_length)
                            | ({5{second}} & upcoming.entry[i].text_length);
        pick_first_piece[k] = pick_first_piece[k] | (first & current.entry[i].first_piece)
                            | (second & upcoming.entry[i].first_piece);
        pick_separator[k] = pick_separator[k] | ({2{first}} & current.entry[i].separator)
                          | ({2{second}} & upcoming.entry[i].separator);
        // one past the event's byte; the checker takes one off for a piece cut
        pick_stop[k] = pick_stop[k] | ({6{first}} & current.entry[i].position)
                     | ({6{second}} & upcoming.entry[i].position);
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

  logic lane_clock;

  jtx_clock_gate lane_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clock(lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    lane_valid <= pick_valid & {ITEM_LANES{current_valid | upcoming_valid}};
    lane_second <= pick_second;
    lane_end <= pick_end;
    lane_bad <= pick_bad;
    lane_final <= pick_final;
    lane_first_piece <= pick_first_piece;
    lane_negative <= pick_first_piece;
    lane_fraction <= pick_final;
    for (int k = 0; k < ITEM_LANES; k++) begin
      lane_kind[k] <= pick_kind[k];
      lane_start[k] <= pick_start[k];
      lane_stop[k] <= pick_stop[k];
      lane_text_index[k] <= pick_text_index[k];
      lane_text_length[k] <= pick_text_length[k];
      // an end lane checks a string left open at its place, with that string's separator
      if (pick_end[k])
        lane_separator[k] <= pick_second[k] ? upcoming.open_separator : current.open_separator;
      else
        lane_separator[k] <= pick_separator[k];
      lane_bad_reason[k] <= {1'b0, pick_second[k] ? upcoming.bad_reason : current.bad_reason};
      lane_end_reason[k] <= {1'b0, pick_second[k] ? upcoming.end_reason : current.end_reason};
      lane_end_separator[k] <= pick_second[k] ? upcoming.end_separator : current.end_separator;
      lane_open_first[k] <= pick_second[k] ? upcoming.open_first : current.open_first;
    end
    beat_base[0] <= {current.base, 5'd0};
    beat_base[1] <= {upcoming.base, 5'd0};
    beat_carried_start[0] <= current.carried_start;
    beat_carried_start[1] <= upcoming.carried_start;
    beat_carried_over[0] <= current.carried_over;
    beat_carried_over[1] <= upcoming.carried_over;
    beat_message_length[0] <= current.message_length;
    beat_message_length[1] <= upcoming.message_length;
    for (int j = 0; j < 52; j++) begin
      beat_text[0][j] <= current.text[j];
      beat_text[1][j] <= upcoming.text[j];
    end
  end

endmodule
