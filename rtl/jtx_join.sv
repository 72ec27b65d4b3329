module jtx_join
  import jtx_pkg::*;
#(
  parameter int ITEM_DEPTH = 24,
  parameter int RESULT_DEPTH = 8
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
  localparam int RESULT_BITS = $clog2(RESULT_DEPTH);

  typedef struct packed {
    item_t item;
    logic result;
    logic unit;
  } entry_t;

  function automatic logic [ROW_BITS-1:0] next_row(input logic [ROW_BITS-1:0] row);
    return row == ROW_BITS'(ROWS - 1) ? '0 : row + 1'b1;
  endfunction

  // item buffer: bank = position modulo the lane count, so one group writes each bank once
  logic [1:0] write_bank;
  logic [ROW_BITS-1:0] write_row;
  logic [1:0] read_bank;
  logic [ROW_BITS-1:0] read_row;
  logic [COUNT_BITS-1:0] count;
  entry_t [BANKS-1:0][ROWS-1:0] stored;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0] lane;
    logic [ROW_BITS-1:0] row;
    entry_t entry;

    assign lane = 2'(b) - write_bank;
    assign row = 2'(b) < write_bank ? next_row(write_row) : write_row;
    assign entry = '{item: push_item[lane], result: push_result[lane], unit: push_unit[lane]};

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic write;
      logic row_clock;
      entry_t value;
      assign write = push_valid[lane] && row == ROW_BITS'(r);
      jtx_clock_gate u_gate (.clk(clk), .enable(write), .test_enable(test_enable), .gated_clock(row_clock));
      always_ff @(posedge row_clock) value <= entry;
      assign stored[b][r] = value;
    end
  end

  // one read row a bank covers the four positions from the read pointer
  entry_t bank_head [BANKS];
  entry_t lane_entry [JOIN_LANES];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_head[b] = stored[b][2'(b) < read_bank ? next_row(read_row) : read_row];
    end
    for (int j = 0; j < JOIN_LANES; j++) begin
      logic [1:0] bank;
      bank = read_bank + 2'(j);
      lane_entry[j] = bank_head[bank];
    end
  end

  // result buffers, one a matcher
  typedef struct packed {
    logic found;
    descriptor_t descriptor;
  } result_t;

  result_t result_head [MATCHERS];
  logic [MATCHERS-1:0] result_present;

  for (genvar m = 0; m < MATCHERS; m++) begin : g_result
    logic [RESULT_BITS-1:0] write_pointer;
    logic [RESULT_BITS-1:0] read_pointer;
    logic [RESULT_BITS:0] result_count;
    result_t [RESULT_DEPTH-1:0] results;

    for (genvar e = 0; e < RESULT_DEPTH; e++) begin : g_entry
      logic write;
      logic entry_clock;
      result_t value;
      assign write = result_valid[m] && write_pointer == RESULT_BITS'(e);
      jtx_clock_gate u_gate (.clk(clk), .enable(write), .test_enable(test_enable), .gated_clock(entry_clock));
      always_ff @(posedge entry_clock) value <= '{found: result_found[m], descriptor: result_descriptor[m]};
      assign results[e] = value;
    end

    assign result_head[m] = results[read_pointer];
    assign result_present[m] = result_count != '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
        result_count <= '0;
      end else begin
        write_pointer <= write_pointer + RESULT_BITS'(result_valid[m]);
        read_pointer <= read_pointer + RESULT_BITS'(key_pop[m]);
        result_count <= result_count + (RESULT_BITS+1)'(result_valid[m]) - (RESULT_BITS+1)'(key_pop[m]);
      end
    end
  end

  // output lanes: each waits for its own result, one result a unit a cycle
  logic [JOIN_LANES-1:0] lane_key;
  logic [JOIN_LANES-1:0] lane_valid;
  rich_item_t [JOIN_LANES-1:0] lane_item;
  logic load;

  // the lanes go out through a register, loaded when it is empty or being taken
  assign load = !out_valid[0] || out_ready;

  always_comb begin
    logic [MATCHERS-1:0] matcher_used;
    logic [CONVERTERS-1:0] converter_used;
    logic previous;
    matcher_used = '0;
    converter_used = '0;
    previous = 1'b1;
    for (int j = 0; j < JOIN_LANES; j++) begin
      logic ready;
      entry_t entry;
      entry = lane_entry[j];
      lane_key[j] = entry.item.kind == ITEM_KEY;
      if (!entry.result) begin
        ready = 1'b1;
      end else if (lane_key[j]) begin
        ready = result_present[entry.unit] && !matcher_used[entry.unit];
      end else begin
        ready = number_valid[entry.unit] && !converter_used[entry.unit];
      end
      lane_valid[j] = previous && ready && COUNT_BITS'(j) < count;
      previous = lane_valid[j];
      if (lane_valid[j] && entry.result) begin
        if (lane_key[j]) matcher_used[entry.unit] = 1'b1;
        else converter_used[entry.unit] = 1'b1;
      end

      lane_item[j].item = entry.item;
      lane_item[j].found = 1'b0;
      lane_item[j].descriptor = '0;
      lane_item[j].number = '0;
      if (entry.result && lane_key[j]) begin
        lane_item[j].found = result_head[entry.unit].found;
        lane_item[j].descriptor = result_head[entry.unit].descriptor;
      end
      if (entry.result && !lane_key[j]) begin
        lane_item[j].number = number[entry.unit];
      end
    end
  end

  for (genvar j = 0; j < JOIN_LANES; j++) begin : g_out
    logic out_clock;
    rich_item_t held;
    jtx_clock_gate u_gate (.clk(clk), .enable(load && lane_valid[j]), .test_enable(test_enable),
                           .gated_clock(out_clock));
    always_ff @(posedge out_clock) held <= lane_item[j];
    assign out_item[j] = held;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else if (load) begin
      out_valid <= lane_valid;
    end
  end

  always_comb begin
    key_pop = '0;
    number_pop = '0;
    for (int j = 0; j < JOIN_LANES; j++) begin
      if (load && lane_valid[j] && lane_entry[j].result) begin
        if (lane_key[j]) key_pop[lane_entry[j].unit] = 1'b1;
        else number_pop[lane_entry[j].unit] = 1'b1;
      end
    end
  end

  // pointers
  logic [2:0] push_count;
  logic [2:0] pop_count;
  logic [COUNT_BITS-1:0] next_count;

  always_comb begin
    push_count = '0;
    pop_count = '0;
    for (int i = 0; i < ITEM_LANES; i++) push_count = push_count + 3'(push_valid[i]);
    for (int j = 0; j < JOIN_LANES; j++) pop_count = pop_count + 3'(load && lane_valid[j]);
  end

  assign next_count = count + COUNT_BITS'(push_count) - COUNT_BITS'(pop_count);
  assign item_room = !rst && count <= COUNT_BITS'(ITEM_DEPTH - ITEM_LANES);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= '0;
      write_row <= '0;
      read_bank <= '0;
      read_row <= '0;
      count <= '0;
    end else begin
      write_bank <= write_bank + 2'(push_count);
      if (3'(write_bank) + push_count >= 3'(BANKS)) write_row <= next_row(write_row);
      read_bank <= read_bank + 2'(pop_count);
      if (3'(read_bank) + pop_count >= 3'(BANKS)) read_row <= next_row(read_row);
      count <= next_count;
    end
  end

endmodule
