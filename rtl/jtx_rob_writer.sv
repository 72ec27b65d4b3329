module jtx_rob_writer #(
  parameter int QUEUE_DEPTH = 5,
  parameter int PATCH_DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              step_valid,
  input  logic [14:0]       step_offset,
  input  logic [5:0]        step_count,
  input  logic [28:0]       step_field,
  input  logic              step_wire_two,
  input  logic [2:0]        step_tag_len,
  input  logic              step_slot,
  input  logic [4:0]        step_slot_length,
  input  logic [$clog2(QUEUE_DEPTH)-1:0] step_index,
  input  logic [$clog2(QUEUE_DEPTH)-1:0] step_second_index,
  input  logic [4:0]        step_first_len,
  input  logic [4:0]        step_second_len,
  input  logic [QUEUE_DEPTH*128-1:0] payloads,

  input  logic              patch_valid,
  input  logic              patch_message,
  input  logic              patch_two,
  input  logic [14:0]       patch_offset,
  input  logic [15:0]       patch_data,
  input  logic [14:0]       patch_stop,
  output logic              patch_done,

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

  typedef struct packed {
    logic message;
    logic two;
    logic [14:0] offset;
    logic [15:0] data;
    logic [14:0] stop;
  } patch_t;

  // line: tag and slot, then the first and the second byte run, each rotated
  // on its own to its place in the 32-byte line of the write offset
  logic [34:0] tag_bits;
  logic [39:0] tag_bytes;
  logic [71:0] header;
  logic [4:0] first_at;
  logic [4:0] second_at;
  logic [127:0] first;
  logic [127:0] second;
  logic [255:0] header_line;
  logic [255:0] first_line;
  logic [255:0] second_line;
  logic [255:0] rotated;

  assign tag_bits = {3'd0, step_field, 1'b0, step_wire_two, 1'b0};
  assign first_at = step_offset[4:0] + 5'(step_tag_len) + (step_slot ? 5'd4 : 5'd0);
  assign second_at = first_at + step_first_len;

  function automatic logic [255:0] rotate(logic [255:0] bytes, logic [4:0] amount);
    logic [511:0] doubled;
    doubled = {bytes, bytes} << (8 * amount);
    return doubled[511:256];
  endfunction

  always_comb begin
    for (int i = 0; i < 5; i++)
      tag_bytes[8*i +: 8] = (i < step_tag_len) ? {(i + 1) < step_tag_len, tag_bits[7*i +: 7]} : 8'h00;
    header = {32'd0, tag_bytes};
    if (step_slot)
      header = header | ({40'd0, 8'h80, 8'h00, 8'h00, 3'd0, step_slot_length} << (8 * step_tag_len));
    first = payloads[128*step_index +: 128];
    second = payloads[128*step_second_index +: 128];
    for (int k = 0; k < 16; k++) begin
      if (k >= step_first_len)
        first[8*k +: 8] = 8'h00;
      if (k >= step_second_len)
        second[8*k +: 8] = 8'h00;
    end
  end

  assign header_line = rotate({184'd0, header}, step_offset[4:0]);
  assign first_line = rotate({128'd0, first}, first_at);
  assign second_line = rotate({128'd0, second}, second_at);
  assign rotated = header_line | first_line | second_line;

  // banks: the line covers up to five banks in this row and the next quarter
  logic [5:0] line_end;
  logic [31:0] near_mask;
  logic [31:0] far_mask;
  logic [1:0] near_quarter;
  logic [1:0] far_quarter;
  logic [6:0] near_row;
  logic [6:0] far_row;
  logic [3:0] near_columns;
  logic [3:0] far_columns;
  logic [15:0] line_enable;
  logic [6:0] line_row [16];
  logic [7:0] line_bytes [16];

  assign line_end = 6'(step_offset[4:0]) + step_count;
  assign near_quarter = step_offset[6:5];
  assign far_quarter = step_offset[6:5] + 2'd1;
  assign near_row = step_offset[13:7];
  assign far_row = step_offset[13:7] + 7'(step_offset[6:5] == 2'd3);

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      near_mask[j] = step_valid && j >= step_offset[4:0] && j < line_end;
      far_mask[j] = step_valid && (j + 32) < line_end;
    end
    for (int c = 0; c < 4; c++) begin
      near_columns[c] = near_mask[8*c +: 8] != 8'h00;
      far_columns[c] = far_mask[8*c +: 8] != 8'h00;
    end
    for (int b = 0; b < 16; b++) begin
      if (b / 4 == near_quarter) begin
        line_bytes[b] = near_mask[8*(b % 4) +: 8];
        line_row[b] = near_row;
        line_enable[b] = near_columns[b % 4];
      end else if (b / 4 == far_quarter) begin
        line_bytes[b] = far_mask[8*(b % 4) +: 8];
        line_row[b] = far_row;
        line_enable[b] = far_columns[b % 4];
      end else begin
        line_bytes[b] = 8'h00;
        line_row[b] = near_row;
        line_enable[b] = 1'b0;
      end
    end
  end

  // patch queue, entered behind the step that issued each patch
  patch_t patches [PATCH_DEPTH];
  logic [PATCH_BITS-1:0] patch_head;
  logic [PATCH_BITS-1:0] patch_tail;
  logic [PATCH_BITS:0] patch_count;
  patch_t head;
  logic head_valid;
  logic head_taken;

  assign head = patches[patch_head];
  assign head_valid = patch_count != '0;

  for (genvar e = 0; e < PATCH_DEPTH; e++) begin : g_patch
    logic entry_clock;
    patch_t stored;

    jtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (patch_valid && patch_tail == PATCH_BITS'(e)),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= {patch_message, patch_two, patch_offset, patch_data, patch_stop};

    assign patches[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      patch_head <= '0;
      patch_tail <= '0;
      patch_count <= '0;
    end else begin
      if (patch_valid)
        patch_tail <= patch_tail + 1'b1;
      if (head_taken)
        patch_head <= patch_head + 1'b1;
      patch_count <= patch_count + patch_valid - head_taken;
    end
  end

  assign patch_done = head_taken;

  // patch bytes at the head, merged where neither their byte lane nor their bank
  // on another row is taken by the line; every bank sees the same 32 byte lanes.
  // the checks work from the distances to the line start, not from the masks, to
  // keep them shallow
  logic [13:0] low_offset;
  logic [13:0] high_offset;
  logic [3:0] low_bank;
  logic [3:0] high_bank;
  logic [6:0] line_reach;
  logic low_conflict;
  logic high_conflict;
  logic apply;

  assign low_offset = head.offset[13:0];
  assign high_offset = head.offset[13:0] + 14'd1;
  assign low_bank = low_offset[6:3];
  assign high_bank = high_offset[6:3];
  assign line_reach = 7'(step_offset[2:0]) + 7'(step_count);

  function automatic logic byte_conflict(logic [13:0] offset);
    logic [4:0] lane_distance;
    logic [3:0] bank_distance;
    logic lane_used;
    logic bank_used;
    logic wrapped;
    lane_distance = offset[4:0] - step_offset[4:0];
    bank_distance = offset[6:3] - step_offset[6:3];
    lane_used = 6'(lane_distance) < step_count;
    bank_used = {bank_distance, 3'b000} < line_reach;
    wrapped = offset[6:3] < step_offset[6:3];
    return step_valid && (lane_used || (bank_used && offset[13:7] != (wrapped ? far_row : near_row)));
  endfunction

  assign low_conflict = byte_conflict(low_offset);
  assign high_conflict = head.two && byte_conflict(high_offset);
  assign apply = head_valid && !head.message && !low_conflict && !high_conflict;

  logic message_load;

  assign message_load = head_valid && head.message && (!message_valid || message_ready);
  assign head_taken = apply || message_load;

  logic [15:0] bank_enable;
  logic [6:0] bank_row [16];
  logic [7:0] bank_bytes [16];
  logic [255:0] lane_data;

  always_comb begin
    lane_data = rotated;
    if (apply)
      lane_data[8*low_offset[4:0] +: 8] = head.data[7:0];
    if (apply && head.two)
      lane_data[8*high_offset[4:0] +: 8] = head.data[15:8];
    for (int b = 0; b < 16; b++) begin
      bank_enable[b] = line_enable[b];
      bank_row[b] = line_row[b];
      bank_bytes[b] = line_bytes[b];
      if (apply && low_bank == b) begin
        bank_enable[b] = 1'b1;
        bank_row[b] = low_offset[13:7];
        bank_bytes[b][low_offset[2:0]] = 1'b1;
      end
      if (apply && head.two && high_bank == b) begin
        bank_enable[b] = 1'b1;
        bank_row[b] = high_offset[13:7];
        bank_bytes[b][high_offset[2:0]] = 1'b1;
      end
    end
  end

  // write port registers; the four quarters share the byte lanes
  logic [255:0] write_data;
  logic [7:0] write_bytes [16];

  always_ff @(posedge clk) begin
    if (rst)
      rob_write_enable <= 16'd0;
    else
      rob_write_enable <= bank_enable;
  end

  always_ff @(posedge clk) begin
    write_data <= lane_data;
    for (int b = 0; b < 16; b++) begin
      rob_write_address[7*b +: 7] <= bank_row[b];
      write_bytes[b] <= bank_bytes[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      rob_write_data[64*b +: 64] = write_data[64*(b % 4) +: 64];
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

  always_ff @(posedge clk) begin
    if (message_load) begin
      message_start <= head.offset;
      message_end <= head.stop;
      message_head <= head.data;
    end
  end

  assign idle = !head_valid && !patch_valid && !message_valid && rob_write_enable == 16'd0;

endmodule
