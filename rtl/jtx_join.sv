module jtx_join
  import jtx_pkg::*;
#(
  parameter int ITEM_DEPTH = 24,
  parameter int TEXT_DEPTH = 12,
  parameter int RESULT_DEPTH = 8,
  parameter int NUMBER_DEPTH = 8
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

  output rich_item_t [JOIN_LANES-1:0]       out_item,
  output logic [JOIN_LANES-1:0]             out_valid,
  input  logic                              out_ready
);

  localparam int BANKS = ITEM_LANES;
  localparam int ROWS = ITEM_DEPTH / BANKS;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int COUNT_BITS = $clog2(ITEM_DEPTH + 1);
  localparam int TEXT_ROWS = TEXT_DEPTH / BANKS;
  localparam int TEXT_ROW_BITS = TEXT_ROWS > 1 ? $clog2(TEXT_ROWS) : 1;
  localparam int TEXT_COUNT_BITS = $clog2(TEXT_DEPTH + 1);
  localparam int RESULT_BITS = $clog2(RESULT_DEPTH);
  localparam int TEXT_BITS = 8 * TEXT_BYTES;
  localparam int PAYLOAD_BITS = $bits(number_t);
  localparam int NUMBER_BITS = $clog2(NUMBER_DEPTH);

  // an item without its text; only string pieces, ends and a message's opening object (its root
  // schema) carry text, which waits apart
  typedef struct packed {
    item_kind_t kind;
    logic [3:0] flags;
    logic [4:0] len;
    logic [OFFSET_BITS-1:0] start;
    logic [OFFSET_BITS-1:0] stop;
  } head_t;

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
      lane_new[i].head.start = push_item[i].start;
      lane_new[i].head.stop = push_item[i].stop;
      lane_new[i].key = push_result[i] && push_item[i].kind == ITEM_KEY;
      lane_new[i].number = push_result[i] && push_item[i].kind != ITEM_KEY;
      lane_new[i].text = lane_text[i];
      lane_new[i].unit = push_unit[i];
    end
  end

  // item buffer: bank = position modulo the lane count, so one group writes each bank once.
  // the four places after the write pointer are written every cycle that there is room,
  // since they are free, which keeps the accept off the clock gates
  logic [1:0] write_bank;
  logic [ROW_BITS-1:0] write_row;
  logic [COUNT_BITS-1:0] count;
  logic room;
  entry_t [BANKS-1:0][ROWS-1:0] stored;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0] lane;
    logic [ROW_BITS-1:0] row;

    assign lane = 2'(b) - write_bank;
    assign row = 2'(b) < write_bank ? next_row(write_row) : write_row;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic row_clock;
      entry_t value;
      jtx_clock_gate u_gate (.clk(clk), .enable(room && row == ROW_BITS'(r)), .test_enable(test_enable),
                             .gated_clock(row_clock));
      always_ff @(posedge row_clock) value <= lane_new[lane];
      assign stored[b][r] = value;
    end
  end

  // text buffer, banked by text position; bank b takes the lane whose text rank puts it there
  logic [1:0] text_write_bank;
  logic [TEXT_ROW_BITS-1:0] text_write_row;
  logic [TEXT_COUNT_BITS-1:0] text_count;
  logic [TEXT_BITS-1:0] text_stored [BANKS][TEXT_ROWS];
  logic [1:0] text_target [ITEM_LANES];

  always_comb begin
    logic [1:0] rank;
    rank = '0;
    for (int i = 0; i < ITEM_LANES; i++) begin
      text_target[i] = text_write_bank + rank;
      if (lane_text[i]) rank = rank + 2'd1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_text_bank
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
  logic [1:0] read_bank;
  logic [ROW_BITS-1:0] read_row;
  logic [ROW_BITS-1:0] read_row_after;
  logic [ROW_BITS-1:0] bank_row [BANKS];
  logic [1:0] data_bank;
  logic [ROW_BITS-1:0] data_row;
  logic [1:0] text_read_bank;
  logic [TEXT_ROW_BITS-1:0] text_read_row;

  logic [3:0] control_head [JOIN_LANES];
  head_t head [JOIN_LANES];
  logic [TEXT_BITS-1:0] text_head [JOIN_LANES];

  // the control bits of the two head items are registers: the four places from the read
  // pointer are looked at as they stand after this cycle's write, and the pop count picks.
  // the write pointer is the read pointer plus the held count, so place k is written from
  // lane k - held when that is at most k
  logic [3:0] control_ahead [4];
  logic [2:0] pop_count;
  logic [COUNT_BITS-1:0] held;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] bank;
      logic [ROW_BITS-1:0] row;
      entry_t entry;
      logic [1:0] lane;
      bank = 2'(read_bank + 2'(k));
      row = bank_row[bank];
      entry = stored[bank][row];
      lane = 2'(k) - 2'(held);
      control_ahead[k] = room && COUNT_BITS'(k) >= held
                       ? {lane_new[lane].key, lane_new[lane].number, lane_new[lane].text, lane_new[lane].unit}
                       : {entry.key, entry.number, entry.text, entry.unit};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < JOIN_LANES; j++) control_head[j] <= control_ahead[j + int'(pop_count)];
  end

  always_comb begin
    head_t bank_head [BANKS];
    logic [TEXT_BITS-1:0] bank_text [BANKS];
    logic [TEXT_BITS-1:0] text_first;
    logic [TEXT_BITS-1:0] text_second;
    for (int b = 0; b < BANKS; b++) begin
      bank_head[b] = stored[b][2'(b) < data_bank ? next_row(data_row) : data_row].head;
      bank_text[b] = text_stored[b][2'(b) < text_read_bank ? next_text_row(text_read_row) : text_read_row];
    end
    for (int j = 0; j < JOIN_LANES; j++) begin
      head[j] = bank_head[2'(data_bank + 2'(j))];
    end
    text_first = bank_text[text_read_bank];
    text_second = bank_text[2'(text_read_bank + 2'd1)];
    text_head[0] = text_first;
    text_head[1] = control_head[0][1] ? text_second : text_first;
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
        write_pointer <= write_pointer + RESULT_BITS'(result_valid[m]);
        read_pointer <= read_pointer + RESULT_BITS'(result_pop[m]);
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
        write_pointer <= write_pointer + NUMBER_BITS'(number_valid[c]);
        read_pointer <= read_pointer + NUMBER_BITS'(number_take[c]);
        filled <= number_take[c] ? kept - 1'b1 : kept;
        present <= number_take[c] ? kept > (NUMBER_BITS+1)'(1) : kept != '0;
      end
    end
  end

  // output lanes: each waits for its own result, one result a unit a cycle
  logic [JOIN_LANES-1:0] lane_valid;
  logic load;

  assign load = !out_valid[0] || out_ready;

  always_comb begin
    logic previous;
    previous = 1'b1;
    for (int j = 0; j < JOIN_LANES; j++) begin
      logic key;
      logic value;
      logic unit;
      logic ready;
      {key, value, unit} = {control_head[j][3], control_head[j][2], control_head[j][0]};
      ready = (!key || result_present[unit]) && (!value || number_present[unit]);
      // the second lane may not take a result from the unit that the first lane takes from
      if (j == 1 && ((key && control_head[0][3]) || (value && control_head[0][2])) && unit == control_head[0][0]) begin
        ready = 1'b0;
      end
      lane_valid[j] = previous && ready && COUNT_BITS'(j) < count;
      previous = lane_valid[j];
    end
  end

  always_comb begin
    result_pop = '0;
    number_take = '0;
    for (int j = 0; j < JOIN_LANES; j++) begin
      if (load && lane_valid[j] && control_head[j][3]) result_pop[control_head[j][0]] = 1'b1;
      if (load && lane_valid[j] && control_head[j][2]) number_take[control_head[j][0]] = 1'b1;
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

  // output register: one payload word holds the descriptor, the number or the text
  head_t out_head [JOIN_LANES];
  logic [JOIN_LANES-1:0] out_found;
  logic [PAYLOAD_BITS-1:0] out_payload [JOIN_LANES];

  logic output_clock;

  jtx_clock_gate u_gate_out (.clk(clk), .enable(load), .test_enable(test_enable), .gated_clock(output_clock));

  always_ff @(posedge output_clock) begin
    for (int j = 0; j < JOIN_LANES; j++) begin
      logic key;
      logic value;
      logic text;
      logic unit;
      descriptor_t descriptor;
      {key, value, text, unit} = control_head[j];
      descriptor = '0;
      descriptor.owner = result_head[unit].owner;
      descriptor.child = result_head[unit].child;
      descriptor.scalar_type = result_head[unit].scalar_type;
      descriptor.repeated = result_head[unit].repeated;
      descriptor.field = result_head[unit].field;
      out_head[j] <= head[j];
      out_found[j] <= key && result_head[unit].found;
      out_payload[j] <= ({PAYLOAD_BITS{key}} & PAYLOAD_BITS'(descriptor))
                      | ({PAYLOAD_BITS{value}} & number_head[unit])
                      | ({PAYLOAD_BITS{text}} & PAYLOAD_BITS'(text_head[j]));
    end
  end

  always_comb begin
    for (int j = 0; j < JOIN_LANES; j++) begin
      out_item[j].item.kind = out_head[j].kind;
      out_item[j].item.flags = out_head[j].flags;
      out_item[j].item.len = out_head[j].len;
      out_item[j].item.start = out_head[j].start;
      out_item[j].item.stop = out_head[j].stop;
      out_item[j].item.text = out_payload[j][TEXT_BITS-1:0];
      out_item[j].found = out_found[j];
      out_item[j].descriptor = out_payload[j][$bits(descriptor_t)-1:0];
      out_item[j].number = out_payload[j];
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
  logic [1:0] text_pop_count;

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
    pop_count = '0;
    text_pop_count = '0;
    for (int j = 0; j < JOIN_LANES; j++) begin
      pop_count = pop_count + 3'(load && lane_valid[j]);
      text_pop_count = text_pop_count + 2'(load && lane_valid[j] && control_head[j][1]);
    end
  end

  // room is taken as if nothing leaves this cycle, so it is a register of its own. a group's
  // items are stored at once but counted a cycle later, from a register, so the push from the
  // dispatcher reaches only the room flag and the write pointers
  logic [2:0] push_held;
  logic [2:0] text_push_held;
  logic [TEXT_COUNT_BITS-1:0] text_held;

  assign held = count + COUNT_BITS'(push_held);
  assign text_held = text_count + TEXT_COUNT_BITS'(text_push_held);

  // every outcome of push and pop is formed ahead from the counts alone, and the pop count
  // picks one: entry d holds the count changed by d - 2
  logic [COUNT_BITS-1:0] count_step [ITEM_LANES+3];
  logic [ITEM_LANES:0] count_room;
  logic [ITEM_LANES:0] text_room;

  always_comb begin
    for (int d = 0; d < ITEM_LANES + 3; d++) begin
      count_step[d] = count + COUNT_BITS'(d) - COUNT_BITS'(2);
    end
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

  // the row of each bank's next unread place is a register of its own
  logic [1:0] read_bank_next;
  logic [ROW_BITS-1:0] read_row_next;
  logic [ROW_BITS-1:0] read_row_after_next;
  logic read_wrap;

  assign read_wrap = 3'(read_bank) + pop_count >= 3'(BANKS);
  assign read_bank_next = read_bank + 2'(pop_count);
  assign read_row_next = read_wrap ? read_row_after : read_row;
  assign read_row_after_next = read_wrap ? next_row(read_row_after) : read_row_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= '0;
      write_row <= '0;
      read_bank <= '0;
      read_row <= '0;
      read_row_after <= next_row('0);
      for (int b = 0; b < BANKS; b++) bank_row[b] <= '0;
      data_bank <= '0;
      data_row <= '0;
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
      write_bank <= write_bank + 2'(push_count);
      if (3'(write_bank) + push_count >= 3'(BANKS)) write_row <= next_row(write_row);
      read_bank <= read_bank_next;
      read_row <= read_row_next;
      read_row_after <= read_row_after_next;
      for (int b = 0; b < BANKS; b++) bank_row[b] <= 2'(b) < read_bank_next ? read_row_after_next : read_row_next;
      data_bank <= data_bank + 2'(pop_count);
      if (3'(data_bank) + pop_count >= 3'(BANKS)) data_row <= next_row(data_row);
      text_write_bank <= text_write_bank + 2'(text_push_count);
      if (3'(text_write_bank) + text_push_count >= 3'(BANKS)) text_write_row <= next_text_row(text_write_row);
      text_read_bank <= text_read_bank + 2'(text_pop_count);
      if (3'(text_read_bank) + 3'(text_pop_count) >= 3'(BANKS)) text_read_row <= next_text_row(text_read_row);
      push_held <= push_count;
      text_push_held <= text_push_count;
      count <= count_step[3'(push_held + 3'd2 - pop_count)];
      text_count <= text_held - TEXT_COUNT_BITS'(text_pop_count);
      room <= room_next;
    end
  end

endmodule
