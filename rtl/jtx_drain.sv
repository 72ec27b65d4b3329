module jtx_drain (
  input  logic              clk,
  input  logic              rst,

  input  logic              message_valid,
  output logic              message_ready,
  input  logic [14:0]       message_start,
  input  logic [14:0]       message_end,
  input  logic [15:0]       message_head,
  output logic [14:0]       free_offset,

  output logic [15:0]       rob_read_enable,
  output logic [16*7-1:0]   rob_read_address,
  input  logic [16*64-1:0]  rob_read_data,

  output logic [255:0]      out_data,
  output logic [31:0]       out_keep,
  output logic              out_last,
  output logic              out_valid,
  input  logic              out_ready,

  output logic              packet_out,
  output logic [5:0]        output_bytes,
  output logic              idle
);

  localparam int CHUNKS = 4;

  typedef struct packed {
    logic [14:0] start;
    logic [14:0] stop;
    logic [15:0] head;
  } message_t;

  typedef struct packed {
    logic empty;
    logic first;
    logic last;
    logic [9:0] base;
    logic [4:0] low;
    logic [5:0] high;
    logic [15:0] head;
  } chunk_tag_t;

  // finished messages, two entries

  message_t messages [2];
  logic message_head_index;
  logic message_tail_index;
  logic [1:0] message_count;
  logic message_pop;
  message_t current;

  assign message_ready = message_count != 2'd2;
  assign current = messages[message_head_index];

  always_ff @(posedge clk) begin
    if (message_valid && message_ready)
      messages[message_tail_index] <= {message_start, message_end, message_head};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      message_head_index <= 1'b0;
      message_tail_index <= 1'b0;
      message_count <= 2'd0;
    end else begin
      if (message_valid && message_ready)
        message_tail_index <= !message_tail_index;
      if (message_pop)
        message_head_index <= !message_head_index;
      message_count <= message_count + (message_valid && message_ready) - message_pop;
    end
  end

  // read issue, one 32-byte chunk (four banks of one row) a cycle

  logic started;
  logic [9:0] chunk;
  logic [9:0] chunk_now;
  logic [14:0] last_byte;
  logic [9:0] last_chunk;
  logic issue;
  logic empty_message;
  chunk_tag_t issue_tag;
  logic [2:0] fifo_count;
  logic tag1_valid;
  logic tag2_valid;
  logic tag3_valid;
  chunk_tag_t tag1;
  chunk_tag_t tag2;
  chunk_tag_t tag3;

  assign chunk_now = started ? chunk : current.start[14:5];
  assign last_byte = current.stop - 15'd1;
  assign last_chunk = last_byte[14:5];
  assign empty_message = current.start == current.stop;
  assign issue = message_count != 2'd0 && (fifo_count + tag1_valid + tag2_valid + tag3_valid) < CHUNKS;
  assign message_pop = issue && (empty_message || chunk_now == last_chunk);

  always_comb begin
    issue_tag.empty = empty_message;
    issue_tag.first = !started;
    issue_tag.last = chunk_now == last_chunk;
    issue_tag.base = chunk_now;
    issue_tag.low = started ? 5'd0 : current.start[4:0];
    issue_tag.high = (chunk_now == last_chunk) ? {1'b0, last_byte[4:0]} + 6'd1 : 6'd32;
    issue_tag.head = current.head;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else if (issue) begin
      started <= !message_pop;
      chunk <= chunk_now + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rob_read_enable <= 16'd0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag3_valid <= 1'b0;
    end else begin
      for (int b = 0; b < 16; b++)
        rob_read_enable[b] <= issue && !empty_message && (b / 4) == chunk_now[1:0];
      tag1_valid <= issue;
      tag2_valid <= tag1_valid;
      tag3_valid <= tag2_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++)
      rob_read_address[7*b +: 7] <= chunk_now[8:2];
    tag1 <= issue_tag;
    tag2 <= tag1;
    tag3 <= tag2;
  end

  // chunk queue

  logic [255:0] chunk_data [CHUNKS];
  chunk_tag_t chunk_tags [CHUNKS];
  logic [1:0] fifo_head;
  logic [1:0] fifo_tail;
  logic fifo_pop;
  logic [255:0] arrived;

  assign arrived = rob_read_data[256*tag3.base[1:0] +: 256];

  always_ff @(posedge clk) begin
    if (tag3_valid) begin
      chunk_data[fifo_tail] <= arrived;
      chunk_tags[fifo_tail] <= tag3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head <= 2'd0;
      fifo_tail <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (tag3_valid)
        fifo_tail <= fifo_tail + 2'd1;
      if (fifo_pop)
        fifo_head <= fifo_head + 2'd1;
      fifo_count <= fifo_count + tag3_valid - fifo_pop;
    end
  end

  // slot walk: find each slot of the chunk, drop its padding and pointer

  logic pipe_go;
  chunk_tag_t tag;
  logic [255:0] data;
  logic [23:0] next_data;
  logic chunk_valid;
  logic next_valid;
  logic [15:0] pointer;
  logic pointer_loaded;
  logic [31:0] dropped;
  logic [2:0] carry;
  logic [15:0] pointer_now;
  logic [31:0] dropped_now;
  logic [279:0] window;
  logic here;
  logic [4:0] slot_at;
  logic [7:0] length_byte;
  logic [15:0] link;
  logic [34:0] slot_drop;
  logic [31:0] dropped_after;
  logic here_again;
  logic wait_next;
  logic walk_emit;
  logic [31:0] range;
  logic [31:0] keep;

  assign tag = chunk_tags[fifo_head];
  assign data = chunk_data[fifo_head];
  assign next_data = chunk_data[fifo_head + 2'd1][23:0];
  assign chunk_valid = fifo_count != 3'd0;
  assign next_valid = fifo_count > 3'd1;
  assign window = {next_data, data};

  // the message's chain head arrives with its first chunk
  assign pointer_now = (tag.first && !pointer_loaded) ? {~tag.head[15], tag.head[14:0]} : pointer;
  assign dropped_now = (tag.first && !pointer_loaded) ? 32'd0 : dropped;
  assign here = !tag.empty && !pointer_now[15] && pointer_now[14:5] == tag.base;
  assign slot_at = pointer_now[4:0];
  assign length_byte = window[8*slot_at +: 8];
  assign link = window[8*(slot_at + 6'd2) +: 16];
  assign wait_next = here && slot_at > 5'd28 && !next_valid;

  always_comb begin
    for (int j = 0; j < 35; j++)
      slot_drop[j] = here && j >= (slot_at + 6'd1 + length_byte[7]) && j < (slot_at + 6'd4);
    for (int j = 0; j < 32; j++)
      range[j] = j >= tag.low && j < tag.high;
  end

  assign dropped_after = dropped_now | slot_drop[31:0];
  assign here_again = here && !link[15] && link[14:5] == tag.base;
  assign walk_emit = chunk_valid && !wait_next && !here_again && pipe_go;
  assign keep = tag.empty ? 32'd0 : range & ~dropped_after;
  assign fifo_pop = walk_emit;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_loaded <= 1'b0;
      pointer <= 16'h8000;
      dropped <= 32'd0;
      carry <= 3'd0;
      free_offset <= 15'd0;
    end else if (chunk_valid && !wait_next && (here_again || pipe_go)) begin
      if (here)
        pointer <= link;
      else
        pointer <= pointer_now;
      if (here_again) begin
        pointer_loaded <= 1'b1;
        dropped <= dropped_after;
        carry <= carry | slot_drop[34:32];
      end else begin
        pointer_loaded <= !tag.last && !tag.empty;
        dropped <= {29'd0, carry | slot_drop[34:32]};
        carry <= 3'd0;
        if (!tag.empty)
          free_offset <= {tag.base, 5'd0} + tag.high;
      end
    end
  end

  // compaction: count the dropped bytes ahead of each byte, then shift down

  logic walk_valid;
  logic [255:0] walk_data;
  logic [31:0] walk_keep;
  logic walk_last;
  logic walk_empty;

  always_ff @(posedge clk) begin
    if (rst)
      walk_valid <= 1'b0;
    else if (pipe_go)
      walk_valid <= walk_emit;
  end

  always_ff @(posedge clk) begin
    if (pipe_go) begin
      walk_data <= data;
      walk_keep <= keep;
      walk_last <= tag.last || tag.empty;
      walk_empty <= tag.empty;
    end
  end

  logic [4:0] gap [32];

  always_comb begin
    logic [5:0] holes;
    holes = 6'd0;
    for (int j = 0; j < 32; j++) begin
      gap[j] = holes[4:0];
      holes = holes + !walk_keep[j];
    end
  end

  logic count_valid;
  logic [255:0] count_data;
  logic [31:0] count_keep;
  logic [4:0] count_gap [32];
  logic [5:0] count_kept;
  logic [5:0] count_holes;
  logic count_last;
  logic count_empty;

  always_ff @(posedge clk) begin
    if (rst)
      count_valid <= 1'b0;
    else if (pipe_go)
      count_valid <= walk_valid;
  end

  always_ff @(posedge clk) begin
    if (pipe_go) begin
      count_data <= walk_data;
      count_keep <= walk_keep;
      count_gap <= gap;
      count_last <= walk_last;
      count_empty <= walk_empty;
    end
  end

  // the last byte's gap plus its own hole counts every hole of the chunk
  assign count_holes = count_gap[31] + !count_keep[31];
  assign count_kept = 6'd32 - count_holes;

  logic [7:0] shift_byte [6][32];
  logic [4:0] shift_gap [6][32];
  logic shift_live [6][32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      shift_byte[0][j] = count_data[8*j +: 8];
      shift_gap[0][j] = count_gap[j];
      shift_live[0][j] = count_keep[j];
    end
    for (int s = 0; s < 5; s++) begin
      for (int j = 0; j < 32; j++) begin
        shift_byte[s+1][j] = shift_byte[s][j];
        shift_gap[s+1][j] = shift_gap[s][j];
        shift_live[s+1][j] = shift_live[s][j] && !shift_gap[s][j][s];
        if (j + (1 << s) < 32) begin
          if (shift_live[s][j + (1 << s)] && shift_gap[s][j + (1 << s)][s]) begin
            shift_byte[s+1][j] = shift_byte[s][j + (1 << s)];
            shift_gap[s+1][j] = shift_gap[s][j + (1 << s)];
            shift_live[s+1][j] = 1'b1;
          end
        end
      end
    end
  end

  logic pack_valid;
  logic [255:0] pack_data;
  logic [5:0] pack_count;
  logic pack_last;
  logic pack_empty;

  always_ff @(posedge clk) begin
    if (rst)
      pack_valid <= 1'b0;
    else if (pipe_go)
      pack_valid <= count_valid;
  end

  always_ff @(posedge clk) begin
    if (pipe_go) begin
      for (int j = 0; j < 32; j++)
        pack_data[8*j +: 8] <= shift_byte[5][j];
      pack_count <= count_kept;
      pack_last <= count_last;
      pack_empty <= count_empty;
    end
  end

  // packing into beats; a beat leaves only once a byte beyond it is known,
  // so that the last beat of a message always carries the last flag

  logic [255:0] held;
  logic [5:0] fill;
  logic flush;
  logic out_free;
  logic [255:0] turned;
  logic [255:0] merged;
  logic [6:0] total;

  assign out_free = !out_valid || out_ready;
  assign pipe_go = out_free && !flush;
  assign total = fill + pack_count;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      turned[8*j +: 8] = pack_data[8*((j - fill[4:0]) & 31) +: 8];
      merged[8*j +: 8] = (j < fill) ? held[8*j +: 8] : turned[8*j +: 8];
    end
  end

  logic beat_load;
  logic [255:0] beat_data;
  logic [5:0] beat_count;
  logic beat_last;

  always_comb begin
    beat_load = 1'b0;
    beat_data = merged;
    beat_count = 6'd32;
    beat_last = 1'b0;
    if (flush) begin
      beat_load = out_free;
      beat_data = held;
      beat_count = fill;
      beat_last = 1'b1;
    end else if (pipe_go && pack_valid) begin
      if (pack_empty) begin
        beat_load = 1'b1;
        beat_count = 6'd0;
        beat_last = 1'b1;
      end else if (total > 7'd32) begin
        beat_load = 1'b1;
      end else if (pack_last) begin
        beat_load = 1'b1;
        beat_count = total[5:0];
        beat_last = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 6'd0;
      flush <= 1'b0;
    end else if (flush) begin
      if (out_free) begin
        fill <= 6'd0;
        flush <= 1'b0;
      end
    end else if (pipe_go && pack_valid && !pack_empty) begin
      if (total > 7'd32) begin
        fill <= total[5:0] - 6'd32;
        flush <= pack_last;
      end else if (pack_last) begin
        fill <= 6'd0;
      end else begin
        fill <= total[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!flush && pipe_go && pack_valid && !pack_empty) begin
      if (total > 7'd32)
        held <= turned;
      else
        held <= merged;
    end
  end

  logic [5:0] out_count;

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (out_free)
      out_valid <= beat_load;
  end

  always_ff @(posedge clk) begin
    if (beat_load && out_free) begin
      out_data <= beat_data;
      out_last <= beat_last;
      out_count <= beat_count;
      for (int j = 0; j < 32; j++)
        out_keep[j] <= j < beat_count;
    end
  end

  assign packet_out = out_valid && out_ready && out_last;
  assign output_bytes = (out_valid && out_ready) ? out_count : 6'd0;

  assign idle = message_count == 2'd0 && !tag1_valid && !tag2_valid && !tag3_valid && fifo_count == 3'd0 &&
                !walk_valid && !count_valid && !pack_valid && !flush && fill == 6'd0 && !out_valid;

endmodule
