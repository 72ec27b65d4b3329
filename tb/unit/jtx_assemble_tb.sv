`timescale 1ns/1ps

module jtx_assemble_tb;
  import jtx_pkg::*;

  localparam int MAX_ITEMS = 131072;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_RECORDS = 8192;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.3555 clk = ~clk;

  // stimulus and expected results
  logic [428:0] items [MAX_ITEMS];
  logic [7:0] roots [MAX_ITEMS];
  logic [288:0] beats [MAX_BEATS];
  logic [63:0] records [MAX_RECORDS];
  logic [31:0] counts [5];
  string folder;
  int item_total;
  int beat_total;
  int record_total;
  int packet_total;
  int in_gap;
  int out_stall;
  int esc_stall;
  int hold_out;
  int seed;
  int one_lane;
  int fill_every;

  // units
  field_t [JOIN_LANES-1:0] in_fields;
  logic [JOIN_LANES-1:0] in_valid;
  logic in_ready;
  logic [15:0] rob_write_enable;
  logic [16*7-1:0] rob_write_address;
  logic [16*64-1:0] rob_write_data;
  logic [16*64-1:0] rob_write_mask;
  logic [15:0] rob_read_enable;
  logic [16*7-1:0] rob_read_address;
  logic [16*64-1:0] rob_read_data;
  logic message_valid;
  logic message_ready;
  logic [14:0] message_start;
  logic [14:0] message_end;
  logic [15:0] message_head;
  logic [14:0] free_offset;
  logic record_valid;
  logic [63:0] record_data;
  logic record_space;
  logic message_dropped;
  logic buffer_stall;
  logic assemble_idle;
  logic [255:0] out_data;
  logic [31:0] out_keep;
  logic out_last;
  logic out_valid;
  logic out_ready;
  logic drain_idle;
  logic [63:0] esc_record;
  logic esc_record_valid;
  logic esc_record_ready;
  logic input_hold;
  logic escape_idle;

  jtx_assemble dut (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (1'b0),
    .in_fields         (in_fields),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .rob_write_enable  (rob_write_enable),
    .rob_write_address (rob_write_address),
    .rob_write_data    (rob_write_data),
    .rob_write_mask    (rob_write_mask),
    .message_valid     (message_valid),
    .message_ready     (message_ready),
    .message_start     (message_start),
    .message_end       (message_end),
    .message_head      (message_head),
    .free_offset       (free_offset),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .record_space      (record_space),
    .message_dropped   (message_dropped),
    .buffer_stall      (buffer_stall),
    .idle              (assemble_idle)
  );

  jtx_rob u_rob (
    .clk           (clk),
    .test_enable   (1'b0),
    .write_enable  (rob_write_enable),
    .write_address (rob_write_address),
    .write_data    (rob_write_data),
    .write_mask    (rob_write_mask),
    .read_enable   (rob_read_enable),
    .read_address  (rob_read_address),
    .read_data     (rob_read_data)
  );

  jtx_drain u_drain (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (1'b0),
    .message_valid    (message_valid),
    .message_ready    (message_ready),
    .message_start    (message_start),
    .message_end      (message_end),
    .message_head     (message_head),
    .free_offset      (free_offset),
    .rob_read_enable  (rob_read_enable),
    .rob_read_address (rob_read_address),
    .rob_read_data    (rob_read_data),
    .out_data         (out_data),
    .out_keep         (out_keep),
    .out_last         (out_last),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .idle             (drain_idle)
  );

  jtx_escape u_escape (
    .clk              (clk),
    .rst              (rst),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_space     (record_space),
    .esc_record       (esc_record),
    .esc_record_valid (esc_record_valid),
    .esc_record_ready (esc_record_ready),
    .input_hold       (input_hold),
    .idle             (escape_idle)
  );

  // driver

  int sent;
  int shown;
  int cycle;
  int errors;
  int beats_seen;
  int records_seen;
  int packets_seen;
  int drops_seen;
  int bytes_seen;
  int bytes_expected;
  int full_cycles;
  int hold_cycles;
  int max_depth_seen;
  int first_input;
  int patch_waits;
  int other_waits;
  int empty_cycles;
  int single_takes;
  int last_input;
  int close_pairs;
  int buffer_wraps;
  int least_close_pairs;
  int three_steps;
  int two_slot_steps;
  int behind_patches;
  int behind_opens;
  int fields_after_opens;
  int least_three_steps;
  int list_piece_steps;
  int largest_open_step;
  int least_open_step;
  int line_counts [65];
  logic [31:0] line_starts [65];
  int least_long_lines;
  int all_line_starts;
  int widest_image;
  int least_wide_image;
  int long_offers [2];
  int least_long_offers;
  int widest_buffer;
  int least_wide_buffer;
  int fills;
  int least_fills;
  int line_length;
  int line_limit;
  int step_image;
  int step_buffer;
  int offer_length;

  // a step's line against the limit of its level, the message's image after it and the bytes
  // written ahead of the drain's free offset
  assign line_length = int'(dut.end_at) - int'(dut.write_offset[4:0]);
  assign line_limit = dut.in_object ? 48 : 40;
  assign step_image = int'(15'(dut.write_offset_next - dut.start_offset));
  assign step_buffer = int'(15'(dut.write_offset_next - free_offset));

  // the line that the head would make with the two fields behind it, or with one where two
  // make no line of 49 or 50 bytes
  always_comb begin
    offer_length = 0;
    if (dut.have2)
      offer_length = int'(dut.string_open ? dut.pair_sums.len_two : dut.pair_sums.key_two);
    if (dut.have1 && !(offer_length inside {49, 50}))
      offer_length = int'(dut.string_open ? dut.pair_sums.len_one : dut.pair_sums.key_one);
  end

  // the shortest line length from 41 to 48 bytes seen fewer times than asked, or from fewer than
  // all the offsets of a quarter row when those are asked for, or -1
  function automatic int long_lines_short();
    for (int length = 41; length <= 48; length++)
      if (line_counts[length] < least_long_lines || all_line_starts != 0 && line_starts[length] != '1)
        return length;
    return -1;
  endfunction

  // groups of fill_every messages: a group starts only on an empty buffer and a quiet output,
  // and its output is held until the assembler has waited on a full buffer for 8 cycles
  logic group_start [MAX_ITEMS];
  logic filling;
  int quiet_cycles;
  int full_run;

  function automatic int lanes_for(int at);
    int lanes;
    lanes = $urandom_range(0, 99) < in_gap ? 0 : ($urandom_range(0, 99) < one_lane ? 1 : JOIN_LANES);
    if (lanes > item_total - at)
      lanes = item_total - at;
    for (int lane = 1; lane < lanes; lane++)
      if (roots[at + lane] != roots[at] || fill_every != 0 && group_start[at + lane])
        lanes = lane;
    if (fill_every != 0 && group_start[at] && (filling || quiet_cycles < 8))
      lanes = 0;
    return lanes;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
      shown <= 0;
      filling <= 1'b0;
      quiet_cycles <= 0;
      full_run <= 0;
    end else begin
      int next;
      int lanes;
      logic hold;
      next = sent;
      if (in_ready)
        next = sent + shown;
      sent <= next;
      lanes = lanes_for(next);
      shown <= lanes;
      for (int lane = 0; lane < JOIN_LANES; lane++) begin
        in_valid[lane] <= lane < lanes;
        in_fields[lane] <= items[(next + lane) % MAX_ITEMS];
      end
      quiet_cycles <= assemble_idle && drain_idle && escape_idle && !out_valid && !in_valid[0] ? quiet_cycles + 1 : 0;
      full_run <= buffer_stall ? full_run + 1 : 0;
      hold = filling;
      if (fill_every != 0 && lanes > 0 && group_start[next])
        hold = 1'b1;
      if (filling && full_run >= 8) begin
        hold = 1'b0;
        fills <= fills + 1;
      end
      filling <= hold;
      out_ready <= cycle >= hold_out && !hold && $urandom_range(0, 99) >= out_stall;
      esc_record_ready <= cycle >= hold_out && $urandom_range(0, 99) >= esc_stall;
    end
  end

  // checks

  always @(posedge clk) begin
    if (!rst) begin
      cycle <= cycle + 1;
      if (buffer_stall)
        full_cycles <= full_cycles + 1;
      if (input_hold)
        hold_cycles <= hold_cycles + 1;
      if (in_ready && in_valid[0]) begin
        if (first_input < 0)
          first_input <= cycle;
        last_input <= cycle;
      end
      if (dut.have0 && !dut.take0) begin
        if (!dut.patch_space)
          patch_waits <= patch_waits + 1;
        else
          other_waits <= other_waits + 1;
      end
      if (!dut.have0 && first_input >= 0 && sent < item_total)
        empty_cycles <= empty_cycles + 1;
      if (dut.take0 && !dut.take1)
        single_takes <= single_takes + 1;
      if (dut.take1 && dut.pair_close)
        close_pairs <= close_pairs + 1;
      if (dut.take0 && dut.write_offset_next[14] != dut.write_offset[14])
        buffer_wraps <= buffer_wraps + 1;
      if (dut.take2)
        three_steps <= three_steps + 1;
      if (dut.take0 && int'(dut.reserve) + int'(dut.slot_one) + int'(dut.slot_two) == 2)
        two_slot_steps <= two_slot_steps + 1;
      if (dut.take0 && dut.behind_patch)
        behind_patches <= behind_patches + 1;
      if (dut.take0 && (dut.open_one || dut.open_two))
        behind_opens <= behind_opens + 1;
      if (dut.take2 && dut.open_one)
        fields_after_opens <= fields_after_opens + 1;
      if (dut.take1 && dut.in_list && dut.head_pieces)
        list_piece_steps <= list_piece_steps + 1;
      if (dut.take0 && (dut.open_one || dut.open_two) &&
          int'(dut.open_two ? dut.step_two_total : dut.step_one_total) > largest_open_step)
        largest_open_step <= int'(dut.open_two ? dut.step_two_total : dut.step_one_total);
      if (dut.take0 && dut.emit && line_length <= 64) begin
        line_counts[line_length] <= line_counts[line_length] + 1;
        line_starts[line_length][dut.write_offset[4:0]] <= 1'b1;
      end
      if (dut.take0 && dut.emit && line_length > line_limit) begin
        $display("BENCH FAIL line of %0d bytes at offset %0d against its level's %0d at cycle %0d", line_length,
                 dut.write_offset, line_limit, cycle);
        errors <= errors + 1;
      end
      if (dut.take0 && dut.emit && dut.in_object && dut.write_offset[2:0] == 3'd7 && offer_length inside {49, 50})
        long_offers[offer_length - 49] <= long_offers[offer_length - 49] + 1;
      if (dut.take1 && dut.emit && step_image > widest_image)
        widest_image <= step_image;
      if (dut.take1 && dut.emit && step_buffer > widest_buffer)
        widest_buffer <= step_buffer;
      if (dut.take0 && step_buffer > 16384) begin
        $display("BENCH FAIL %0d bytes written ahead of the free offset %0d at cycle %0d", step_buffer, free_offset,
                 cycle);
        errors <= errors + 1;
      end
      if (dut.have0 && !dut.start_drop && !dut.drop && (dut.open_one != (dut.slot_one && dut.next.kind != ITEM_STR) ||
                                                         dut.open_two != (dut.slot_two && dut.last.kind != ITEM_STR))) begin
        $display("BENCH FAIL opens behind the head disagree with the slots at cycle %0d", cycle);
        errors <= errors + 1;
      end
      if (dut.depth > max_depth_seen)
        max_depth_seen <= dut.depth;
      if (out_valid && out_ready) begin
        logic [255:0] mask;
        for (int j = 0; j < 32; j++)
          mask[8*j +: 8] = {8{beats[beats_seen][256 + j]}};
        if (beats_seen >= beat_total) begin
          $display("BENCH FAIL extra beat %0d", beats_seen);
          errors <= errors + 1;
        end else if ((out_data & mask) != beats[beats_seen][255:0] || out_keep != beats[beats_seen][287:256] ||
                     out_last != beats[beats_seen][288]) begin
          $display("BENCH FAIL beat %0d: got last %0d keep %h data %h", beats_seen, out_last, out_keep, out_data & mask);
          $display("                expected last %0d keep %h data %h", beats[beats_seen][288],
                   beats[beats_seen][287:256], beats[beats_seen][255:0]);
          errors <= errors + 1;
        end
        beats_seen <= beats_seen + 1;
      end
      if (out_valid && out_ready) begin
        if (out_last)
          packets_seen <= packets_seen + 1;
        bytes_seen <= bytes_seen + $countones(out_keep);
      end
      if (esc_record_valid && esc_record_ready) begin
        if (records_seen >= record_total) begin
          $display("BENCH FAIL extra record %h", esc_record);
          errors <= errors + 1;
        end else if (esc_record != records[records_seen]) begin
          $display("BENCH FAIL record %0d: got %h expected %h", records_seen, esc_record, records[records_seen]);
          errors <= errors + 1;
        end
        records_seen <= records_seen + 1;
      end
      if (message_dropped)
        drops_seen <= drops_seen + 1;
    end
  end

  // the ready of the input never rises while the queue could overflow
  always @(posedge clk) begin
    if (!rst && dut.queue_count > dut.QUEUE_DEPTH) begin
      $display("BENCH FAIL item queue overflow");
      errors <= errors + 1;
    end
  end

  initial begin
    int expected_drops;
    if (!$value$plusargs("case=%s", folder))
      folder = "build/assemble/directed";
    if (!$value$plusargs("in_gap=%d", in_gap))
      in_gap = 10;
    if (!$value$plusargs("out_stall=%d", out_stall))
      out_stall = 0;
    if (!$value$plusargs("esc_stall=%d", esc_stall))
      esc_stall = 0;
    if (!$value$plusargs("hold_out=%d", hold_out))
      hold_out = 0;
    if (!$value$plusargs("one_lane=%d", one_lane))
      one_lane = 25;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("least_close_pairs=%d", least_close_pairs))
      least_close_pairs = 0;
    if (!$value$plusargs("least_three_steps=%d", least_three_steps))
      least_three_steps = 0;
    if (!$value$plusargs("least_open_step=%d", least_open_step))
      least_open_step = 0;
    if (!$value$plusargs("least_long_lines=%d", least_long_lines))
      least_long_lines = 0;
    if (!$value$plusargs("all_line_starts=%d", all_line_starts))
      all_line_starts = 0;
    if (!$value$plusargs("least_wide_image=%d", least_wide_image))
      least_wide_image = 0;
    if (!$value$plusargs("least_long_offers=%d", least_long_offers))
      least_long_offers = 0;
    if (!$value$plusargs("least_wide_buffer=%d", least_wide_buffer))
      least_wide_buffer = 0;
    if (!$value$plusargs("fill_every=%d", fill_every))
      fill_every = 0;
    if (!$value$plusargs("least_fills=%d", least_fills))
      least_fills = 0;
    void'($urandom(seed));
    $readmemh({folder, "/counts.hex"}, counts);
    item_total = counts[0];
    beat_total = counts[1];
    record_total = counts[2];
    packet_total = counts[3];
    $readmemh({folder, "/items.hex"}, items, 0, item_total - 1);
    $readmemh({folder, "/roots.hex"}, roots, 0, item_total - 1);
    if (beat_total > 0)
      $readmemh({folder, "/beats.hex"}, beats, 0, beat_total - 1);
    if (record_total > 0)
      $readmemh({folder, "/records.hex"}, records, 0, record_total - 1);
    begin
      int ends;
      logic after_end;
      ends = 0;
      after_end = 1'b0;
      for (int k = 0; k < item_total; k++) begin
        field_t field;
        field = items[k];
        group_start[k] = k == 0 || fill_every != 0 && after_end && ends % fill_every == 0;
        after_end = field.item.kind == ITEM_END;
        ends += int'(after_end);
      end
    end
    bytes_expected = 0;
    for (int k = 0; k < beat_total; k++)
      bytes_expected += $countones(beats[k][287:256]);
    sent = 0;
    cycle = 0;
    errors = 0;
    beats_seen = 0;
    records_seen = 0;
    packets_seen = 0;
    drops_seen = 0;
    bytes_seen = 0;
    full_cycles = 0;
    hold_cycles = 0;
    max_depth_seen = 0;
    first_input = -1;
    patch_waits = 0;
    other_waits = 0;
    empty_cycles = 0;
    single_takes = 0;
    last_input = 0;
    close_pairs = 0;
    buffer_wraps = 0;
    three_steps = 0;
    two_slot_steps = 0;
    behind_patches = 0;
    behind_opens = 0;
    fields_after_opens = 0;
    list_piece_steps = 0;
    largest_open_step = 0;
    line_counts = '{default: 0};
    line_starts = '{default: '0};
    widest_image = 0;
    long_offers = '{default: 0};
    widest_buffer = 0;
    fills = 0;
    in_valid = '0;
    in_fields = '0;
    out_ready = 1'b0;
    esc_record_ready = 1'b0;
    repeat (6) @(posedge clk);
    // released between edges, so the step registers' clock gate never samples it at its own edge
    @(negedge clk);
    rst = 1'b0;
    while ((sent < item_total || beats_seen < beat_total || records_seen < record_total ||
            !(assemble_idle && drain_idle && escape_idle)) && cycle < 400000 && errors < 10)
      @(posedge clk);
    repeat (20) @(posedge clk);
    expected_drops = 0;
    for (int k = 0; k < record_total; k++)
      expected_drops += records[k][63:60] >= 4'd5;
    $display("items %0d beats %0d/%0d records %0d/%0d packets %0d/%0d drops %0d/%0d bytes %0d/%0d cycles %0d",
             sent, beats_seen, beat_total, records_seen, record_total, packets_seen, packet_total,
             drops_seen, expected_drops, bytes_seen, bytes_expected, cycle);
    $display("full-buffer cycles %0d, input held %0d, deepest stack %0d", full_cycles, hold_cycles, max_depth_seen);
    $display("steps of one item %0d, waits for patch room %0d, other waits %0d, empty queue %0d",
             single_takes, patch_waits, other_waits, empty_cycles);
    $display("steps of two closes %0d, buffer wraps %0d", close_pairs, buffer_wraps);
    $display("steps of three fields %0d, steps with two slots %0d, links patched from behind the head %0d",
             three_steps, two_slot_steps, behind_patches);
    $display("opens behind the head %0d, with a field of their own behind them %0d, at most %0d bytes of the step ahead of one",
             behind_opens, fields_after_opens, largest_open_step);
    $display("list elements with pieces behind them in the step %0d", list_piece_steps);
    $display("lines of 41 to 48 bytes %0d %0d %0d %0d %0d %0d %0d %0d, at most %0d image bytes after a step of two or three fields",
             line_counts[41], line_counts[42], line_counts[43], line_counts[44], line_counts[45], line_counts[46],
             line_counts[47], line_counts[48], widest_image);
    $display("offers of 49 and 50-byte lines at offsets 7 mod 8 %0d %0d, lines of 49 and 50 bytes %0d %0d",
             long_offers[0], long_offers[1], line_counts[49], line_counts[50]);
    $display("buffer fills %0d, at most %0d bytes ahead of the free offset after a step of two or three fields",
             fills, widest_buffer);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE items_per_cycle %0.2f", real'(item_total) / real'(last_input - first_input + 1));
    $display("FIGURE text_bytes_per_cycle %0.2f", real'(counts[4]) / real'(last_input - first_input + 1));
    if (cycle >= 400000)
      $display("BENCH FAIL watchdog");
    else if (close_pairs < least_close_pairs)
      $display("BENCH FAIL %0d steps of two closes, fewer than %0d", close_pairs, least_close_pairs);
    else if (three_steps < least_three_steps)
      $display("BENCH FAIL %0d steps of three fields, fewer than %0d", three_steps, least_three_steps);
    else if (largest_open_step < least_open_step)
      $display("BENCH FAIL at most %0d bytes of a step ahead of an open behind the head, fewer than %0d",
               largest_open_step, least_open_step);
    else if (long_lines_short() >= 0)
      $display("BENCH FAIL %0d lines of %0d bytes from the offsets %h of a quarter row, fewer than %0d or not all",
               line_counts[long_lines_short()], long_lines_short(), line_starts[long_lines_short()], least_long_lines);
    else if (widest_image < least_wide_image)
      $display("BENCH FAIL at most %0d image bytes after a step of two or three fields, fewer than %0d",
               widest_image, least_wide_image);
    else if (long_offers[0] < least_long_offers || long_offers[1] < least_long_offers)
      $display("BENCH FAIL %0d and %0d offers of 49 and 50-byte lines at offsets 7 mod 8, fewer than %0d",
               long_offers[0], long_offers[1], least_long_offers);
    else if (fills < least_fills)
      $display("BENCH FAIL %0d buffer fills, fewer than %0d", fills, least_fills);
    else if (widest_buffer < least_wide_buffer)
      $display("BENCH FAIL at most %0d bytes ahead of the free offset after a step of two or three fields, fewer than %0d",
               widest_buffer, least_wide_buffer);
    else if (errors != 0 || beats_seen != beat_total || records_seen != record_total || packets_seen != packet_total ||
             drops_seen != expected_drops || bytes_seen != bytes_expected || sent != item_total)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
