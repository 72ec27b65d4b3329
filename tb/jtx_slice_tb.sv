`timescale 1ns/1ps

module jtx_slice_tb;

  localparam int IN_DEPTH = 16384;
  localparam int OUT_DEPTH = 16384;
  localparam int ESC_DEPTH = 2048;
  localparam int RING_DEPTH = 4096;
  localparam int RING_LATENCY = 3;
  // the nodes leave reset two ring cycles after rst_ring_n is first seen high
  localparam int RING_RELEASE_CYCLES = 2;
  localparam int SCHEDULE = 64;
  localparam int MAX_ERRORS = 20;

  // script actions and flags, as the case generator writes them
  localparam int ACTION_FRAME = 0;
  localparam int ACTION_RING_RESET = 1;
  localparam int ACTION_RING_RELEASE = 2;
  localparam int ACTION_CORE_RESET = 3;
  localparam int ACTION_CORE_RELEASE = 4;
  localparam int ACTION_WAIT_PAUSE = 5;
  localparam int ACTION_RESUME = 6;
  localparam int ACTION_SEGMENT_END = 7;
  localparam int ACTION_WAIT_MARK = 8;
  localparam int ACTION_IDLE = 9;
  localparam int ACTION_WAIT_DRAIN = 10;
  localparam int FLAG_CHECK = 16;
  localparam int FLAG_DONE_OR_ERROR = 32;
  localparam int FLAG_EITHER = 64;
  localparam int FLAG_LOST = 128;
  // a frame cut short: bits 14:12 of the action word give its valid words, 0 for all five
  localparam int WORDS_SHIFT = 12;

  localparam int OPTION_GAPS = 1;
  localparam int OPTION_OUTPUT_READY = 2;
  localparam int OPTION_ESCAPE_READY = 4;
  localparam int OPTION_CORE_RESET = 8;

  // clocks and resets

  real period_ns = 0.711;
  real ring_ns = 5.0;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(high_ps * 1ps) clk_core = 1'b1;
      #(low_ps * 1ps) clk_core = 1'b0;
    end
  end

  initial begin
    int half_ps;
    void'($value$plusargs("ring_ns=%f", ring_ns));
    half_ps = int'(ring_ns * 500.0);
    // a start phase that is no multiple of the core period
    #1237ps;
    forever begin
      #(half_ps * 1ps) clk_ring = 1'b1;
      #(half_ps * 1ps) clk_ring = 1'b0;
    end
  end

  // device under test

  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [63:0] esc_data;
  logic esc_valid;
  logic esc_ready = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_out_data;
  logic ring_out_valid;
  logic [16:0] scan_out;

  jtx_slice dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .esc_data(esc_data),
    .esc_valid(esc_valid),
    .esc_ready(esc_ready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // case files

  logic [295:0] input_memory [IN_DEPTH];
  logic [311:0] output_memory [OUT_DEPTH];
  logic [87:0] escape_memory [ESC_DEPTH];
  logic [511:0] ring_memory [RING_DEPTH];
  logic [31:0] config_memory [16];

  string test_name = "basic";
  int options;
  int escape_hold;
  int output_hold;
  int stall_tolerance;
  int measured_messages;
  int gap_percent;
  int input_beats;
  int output_beats;
  int escape_records;
  int phase_b_beat;
  int phase_b_output;
  int phase_b_record;
  int minimum_rate;

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0t: %s", $realtime, text);
  endfunction

  // cycle counts and shared state

  longint core_now = 0;
  longint ring_now = 0;
  bit monitors_on = 1'b0;
  bit stream_on = 1'b0;
  bit stream_done = 1'b0;
  bit paused = 1'b0;
  bit mark_seen = 1'b0;
  bit enable_sent = 1'b0;
  longint stream_start = 0;
  longint output_hold_until = -1;
  longint core_reset_at = -1;
  int received_beats = 0;
  int received_records = 0;
  longint progress = 0;

  always @(posedge clk_core) core_now <= core_now + 1;
  always @(posedge clk_ring) ring_now <= ring_now + 1;

  logic [31:0] random_state = 32'h1234_5678;

  function automatic int roll();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 100);
  endfunction

  // input stream

  int in_index = 0;
  int in_message = 0;
  longint first_accept = -1;
  longint last_accept = -1;
  longint measured_bytes = 0;
  longint input_bytes = 0;
  longint stall_cycles = 0;
  longint escape_held_cycles = 0;
  longint output_held_cycles = 0;

  function automatic int popcount(logic [31:0] value);
    int count = 0;
    for (int i = 0; i < 32; i++) count += int'(value[i]);
    return count;
  endfunction

  // inputs are decided at the rising edge and change at the falling edge, so no flop of the
  // design, gated clocks included, can see them change on its own edge
  logic [255:0] next_tdata = '0;
  logic [31:0] next_tkeep = '0;
  logic next_tlast = 1'b0;
  logic next_tvalid = 1'b0;
  logic next_m_ready = 1'b0;
  logic next_e_ready = 1'b0;

  always @(negedge clk_core) begin
    s_axis_tdata = next_tdata;
    s_axis_tkeep = next_tkeep;
    s_axis_tlast = next_tlast;
    s_axis_tvalid = next_tvalid;
    m_axis_tready = next_m_ready;
    esc_ready = next_e_ready;
  end

  always @(posedge clk_core) begin
    logic [295:0] line;
    logic accepted;
    accepted = s_axis_tvalid && s_axis_tready;

    if (!rst_core_n) begin
      next_tvalid = 1'b0;
      if ((options & OPTION_CORE_RESET) != 0 && core_reset_at >= 0) begin
        in_index = phase_b_beat;
        in_message = 0;
      end
      stall_cycles = 0;
    end else begin
      if (monitors_on && s_axis_tvalid && s_axis_tready === 1'bx)
        fail("s_axis_tready unknown");
      if (monitors_on && !enable_sent && s_axis_tready === 1'b1)
        fail("s_axis_tready high before CONTROL.enable was written");
      if (s_axis_tvalid && !s_axis_tready) begin
        stall_cycles++;
        if (esc_valid && !esc_ready) escape_held_cycles++;
        if (m_axis_tvalid && !m_axis_tready) output_held_cycles++;
      end

      if (accepted) begin
        progress++;
        line = input_memory[in_index];
        if (measured_messages == 0 || in_message < measured_messages) begin
          if (first_accept < 0) first_accept = core_now;
          last_accept = core_now;
          measured_bytes += popcount(line[287:256]);
        end
        input_bytes += popcount(line[287:256]);
        if (line[290]) mark_seen = 1'b1;
        if (line[291]) output_hold_until = core_now + longint'(output_hold);
        if (line[289]) paused = 1'b1;
        if (line[288]) in_message++;
        in_index++;
      end

      if (s_axis_tvalid && !accepted) begin
        // valid stays up, with its data, until the beat is taken
      end else if (stream_on && !paused && in_index < input_beats
                   && !((options & OPTION_GAPS) != 0 && !input_memory[in_index][292]
                        && roll() < gap_percent)) begin
        line = input_memory[in_index];
        next_tdata = line[255:0];
        next_tkeep = line[287:256];
        next_tlast = line[288];
        next_tvalid = 1'b1;
      end else begin
        next_tvalid = 1'b0;
      end
      if (stream_on && in_index >= input_beats && !s_axis_tvalid) stream_done = 1'b1;
    end
  end

  // output and escape checkers

  int out_index = 0;
  int esc_index = 0;
  longint output_bytes = 0;
  logic previous_m_stall = 1'b0;
  logic previous_e_stall = 1'b0;
  logic [288:0] previous_m_beat;
  logic [63:0] previous_e_record;
  bit escape_offered_held = 1'b0;
  bit output_offered_held = 1'b0;

  always @(posedge clk_core) begin
    logic [311:0] line;
    if (!rst_core_n) begin
      next_m_ready = 1'b0;
      next_e_ready = 1'b0;
      previous_m_stall = 1'b0;
      previous_e_stall = 1'b0;
      if (core_reset_at >= 0 && core_now - core_reset_at > 4) begin
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not low during the core reset");
        if (esc_valid !== 1'b0) fail("esc_valid not low during the core reset");
        if (s_axis_tready !== 1'b0) fail("s_axis_tready not low during the core reset");
      end
      if ((options & OPTION_CORE_RESET) != 0 && core_reset_at >= 0) begin
        out_index = phase_b_output;
        esc_index = phase_b_record;
      end
    end else begin
      if (monitors_on && (m_axis_tvalid === 1'bx || esc_valid === 1'bx))
        fail("m_axis_tvalid or esc_valid unknown after reset");

      // AXI rule: a beat offered and not taken stays, unchanged
      if (previous_m_stall && (m_axis_tvalid !== 1'b1
          || {m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== previous_m_beat))
        fail("m_axis beat changed or dropped while m_axis_tready was low");
      if (previous_e_stall && (esc_valid !== 1'b1 || esc_data !== previous_e_record))
        fail("esc record changed or dropped while esc_ready was low");
      if (esc_valid === 1'b1 && stream_on && core_now - stream_start < longint'(escape_hold))
        escape_offered_held = 1'b1;
      if (m_axis_tvalid === 1'b1 && core_now < output_hold_until) output_offered_held = 1'b1;
      previous_m_stall = m_axis_tvalid && !m_axis_tready;
      previous_m_beat = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
      previous_e_stall = esc_valid && !esc_ready;
      previous_e_record = esc_data;

      if (m_axis_tvalid && m_axis_tready && !(core_reset_at >= 0 && core_now - core_reset_at < 8)) begin
        progress++;
        if (out_index >= output_beats) begin
          fail($sformatf("m_axis beat past the expected %0d", output_beats));
        end else begin
          line = output_memory[out_index];
          if (m_axis_tkeep !== line[287:256] || m_axis_tlast !== line[304]) begin
            fail($sformatf("m_axis beat %0d (message %0d): keep %h last %b, expected keep %h last %b",
                           out_index, line[303:288], m_axis_tkeep, m_axis_tlast, line[287:256], line[304]));
          end else begin
            for (int i = 0; i < 32; i++) begin
              if (line[256 + i] && m_axis_tdata[8*i +: 8] !== line[8*i +: 8]) begin
                fail($sformatf("m_axis beat %0d (message %0d) byte %0d: %h, expected %h",
                               out_index, line[303:288], i, m_axis_tdata[8*i +: 8], line[8*i +: 8]));
                break;
              end
            end
          end
          output_bytes += popcount(m_axis_tkeep);
          out_index++;
          received_beats++;
        end
      end

      if (esc_valid && esc_ready && !(core_reset_at >= 0 && core_now - core_reset_at < 8)) begin
        progress++;
        if (esc_index >= escape_records) begin
          fail($sformatf("escape record %h past the expected %0d", esc_data, escape_records));
        end else begin
          if (esc_data !== escape_memory[esc_index][63:0])
            fail($sformatf("escape record %0d: %h, expected %h", esc_index, esc_data,
                           escape_memory[esc_index][63:0]));
          esc_index++;
          received_records++;
        end
      end

      if (core_now < output_hold_until)
        next_m_ready = 1'b0;
      else if ((options & OPTION_OUTPUT_READY) != 0)
        next_m_ready = roll() < 70;
      else
        next_m_ready = 1'b1;
      if (stream_on && core_now - stream_start < longint'(escape_hold))
        next_e_ready = 1'b0;
      else if ((options & OPTION_ESCAPE_READY) != 0)
        next_e_ready = roll() < 60;
      else
        next_e_ready = 1'b1;
    end
  end

  function automatic bit drained();
    return out_index >= output_beats && esc_index >= escape_records;
  endfunction

  // ring: expected words by the ring cycle in which they reach ring_out

  int schedule_kind [SCHEDULE];
  logic [31:0] schedule_word [SCHEDULE];
  logic [31:0] schedule_mask [SCHEDULE];
  logic [31:0] schedule_alternative [SCHEDULE];
  int schedule_position [SCHEDULE];
  int schedule_flags [SCHEDULE];
  longint captured [4];
  bit captured_valid [4];
  bit frame_matches_expected;
  bit frame_matches_alternative;
  int capture_code;
  logic [31:0] frame_header;

  int ring_trace = 0;

  initial begin
    void'($value$plusargs("ring_trace=%d", ring_trace));
    for (int i = 0; i < SCHEDULE; i++) schedule_kind[i] = 0;
    for (int i = 0; i < 4; i++) captured_valid[i] = 1'b0;
  end

  always @(posedge clk_ring) begin
    int slot;
    int kind;
    logic [31:0] mask;
    logic [3:0] status;
    slot = int'(ring_now % SCHEDULE);
    kind = schedule_kind[slot];
    schedule_kind[slot] = 0;
    if (ring_out_valid === 1'b1) progress++;
    if (ring_trace > 0 && (ring_in_valid || ring_out_valid !== 1'b0)) begin
      $display("ring %0d: in %b %h out %b %h", ring_now, ring_in_valid, ring_in_data, ring_out_valid,
               ring_out_data);
      ring_trace--;
    end
    if (monitors_on) begin
      if (kind == 0 && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid %b where no word is due (data %h)", ring_out_valid, ring_out_data));
      end else if (kind == 1) begin
        if (ring_out_valid !== 1'b1) begin
          fail($sformatf("ring word %h missing at ring_out", schedule_word[slot]));
        end else begin
          mask = schedule_mask[slot];
          if (schedule_position[slot] == 0) begin
            frame_matches_expected = 1'b1;
            frame_matches_alternative = 1'b1;
            capture_code = (schedule_flags[slot] >> 8) & 3;
            frame_header = schedule_word[slot];
            if ((schedule_flags[slot] & FLAG_DONE_OR_ERROR) != 0) begin
              mask = mask & 32'hF0FF_FFFF;
              status = ring_out_data[27:24];
              if (status != 4'b0001 && status != 4'b0100)
                fail($sformatf("response status %b, expected done or error", status));
            end
            if ((ring_out_data & mask) !== (schedule_word[slot] & mask))
              fail($sformatf("ring header %h, expected %h", ring_out_data, schedule_word[slot]));
          end else if ((schedule_flags[slot] & FLAG_EITHER) != 0) begin
            if (ring_out_data !== schedule_word[slot]) frame_matches_expected = 1'b0;
            if (ring_out_data !== schedule_alternative[slot]) frame_matches_alternative = 1'b0;
            if (schedule_position[slot] == 4 && !frame_matches_expected && !frame_matches_alternative)
              fail("ring read returned neither the old nor the new word");
          end else begin
            if ((ring_out_data & mask) !== (schedule_word[slot] & mask))
              fail($sformatf("ring word %0d of frame %h: %h, expected %h under mask %h",
                             schedule_position[slot], frame_header, ring_out_data,
                             schedule_word[slot], mask));
            if (schedule_position[slot] == 1 && capture_code != 0) begin
              captured[capture_code] = longint'(ring_out_data);
              captured_valid[capture_code] = 1'b1;
            end
          end
        end
      end
    end
  end

  // ring driver

  int ring_line = 0;
  bit pending_ring_release = 1'b0;
  bit pending_core_release = 1'b0;

  // ring inputs change 1 ns after the ring clock edge, so every simulator settles them
  // before the next edge
  task automatic ring_drive(input logic valid, input logic [31:0] data, input int kind,
                            input logic [31:0] expected, input logic [31:0] mask,
                            input logic [31:0] alternative, input int position, input int flags);
    int slot;
    @(posedge clk_ring);
    slot = int'((ring_now + RING_LATENCY + 1) % SCHEDULE);
    #1ns;
    if (pending_ring_release) rst_ring_n = 1'b1;
    if (pending_core_release) rst_core_n = 1'b1;
    pending_ring_release = 1'b0;
    pending_core_release = 1'b0;
    ring_in_valid = valid;
    ring_in_data = valid ? data : 32'h0;
    if (kind != 0) begin
      schedule_kind[slot] = kind;
      schedule_word[slot] = expected;
      schedule_mask[slot] = mask;
      schedule_alternative[slot] = alternative;
      schedule_position[slot] = position;
      schedule_flags[slot] = flags;
    end
  endtask

  task automatic ring_idle(input int cycles);
    for (int i = 0; i < cycles; i++) ring_drive(1'b0, 32'h0, 0, 32'h0, 32'h0, 32'h0, 0, 0);
  endtask

  task automatic play_segment();
    logic [511:0] line;
    int action;
    int flags;
    int delay;
    int kind;
    int words;
    logic [31:0] word;
    forever begin
      if (ring_line >= RING_DEPTH) begin
        fail("ring script has no segment end");
        return;
      end
      line = ring_memory[ring_line];
      ring_line++;
      action = int'(line[499:496]);
      flags = int'(line[511:496]) & 16'hFFF0;
      delay = int'(line[495:480]);
      ring_idle(delay);
      case (action)
        ACTION_FRAME: begin
          kind = (flags & FLAG_LOST) != 0 ? 0 : ((flags & FLAG_CHECK) != 0 ? 1 : 2);
          word = line[479:448];
          if (word[31:30] == 2'd0 && word[29:28] == 2'd0 && word[23:20] == 4'd0 && word[15:0] == 16'd0
              && line[416])
            enable_sent = 1'b1;
          words = (flags >> WORDS_SHIFT) & 7;
          if (words == 0) words = 5;
          for (int k = 0; k < 5; k++) begin
            if (k < words)
              ring_drive(1'b1, line[479 - 32*k -: 32], kind, line[319 - 32*k -: 32],
                         line[159 - 32*k -: 32], line[159 - 32*k -: 32], k, flags);
            else
              ring_idle(1);
          end
        end
        ACTION_RING_RESET: begin
          ring_drive(1'b0, 32'h0, 0, 32'h0, 32'h0, 32'h0, 0, 0);
          rst_ring_n = 1'b0;
        end
        ACTION_RING_RELEASE: begin
          pending_ring_release = 1'b1;
          if (RING_RELEASE_CYCLES > 0) ring_idle(RING_RELEASE_CYCLES);
        end
        ACTION_CORE_RESET: begin
          ring_drive(1'b0, 32'h0, 0, 32'h0, 32'h0, 32'h0, 0, 0);
          rst_core_n = 1'b0;
          core_reset_at = core_now;
          enable_sent = 1'b0;
        end
        ACTION_CORE_RELEASE: pending_core_release = 1'b1;
        ACTION_WAIT_PAUSE: begin
          ring_idle(1);
          while (!paused) ring_idle(1);
        end
        ACTION_RESUME: paused = 1'b0;
        ACTION_WAIT_MARK: begin
          ring_idle(1);
          while (!mark_seen) ring_idle(1);
        end
        ACTION_IDLE: begin
        end
        ACTION_WAIT_DRAIN: begin
          ring_idle(1);
          while (!(stream_done && drained())) ring_idle(1);
          ring_idle(4);
        end
        ACTION_SEGMENT_END: begin
          ring_idle(1);
          return;
        end
        default: fail($sformatf("ring script line %0d has action %0d", ring_line - 1, action));
      endcase
    end
  endtask

  // watchdog

  longint watchdog_ns = 500000;
  longint progress_seen = 0;
  longint progress_at = 0;

  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // no handshake and no ring word for 50,000 core cycles means a hang
  always @(posedge clk_core) begin
    if (progress != progress_seen) begin
      progress_seen = progress;
      progress_at = core_now;
    end else if (stream_on && core_now - progress_at > 50000) begin
      fail("watchdog: no progress on any port");
      finish_run();
    end
  end

  always @(posedge clk_core) begin
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  end

  // figures and verdict

  task automatic print_figures();
    real rate;
    if (first_accept >= 0 && last_accept >= first_accept)
      rate = real'(measured_bytes) / real'(last_accept - first_accept + 1);
    else
      rate = 0.0;
    case ((options >> 4) & 15)
      1: $display("FIGURE input_bytes_per_cycle %0.3f", rate);
      2: $display("FIGURE dense_bytes_per_cycle %0.3f", rate);
      3: $display("FIGURE unknown_bytes_per_cycle %0.3f", rate);
      4: $display("FIGURE skipped_bytes_per_cycle %0.3f", rate);
      default: ;
    endcase
    if (rate * 1000.0 < real'(minimum_rate))
      fail($sformatf("%0.3f input bytes a cycle, below the case's floor of %0.3f", rate,
                     real'(minimum_rate) / 1000.0));
    $display("input %0d bytes in %0d beats, output %0d bytes in %0d beats, %0d records",
             input_bytes, in_index, output_bytes, received_beats, received_records);
    $display("input stall cycles %0d (escape port held %0d, output held %0d)",
             stall_cycles, escape_held_cycles, output_held_cycles);
    if (captured_valid[1] || captured_valid[2] || captured_valid[3])
      $display("stall counters: input %0d, escape queue %0d, reorder buffer %0d",
               captured[1], captured[2], captured[3]);
    if (((options >> 4) & 15) == 1) begin
      $display("FIGURE input_stall_cycles %0d", stall_cycles);
      if (captured_valid[2]) $display("FIGURE escape_stall_cycles %0d", captured[2]);
      if (captured_valid[3]) $display("FIGURE buffer_stall_cycles %0d", captured[3]);
      $display("FIGURE cycles %0d", last_accept - first_accept + 1);
    end
  endtask

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // run

  string folder;

  initial begin
    int seed;
    seed = 1;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E37_79B9 ^ seed;
    folder = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < 16; i++) config_memory[i] = '0;
    $readmemh({folder, "config.hex"}, config_memory);
    $readmemh({folder, "input.hex"}, input_memory);
    $readmemh({folder, "output.hex"}, output_memory);
    $readmemh({folder, "escape.hex"}, escape_memory);
    $readmemh({folder, "ring.hex"}, ring_memory);
    options = int'(config_memory[0]);
    escape_hold = int'(config_memory[1]);
    output_hold = int'(config_memory[2]);
    stall_tolerance = int'(config_memory[3]);
    measured_messages = int'(config_memory[4]);
    gap_percent = int'(config_memory[5]);
    input_beats = int'(config_memory[6]);
    output_beats = int'(config_memory[7]);
    escape_records = int'(config_memory[8]);
    phase_b_beat = int'(config_memory[9]);
    phase_b_output = int'(config_memory[10]);
    phase_b_record = int'(config_memory[11]);
    minimum_rate = int'(config_memory[12]);
    if (input_beats == 0 || input_beats > IN_DEPTH || output_beats > OUT_DEPTH
        || escape_records > ESC_DEPTH || input_memory[input_beats][295:288] !== 8'h80) begin
      fail($sformatf("case %s could not be read from %s", test_name, folder));
      finish_run();
    end
    $display("case %s: %0d input beats, %0d output beats, %0d records", test_name, input_beats,
             output_beats, escape_records);

    // both resets for 8 ring cycles, then the ring monitor starts
    repeat (8) @(posedge clk_ring);
    #1ns;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (8) @(posedge clk_ring);
    monitors_on = 1'b1;

    play_segment();
    stream_start = core_now;
    stream_on = 1'b1;
    play_segment();
    while (!(stream_done && drained())) ring_idle(1);
    play_segment();
    ring_idle(8);
    repeat (100) @(posedge clk_core);

    if (received_beats == 0 && output_beats > 0) fail("no output arrived");
    if (in_index != input_beats) fail($sformatf("%0d of %0d input beats sent", in_index, input_beats));
    if (!drained()) fail($sformatf("%0d of %0d output beats and %0d of %0d records arrived",
                                   out_index, output_beats, esc_index, escape_records));
    // valid never waits for ready, and each hold is long enough for a record or a packet to be ready
    if (escape_hold > 0 && escape_records > 0 && !escape_offered_held)
      fail("esc_valid stayed low while the bench held esc_ready low");
    if (output_hold > 0 && output_beats > 0 && !output_offered_held)
      fail("m_axis_tvalid stayed low while the bench held m_axis_tready low");
    if (!captured_valid[1]) begin
      fail("input stall counter was not read");
    end else if (captured[1] > stall_cycles + stall_tolerance
                 || captured[1] + stall_tolerance < stall_cycles) begin
      fail($sformatf("input stall counter %0d, bench counted %0d", captured[1], stall_cycles));
    end
    print_figures();
    finish_run();
  end

endmodule
