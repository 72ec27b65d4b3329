`timescale 1ns/1ps

module jtx_match_tb;
  import jtx_pkg::*;

  localparam int MAX_ITEMS = 65536;
  localparam int MAX_ACCESSES = 2048;
  localparam int KEY_BOUND = 9;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_enable = 1'b0;
  int cycle = 0;

  always #0.3555 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // stimulus and expected results
  logic [175:0] items [MAX_ITEMS];
  logic [7:0] roots [MAX_ITEMS];
  logic [239:0] expects [MAX_ITEMS];
  logic [147:0] tables [MAX_ACCESSES];
  logic [31:0] scope_image [64];
  logic [31:0] counts [2];
  string folder;
  int item_total;
  int access_total;
  int seed;
  int ready_percent;
  int gap_percent;
  int errors = 0;

  // table images for read back
  logic [63:0] directory_image [256];
  logic [127:0] key_image [512];
  logic [63:0] descriptor_image [512];
  logic [31:0] stash_image [32];

  // units
  item_t [ITEM_LANES-1:0] in_item;
  logic [ITEM_LANES-1:0] in_valid;
  logic in_ready;
  logic [SCHEMA_BITS-1:0] root_schema;
  logic scope_write;
  logic [5:0] scope_index;
  logic [31:0] scope_entry;
  logic [5:0] scope_read_index;
  logic [31:0] scope_read_entry;
  logic [ITEM_LANES-1:0] push_valid;
  item_t [ITEM_LANES-1:0] push_item;
  logic [ITEM_LANES-1:0] push_result;
  logic [ITEM_LANES-1:0] push_unit;
  logic item_room;
  logic [MATCHERS-1:0] key_pop;
  logic [MATCHERS-1:0] issue_valid;
  logic [MATCHERS-1:0] issue_null;
  logic [MATCHERS-1:0][SCHEMA_BITS-1:0] issue_schema;
  logic [MATCHERS-1:0][15:0] issue_name_hash;
  logic [MATCHERS-1:0][8*TEXT_BYTES-1:0] issue_name;
  logic [MATCHERS-1:0] slot_request;
  logic [MATCHERS-1:0] result_valid;
  logic [MATCHERS-1:0] result_found;
  descriptor_t [MATCHERS-1:0] result_descriptor;
  logic [CONVERTERS-1:0] number_valid;
  logic [CONVERTERS-1:0][79:0] number_digits;
  logic [CONVERTERS-1:0] number_negative;
  logic [CONVERTERS-1:0] number_ready;
  logic [CONVERTERS-1:0] converted_valid;
  number_t [CONVERTERS-1:0] converted;
  logic [CONVERTERS-1:0] converted_pop;
  field_t [JOIN_LANES-1:0] out_field;
  logic [JOIN_LANES-1:0] out_valid;
  logic out_ready;

  logic [MATCHERS-1:0] access_valid;
  access_t access [MATCHERS];
  logic [MATCHERS-1:0] access_done;
  logic [127:0] access_read_data [MATCHERS];
  logic [MATCHERS-1:0] access_error;

  jtx_dispatch u_dispatch (
    .clk(clk), .rst(rst), .test_enable(test_enable),
    .in_item(in_item), .in_valid(in_valid), .in_ready(in_ready),
    .root_schema(root_schema),
    .scope_write(scope_write), .scope_index(scope_index), .scope_entry(scope_entry),
    .scope_read_index(scope_read_index), .scope_read_entry(scope_read_entry),
    .push_valid(push_valid), .push_item(push_item), .push_result(push_result), .push_unit(push_unit),
    .join_room(item_room), .key_pop(key_pop),
    .issue_valid(issue_valid), .issue_null(issue_null), .issue_schema(issue_schema),
    .issue_name_hash(issue_name_hash), .issue_name(issue_name), .slot_request(slot_request),
    .result_valid(result_valid), .result_found(result_found), .result_descriptor(result_descriptor),
    .number_valid(number_valid), .number_digits(number_digits), .number_negative(number_negative),
    .number_ready(number_ready)
  );

  jtx_keymatch u_match0 (
    .clk(clk), .rst(rst), .test_enable(test_enable),
    .issue_valid(issue_valid[0]), .issue_null(issue_null[0]), .issue_schema(issue_schema[0]),
    .issue_name_hash(issue_name_hash[0]), .issue_name(issue_name[0]), .slot_request(slot_request[0]),
    .result_valid(result_valid[0]), .result_found(result_found[0]), .result_descriptor(result_descriptor[0]),
    .access_valid(access_valid[0]), .access(access[0]), .access_done(access_done[0]),
    .access_read_data(access_read_data[0]), .access_error(access_error[0])
  );

  jtx_keymatch u_match1 (
    .clk(clk), .rst(rst), .test_enable(test_enable),
    .issue_valid(issue_valid[1]), .issue_null(issue_null[1]), .issue_schema(issue_schema[1]),
    .issue_name_hash(issue_name_hash[1]), .issue_name(issue_name[1]), .slot_request(slot_request[1]),
    .result_valid(result_valid[1]), .result_found(result_found[1]), .result_descriptor(result_descriptor[1]),
    .access_valid(access_valid[1]), .access(access[1]), .access_done(access_done[1]),
    .access_read_data(access_read_data[1]), .access_error(access_error[1])
  );

  jtx_numconv u_convert0 (
    .clk(clk), .rst(rst), .test_enable(test_enable),
    .in_valid(number_valid[0]), .in_ready(number_ready[0]), .in_digits(number_digits[0]),
    .in_negative(number_negative[0]),
    .out_valid(converted_valid[0]), .out_ready(converted_pop[0]), .out_number(converted[0])
  );

  jtx_numconv u_convert1 (
    .clk(clk), .rst(rst), .test_enable(test_enable),
    .in_valid(number_valid[1]), .in_ready(number_ready[1]), .in_digits(number_digits[1]),
    .in_negative(number_negative[1]),
    .out_valid(converted_valid[1]), .out_ready(converted_pop[1]), .out_number(converted[1])
  );

  // +unresulted_key hands the join the stream's first key without its result, which the join must
  // report
  logic [ITEM_LANES-1:0] join_result;
  logic unresulted_key = 1'b0;
  logic unresulted_sent = 1'b0;

  jtx_join u_join (
    .clk(clk), .rst(rst), .test_enable(test_enable),
    .push_valid(push_valid), .push_item(push_item), .push_result(join_result), .push_unit(push_unit),
    .item_room(item_room), .key_pop(key_pop),
    .result_valid(result_valid), .result_found(result_found), .result_descriptor(result_descriptor),
    .number_valid(converted_valid), .number(converted), .number_pop(converted_pop),
    .out_field(out_field), .out_valid(out_valid), .out_ready(out_ready)
  );

  function automatic void fail(string message);
    $display("BENCH FAIL %s", message);
    errors++;
    if (errors > 10) $fatal(1, "too many errors");
  endfunction

  // table access through one matcher's port
  task automatic table_access(input int m, input logic write, input logic [3:0] table_id, input logic [15:0] address,
                              input logic [127:0] data, output logic [127:0] read_data, output logic error);
    int waited;
    @(negedge clk);
    access[m].write = write;
    access[m].table_id = table_id;
    access[m].address = address;
    access[m].data = data;
    access_valid[m] = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 400) fail($sformatf("matcher %0d access never done", m));
    end while (!access_done[m] && waited <= 400);
    read_data = access_read_data[m];
    error = access_error[m];
    access_valid[m] = 1'b0;
    access[m] = '0;
  endtask

  function automatic logic [127:0] image(input logic [3:0] table_id, input int address);
    case (table_id)
      4'd0: return {64'h0, directory_image[address]};
      4'd1: return key_image[address];
      4'd2: return {64'h0, descriptor_image[address]};
      default: return {96'h0, stash_image[address]};
    endcase
  endfunction

  function automatic int table_size(input logic [3:0] table_id);
    case (table_id)
      4'd0: return 256;
      4'd1: return 512;
      4'd2: return 512;
      default: return 32;
    endcase
  endfunction

  task automatic load_tables(input int m);
    logic [127:0] read_data;
    logic error;
    for (int a = 0; a < access_total; a++) begin
      if ($urandom_range(3) == 0) @(negedge clk);
      table_access(m, 1'b1, tables[a][147:144], tables[a][143:128], tables[a][127:0], read_data, error);
      if (error) fail($sformatf("matcher %0d write %0d flagged an error", m, a));
    end
  endtask

  task automatic check_tables(input int m);
    logic [127:0] read_data;
    logic error;
    for (int t = 0; t < 4; t++) begin
      for (int a = 0; a < table_size(4'(t)); a++) begin
        table_access(m, 1'b0, 4'(t), 16'(a), {$urandom, $urandom, $urandom, $urandom}, read_data, error);
        if (error || read_data !== image(4'(t), a)) begin
          fail($sformatf("matcher %0d table %0d row %0d read %h error %0d", m, t, a, read_data, error));
        end
      end
    end
    // bad table and rows past each table
    table_access(m, 1'b0, 4'd5, 16'd0, '0, read_data, error);
    if (!error) fail("bad table not flagged");
    for (int t = 0; t < 4; t++) begin
      table_access(m, 1'b1, 4'(t), 16'(table_size(4'(t))), '1, read_data, error);
      if (!error) fail($sformatf("row past table %0d not flagged", t));
    end
  endtask

  // reads and rewrites during traffic steal lookup slots
  logic traffic = 1'b0;

  always_comb begin
    join_result = push_result;
    for (int i = 0; i < ITEM_LANES; i++)
      if (unresulted_key && traffic && !unresulted_sent && push_valid[i] && push_item[i].kind == ITEM_KEY)
        join_result[i] = 1'b0;
  end

  always @(posedge clk) begin
    if (join_result != push_result) unresulted_sent <= 1'b1;
  end

  task automatic background(input int m);
    logic [127:0] read_data;
    logic error;
    logic write;
    int t;
    int a;
    while (traffic) begin
      repeat ($urandom_range(60)) @(negedge clk);
      t = $urandom_range(3);
      a = $urandom_range(table_size(4'(t)) - 1);
      write = $urandom_range(3) == 0;
      table_access(m, write, 4'(t), 16'(a), image(4'(t), a), read_data, error);
      if (error || (!write && read_data !== image(4'(t), a))) begin
        fail($sformatf("matcher %0d background access to table %0d row %0d got %h", m, t, a, read_data));
      end
      scope_read_index = 6'($urandom_range(63));
      #0.01;
      if (scope_read_entry !== (scope_image[scope_read_index] & 32'h83FF_00FF)) fail("scope map read");
    end
  endtask

  logic [ITEM_LANES-1:0] group_exempt;

  // root register value when each item was accepted
  logic [7:0] opening_schema [MAX_ITEMS];

  // accepted keys, each matcher's in order, for the bound on key to descriptor
  int key_cycle [MATCHERS][$];
  logic key_exempt [MATCHERS][$];
  int key_order [MATCHERS][$];
  int bound_checked = 0;
  int worst_latency = 0;
  int behind_waiting = 0;
  int taken_keys = 0;

  // keys of a missed scope, with the cycle each was issued in. a key taken after one that went
  // out two or more cycles after this key was taken has waited behind it, and is held to no bound
  int unissued_order [MATCHERS][$];
  logic unissued_exempt [MATCHERS][$];
  int late_order [$];
  int late_issue [$];

  always @(negedge clk) begin
    if (rst) begin
      for (int m = 0; m < MATCHERS; m++) begin
        unissued_order[m].delete();
        unissued_exempt[m].delete();
      end
    end else begin
      for (int m = 0; m < MATCHERS; m++) begin
        if (issue_valid[m] && unissued_order[m].size() != 0) begin
          begin
            int order;
            order = unissued_order[m].pop_front();
            if (unissued_exempt[m].pop_front()) begin
              late_order.push_back(order);
              late_issue.push_back(cycle);
              if (late_order.size() > 16) begin
                void'(late_order.pop_front());
                void'(late_issue.pop_front());
              end
            end
          end
        end
      end
    end
  end

  function automatic logic waited(input int order, input int taken);
    foreach (late_order[k])
      if (late_order[k] < order && late_issue[k] >= taken + 2) return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (rst) begin
      for (int m = 0; m < MATCHERS; m++) begin
        key_cycle[m].delete();
        key_exempt[m].delete();
        key_order[m].delete();
      end
    end else begin
      for (int m = 0; m < MATCHERS; m++) begin
        if (result_valid[m]) begin
          int latency;
          logic exempt;
          if (key_cycle[m].size() == 0) begin
            fail($sformatf("matcher %0d result without a key", m));
          end else begin
            int taken;
            int order;
            taken = key_cycle[m].pop_front();
            latency = cycle - taken;
            exempt = key_exempt[m].pop_front();
            order = key_order[m].pop_front();
            if (!exempt && waited(order, taken)) begin
              exempt = 1'b1;
              behind_waiting++;
            end
            if (!exempt) begin
              bound_checked++;
              if (latency > worst_latency) worst_latency = latency;
              if (latency > KEY_BOUND) fail($sformatf("key to descriptor took %0d cycles", latency));
            end
          end
        end
      end
    end
  end

  // input driver
  int next_item;
  int stop_item;

  task automatic drive_items(input int first, input int last);
    int size;
    logic holding;
    holding = 1'b0;
    next_item = first;
    while (next_item < last) begin
      @(negedge clk);
      if (rst) begin
        in_valid = '0;
        holding = 1'b0;
        continue;
      end
      if (!holding) begin
        in_valid = '0;
        group_exempt = '0;
        if ($urandom_range(99) < gap_percent) continue;
        size = $urandom_range(1, ITEM_LANES);
        for (int i = 0; i < ITEM_LANES; i++) begin
          // the tokenizer never puts two keys in adjacent lanes, so a key after a key starts a group
          if (i > 0 && i < size && in_valid[i-1] && in_item[i-1].kind == ITEM_KEY
              && items[next_item + i][172:169] == ITEM_KEY) size = i;
          if (i < size && next_item + i < last) begin
            in_item[i] = item_t'(items[next_item + i][172:0]);
            in_valid[i] = 1'b1;
            group_exempt[i] = items[next_item + i][174];
            if (items[next_item + i][175]) root_schema = roots[next_item + i];
          end
        end
        // the root register may change at any time outside a message's first item
        if (!(in_valid & {items[next_item + 3][175], items[next_item + 2][175], items[next_item + 1][175],
                          items[next_item][175]})) root_schema = 8'($urandom);
      end
      #0.01;
      if (in_valid[0] && in_ready) begin
        logic exempt_group;
        exempt_group = 1'b0;
        for (int i = 0; i < ITEM_LANES; i++) begin
          if (in_valid[i] && in_item[i].kind == ITEM_KEY) begin
            exempt_group = exempt_group || group_exempt[i];
            key_cycle[push_unit[i]].push_back(cycle + 1);
            key_exempt[push_unit[i]].push_back(exempt_group);
            key_order[push_unit[i]].push_back(taken_keys);
            unissued_order[push_unit[i]].push_back(taken_keys);
            unissued_exempt[push_unit[i]].push_back(group_exempt[i]);
            taken_keys++;
          end
        end
        for (int i = 0; i < ITEM_LANES; i++) begin
          if (in_valid[i]) opening_schema[next_item + i] = root_schema;
        end
        next_item += $countones(in_valid);
        holding = 1'b0;
      end else begin
        holding = in_valid[0];
      end
    end
    @(negedge clk);
    in_valid = '0;
  endtask

  // output checker
  int expect_item;
  int checked_keys = 0;
  int checked_found = 0;
  int checked_numbers = 0;
  int checked_alone = 0;
  int checked_end_keys = 0;

  initial out_ready = 1'b0;

  always @(negedge clk) begin
    if (rst) begin
      out_ready = 1'b0;
    end else begin
      out_ready = $urandom_range(99) < ready_percent;
      #0.01;
      if (out_ready && out_valid[0]) begin
        for (int j = 0; j < JOIN_LANES; j++) begin
          if (out_valid[j]) begin
            logic [239:0] expected;
            item_t item;
            item_t got_item;
            // a fused key: its flags, offset and lookup, then its value as the item below
            if (out_field[j].keyed) begin
              expected = expects[expect_item];
              item = item_t'(items[expect_item][172:0]);
              checked_keys++;
              if (expected[238]) checked_found++;
              if (items[expect_item + 1][172:169] == ITEM_END) checked_end_keys++;
              if (expect_item >= item_total || item.kind != ITEM_KEY) begin
                fail($sformatf("item %0d: a fused key where the input has kind %0d", expect_item, item.kind));
              end else if (out_field[j].key_start !== item.start || out_field[j].key_flags !== item.flags[1:0]) begin
                fail($sformatf("item %0d key: start %h flags %0d, expected %h %0d", expect_item,
                               out_field[j].key_start, out_field[j].key_flags, item.start, item.flags[1:0]));
              end else if (out_field[j].found !== expected[238]
                           || (expected[238] && out_field[j].descriptor !== descriptor_t'(expected[237:174]))) begin
                fail($sformatf("item %0d key: found %0d descriptor %h, expected %0d %h", expect_item,
                               out_field[j].found, out_field[j].descriptor, expected[238], expected[237:174]));
              end
              expect_item++;
            end else begin
              item_t this_item;
              item_t next_item;
              this_item = item_t'(items[expect_item][172:0]);
              next_item = item_t'(items[expect_item + 1][172:0]);
              if (expect_item + 1 < item_total && this_item.kind == ITEM_KEY && next_item.kind != ITEM_KEY)
                fail($sformatf("item %0d: a key passed without its value", expect_item));
              if (this_item.kind == ITEM_KEY) checked_alone++;
            end
            expected = expects[expect_item];
            item = item_t'(items[expect_item][172:0]);
            // the join carries text only for string pieces and ends; a key's or a number's
            // text is undefined, and the other kinds have none but the root schema below
            got_item = out_field[j].item;
            if (item.kind != ITEM_STR && item.kind != ITEM_END) item.text = '0;
            // a message's opening object carries the root schema sampled with it
            if (item.kind == ITEM_OBJ_OPEN && items[expect_item][175]) item.text[7:0] = opening_schema[expect_item];
            if (item.kind == ITEM_KEY || item.kind == ITEM_NUM) got_item.text = '0;
            // the join keeps one offset an item, a key's start or any other item's stop, and passes
            // it as both
            if (item.kind == ITEM_KEY) item.stop = item.start;
            else item.start = item.stop;
            if (expect_item >= item_total) begin
              fail("output past the last item");
            end else if (got_item !== item) begin
              fail($sformatf("item %0d: got %h expected %h", expect_item, out_field[j].item, item));
            end else begin
              if (expected[239]) begin
                checked_keys++;
                if (expected[238]) checked_found++;
                if (out_field[j].found !== expected[238]
                    || (expected[238] && out_field[j].descriptor !== descriptor_t'(expected[237:174]))) begin
                  fail($sformatf("item %0d key: found %0d descriptor %h, expected %0d %h", expect_item,
                                 out_field[j].found, out_field[j].descriptor, expected[238], expected[237:174]));
                end
              end
              if (item.kind == ITEM_NUM && !item.flags[1] && !item.flags[2]) begin
                number_t got;
                got = out_field[j].number;
                checked_numbers++;
                if (got[3:0] !== expected[3:0]
                    || (expected[172] && got[171:88] !== expected[171:88])
                    || (expected[173] && got[87:4] !== expected[87:4])) begin
                  fail($sformatf("item %0d number: got %h expected %h mask %0d", expect_item, got,
                                 expected[171:0], expected[173:172]));
                end
              end
            end
            expect_item++;
          end
        end
      end
    end
  end

  // watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    logic [127:0] read_data;
    logic error;
    int restart_item;
    int stream_start;

    if (!$value$plusargs("case=%s", folder)) folder = "build/match/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 20;
    if ($test$plusargs("unresulted_key")) unresulted_key = 1'b1;
    void'($urandom(seed));
    $readmemh({folder, "/items.hex"}, items);
    $readmemh({folder, "/roots.hex"}, roots);
    $readmemh({folder, "/expect.hex"}, expects);
    $readmemh({folder, "/tables.hex"}, tables);
    $readmemh({folder, "/scope.hex"}, scope_image);
    $readmemh({folder, "/counts.hex"}, counts);
    item_total = int'(counts[0]);
    access_total = int'(counts[1]);
    for (int a = 0; a < access_total; a++) begin
      case (tables[a][147:144])
        4'd0: directory_image[tables[a][135:128]] = tables[a][63:0];
        4'd1: key_image[tables[a][136:128]] = tables[a][127:0];
        4'd2: descriptor_image[tables[a][136:128]] = tables[a][63:0];
        default: stash_image[tables[a][132:128]] = tables[a][31:0];
      endcase
    end

    in_valid = '0;
    in_item = '0;
    root_schema = '0;
    scope_write = 1'b0;
    scope_index = '0;
    scope_entry = '0;
    scope_read_index = '0;
    access_valid = '0;
    access[0] = '0;
    access[1] = '0;
    group_exempt = '0;
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // load and read back every table
    for (int e = 0; e < 64; e++) begin
      @(negedge clk);
      scope_write = 1'b1;
      scope_index = 6'(e);
      scope_entry = scope_image[e] | ($urandom & 32'h7C00_FF00);
    end
    @(negedge clk);
    scope_write = 1'b0;
    fork
      load_tables(0);
      load_tables(1);
    join
    fork
      check_tables(0);
      check_tables(1);
    join
    for (int e = 0; e < 64; e++) begin
      scope_read_index = 6'(e);
      #0.01;
      if (scope_read_entry !== (scope_image[e] & 32'h83FF_00FF)) fail($sformatf("scope entry %0d", e));
    end
    $display("tables loaded and read back");

    // whole stream with accesses stealing lookup slots
    expect_item = 0;
    traffic = 1'b1;
    stream_start = cycle;
    fork
      background(0);
      background(1);
      begin
        drive_items(0, item_total);
        while (expect_item < item_total) @(negedge clk);
        traffic = 1'b0;
      end
    join
    $display("stream done: %0d items in %0d cycles, %0d keys (%0d found), %0d numbers, %0d keys timed, %0d behind a waiting key, worst %0d cycles",
             expect_item, cycle - stream_start, checked_keys, checked_found, checked_numbers, bound_checked,
             behind_waiting, worst_latency);
    $display("%0d keys passed alone, %0d keys fused with an end item", checked_alone, checked_end_keys);

    // core reset in mid-traffic, then restart at a message and read a table in the first cycle
    restart_item = 0;
    expect_item = 0;
    fork
      drive_items(0, item_total);
      begin
        repeat ($urandom_range(200, 400)) @(negedge clk);
        rst = 1'b1;
        stop_item = next_item;
        repeat (4) @(negedge clk);
      end
    join_any
    disable fork;
    for (int i = stop_item; i < item_total; i++) begin
      if (items[i][175]) begin
        restart_item = i;
        break;
      end
    end
    in_valid = '0;
    @(negedge clk);
    rst = 1'b0;
    expect_item = restart_item;
    table_access(0, 1'b0, 4'd1, 16'd300, '0, read_data, error);
    if (error || read_data !== key_image[300]) fail("read right after reset");
    drive_items(restart_item, item_total);
    while (expect_item < item_total) @(negedge clk);
    $display("restart after reset done at item %0d", restart_item);

    repeat (20) @(negedge clk);
    if (out_valid != '0) fail("output after the last item");
    if (bound_checked == 0 || checked_found < 1000 || checked_alone < 16 || checked_end_keys < 3) fail("too little was checked");
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
