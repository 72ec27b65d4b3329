module jtx_rob_writer #(
  parameter int PATCH_DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              step_valid,
  input  logic [14:0]       step_offset,
  input  logic [5:0]        step_count,
  input  logic [31:0]       step_tag,
  input  logic [2:0]        step_tag_len,
  input  logic              step_slot,
  input  logic [7:0]        step_slot_length,
  input  logic [127:0]      step_first,
  input  logic [4:0]        step_first_len,
  input  logic [127:0]      step_second,
  input  logic [4:0]        step_second_len,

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

  // build: tag, slot, first and second byte runs in one 32-byte line

  logic [34:0] tag_bits;
  logic [7:0] header [9];
  logic [7:0] built [32];
  logic [3:0] first_at;
  logic [5:0] second_at;

  assign tag_bits = {3'd0, step_tag};
  assign first_at = step_tag_len + (step_slot ? 4'd4 : 4'd0);
  assign second_at = first_at + step_first_len;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      header[i] = 8'h00;
      if (i < 5 && i < step_tag_len)
        header[i] = {(i + 1) < step_tag_len, tag_bits[7*i +: 7]};
      else if (step_slot && i >= step_tag_len && i < step_tag_len + 4) begin
        case (i - step_tag_len)
          0: header[i] = step_slot_length;
          3: header[i] = 8'h80;
          default: header[i] = 8'h00;
        endcase
      end
    end
    for (int i = 0; i < 32; i++) begin
      built[i] = 8'h00;
      if (i < first_at)
        built[i] = (i < 9) ? header[i] : 8'h00;
      else if (i < second_at)
        built[i] = step_first[8*((i - first_at) % 16) +: 8];
      else if (i - second_at < 16)
        built[i] = step_second[8*((i - second_at) % 16) +: 8];
    end
  end

  logic build_valid;
  logic [14:0] build_offset;
  logic [5:0] build_count;
  logic [255:0] build_data;
  logic build_patch_valid;
  patch_t build_patch;

  always_ff @(posedge clk) begin
    if (rst) begin
      build_valid <= 1'b0;
      build_patch_valid <= 1'b0;
    end else begin
      build_valid <= step_valid;
      build_patch_valid <= patch_valid;
    end
  end

  always_ff @(posedge clk) begin
    build_offset <= step_offset;
    build_count <= step_count;
    for (int i = 0; i < 32; i++)
      build_data[8*i +: 8] <= built[i];
    build_patch <= {patch_message, patch_two, patch_offset, patch_data, patch_stop};
  end

  // rotate to the write offset within a 32-byte line

  logic [255:0] rotated;

  always_comb begin
    for (int j = 0; j < 32; j++)
      rotated[8*j +: 8] = build_data[8*((j - build_offset[4:0]) & 31) +: 8];
  end

  logic line_valid;
  logic [14:0] line_offset;
  logic [5:0] line_count;
  logic [255:0] line_data;
  logic line_patch_valid;
  patch_t line_patch;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
      line_patch_valid <= 1'b0;
    end else begin
      line_valid <= build_valid;
      line_patch_valid <= build_patch_valid;
    end
  end

  always_ff @(posedge clk) begin
    line_offset <= build_offset;
    line_count <= build_count;
    line_data <= rotated;
    line_patch <= build_patch;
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

  always_ff @(posedge clk) begin
    if (line_patch_valid)
      patches[patch_tail] <= line_patch;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      patch_head <= '0;
      patch_tail <= '0;
      patch_count <= '0;
    end else begin
      if (line_patch_valid)
        patch_tail <= (patch_tail == PATCH_DEPTH - 1) ? '0 : patch_tail + 1'b1;
      if (head_taken)
        patch_head <= (patch_head == PATCH_DEPTH - 1) ? '0 : patch_head + 1'b1;
      patch_count <= patch_count + line_patch_valid - head_taken;
    end
  end

  assign patch_done = head_taken;

  // banks: the line covers up to five banks in this row and the next quarter

  logic [5:0] line_end;
  logic [31:0] near_mask;
  logic [31:0] far_mask;
  logic [1:0] near_quarter;
  logic [1:0] far_quarter;
  logic [6:0] near_row;
  logic [6:0] far_row;
  logic [15:0] line_enable;
  logic [6:0] line_row [16];
  logic [7:0] line_bytes [16];

  assign line_end = line_offset[4:0] + line_count;
  assign near_quarter = line_offset[6:5];
  assign far_quarter = line_offset[6:5] + 2'd1;
  assign near_row = line_offset[13:7];
  assign far_row = line_offset[13:7] + (line_offset[6:5] == 2'd3);

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      near_mask[j] = line_valid && j >= line_offset[4:0] && j < line_end;
      far_mask[j] = line_valid && (j + 32) < line_end;
    end
    for (int b = 0; b < 16; b++) begin
      if (b / 4 == near_quarter) begin
        line_bytes[b] = near_mask[8*(b % 4) +: 8];
        line_row[b] = near_row;
      end else if (b / 4 == far_quarter) begin
        line_bytes[b] = far_mask[8*(b % 4) +: 8];
        line_row[b] = far_row;
      end else begin
        line_bytes[b] = 8'h00;
        line_row[b] = near_row;
      end
      line_enable[b] = line_bytes[b] != 8'h00;
    end
  end

  // patch bytes at the head, merged where their bank is free or on the same row
  logic [13:0] low_offset;
  logic [13:0] high_offset;
  logic [3:0] low_bank;
  logic [3:0] high_bank;
  logic conflict;
  logic apply;

  assign low_offset = head.offset[13:0];
  assign high_offset = head.offset[13:0] + 14'd1;
  assign low_bank = low_offset[6:3];
  assign high_bank = high_offset[6:3];
  assign conflict = (line_enable[low_bank] && line_row[low_bank] != low_offset[13:7]) ||
                    (head.two && line_enable[high_bank] && line_row[high_bank] != high_offset[13:7]);
  assign apply = head_valid && !head.message && !conflict;

  logic message_load;

  assign message_load = head_valid && head.message && (!message_valid || message_ready);
  assign head_taken = apply || message_load;

  logic [15:0] bank_enable;
  logic [6:0] bank_row [16];
  logic [7:0] bank_bytes [16];
  logic [63:0] bank_data [16];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      bank_enable[b] = line_enable[b];
      bank_row[b] = line_row[b];
      bank_bytes[b] = line_bytes[b];
      bank_data[b] = line_data[64*(b % 4) +: 64];
      if (apply && low_bank == b) begin
        bank_enable[b] = 1'b1;
        bank_row[b] = low_offset[13:7];
        bank_bytes[b][low_offset[2:0]] = 1'b1;
        bank_data[b][8*low_offset[2:0] +: 8] = head.data[7:0];
      end
      if (apply && head.two && high_bank == b) begin
        bank_enable[b] = 1'b1;
        bank_row[b] = high_offset[13:7];
        bank_bytes[b][high_offset[2:0]] = 1'b1;
        bank_data[b][8*high_offset[2:0] +: 8] = head.data[15:8];
      end
    end
  end

  logic [7:0] write_bytes [16];

  always_ff @(posedge clk) begin
    if (rst)
      rob_write_enable <= 16'd0;
    else
      rob_write_enable <= bank_enable;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      rob_write_address[7*b +: 7] <= bank_row[b];
      rob_write_data[64*b +: 64] <= bank_data[b];
      write_bytes[b] <= bank_bytes[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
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

  assign idle = !build_valid && !line_valid && !build_patch_valid && !line_patch_valid && !head_valid &&
                !message_valid;

endmodule
