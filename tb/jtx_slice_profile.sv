`timescale 1ns/1ps

// bound into jtx_slice by the Makefile's bench build only. It reads internal nets, which a
// netlist doesn't have, so the sign-off bench list leaves it out.
module jtx_slice_profile
  import jtx_pkg::*;
(
  input logic        clk,
  input logic        rst,
  input logic        s_valid,
  input logic        s_ready,
  input logic        enable,
  input logic        input_hold,
  input logic        beat_valid,
  input logic        beat_ready,
  input logic [3:0]  token_valid,
  input item_t [3:0] token_items,
  input logic        token_ready,
  input logic        dispatch_busy,
  input logic        dispatch_last_pass,
  input logic        dispatch_wait,
  input logic        join_room,
  input logic [1:0]  number_room,
  input logic [1:0]  credit_room,
  input logic [1:0]  slot_held,
  input logic [4:0]  credit [2],
  input logic [2:0]  number_queue [2],
  input logic [3:0]  converter_occupancy [2],
  input logic [6:0]  join_items,
  input logic [5:0]  join_text,
  input logic [4:0]  join_results [2],
  input logic [4:0]  join_numbers [2],
  input logic [2:0]  join_valid,
  input logic        join_lane_ready,
  input logic        assemble_ready,
  input logic [4:0]  assemble_queue,
  input logic        assemble_have0,
  input logic        assemble_have1,
  input logic        assemble_take0,
  input logic        assemble_take1,
  input logic        assemble_take2,
  input logic        assemble_stall,
  input logic        record_space,
  input logic        buffer_stall,
  input logic [14:0] write_offset,
  input logic [14:0] free_offset,
  input logic        drain_valid,
  input logic        drain_ready,
  input logic        m_valid,
  input logic [31:0] escape_full,
  input logic [15:0] in_flight,
  input logic [6:0]  join_items_held,
  input logic [5:0]  join_text_held,
  input logic        picker_event,
  input logic [2:0]  picker_lists,
  input logic [5:0]  dispatch_depth,
  input logic [63:0] scope_map_valid,
  input logic        stash_valid [2][32],
  input logic [5:0]  assemble_depth,
  input logic [3:0]  array_count,
  input logic [3:0]  patch_queue,
  input logic [6:0]  staging_fill,
  input logic [1:0]  drain_messages,
  input logic [1:0]  input_skid,
  input logic [1:0]  output_skid,
  input logic [1:0]  escape_skid,
  input logic        picker_load,
  input logic        picker_list_last,
  input logic [5:0]  picker_events,
  input logic [3:0]  item_push,
  input item_t [3:0] item_pushed,
  input logic [2:0]  field_push,
  input field_t [2:0] field_pushed,
  input logic        ring_clk,
  input logic        ring_rst,
  input logic [288:0] m_beat,
  input logic        m_ready,
  input logic [63:0] esc_data,
  input logic        esc_valid,
  input logic        esc_ready,
  input logic [31:0] ring_data,
  input logic        ring_valid
);

  // port trace digests: the ports of each clock are folded into a CRC-32 in every cycle out of
  // reset and printed by every run, so that a change which must keep behaviour can be compared
  logic [31:0] core_digest = '1;
  logic [31:0] ring_digest = '1;
  longint core_cycles = 0;
  longint ring_cycles = 0;

  function automatic logic [31:0] crc32(input logic [31:0] crc, input logic [511:0] data, input int bits);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < bits; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hedb88320 : 32'h0);
    return value;
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      core_digest <= crc32(core_digest, 512'({s_ready, esc_ready, esc_valid, esc_data, m_ready, m_valid, m_beat}), 358);
      core_cycles <= core_cycles + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst) begin
      ring_digest <= crc32(ring_digest, 512'({ring_valid, ring_data}), 33);
      ring_cycles <= ring_cycles + 1;
    end
  end

  final begin
    $display("PROFILE port_digest_core %08h cycles %0d", core_digest, core_cycles);
    $display("PROFILE port_digest_ring %08h cycles %0d", ring_digest, ring_cycles);
  end

  // occupancies
  localparam int QUEUES = 35;
  localparam string QUEUE_NAME [QUEUES] = '{
    "join_items", "join_text", "join_results0", "join_results1", "join_numbers0", "join_numbers1",
    "dispatch_numbers0", "dispatch_numbers1", "converter_credits0", "converter_credits1",
    "matcher_keys0", "matcher_keys1", "assemble_queue", "rob_bytes", "escape_queue",
    "messages_in_flight", "join_items_held", "join_text_held", "picker_held_lists",
    "picker_lists_with_event", "scope_stack", "scope_map", "stash0", "stash1", "assemble_depth",
    "level_stack", "array_depth", "array_stack", "patch_queue", "drain_staging", "drain_messages",
    "input_skid", "output_skid", "escape_skid", "picker_queued_list"};
  localparam int QUEUE_DEPTH [QUEUES] = '{
    64, 32, MATCHER_CREDITS, MATCHER_CREDITS, CONVERTER_CREDITS, CONVERTER_CREDITS, 4, 4,
    CONVERTER_CREDITS, CONVERTER_CREDITS, MATCHER_CREDITS, MATCHER_CREDITS, 16, 16384, 32, 65535,
    64, 32, 3, 4, MAX_DEPTH, SCOPE_ENTRIES, STASH_ENTRIES, STASH_ENTRIES, MAX_DEPTH, MAX_DEPTH - 2,
    MAX_DEPTH / 2, MAX_DEPTH / 2 - 1, 8, 64, 2, 2, 2, 2, 1};

  // occupancy marks, in percent of the depth
  localparam int MARKS = 4;
  localparam int MARK [MARKS] = '{50, 75, 90, 100};

  // stall causes at s_axis, first match wins
  localparam int CAUSES = 12;
  localparam string CAUSE_NAME [CAUSES] = '{
    "disabled", "escape_queue", "rob_full", "assembler_queue_full", "join_waits_result",
    "join_output", "number_queue", "matcher_credit", "ring_slot", "scope_wait", "dispatch_pass",
    "tokenizer"};

  // counters: the running ones are copied at each accepted beat, so a report covers the
  // cycles from the first accepted beat to the last
  typedef struct {
    longint cycles;
    longint beats;
    longint bytes;
    longint stalls;
    longint occupancy_sum [QUEUES];
    longint occupancy_full [QUEUES];
    longint occupancy_at [QUEUES][MARKS];
    int occupancy_max [QUEUES];
    longint cause [CAUSES];
    longint number_credit_out;
    longint handed [4];
    longint taken [4];
    longint tokens [5];
    longint token_items;
    longint token_keys;
    longint single_ready;
    longint pair_refused;
    longint token_beats;
    longint join_no_room;
    longint assemble_not_ready;
    longint assemble_stalled;
    longint drain_beats;
    longint drain_held;
    longint beat_events [34];
    longint items_by_kind [16];
    longint fields_by_kind [2][16];
  } tally_t;

  tally_t running;
  tally_t window;
  bit active = 1'b0;
  bit started = 1'b0;
  bit reported = 1'b0;
  int quiet = 0;
  int cause_before = CAUSES;
  bit credit_out_before = 1'b0;
  string test_name = "";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    active = test_name == "workload" || $test$plusargs("profile");
  end

  function automatic int count_ones(input logic [31:0] value);
    int total = 0;
    for (int i = 0; i < 32; i++) total += int'(value[i]);
    return total;
  endfunction

  function automatic void clear(inout tally_t tally);
    tally.cycles = 0;
    tally.beats = 0;
    tally.bytes = 0;
    tally.stalls = 0;
    for (int q = 0; q < QUEUES; q++) begin
      tally.occupancy_sum[q] = 0;
      tally.occupancy_full[q] = 0;
      tally.occupancy_max[q] = 0;
      for (int m = 0; m < MARKS; m++) tally.occupancy_at[q][m] = 0;
    end
    for (int c = 0; c < CAUSES; c++) tally.cause[c] = 0;
    tally.number_credit_out = 0;
    for (int n = 0; n < 4; n++) tally.handed[n] = 0;
    for (int n = 0; n < 4; n++) tally.taken[n] = 0;
    for (int n = 0; n < 5; n++) tally.tokens[n] = 0;
    tally.token_items = 0;
    tally.token_keys = 0;
    tally.single_ready = 0;
    tally.pair_refused = 0;
    tally.token_beats = 0;
    tally.join_no_room = 0;
    tally.assemble_not_ready = 0;
    tally.assemble_stalled = 0;
    tally.drain_beats = 0;
    tally.drain_held = 0;
    for (int n = 0; n < 34; n++) tally.beat_events[n] = 0;
    for (int k = 0; k < 16; k++) begin
      tally.items_by_kind[k] = 0;
      tally.fields_by_kind[0][k] = 0;
      tally.fields_by_kind[1][k] = 0;
    end
  endfunction

  // the cause is taken from the cycle before the stall, since s_axis_tready is a flop
  function automatic int stall_cause();
    logic dispatch_refused;
    dispatch_refused = token_valid[0] && !token_ready;
    if (!enable) return 0;
    if (input_hold || (!join_room && !record_space)) return 1;
    if (dispatch_refused) begin
      if (!join_room) begin
        if (buffer_stall) return 2;
        if (!assemble_ready) return 3;
        if (join_items != 0 && join_valid == 3'b000) return 4;
        return 5;
      end
      if (number_room != 2'b11) return 6;
      if (credit_room != 2'b11) return 7;
      if (slot_held != 2'b00) return 8;
      if (dispatch_wait) return 9;
      if (dispatch_busy && !dispatch_last_pass) return 10;
    end
    return 11;
  endfunction

  always @(posedge clk) begin
    int level [QUEUES];
    int handed;
    if (rst) begin
      cause_before = CAUSES;
    end else if (active) begin
      level[0] = int'(join_items);
      level[1] = int'(join_text);
      level[2] = int'(join_results[0]);
      level[3] = int'(join_results[1]);
      level[4] = int'(join_numbers[0]);
      level[5] = int'(join_numbers[1]);
      level[6] = int'(number_queue[0]);
      level[7] = int'(number_queue[1]);
      level[8] = int'(converter_occupancy[0]);
      level[9] = int'(converter_occupancy[1]);
      level[10] = MATCHER_CREDITS - int'(credit[0]);
      level[11] = MATCHER_CREDITS - int'(credit[1]);
      level[12] = int'(assemble_queue);
      level[13] = int'(15'(write_offset - free_offset));
      level[14] = count_ones(escape_full);
      level[15] = int'(in_flight);
      level[16] = int'(join_items_held);
      level[17] = int'(join_text_held);
      level[18] = int'(picker_lists);
      level[19] = int'(picker_lists) + int'(picker_event);
      level[20] = int'(dispatch_depth);
      level[21] = count_ones(scope_map_valid[31:0]) + count_ones(scope_map_valid[63:32]);
      level[22] = 0;
      level[23] = 0;
      for (int e = 0; e < 32; e++) begin
        level[22] += int'(stash_valid[0][e]);
        level[23] += int'(stash_valid[1][e]);
      end
      // the top two levels and the innermost array sit in registers beside their stacks
      level[24] = int'(assemble_depth);
      level[25] = assemble_depth > 6'd2 ? int'(assemble_depth) - 2 : 0;
      level[26] = int'(array_count);
      level[27] = array_count > 4'd1 ? int'(array_count) - 1 : 0;
      level[28] = int'(patch_queue);
      level[29] = int'(staging_fill);
      level[30] = int'(drain_messages);
      level[31] = int'(input_skid[0]) + int'(input_skid[1]);
      level[32] = int'(output_skid[0]) + int'(output_skid[1]);
      level[33] = int'(escape_skid[0]) + int'(escape_skid[1]);
      level[34] = int'(picker_lists == 3'd3);

      if (s_valid && s_ready && !started) begin
        started = 1'b1;
        clear(running);
        clear(window);
      end

      if (started) begin
        running.cycles++;
        for (int q = 0; q < QUEUES; q++) begin
          running.occupancy_sum[q] += level[q];
          if (level[q] >= QUEUE_DEPTH[q]) running.occupancy_full[q]++;
          for (int m = 0; m < MARKS; m++)
            if (100 * level[q] >= MARK[m] * QUEUE_DEPTH[q]) running.occupancy_at[q][m]++;
          if (level[q] > running.occupancy_max[q]) running.occupancy_max[q] = level[q];
        end
        if (s_valid && !s_ready) begin
          running.stalls++;
          running.cause[cause_before < CAUSES ? cause_before : CAUSES - 1]++;
          if (cause_before == 6 && credit_out_before) running.number_credit_out++;
        end
        handed = join_lane_ready ? int'(join_valid[0]) + int'(join_valid[1]) + int'(join_valid[2]) : 0;
        running.handed[handed]++;
        running.taken[int'(assemble_take0) + int'(assemble_take1) + int'(assemble_take2)]++;
        if (token_valid[0] && token_ready) begin
          running.tokens[count_ones(32'(token_valid))]++;
          running.token_items += count_ones(32'(token_valid));
          for (int lane = 0; lane < 4; lane++)
            if (token_valid[lane] && token_items[lane].kind == ITEM_KEY) running.token_keys++;
        end
        if (beat_valid && beat_ready) running.token_beats++;
        if (assemble_have0 && !assemble_have1) running.single_ready++;
        if (assemble_have1 && assemble_take0 && !assemble_take1) running.pair_refused++;
        if (!join_room) running.join_no_room++;
        if (!assemble_ready) running.assemble_not_ready++;
        if (assemble_stall) running.assemble_stalled++;
        if (drain_valid && drain_ready) running.drain_beats++;
        if (drain_valid && !drain_ready) running.drain_held++;
        if (picker_load && picker_list_last)
          running.beat_events[picker_events > 6'd33 ? 33 : int'(picker_events)]++;
        for (int lane = 0; lane < 4; lane++)
          if (item_push[lane]) running.items_by_kind[item_pushed[lane].kind]++;
        for (int lane = 0; lane < 3; lane++)
          if (field_push[lane])
            running.fields_by_kind[field_pushed[lane].keyed][field_pushed[lane].item.kind]++;
        if (s_valid && s_ready) begin
          running.beats++;
          window = running;
          reported = 1'b0;
          quiet = 0;
        end else begin
          quiet++;
        end
      end

      // report once the input has been quiet for a while and every message has left
      if (started && !reported && quiet > 512 && in_flight == 0) begin
        report();
        reported = 1'b1;
      end
      cause_before = stall_cause();
      credit_out_before = converter_occupancy[0] >= CONVERTER_CREDITS
                       || converter_occupancy[1] >= CONVERTER_CREDITS;
    end
  end

  function automatic real ratio(input longint part, input longint whole);
    return whole == 0 ? 0.0 : real'(part) / real'(whole);
  endfunction

  task automatic report();
    longint cycles;
    cycles = window.cycles;
    $display("PROFILE window_cycles %0d", cycles);
    $display("PROFILE window_beats %0d", window.beats);
    $display("PROFILE beats_per_cycle %0.3f", ratio(window.beats, cycles));
    $display("PROFILE input_stall_cycles %0d", window.stalls);
    for (int c = 0; c < CAUSES; c++)
      $display("PROFILE stall_%s %0d", CAUSE_NAME[c], window.cause[c]);
    // number queue stalls behind a converter with no credit left
    $display("PROFILE stall_number_queue_converter_credit %0d", window.number_credit_out);
    for (int q = 0; q < QUEUES; q++) begin
      $display("PROFILE %s_mean %0.2f", QUEUE_NAME[q], ratio(window.occupancy_sum[q], cycles));
      $display("PROFILE %s_max %0d", QUEUE_NAME[q], window.occupancy_max[q]);
      $display("PROFILE %s_full %0.3f", QUEUE_NAME[q], ratio(window.occupancy_full[q], cycles));
      $display("PROFILE %s_depth %0d", QUEUE_NAME[q], QUEUE_DEPTH[q]);
      for (int m = 0; m < MARKS; m++)
        $display("PROFILE %s_at%0d %0.4f", QUEUE_NAME[q], MARK[m], ratio(window.occupancy_at[q][m], cycles));
    end
    $display("PROFILE join_no_room %0.3f", ratio(window.join_no_room, cycles));
    $display("PROFILE assembler_not_ready %0.3f", ratio(window.assemble_not_ready, cycles));
    $display("PROFILE assembler_stalled %0.3f", ratio(window.assemble_stalled, cycles));
    for (int n = 0; n < 4; n++)
      $display("PROFILE join_to_assembler_%0d %0.3f", n, ratio(window.handed[n], cycles));
    $display("PROFILE join_to_assembler_mean %0.3f",
             ratio(window.handed[1] + 2 * window.handed[2] + 3 * window.handed[3], cycles));
    for (int n = 0; n < 4; n++)
      $display("PROFILE assembler_takes_%0d %0.3f", n, ratio(window.taken[n], cycles));
    $display("PROFILE assembler_takes_mean %0.3f",
             ratio(window.taken[1] + 2 * window.taken[2] + 3 * window.taken[3], cycles));
    for (int n = 1; n < 5; n++)
      $display("PROFILE tokenizer_groups_%0d %0d", n, window.tokens[n]);
    $display("PROFILE tokenizer_items_per_beat %0.3f", ratio(window.token_items, window.token_beats));
    $display("PROFILE tokenizer_keys_per_beat %0.3f", ratio(window.token_keys, window.token_beats));
    $display("PROFILE assembler_one_ready %0.3f", ratio(window.single_ready, cycles));
    $display("PROFILE assembler_pair_refused %0.3f", ratio(window.pair_refused, cycles));
    $display("PROFILE tokenizer_items_per_cycle %0.3f", ratio(window.token_items, cycles));
    $display("PROFILE drain_beats_per_cycle %0.3f", ratio(window.drain_beats, cycles));
    $display("PROFILE drain_held %0.3f", ratio(window.drain_held, cycles));
    // events of each beat, counted as the picker takes its last list, and what enters the join and
    // the assembler's queue
    for (int n = 0; n < 34; n++)
      if (window.beat_events[n] != 0) $display("PROFILE picker_beat_events_%0d %0d", n, window.beat_events[n]);
    for (int k = 0; k < 16; k++) begin
      if (window.items_by_kind[k] != 0)
        $display("PROFILE join_items_kind_%0d %0d", k, window.items_by_kind[k]);
      if (window.fields_by_kind[1][k] != 0)
        $display("PROFILE queue_fields_keyed_kind_%0d %0d", k, window.fields_by_kind[1][k]);
      if (window.fields_by_kind[0][k] != 0)
        $display("PROFILE queue_fields_plain_kind_%0d %0d", k, window.fields_by_kind[0][k]);
    end
  endtask

  // a drain beat waits only behind a full output register, which m_axis_tvalid shows
  always @(posedge clk) begin
    if (!rst && !drain_ready && !m_valid) begin
      $display("ERROR profile: drain_ready low while m_axis_tvalid is low");
      $error("drain_ready low while m_axis_tvalid is low");
    end
  end

endmodule

bind jtx_slice jtx_slice_profile u_profile (
  .clk                 (clk_core),
  .rst                 (rst_core),
  .s_valid             (s_axis_tvalid),
  .s_ready             (s_axis_tready),
  .enable              (enable),
  .input_hold          (input_hold),
  .beat_valid          (input_valid),
  .beat_ready          (input_ready),
  .token_valid         (token_valid),
  .token_items         (token_lanes),
  .token_ready         (token_ready),
  .dispatch_busy       (u_dispatch.s_valid),
  .dispatch_last_pass  (u_dispatch.last_pass),
  .dispatch_wait       (u_dispatch.wait_now),
  .join_room           (join_room),
  .number_room         (u_dispatch.queue_room),
  .credit_room         (u_dispatch.credit_room),
  .slot_held           (u_dispatch.slot_held),
  .credit              (u_dispatch.credit),
  .number_queue        (u_dispatch.queue_count),
  .converter_occupancy ('{convert[0].u_convert.occupancy, convert[1].u_convert.occupancy}),
  .join_items          (u_join.count),
  .join_text           (u_join.text_count),
  .join_results        ('{u_join.g_result[0].result_count, u_join.g_result[1].result_count}),
  .join_numbers        ('{u_join.g_number[0].filled, u_join.g_number[1].filled}),
  .join_valid          (joined_valid),
  .join_lane_ready     (joined_ready),
  .assemble_ready      (u_assemble.in_ready),
  .assemble_queue      (u_assemble.queue_count),
  .assemble_have0      (u_assemble.have0),
  .assemble_have1      (u_assemble.have1),
  .assemble_take0      (u_assemble.take0),
  .assemble_take1      (u_assemble.take1),
  .assemble_take2      (u_assemble.take2),
  .assemble_stall      (u_assemble.stall),
  .record_space        (record_space),
  .buffer_stall        (buffer_stall),
  .write_offset        (u_assemble.write_offset),
  .free_offset         (free_offset),
  .drain_valid         (drain_valid),
  .drain_ready         (drain_ready),
  .m_valid             (m_axis_tvalid),
  .escape_full         (u_escape.full),
  .in_flight           (messages_in_flight),
  .join_items_held     (u_join.held),
  .join_text_held      (u_join.text_held),
  .picker_event        (u_tokenize.item_select.event_valid),
  .picker_lists        (3'(u_tokenize.item_select.current_valid) + 3'(u_tokenize.item_select.upcoming_valid)
                        + 3'(u_tokenize.item_select.queued_valid)),
  .dispatch_depth      (u_dispatch.depth),
  .scope_map_valid     (u_dispatch.map_valid),
  .stash_valid         ('{match[0].u_match.stash_valid, match[1].u_match.stash_valid}),
  .assemble_depth      (u_assemble.depth),
  .array_count         (u_assemble.array_count),
  .patch_queue         (u_assemble.u_writer.patch_count),
  .staging_fill        (u_drain.fill),
  .drain_messages      (u_drain.stored),
  .input_skid          (u_input.entry_valid),
  .output_skid         ({u_output.spare_valid, u_output.pin_valid}),
  .escape_skid         ({u_escape_port.spare_valid, u_escape_port.pin_valid}),
  .picker_load         (u_tokenize.item_select.load),
  .picker_list_last    (u_tokenize.item_select.list_last),
  .picker_events       (u_tokenize.item_select.event_total),
  .item_push           (u_join.push_valid),
  .item_pushed         (u_join.push_item),
  .field_push          (u_assemble.lane_push & {3{u_assemble.in_ready}}),
  .field_pushed        (u_assemble.in_fields),
  .ring_clk            (clk_ring),
  .ring_rst            (rst_ring),
  .m_beat              ({m_axis_tlast, m_axis_tkeep, m_axis_tdata}),
  .m_ready             (m_axis_tready),
  .esc_data            (esc_data),
  .esc_valid           (esc_valid),
  .esc_ready           (esc_ready),
  .ring_data           (ring_out_data),
  .ring_valid          (ring_out_valid)
);
