`timescale 1ns/1ps

module jtx_tokenize_tb;
  import jtx_pkg::*;

  localparam int ITEM_BITS = $bits(item_t);
  localparam int MAX_BEATS = 131072;
  localparam int MAX_ITEMS = 131072;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic cut_reset = 1'b0;

  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_last;
  logic         beat_valid;
  logic         beat_ready;
  item_t        items [ITEM_LANES];
  logic [ITEM_LANES-1:0] items_valid;
  logic         items_ready;

  jtx_tokenize dut (
    .clk(clk),
    .rst(rst || cut_reset),
    .test_enable(1'b0),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_last(beat_last),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .items(items),
    .items_valid(items_valid),
    .items_ready(items_ready)
  );

  always #0.355 clk = ~clk;

  logic [288:0] beats [MAX_BEATS];
  logic [288:0] prefix_beats [8];
  int prefix_count;
  int prefix_index;
  bit in_prefix;
  logic [2*ITEM_BITS+1:0] expected_items [MAX_ITEMS];
  int beat_count;
  int item_count;
  int send_index;
  int check_index;
  int errors;
  int received;
  int messages;
  int valid_percent;
  int ready_percent;
  int cycles;
  int first_beat_cycle;
  int last_item_cycle;
  longint input_bytes;
  string folder;

  // stimulus: with +reset_prefix, the beats of an unfinished message go first, then the input
  // stays idle while a reset cuts that message, and the cases follow
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      send_index <= 0;
      prefix_index <= 0;
    end else if (!beat_valid || beat_ready) begin
      if (in_prefix) begin
        beat_valid <= prefix_index < prefix_count;
        if (prefix_index < prefix_count) begin
          {beat_last, beat_keep, beat_data} <= prefix_beats[prefix_index];
          prefix_index <= prefix_index + 1;
        end
      end else if (!cut_reset && send_index < beat_count && ($urandom % 100) < valid_percent) begin
        beat_valid <= 1'b1;
        {beat_last, beat_keep, beat_data} <= beats[send_index];
        send_index <= send_index + 1;
      end else begin
        beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      items_ready <= 1'b0;
    else
      items_ready <= ($urandom % 100) < ready_percent;
  end

  // contiguous lanes and expected items
  always_ff @(posedge clk) begin
    if (!rst) begin
      cycles <= cycles + 1;
      if (beat_valid && beat_ready) begin
        if (first_beat_cycle < 0)
          first_beat_cycle <= cycles;
        input_bytes <= input_bytes + 32;
      end
    end
    if (!rst && !in_prefix && (|items_valid) && items_ready) begin
      last_item_cycle <= cycles;
      for (int k = 1; k < ITEM_LANES; k++) begin
        if (items_valid[k] && !items_valid[k-1]) begin
          $display("BENCH FAIL lanes not contiguous: %b", items_valid);
          errors = errors + 1;
        end
      end
      for (int k = 0; k < ITEM_LANES; k++) begin
        if (items_valid[k])
          check(items[k]);
      end
    end
  end

  // a beat leaves the picker's event stage as one list for each PICK_EVENTS of its events or
  // part of them, and as one list when it has none
  int lists_taken;
  int beats_by_lists [4];

  always @(posedge clk) begin
    int want;
    if (rst) begin
      lists_taken = 0;
    end else if (dut.item_select.load) begin
      lists_taken = lists_taken + 1;
      if (dut.item_select.in_ready) begin
        want = (int'(dut.item_select.event_total) + PICK_EVENTS - 1) / PICK_EVENTS;
        if (want == 0)
          want = 1;
        if (lists_taken != want) begin
          errors = errors + 1;
          if (errors < 20)
            $display("BENCH FAIL beat of %0d events left as %0d lists, want %0d",
                     dut.item_select.event_total, lists_taken, want);
        end
        beats_by_lists[lists_taken > 3 ? 3 : lists_taken] += 1;
        lists_taken = 0;
      end
    end
  end

  task automatic check(input item_t got);
    logic [ITEM_BITS-1:0] want;
    logic [ITEM_BITS-1:0] mask;
    logic                 want_end;
    logic                 malformed;
    received = received + 1;
    if (check_index >= item_count) begin
      $display("BENCH FAIL extra item kind %0d", got.kind);
      errors = errors + 1;
      return;
    end
    {malformed, want_end, mask, want} = expected_items[check_index];
    if (got.kind == ITEM_END) begin
      // a malformed message may stop early; skip to its end
      while (!want_end && malformed && check_index + 1 < item_count) begin
        check_index = check_index + 1;
        {malformed, want_end, mask, want} = expected_items[check_index];
      end
      messages = messages + 1;
    end
    if (((got ^ want) & mask) != '0) begin
      errors = errors + 1;
      if (errors < 20)
        $display("BENCH FAIL item %0d message %0d: got kind %0d flags %h len %0d start %0d stop %0d text %h, want kind %0d flags %h len %0d start %0d stop %0d text %h",
                 check_index, messages, got.kind, got.flags, got.len, got.start, got.stop, got.text,
                 want[ITEM_BITS-1 -: 4], want[ITEM_BITS-5 -: 4], want[ITEM_BITS-9 -: 5],
                 want[ITEM_BITS-14 -: 16], want[ITEM_BITS-30 -: 16], want[127:0]);
    end
    check_index = check_index + 1;
  endtask

  initial begin
    int seed;
    int watchdog;
    errors = 0;
    received = 0;
    messages = 0;
    cycles = 0;
    first_beat_cycle = -1;
    last_item_cycle = 0;
    input_bytes = 0;
    check_index = 0;
    for (int n = 0; n < 4; n++)
      beats_by_lists[n] = 0;
    if (!$value$plusargs("cases=%s", folder))
      folder = "build/tokenize/cases";
    if (!$value$plusargs("valid=%d", valid_percent))
      valid_percent = 100;
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 100;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    in_prefix = $test$plusargs("reset_prefix");
    prefix_count = 0;
    if (in_prefix) begin
      for (int i = 0; i < 8; i++)
        prefix_beats[i] = '1;
      $readmemh({folder, "/prefix.hex"}, prefix_beats);
      while (prefix_count < 8 && !(&prefix_beats[prefix_count]))
        prefix_count = prefix_count + 1;
    end
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = '1;
    for (int i = 0; i < MAX_ITEMS; i++)
      expected_items[i] = '1;
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/items.hex"}, expected_items);
    beat_count = 0;
    while (beat_count < MAX_BEATS && !(&beats[beat_count]))
      beat_count = beat_count + 1;
    item_count = 0;
    while (item_count < MAX_ITEMS && !(&expected_items[item_count]))
      item_count = item_count + 1;
    if (beat_count == 0 || item_count == 0) begin
      $display("BENCH FAIL no cases in %s", folder);
      $finish;
    end
    // resets change on the falling edge, as a register's output would after the rising one, so
    // that the simulator's gated clocks see them like the clock's own registers do
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst <= 1'b0;
    if (in_prefix) begin
      // the reset comes with the input idle and the prefix's items gone, so no load opens a gate
      while (prefix_index < prefix_count || beat_valid)
        @(posedge clk);
      repeat (40) @(posedge clk);
      @(negedge clk);
      cut_reset <= 1'b1;
      repeat (3) @(posedge clk);
      @(negedge clk);
      cut_reset <= 1'b0;
      in_prefix <= 1'b0;
      $display("reset after %0d beats of an unfinished message", prefix_count);
    end
    watchdog = 0;
    while (check_index < item_count && watchdog < 40 * beat_count + 10000) begin
      @(posedge clk);
      watchdog = watchdog + 1;
    end
    repeat (20) @(posedge clk);
    $display("FIGURE input_bytes_per_cycle %0.2f", real'(input_bytes) / real'(last_item_cycle - first_beat_cycle + 1));
    $display("messages %0d items %0d of %0d errors %0d", messages, received, item_count, errors);
    $display("beats by lists: one %0d, two %0d, three %0d", beats_by_lists[1], beats_by_lists[2], beats_by_lists[3]);
    if (check_index < item_count)
      $display("BENCH FAIL stopped at item %0d of %0d", check_index, item_count);
    else if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
