module jtx_join
  import jtx_pkg::*;
#(
  parameter int ITEM_DEPTH = 64,
  parameter int TEXT_DEPTH = 32,
  parameter int RESULT_DEPTH = MATCHER_CREDITS,
  parameter int NUMBER_DEPTH = CONVERTER_CREDITS
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_enable,

  input  logic [ITEM_LANES-1:0]             push_valid,
  input  item_t [ITEM_LANES-1:0]            push_item,
  input  logic [ITEM_LANES-1:0]             push_result,
  input  logic [ITEM_LANES-1:0]             push_unit,
  output logic                              item_room,
  output logic [MATCHERS-1:0]               key_pop,

  input  logic [MATCHERS-1:0]               result_valid,
  input  logic [MATCHERS-1:0]               result_found,
  input  descriptor_t [MATCHERS-1:0]        result_descriptor,

  input  logic [CONVERTERS-1:0]             number_valid,
  input  number_t [CONVERTERS-1:0]          number,
  output logic [CONVERTERS-1:0]             number_pop,

  output field_t [JOIN_LANES-1:0]           out_field,
  output logic [JOIN_LANES-1:0]             out_valid,
  input  logic                              out_ready
);

  localparam int BANKS = 8;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int PLACES = 5;
  localparam int ROWS = ITEM_DEPTH / BANKS;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int COUNT_BITS = $clog2(ITEM_DEPTH + 1);
  localparam int TEXT_BANKS = ITEM_LANES;
  localparam int TEXT_ROWS = TEXT_DEPTH / TEXT_BANKS;
  localparam int TEXT_ROW_BITS = TEXT_ROWS > 1 ? $clog2(TEXT_ROWS) : 1;
  localparam int TEXT_COUNT_BITS = $clog2(TEXT_DEPTH + 1);
  localparam int RESULT_BITS = $clog2(RESULT_DEPTH);
  localparam int TEXT_BITS = 8 * TEXT_BYTES;
  localparam int PAYLOAD_BITS = $bits(number_t);
  localparam int NUMBER_BITS = $clog2(NUMBER_DEPTH);

  // an item without its text; only string pieces, ends and a message's opening object (its root
  // schema) carry text, which waits apart. a key keeps only its start and any other item only its
  // stop, since nothing past the join reads a key's stop or another item's start
  typedef struct packed {
    item_kind_t kind;
    logic [3:0] flags;
    logic [4:0] len;
    logic [OFFSET_BITS-1:0] offset;
  } head_t;

  // every key is pushed with a result, so the key bit also marks a name
  typedef struct packed {
    head_t head;
    logic key;
    logic number;
    logic text;
    logic unit;
  } entry_t;

  // descriptor fields that are not always zero
  typedef struct packed {
    logic found;
    logic [SCHEMA_BITS-1:0] owner;
    logic [SCHEMA_BITS-1:0] child;
    logic [3:0] scalar_type;
    logic repeated;
    logic [28:0] field;
  } result_t;

  // a converted number as it waits here: the varint bytes less their continuation bits give the
  // value, and the zigzag code follows from the value
  typedef struct packed {
    logic [63:0] value;
    logic [3:0] varint_len;
    logic [3:0] zigzag_len;
    logic [3:0] fits;
  } converted_t;

  // the length is the value's minimal one, so the value bits above it are zero already and
  // only the continuation bits depend on it
  function automatic logic [79:0] varint_bytes(input logic [63:0] value, input logic [3:0] length);
    logic [69:0] padded;
    logic [79:0] bytes;
    padded = {6'b0, value};
    for (int k = 0; k < 10; k++) begin
      bytes[8*k +: 8] = {4'(k + 1) < length, padded[7*k +: 7]};
    end
    return bytes;
  endfunction

  function automatic logic [ROW_BITS-1:0] next_row(input logic [ROW_BITS-1:0] row);
    return row == ROW_BITS'(ROWS - 1) ? '0 : row + 1'b1;
  endfunction

  function automatic logic [RESULT_BITS-1:0] next_result(input logic [RESULT_BITS-1:0] entry);
    return entry == RESULT_BITS'(RESULT_DEPTH - 1) ? '0 : entry + 1'b1;
  endfunction

  function automatic logic [NUMBER_BITS-1:0] next_number(input logic [NUMBER_BITS-1:0] entry);
    return entry == NUMBER_BITS'(NUMBER_DEPTH - 1) ? '0 : entry + 1'b1;
  endfunction

  function automatic logic [TEXT_ROW_BITS-1:0] next_text_row(input logic [TEXT_ROW_BITS-1:0] row);
    return row == TEXT_ROW_BITS'(TEXT_ROWS - 1) ? '0 : row + 1'b1;
  endfunction

  // lane decode
  logic [ITEM_LANES-1:0] lane_text;
  entry_t lane_new [ITEM_LANES];

  always_comb begin
    for (int i = 0; i < ITEM_LANES; i++) begin
      lane_text[i] = push_item[i].kind == ITEM_STR || push_item[i].kind == ITEM_END
                  || (push_item[i].kind == ITEM_OBJ_OPEN && push_unit[i]);
      lane_new[i].head.kind = push_item[i].kind;
      lane_new[i].head.flags = push_item[i].flags;
      lane_new[i].head.len = push_item[i].len;
      lane_new[i].head.offset = push_item[i].kind == ITEM_KEY ? push_item[i].start : push_item[i].stop;
      lane_new[i].key = push_result[i] && push_item[i].kind == ITEM_KEY;
      lane_new[i].number = push_result[i] && push_item[i].kind != ITEM_KEY;
      lane_new[i].text = lane_text[i];
      lane_new[i].unit = push_unit[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ITEM_LANES; i++)
      if (!rst && push_valid[i] && push_item[i].kind == ITEM_KEY)
        assert (push_result[i]) else $error("key pushed without a result");
  end

  // item buffer: bank = position modulo eight, so one group writes each bank once and the five
  // places that three fields can span lie in five banks. the four places after the write pointer
  // are written every cycle that there is room, since they are free, which keeps the accept off
  // the clock gates
  logic [BANK_BITS-1:0] write_bank;
  logic [ROW_BITS-1:0] write_row;
  logic [COUNT_BITS-1:0] count;
  logic room;
  entry_t [BANKS-1:0][ROWS-1:0] stored;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [BANK_BITS-1:0] lane;
    logic [ROW_BITS-1:0] row;

    assign lane = BANK_BITS'(b) - write_bank;
    assign row = BANK_BITS'(b) < write_bank ? next_row(write_row) : write_row;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic row_clock;
      entry_t value;
      jtx_clock_gate u_gate (.clk(clk), .enable(room && lane < BANK_BITS'(ITEM_LANES) && row == ROW_BITS'(r)),
                             .test_enable(test_enable), .gated_clock(row_clock));
      always_ff @(posedge row_clock) value <= lane_new[lane[1:0]];
      assign stored[b][r] = value;
    end
  end

  // text buffer, banked by text position; bank b takes the lane whose text rank puts it there
  logic [1:0] text_write_bank;
  logic [TEXT_ROW_BITS-1:0] text_write_row;
  logic [TEXT_COUNT_BITS-1:0] text_count;
  logic [TEXT_BITS-1:0] text_stored [TEXT_BANKS][TEXT_ROWS];
  logic [1:0] text_target [ITEM_LANES];

  always_comb begin
    logic [1:0] rank;
    rank = '0;
    for (int i = 0; i < ITEM_LANES; i++) begin
      text_target[i] = text_write_bank + rank;
      if (lane_text[i]) rank = rank + 2'd1;
    end
  end

  for (genvar b = 0; b < TEXT_BANKS; b++) begin : g_text_bank
    logic [TEXT_ROW_BITS-1:0] row;
    logic [TEXT_BITS-1:0] value_in;

    assign row = 2'(b) < text_write_bank ? next_text_row(text_write_row) : text_write_row;

    always_comb begin
      value_in = '0;
      for (int i = 0; i < ITEM_LANES; i++) begin
        if (lane_text[i] && text_target[i] == 2'(b)) value_in = value_in | push_item[i].text;
      end
    end

    for (genvar r = 0; r < TEXT_ROWS; r++) begin : g_row
      logic row_clock;
      logic [TEXT_BITS-1:0] value;
      jtx_clock_gate u_gate (.clk(clk), .enable(room && row == TEXT_ROW_BITS'(r)), .test_enable(test_enable),
                             .gated_clock(row_clock));
      always_ff @(posedge row_clock) value <= value_in;
      assign text_stored[b][r] = value;
    end
  end

  // read side: separate pointer copies for the control decode and for the wide data selects
  logic [BANK_BITS-1:0] read_bank;
  logic [ROW_BITS-1:0] read_row;
  logic [ROW_BITS-1:0] read_row_after;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_row;
  logic [BANKS-1:0][ROW_BITS-1:0] data_row;
  logic [PLACES-1:0][BANKS-1:0] data_place;
  logic [1:0] text_read_bank;
  logic [TEXT_ROW_BITS-1:0] text_read_row;

  // the control bits of the five places from the read pointer are registers: the ten places
  // from it are looked at as they stand after this cycle's write, and the pop count picks. the
  // write pointer is the read pointer plus the held count, so place k is written from lane
  // k - held. a place not yet counted reads as empty, and so do the places past the five, so a
  // key in the last place waits. the empty places also keep unwritten entries out of the pop.
  // the name bit of a place is a second copy of its key bit, so that the fuse decode and the
  // result selects load registers of their own
  localparam int AHEAD = 2 * PLACES;

  logic [7:0] place_name;
  logic [7:0] place_key;
  logic [7:0] place_number;
  logic [7:0] place_text;
  logic [7:0] place_unit;
  logic [PLACES-1:0][4:0] place_control;
  logic [7:0] place_counted;
  logic [PLACES-1:0] counted;
  logic [AHEAD-1:0] counted_ahead;
  logic [4:0] control_ahead [AHEAD];
  logic [2:0] pop_count;
  logic [COUNT_BITS-1:0] held;
  head_t place_head [8];
  logic [TEXT_BITS-1:0] bank_text [BANKS];

  always_comb begin
    for (int m = 0; m < AHEAD; m++) begin
      logic [BANK_BITS-1:0] bank;
      logic [ROW_BITS-1:0] row;
      entry_t entry;
      logic [COUNT_BITS:0] lane;
      bank = read_bank + BANK_BITS'(m);
      row = m < BANKS ? bank_row[bank] : next_row(bank_row[bank]);
      entry = stored[bank][row];
      lane = (COUNT_BITS+1)'(m) - (COUNT_BITS+1)'(held);
      if (room && COUNT_BITS'(m) >= held && lane < (COUNT_BITS+1)'(ITEM_LANES))
        control_ahead[m] = {lane_new[lane[1:0]].key, lane_new[lane[1:0]].key, lane_new[lane[1:0]].number,
                            lane_new[lane[1:0]].text, lane_new[lane[1:0]].unit};
      else
        control_ahead[m] = {entry.key, entry.key, entry.number, entry.text, entry.unit};
    end
  end

  // a place is counted in the next cycle when it lies below the held count after the pops
  always_comb begin
    for (int m = 0; m < AHEAD; m++) counted_ahead[m] = COUNT_BITS'(m) < held;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      place_control <= '0;
      counted <= '0;
    end else begin
      for (int k = 0; k < PLACES; k++) begin
        place_control[k] <= control_ahead[k + int'(pop_count)];
        counted[k] <= counted_ahead[k + int'(pop_count)];
      end
    end
  end

  assign place_counted = 8'(counted);

  always_comb begin
    {place_name, place_key, place_number, place_text, place_unit} = '0;
    for (int k = 0; k < PLACES; k++) begin
      {place_name[k], place_key[k], place_number[k], place_text[k], place_unit[k]} = place_control[k] & {5{counted[k]}};
    end
  end

  always_comb begin
    head_t bank_head [BANKS];
    for (int b = 0; b < BANKS; b++) begin
      bank_head[b] = stored[b][data_row[b]].head;
    end
    for (int k = 0; k < 8; k++) begin
      place_head[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (k < PLACES && data_place[k < PLACES ? k : 0][b]) place_head[k] = place_head[k] | bank_head[b];
      end
    end
    for (int b = 0; b < TEXT_BANKS; b++) begin
      bank_text[b] = text_stored[b][2'(b) < text_read_bank ? next_text_row(text_read_row) : text_read_row];
    end
  end

  // result buffers, one a matcher
  result_t result_head [MATCHERS];
  logic [MATCHERS-1:0] result_present;
  logic [MATCHERS-1:0] result_pop;

  for (genvar m = 0; m < MATCHERS; m++) begin : g_result
    logic [RESULT_BITS-1:0] write_pointer;
    logic [RESULT_BITS-1:0] read_pointer;
    logic [RESULT_BITS:0] result_count;
    result_t [RESULT_DEPTH-1:0] results;
    result_t incoming;

    assign incoming = '{found: result_found[m], owner: result_descriptor[m].owner,
                        child: result_descriptor[m].child, scalar_type: result_descriptor[m].scalar_type,
                        repeated: result_descriptor[m].repeated, field: result_descriptor[m].field};

    for (genvar e = 0; e < RESULT_DEPTH; e++) begin : g_entry
      logic entry_clock;
      result_t value;
      jtx_clock_gate u_gate (.clk(clk), .enable(result_valid[m] && write_pointer == RESULT_BITS'(e)),
                             .test_enable(test_enable), .gated_clock(entry_clock));
      always_ff @(posedge entry_clock) value <= incoming;
      assign results[e] = value;
    end

    assign result_head[m] = results[read_pointer];
    // presence is a register of its own, picked by the late pop from outcomes formed ahead
    logic [RESULT_BITS:0] kept;
    logic present;

    assign kept = result_count + (RESULT_BITS+1)'(result_valid[m]);
    assign result_present[m] = present;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
        result_count <= '0;
        present <= 1'b0;
      end else begin
        if (result_valid[m]) write_pointer <= next_result(write_pointer);
        if (result_pop[m]) read_pointer <= next_result(read_pointer);
        result_count <= result_pop[m] ? kept - 1'b1 : kept;
        present <= result_pop[m] ? kept > (RESULT_BITS+1)'(1) : kept != '0;
      end
    end
  end

  // number buffers, one a converter; the converter holds a credit for every entry
  number_t number_head [CONVERTERS];
  logic [CONVERTERS-1:0] number_present;
  logic [CONVERTERS-1:0] number_take;

  for (genvar c = 0; c < CONVERTERS; c++) begin : g_number
    logic [NUMBER_BITS-1:0] write_pointer;
    logic [NUMBER_BITS-1:0] read_pointer;
    logic [NUMBER_BITS:0] filled;
    converted_t [NUMBER_DEPTH-1:0] numbers;
    converted_t incoming;
    converted_t head_entry;
    logic [63:0] zigzag;

    always_comb begin
      for (int b = 0; b < 64; b++) incoming.value[b] = number[c].varint[8*(b/7) + b%7];
      incoming.varint_len = number[c].varint_len;
      incoming.zigzag_len = number[c].zigzag_len;
      incoming.fits = {number[c].fits_i32, number[c].fits_u32, number[c].fits_i64, number[c].fits_u64};
    end

    for (genvar e = 0; e < NUMBER_DEPTH; e++) begin : g_entry
      logic entry_clock;
      converted_t value;
      jtx_clock_gate u_gate (.clk(clk), .enable(number_valid[c] && write_pointer == NUMBER_BITS'(e)),
                             .test_enable(test_enable), .gated_clock(entry_clock));
      always_ff @(posedge entry_clock) value <= incoming;
      assign numbers[e] = value;
    end

    assign head_entry = numbers[read_pointer];
    assign zigzag = {head_entry.value[62:0], 1'b0} ^ {64{head_entry.value[63]}};
    logic [NUMBER_BITS:0] kept;
    logic present;

    assign kept = filled + (NUMBER_BITS+1)'(number_valid[c]);
    assign number_present[c] = present;

    always_comb begin
      number_head[c].varint = varint_bytes(head_entry.value, head_entry.varint_len);
      number_head[c].varint_len = head_entry.varint_len;
      number_head[c].zigzag = varint_bytes(zigzag, head_entry.zigzag_len);
      number_head[c].zigzag_len = head_entry.zigzag_len;
      {number_head[c].fits_i32, number_head[c].fits_u32, number_head[c].fits_i64, number_head[c].fits_u64}
        = head_entry.fits;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
        filled <= '0;
        present <= 1'b0;
      end else begin
        if (number_valid[c]) write_pointer <= next_number(write_pointer);
        if (number_take[c]) read_pointer <= next_number(read_pointer);
        filled <= number_take[c] ? kept - 1'b1 : kept;
        present <= number_take[c] ? kept > (NUMBER_BITS+1)'(1) : kept != '0;
      end
    end

    // the converter's credits bound the entries
    always_ff @(posedge clk) begin
      if (!rst) assert (kept <= (NUMBER_BITS+1)'(NUMBER_DEPTH)) else $error("number buffer overrun");
    end
  end

  // output lanes: a lane takes a key with the item after it, or one item; a key waits for its
  // value, each lane waits for its own results, and a unit gives one result a cycle
  logic [JOIN_LANES-1:0] lane_valid;
  logic [JOIN_LANES-1:0] lane_fused;
  logic [2:0] lane_at [JOIN_LANES];
  logic [2:0] lane_value [JOIN_LANES];
  logic [2:0] lane_end;
  logic load;

  assign load = !out_valid[0] || out_ready;

  // a lane's fuse, end and readiness are formed for every place it can start at, so the lanes
  // only pick among them; the unit of a result or number is the one that its place holds
  logic [PLACES-1:0] start_fused;
  logic [PLACES-1:0] start_ready;
  logic [2:0] start_value [PLACES];

  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      logic [2:0] value;
      start_fused[p] = place_name[p] && !place_name[p + 1];
      value = 3'(p) + 3'(start_fused[p]);
      start_value[p] = value;
      start_ready[p] = place_counted[value] && !(place_name[p] && !place_counted[p + 1])
                    && (!place_key[p] || result_present[place_unit[p]])
                    && (!place_number[value] || number_present[place_unit[value]]);
    end
  end

  always_comb begin
    logic previous;
    logic [2:0] at;
    logic [MATCHERS-1:0] results_taken;
    logic [CONVERTERS-1:0] numbers_taken;
    previous = 1'b1;
    at = '0;
    results_taken = '0;
    numbers_taken = '0;
    lane_end = '0;
    for (int j = 0; j < JOIN_LANES; j++) begin
      logic [2:0] value;
      logic ready;
      value = at < 3'(PLACES) ? start_value[at] : 3'(PLACES);
      ready = at < 3'(PLACES) && start_ready[at]
           && !(place_key[at] && results_taken[place_unit[at]])
           && !(place_number[value] && numbers_taken[place_unit[value]]);
      lane_valid[j] = previous && ready;
      lane_fused[j] = at < 3'(PLACES) && start_fused[at];
      lane_at[j] = at;
      lane_value[j] = value;
      if (lane_valid[j]) begin
        results_taken[place_unit[at]] = results_taken[place_unit[at]] | place_key[at];
        numbers_taken[place_unit[value]] = numbers_taken[place_unit[value]] | place_number[value];
        lane_end = value + 3'd1;
      end
      at = value + 3'd1;
      previous = lane_valid[j];
    end
  end

  always_comb begin
    result_pop = '0;
    number_take = '0;
    for (int j = 0; j < JOIN_LANES; j++) begin
      if (load && lane_valid[j] && place_key[lane_at[j]]) result_pop[place_unit[lane_at[j]]] = 1'b1;
      if (load && lane_valid[j] && place_number[lane_value[j]]) number_take[place_unit[lane_value[j]]] = 1'b1;
    end
  end

  // the dispatcher and the converters count the pops only as credits, so they go out a cycle late
  always_ff @(posedge clk) begin
    if (rst) begin
      key_pop <= '0;
      number_pop <= '0;
    end else begin
      key_pop <= result_pop;
      number_pop <= number_take;
    end
  end

  // text of each lane by its rank among the lanes with text
  logic [TEXT_BITS-1:0] text_head [JOIN_LANES];
  logic [1:0] text_pop_count;

  always_comb begin
    logic [1:0] rank;
    rank = '0;
    for (int j = 0; j < JOIN_LANES; j++) begin
      text_head[j] = bank_text[2'(text_read_bank + rank)];
      if (place_text[lane_value[j]]) rank = rank + 2'd1;
    end
    text_pop_count = '0;
    for (int j = 0; j < JOIN_LANES; j++) begin
      text_pop_count = text_pop_count + 2'(load && lane_valid[j] && place_text[lane_value[j]]);
    end
  end

  // output register: the key's part, the item's head and one payload word for the number or text
  head_t out_head [JOIN_LANES];
  logic [JOIN_LANES-1:0] out_keyed;
  logic [1:0] out_key_flags [JOIN_LANES];
  logic [OFFSET_BITS-1:0] out_key_start [JOIN_LANES];
  logic [JOIN_LANES-1:0] out_found;
  result_t out_result [JOIN_LANES];
  logic [PAYLOAD_BITS-1:0] out_payload [JOIN_LANES];

  logic output_clock;

  jtx_clock_gate u_gate_out (.clk(clk), .enable(load), .test_enable(test_enable), .gated_clock(output_clock));

  always_ff @(posedge output_clock) begin
    for (int j = 0; j < JOIN_LANES; j++) begin
      logic key;
      logic value;
      logic text;
      logic key_unit;
      logic value_unit;
      key = place_key[lane_at[j]];
      key_unit = place_unit[lane_at[j]];
      value = place_number[lane_value[j]];
      text = place_text[lane_value[j]];
      value_unit = place_unit[lane_value[j]];
      out_head[j] <= place_head[lane_value[j]];
      out_keyed[j] <= lane_fused[j];
      out_key_flags[j] <= place_head[lane_at[j]].flags[1:0];
      out_key_start[j] <= place_head[lane_at[j]].offset;
      out_found[j] <= key && result_head[key_unit].found;
      out_result[j] <= result_head[key_unit];
      out_payload[j] <= ({PAYLOAD_BITS{value}} & number_head[value_unit])
                      | ({PAYLOAD_BITS{text}} & PAYLOAD_BITS'(text_head[j]));
    end
  end

  always_comb begin
    for (int j = 0; j < JOIN_LANES; j++) begin
      out_field[j].keyed = out_keyed[j];
      out_field[j].key_flags = out_key_flags[j];
      out_field[j].key_start = out_key_start[j];
      out_field[j].item.kind = out_head[j].kind;
      out_field[j].item.flags = out_head[j].flags;
      out_field[j].item.len = out_head[j].len;
      out_field[j].item.start = out_head[j].offset;
      out_field[j].item.stop = out_head[j].offset;
      out_field[j].item.text = out_payload[j][TEXT_BITS-1:0];
      out_field[j].found = out_found[j];
      out_field[j].descriptor = '0;
      out_field[j].descriptor.owner = out_result[j].owner;
      out_field[j].descriptor.child = out_result[j].child;
      out_field[j].descriptor.scalar_type = out_result[j].scalar_type;
      out_field[j].descriptor.repeated = out_result[j].repeated;
      out_field[j].descriptor.field = out_result[j].field;
      out_field[j].number = out_payload[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else if (load) begin
      out_valid <= lane_valid;
    end
  end

  // pointers and counts
  logic [2:0] push_count;
  logic [2:0] text_push_count;

  // the valid lanes are contiguous from lane 0, so the text count is a prefix picked by the
  // highest valid lane, which comes late from the dispatcher
  logic [2:0] text_prefix [ITEM_LANES+1];

  always_comb begin
    text_prefix[0] = '0;
    for (int i = 0; i < ITEM_LANES; i++) text_prefix[i+1] = text_prefix[i] + 3'(lane_text[i]);
    push_count = '0;
    text_push_count = '0;
    for (int i = 0; i < ITEM_LANES; i++) begin
      if (push_valid[i]) begin
        push_count = 3'(i + 1);
        text_push_count = text_prefix[i+1];
      end
    end
    pop_count = load ? lane_end : 3'd0;
  end

  // room is taken as if nothing leaves this cycle, so it is a register of its own. a group's
  // items are stored at once but counted a cycle later, from a register, so the push from the
  // dispatcher reaches only the room flag and the write pointers
  logic [2:0] push_held;
  logic [2:0] text_push_held;
  logic [TEXT_COUNT_BITS-1:0] text_held;

  assign held = count + COUNT_BITS'(push_held);
  assign text_held = text_count + TEXT_COUNT_BITS'(text_push_held);

  // every outcome of the pop is formed ahead from registers, and the late pop count only picks
  logic [COUNT_BITS-1:0] count_by_pop [PLACES+1];
  logic [TEXT_COUNT_BITS-1:0] text_count_by_pop [JOIN_LANES+1];
  logic [ITEM_LANES:0] count_room;
  logic [ITEM_LANES:0] text_room;

  always_comb begin
    for (int k = 0; k <= PLACES; k++) count_by_pop[k] = held - COUNT_BITS'(k);
    for (int k = 0; k <= JOIN_LANES; k++) text_count_by_pop[k] = text_held - TEXT_COUNT_BITS'(k);
    for (int k = 0; k <= ITEM_LANES; k++) begin
      count_room[k] = (COUNT_BITS+1)'(held) <= (COUNT_BITS+1)'(ITEM_DEPTH - ITEM_LANES - k);
      text_room[k] = (TEXT_COUNT_BITS+1)'(text_held) <= (TEXT_COUNT_BITS+1)'(TEXT_DEPTH - ITEM_LANES - k);
    end
  end

  assign item_room = room;

  // room for each number of valid lanes is formed ahead, and the highest valid lane picks
  logic room_next;

  always_comb begin
    room_next = count_room[0] && text_room[0];
    for (int i = 0; i < ITEM_LANES; i++) begin
      if (push_valid[i]) room_next = count_room[i+1] && text_room[text_prefix[i+1]];
    end
  end

  // the row of each bank's next unread place is a register of its own, and the wide head
  // selects have their own copies of each bank's row and each place's bank
  logic [BANK_BITS-1:0] bank_by_pop [PLACES+1];
  logic [ROW_BITS-1:0] row_by_pop [PLACES+1];
  logic [ROW_BITS-1:0] row_after_by_pop [PLACES+1];
  logic [BANKS-1:0][ROW_BITS-1:0] bank_row_by_pop [PLACES+1];
  logic [PLACES-1:0][BANKS-1:0] data_place_by_pop [PLACES+1];

  always_comb begin
    for (int k = 0; k <= PLACES; k++) begin
      logic wrap;
      wrap = 4'(read_bank) + 4'(k) >= 4'(BANKS);
      bank_by_pop[k] = read_bank + BANK_BITS'(k);
      row_by_pop[k] = wrap ? read_row_after : read_row;
      row_after_by_pop[k] = wrap ? next_row(read_row_after) : read_row_after;
      for (int b = 0; b < BANKS; b++) begin
        bank_row_by_pop[k][b] = BANK_BITS'(b) < bank_by_pop[k] ? row_after_by_pop[k] : row_by_pop[k];
      end
      for (int j = 0; j < PLACES; j++) data_place_by_pop[k][j] = BANKS'(1) << BANK_BITS'(bank_by_pop[k] + BANK_BITS'(j));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= '0;
      write_row <= '0;
      read_bank <= '0;
      read_row <= '0;
      read_row_after <= next_row('0);
      for (int b = 0; b < BANKS; b++) bank_row[b] <= '0;
      data_row <= '0;
      for (int k = 0; k < PLACES; k++) data_place[k] <= BANKS'(1) << k;
      text_write_bank <= '0;
      text_write_row <= '0;
      text_read_bank <= '0;
      text_read_row <= '0;
      count <= '0;
      text_count <= '0;
      push_held <= '0;
      text_push_held <= '0;
      room <= 1'b0;
    end else begin
      write_bank <= write_bank + BANK_BITS'(push_count);
      if (4'(write_bank) + 4'(push_count) >= 4'(BANKS)) write_row <= next_row(write_row);
      read_bank <= bank_by_pop[pop_count];
      read_row <= row_by_pop[pop_count];
      read_row_after <= row_after_by_pop[pop_count];
      bank_row <= bank_row_by_pop[pop_count];
      data_row <= bank_row_by_pop[pop_count];
      data_place <= data_place_by_pop[pop_count];
      text_write_bank <= text_write_bank + 2'(text_push_count);
      if (3'(text_write_bank) + text_push_count >= 3'(TEXT_BANKS)) text_write_row <= next_text_row(text_write_row);
      text_read_bank <= text_read_bank + 2'(text_pop_count);
      if (3'(text_read_bank) + 3'(text_pop_count) >= 3'(TEXT_BANKS)) text_read_row <= next_text_row(text_read_row);
      push_held <= push_count;
      text_push_held <= text_push_count;
      count <= count_by_pop[pop_count];
      text_count <= text_count_by_pop[text_pop_count];
      room <= room_next;
    end
  end

endmodule
