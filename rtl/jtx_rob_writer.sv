module jtx_rob_writer
  import jtx_pkg::*;
#(
  parameter int PATCH_DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              step_valid,
  input  logic [14:0]       step_offset,
  input  logic [31:0]       step_start,
  input  logic [6:0]        step_end,
  input  logic [15:0]       step_window,
  input  segment_t [SEGMENTS-1:0] step_segment,
  input  logic [5:0]        step_second_at,
  input  logic [5:0]        step_third_at,

  input  logic              patch_valid,
  input  logic              patch_message,
  input  logic              patch_length,
  input  logic              patch_two,
  input  logic [14:0]       patch_offset,
  input  logic [15:0]       patch_data,
  input  logic [14:0]       patch_stop,
  input  logic              parent_valid,
  input  logic              parent_link,
  input  logic [14:0]       parent_offset,
  input  logic [15:0]       parent_length,
  output logic [1:0]        patch_done,

  output logic [15:0]       rob_write_enable,
  output logic [16*7-1:0]   rob_write_address,
  output logic [16*64-1:0]  rob_write_data,
  output logic [16*64-1:0]  rob_write_mask,

  output logic              message_valid,
  input  logic              message_ready,
  output logic [14:0]       message_start,
  output logic [14:0]       message_end,
  output logic [15:0]       message_head,

  output logic              idle
);

  localparam int PATCH_BITS = $clog2(PATCH_DEPTH);

  // banks, byte lanes and the second byte's row are decoded as a patch enters the
  // queue, so the bank check and the write selects start from flops
  typedef struct packed {
    logic message;
    logic two;
    logic [14:0] offset;
    logic [15:0] data;
    logic [14:0] stop;
    logic [15:0] low_bank;
    logic [15:0] high_bank;
    logic [15:0] banks;
    logic [7:0] low_lane;
    logic [7:0] high_lane;
    logic [6:0] high_row;
  } patch_t;

  // a length patch comes as the length and enters the queue as its varint
  function automatic patch_t entry_of(logic message, logic length, logic two, logic [14:0] offset,
                                      logic [15:0] data, logic [14:0] stop);
    patch_t entry;
    logic [13:0] high;
    logic wide;
    logic [15:0] word;
    wide = two;
    word = data;
    if (length) begin
      wide = data[14:7] != 8'd0;
      if (wide)
        word = {1'b0, data[13:7], 1'b1, data[6:0]};
      else
        word = {8'h00, 1'b0, data[6:0]};
    end
    high = offset[13:0] + 14'd1;
    entry.message = message;
    entry.two = wide;
    entry.offset = offset;
    entry.data = word;
    entry.stop = stop;
    entry.low_bank = 16'd1 << offset[6:3];
    entry.high_bank = wide ? 16'd1 << high[6:3] : 16'd0;
    entry.banks = entry.low_bank | entry.high_bank;
    entry.low_lane = 8'd1 << offset[2:0];
    entry.high_lane = 8'd1 << high[2:0];
    entry.high_row = high[13:7];
    return entry;
  endfunction

  patch_t entry;
  patch_t parent_entry;

  assign entry = entry_of(patch_message, patch_length, patch_two, patch_offset, patch_data, patch_stop);
  assign parent_entry = entry_of(1'b0, !parent_link, parent_link, parent_offset, parent_length, 15'd0);

  // line: the segments are registered, then each is rotated to its byte in a space of two
  // quarters, and bytes past the second quarter wrap to the low lanes for the third quarter's
  // banks. The line reaches the buffer a cycle late, which is safe because every patch
  // targets bytes of an earlier step
  localparam int SEGMENT_BYTES = 25;

  logic [SEGMENTS-1:0][8*SEGMENT_BYTES-1:0] segment_bytes;
  logic [SEGMENTS-1:0][8*SEGMENT_BYTES-1:0] segment_held;
  logic [SEGMENTS-1:0][5:0] segment_at;
  logic [511:0] rotated;
  logic line_valid;
  logic [14:0] line_offset;
  logic [31:0] line_start;
  logic [6:0] line_stop;
  logic [15:0] line_window;

  // slot and value bytes as one body behind the tag, so no adder precedes the shift
  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      logic [34:0] tag_bits;
      logic [39:0] tag_bytes;
      logic [127:0] value;
      logic [159:0] body;
      tag_bits = {3'd0, step_segment[k].field, 1'b0, step_segment[k].wire_two, 1'b0};
      for (int i = 0; i < 5; i++)
        tag_bytes[8*i +: 8] = (i < step_segment[k].tag_len) ? {(i + 1) < step_segment[k].tag_len, tag_bits[7*i +: 7]} :
                                                               8'h00;
      value = step_segment[k].payload;
      for (int i = 0; i < 16; i++)
        if (i >= step_segment[k].len)
          value[8*i +: 8] = 8'h00;
      body = step_segment[k].slot ? {value, step_segment[k].slot_link, 10'd0, step_segment[k].slot_length} :
                                    160'(value);
      segment_bytes[k] = 200'(tag_bytes) | (200'(body) << (8 * step_segment[k].tag_len));
    end
  end

  // rotate by one stage a bit, so that each select waits only for the stages before it
  function automatic logic [511:0] rotate(logic [511:0] bytes, logic [5:0] amount);
    logic [511:0] stage;
    stage = bytes;
    for (int bit_index = 0; bit_index < 6; bit_index++)
      if (amount[bit_index])
        stage = (stage << (8 << bit_index)) | (stage >> (512 - (8 << bit_index)));
    return stage;
  endfunction

  always_ff @(posedge clk) begin
    if (rst)
      line_valid <= 1'b0;
    else
      line_valid <= step_valid;
  end

  always_ff @(posedge clk) begin
    segment_held <= segment_bytes;
    segment_at <= {step_third_at, step_second_at, {1'b0, step_offset[4:0]}};
    line_offset <= step_offset;
    line_start <= step_start;
    line_stop <= step_end;
    line_window <= step_window;
  end

  always_comb begin
    rotated = '0;
    for (int k = 0; k < SEGMENTS; k++)
      rotated = rotated | rotate(512'(segment_held[k]), segment_at[k]);
  end

  // banks: the line covers up to seven banks in this quarter and the next two
  logic [6:0] line_end;
  logic [31:0] near_mask;
  logic [31:0] far_mask;
  logic [31:0] third_mask;
  logic [1:0] near_quarter;
  logic [1:0] far_quarter;
  logic [1:0] third_quarter;
  logic [6:0] near_row;
  logic [6:0] far_row;
  logic [6:0] third_row;
  logic [3:0] near_columns;
  logic [3:0] far_columns;
  logic [3:0] third_columns;
  logic [15:0] line_enable;
  logic [15:0] line_high;
  logic [6:0] line_row [16];
  logic [7:0] line_bytes [16];

  assign line_end = line_stop;
  assign near_quarter = line_offset[6:5];
  assign far_quarter = line_offset[6:5] + 2'd1;
  assign third_quarter = line_offset[6:5] + 2'd2;
  assign near_row = line_offset[13:7];
  assign far_row = line_offset[13:7] + 7'(line_offset[6:5] == 2'd3);
  assign third_row = line_offset[13:7] + 7'(line_offset[6] == 1'b1);

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      near_mask[j] = line_valid && line_start[j] && 7'(j) < line_end;
      far_mask[j] = line_valid && 7'(j + 32) < line_end;
      third_mask[j] = line_valid && 7'(j + 64) < line_end;
    end
    for (int c = 0; c < 4; c++) begin
      near_columns[c] = near_mask[8*c +: 8] != 8'h00;
      far_columns[c] = far_mask[8*c +: 8] != 8'h00;
      third_columns[c] = third_mask[8*c +: 8] != 8'h00;
    end
    for (int b = 0; b < 16; b++) begin
      line_high[b] = 1'b0;
      if (b / 4 == near_quarter) begin
        line_bytes[b] = near_mask[8*(b % 4) +: 8];
        line_row[b] = near_row;
        line_enable[b] = near_columns[b % 4];
      end else if (b / 4 == far_quarter) begin
        line_bytes[b] = far_mask[8*(b % 4) +: 8];
        line_row[b] = far_row;
        line_enable[b] = far_columns[b % 4];
        line_high[b] = 1'b1;
      end else if (b / 4 == third_quarter) begin
        line_bytes[b] = third_mask[8*(b % 4) +: 8];
        line_row[b] = third_row;
        line_enable[b] = third_columns[b % 4];
      end else begin
        line_bytes[b] = 8'h00;
        line_row[b] = near_row;
        line_enable[b] = 1'b0;
      end
    end
  end

  // patch queue, entered behind the step that issued each patch; it shifts
  // toward entry 0, so the two patches that may go next come from flops
  patch_t patches [PATCH_DEPTH];
  logic [PATCH_BITS:0] patch_count;
  logic [PATCH_BITS:0] count_none;
  logic [PATCH_BITS:0] count_one;
  logic [PATCH_BITS:0] count_two;
  patch_t head;
  patch_t behind;
  logic head_valid;
  logic behind_valid;
  logic head_taken;
  logic apply;
  logic apply_behind;

  assign head = patches[0];
  assign behind = patches[1];
  assign head_valid = patch_count != '0;
  assign behind_valid = patch_count > 1;
  assign count_none = patch_count + (PATCH_BITS+1)'(patch_valid) + (PATCH_BITS+1)'(parent_valid);
  assign count_one = count_none - (PATCH_BITS+1)'(1);
  assign count_two = count_none - (PATCH_BITS+1)'(2);

  // the entry that a new patch takes, and the count, for each number of patches
  // done, from the registered count; the done bits only pick among them
  logic [PATCH_DEPTH-1:0] free_none;
  logic [PATCH_DEPTH-1:0] free_one;
  logic [PATCH_DEPTH-1:0] free_two;
  logic [PATCH_DEPTH-1:0] patch_here;
  logic [PATCH_DEPTH-1:0] parent_here;

  // a parent's length enters behind the step's own patch, one place further when both come
  always_comb begin
    for (int e = 0; e < PATCH_DEPTH; e++) begin
      free_none[e] = patch_count == (PATCH_BITS+1)'(e);
      free_one[e] = patch_count == (PATCH_BITS+1)'(e + 1);
      free_two[e] = patch_count == (PATCH_BITS+1)'(e + 2);
      patch_here[e] = patch_valid && (patch_done[1] ? free_two[e] : patch_done[0] ? free_one[e] : free_none[e]);
    end
    for (int e = 0; e < PATCH_DEPTH; e++) begin
      if (patch_valid)
        parent_here[e] = parent_valid && e > 0 && patch_here[e > 0 ? e - 1 : 0];
      else
        parent_here[e] = parent_valid && (patch_done[1] ? free_two[e] : patch_done[0] ? free_one[e] : free_none[e]);
    end
  end

  // each entry sits on its own clock gate, opened by the terms that load it
  for (genvar e = 0; e < PATCH_DEPTH; e++) begin : g_patch
    logic entry_clock;
    logic shift_two;
    logic shift_one;
    patch_t stored;

    assign shift_two = patch_done[1] && e + 2 < PATCH_DEPTH;
    assign shift_one = patch_done[0] && e + 1 < PATCH_DEPTH;

    jtx_clock_gate u_gate (.clk(clk), .enable(parent_here[e] || patch_here[e] || shift_two || shift_one),
                           .test_enable(test_enable), .gated_clock(entry_clock));

    always_ff @(posedge entry_clock) begin
      if (parent_here[e])
        stored <= parent_entry;
      else if (patch_here[e] || e + 1 >= PATCH_DEPTH)
        stored <= entry;
      else if (shift_two)
        stored <= patches[(e + 2) % PATCH_DEPTH];
      else
        stored <= patches[(e + 1) % PATCH_DEPTH];
    end

    assign patches[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst)
      patch_count <= '0;
    else
      patch_count <= patch_done[1] ? count_two : patch_done[0] ? count_one : count_none;
  end

  // the head patch and the one behind it go to banks outside the seven that a
  // line from this offset can reach, so the check needs the offset alone; the
  // head's two bytes may share a bank but the two patches may not
  logic [15:0] window;

  always_comb begin
    for (int b = 0; b < 16; b++)
      window[b] = line_valid && line_window[b];
  end

  logic [15:0] head_banks;
  logic [15:0] behind_banks;

  assign head_banks = head.banks;
  assign behind_banks = behind.banks;
  assign apply = head_valid && !head.message && (head_banks & window) == 16'd0;
  assign apply_behind = apply && behind_valid && !behind.message && (head_banks & behind_banks) == 16'd0 &&
                        (behind_banks & window) == 16'd0;

  logic message_load;

  assign message_load = head_valid && head.message && (!message_valid || message_ready);
  assign head_taken = apply || message_load;
  assign patch_done = {apply_behind, head_taken && !apply_behind};

  // banks in the window take the line, others a patch; a patch's word holds
  // its low byte at the offset's byte lane and its high byte in every other
  // lane, so that the mask alone places both, in either bank
  logic [15:0] bank_enable;
  logic [6:0] bank_row [16];
  logic [7:0] bank_bytes [16];
  logic [1:0] bank_source [16];
  logic [63:0] head_word;
  logic [63:0] behind_word;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      head_word[8*k +: 8] = head.low_lane[k] ? head.data[7:0] : head.data[15:8];
      behind_word[8*k +: 8] = behind.low_lane[k] ? behind.data[7:0] : behind.data[15:8];
    end
    for (int b = 0; b < 16; b++) begin
      logic [7:0] patch_bytes;
      logic [6:0] patch_row;
      logic [1:0] patch_source;
      patch_bytes = '0;
      patch_row = head.offset[13:7];
      patch_source = 2'd1;
      if (apply && head.low_bank[b])
        patch_bytes = patch_bytes | head.low_lane;
      if (apply && head.high_bank[b]) begin
        patch_row = head.high_row;
        patch_bytes = patch_bytes | head.high_lane;
      end
      if (apply_behind && behind.low_bank[b]) begin
        patch_row = behind.offset[13:7];
        patch_source = 2'd2;
        patch_bytes = patch_bytes | behind.low_lane;
      end
      if (apply_behind && behind.high_bank[b]) begin
        patch_row = behind.high_row;
        patch_source = 2'd2;
        patch_bytes = patch_bytes | behind.high_lane;
      end
      if (window[b]) begin
        bank_enable[b] = line_enable[b];
        bank_row[b] = line_row[b];
        bank_bytes[b] = line_bytes[b];
        bank_source[b] = {line_high[b], line_high[b]};
      end else begin
        bank_enable[b] = (apply && head_banks[b]) || (apply_behind && behind_banks[b]);
        bank_row[b] = patch_row;
        bank_bytes[b] = patch_bytes;
        bank_source[b] = patch_source;
      end
    end
  end

  // write port registers; the quarters share the line's byte lanes
  logic [511:0] write_line;
  logic [63:0] write_head;
  logic [63:0] write_behind;
  logic [1:0] write_source [16];
  logic [7:0] write_bytes [16];

  always_ff @(posedge clk) begin
    if (rst)
      rob_write_enable <= 16'd0;
    else
      rob_write_enable <= bank_enable;
  end

  always_ff @(posedge clk) begin
    write_line <= rotated;
    write_head <= head_word;
    write_behind <= behind_word;
    for (int b = 0; b < 16; b++) begin
      rob_write_address[7*b +: 7] <= bank_row[b];
      write_source[b] <= bank_source[b];
      write_bytes[b] <= bank_bytes[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      case (write_source[b])
        2'd1: rob_write_data[64*b +: 64] = write_head;
        2'd2: rob_write_data[64*b +: 64] = write_behind;
        2'd3: rob_write_data[64*b +: 64] = write_line[256 + 64*(b % 4) +: 64];
        default: rob_write_data[64*b +: 64] = write_line[64*(b % 4) +: 64];
      endcase
      for (int k = 0; k < 8; k++)
        rob_write_mask[64*b + 8*k +: 8] = {8{write_bytes[b][k]}};
    end
  end

  // finished messages to the drain

  always_ff @(posedge clk) begin
    if (rst)
      message_valid <= 1'b0;
    else if (message_load)
      message_valid <= 1'b1;
    else if (message_ready)
      message_valid <= 1'b0;
  end

  logic message_clock;

  jtx_clock_gate u_gate_message (.clk(clk), .enable(message_load), .test_enable(test_enable),
                                 .gated_clock(message_clock));

  always_ff @(posedge message_clock) begin
    message_start <= head.offset;
    message_end <= head.stop;
    message_head <= head.data;
  end

  assign idle = !head_valid && !patch_valid && !parent_valid && !message_valid && !line_valid && rob_write_enable == 16'd0;

endmodule
