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

  localparam int TAGS = 4;

  typedef struct packed {
    logic [14:0] start;
    logic [5:0] end_byte;
    logic [9:0] last_chunk;
    logic empty;
    logic [15:0] head;
  } message_t;

  typedef struct packed {
    logic first;
    logic last;
    logic empty;
    logic [1:0] quarter;
  } tag_t;

  // finished messages, two entries: the issue side reads ahead, the walk frees an entry at its last chunk

  message_t messages [2];
  logic write_index;
  logic issue_index;
  logic walk_index;
  logic [1:0] stored;
  logic [1:0] waiting;
  logic message_take;
  logic issue_done;
  logic walk_done;
  logic [1:0] stored_next;
  logic [14:0] message_last_byte;

  assign message_take = message_valid && message_ready;
  assign stored_next = stored + message_take - walk_done;
  assign message_last_byte = message_end - 15'd1;

  always_ff @(posedge clk) begin
    if (message_take) begin
      messages[write_index].start <= message_start;
      messages[write_index].end_byte <= {1'b0, message_last_byte[4:0]} + 6'd1;
      messages[write_index].last_chunk <= message_last_byte[14:5];
      messages[write_index].empty <= message_start == message_end;
      messages[write_index].head <= message_head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 1'b0;
      issue_index <= 1'b0;
      walk_index <= 1'b0;
      stored <= 2'd0;
      waiting <= 2'd0;
      message_ready <= 1'b0;
    end else begin
      if (message_take)
        write_index <= !write_index;
      if (issue_done)
        issue_index <= !issue_index;
      if (walk_done)
        walk_index <= !walk_index;
      stored <= stored_next;
      waiting <= waiting + message_take - issue_done;
      message_ready <= stored_next != 2'd2;
    end
  end

  // read issue: one 32-byte chunk (four banks of one row) a cycle, at most TAGS chunks ahead of the walk.
  // the banks' own output registers hold the chunks until the walk loads them. that is safe because messages
  // are contiguous, so the chunks in flight are consecutive and each has a quarter of its own, except where
  // one message ends and the next begins in the same chunk, which is read twice from an unchanged row.

  message_t issuing;
  logic started;
  logic [9:0] chunk;
  logic [9:0] chunk_now;
  logic issue;
  logic [2:0] tag_count;
  tag_t tags [TAGS];
  tag_t issue_tag;
  logic load;

  assign issuing = messages[issue_index];
  assign chunk_now = started ? chunk : issuing.start[14:5];
  assign issue = waiting != 2'd0 && tag_count != 3'(TAGS);
  assign issue_done = issue && (issuing.empty || chunk_now == issuing.last_chunk);

  assign issue_tag.first = !started;
  assign issue_tag.last = issuing.empty || chunk_now == issuing.last_chunk;
  assign issue_tag.empty = issuing.empty;
  assign issue_tag.quarter = chunk_now[1:0];

  always_ff @(posedge clk) begin
    if (rst)
      started <= 1'b0;
    else if (issue)
      started <= !issue_done;
  end

  always_ff @(posedge clk) begin
    if (issue)
      chunk <= chunk_now + 10'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rob_read_enable <= 16'd0;
    end else begin
      for (int b = 0; b < 16; b++)
        rob_read_enable[b] <= issue && !issuing.empty && (b / 4) == chunk_now[1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++)
      rob_read_address[7*b +: 7] <= chunk_now[8:2];
  end

  // chunk tags, oldest in entry 0; a chunk's data is in its quarter's bank registers three cycles after issue

  logic issued_once;
  logic issued_twice;
  logic [2:0] arrived;
  logic head_here;
  logic next_here_load;

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (issue && (load ? tag_count == 3'(i + 1) : tag_count == 3'(i)))
        tags[i] <= issue_tag;
      else if (load && i < TAGS - 1)
        tags[i] <= tags[(i + 1) % TAGS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_count <= 3'd0;
      issued_once <= 1'b0;
      issued_twice <= 1'b0;
      arrived <= 3'd0;
    end else begin
      tag_count <= tag_count + issue - load;
      issued_once <= issue;
      issued_twice <= issued_once;
      arrived <= arrived + issued_twice - load;
    end
  end

  assign head_here = arrived != 3'd0;
  assign next_here_load = arrived > 3'd1;

  // slot walk: the chunk in the walk register loses the padding and link of one slot a cycle.
  // the bytes below slot_at + 4 move up by the two or three dropped bytes, so later slots keep their
  // positions and the chunk's live bytes run from low upward. a slot that runs past the chunk leaves its
  // last bytes to the next chunk as carry_low, and a second length byte that lands in the next chunk's
  // byte 0 is moved to byte 2 as that chunk loads.

  logic [255:0] walk_data;
  logic walk_valid;
  logic walk_done_chunk;
  logic walk_last;
  logic [5:0] walk_low;
  logic [5:0] walk_count;
  logic [9:0] base;
  logic [9:0] next_base;
  logic [15:0] pointer;
  logic [1:0] carry_low;
  logic carry_patch;
  logic merge;

  message_t walking;
  tag_t head_tag;
  logic iterate;
  logic free;
  logic [9:0] current_base;
  logic [15:0] current_pointer;
  logic [1:0] current_quarter;
  logic [1:0] next_quarter;
  logic next_here;
  logic [255:0] quarter_data;
  logic [255:0] source;
  logic [23:0] next_bytes;
  logic [279:0] window;
  logic here;
  logic [4:0] slot_at;
  logic long_length;
  logic [15:0] link;
  logic straddle;
  logic hold_window;
  logic step;
  logic cut;
  logic [5:0] low_now;
  logic [5:0] high_now;
  logic [5:0] low_next;
  logic [5:0] high_next;
  logic [255:0] shifted;

  assign walking = messages[walk_index];
  assign head_tag = tags[0];
  assign iterate = walk_valid && !walk_done_chunk;
  assign free = !walk_valid || merge;

  assign current_base = iterate ? base : (head_tag.first ? walking.start[14:5] : next_base);
  assign current_pointer = (!iterate && head_tag.first) ? {!walking.head[15], walking.head[14:0]} : pointer;
  assign current_quarter = iterate ? base[1:0] : head_tag.quarter;
  assign next_quarter = current_quarter + 2'd1;
  assign next_here = iterate ? head_here : next_here_load;

  always_comb begin
    quarter_data = rob_read_data[256*head_tag.quarter +: 256];
    if (carry_patch)
      quarter_data[23:16] = quarter_data[7:0];
  end

  assign source = iterate ? walk_data : quarter_data;
  assign next_bytes = rob_read_data[256*next_quarter +: 24];
  assign window = {next_bytes, source};

  assign here = (iterate || (head_here && !head_tag.empty)) && !current_pointer[15] &&
                current_pointer[14:5] == current_base;
  assign slot_at = current_pointer[4:0];
  assign long_length = source[8*slot_at + 7];
  assign link = window[8*slot_at + 16 +: 16];
  assign straddle = slot_at > 5'd28;
  assign hold_window = here && straddle && !next_here;
  assign load = !iterate && head_here && free && !hold_window;
  assign step = iterate ? !hold_window : load;
  assign cut = here && !straddle;

  assign low_now = iterate ? walk_low : (head_tag.first ? {1'b0, walking.start[4:0]} : {4'd0, carry_low});
  assign high_now = iterate ? walk_low + walk_count : (head_tag.last ? walking.end_byte : 6'd32);
  assign low_next = cut ? low_now + (long_length ? 6'd2 : 6'd3) : low_now;
  assign high_next = (here && straddle) ? ((slot_at == 5'd31 && long_length) ? 6'd32 :
                                           {1'b0, slot_at} + (long_length ? 6'd2 : 6'd1)) : high_now;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      shifted[8*i +: 8] = source[8*i +: 8];
      if (cut && i < slot_at + 4) begin
        if (long_length)
          shifted[8*i +: 8] = (i >= 2) ? source[8*(i-2) +: 8] : 8'h00;
        else
          shifted[8*i +: 8] = (i >= 3) ? source[8*(i-3) +: 8] : 8'h00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      walk_data <= shifted;
      walk_low <= head_tag.empty && !iterate ? 6'd0 : low_next;
      walk_count <= head_tag.empty && !iterate ? 6'd0 : high_next - low_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
      carry_patch <= 1'b0;
      free_offset <= 15'd0;
    end else begin
      if (load)
        walk_valid <= 1'b1;
      else if (merge)
        walk_valid <= 1'b0;
      if (load && !head_tag.empty)
        free_offset <= {current_base, 5'd0} + {9'd0, high_now};
      if (step && here && straddle)
        carry_patch <= slot_at == 5'd31 && long_length;
      else if (load)
        carry_patch <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      walk_last <= head_tag.last;
      base <= current_base;
      next_base <= current_base + 10'd1;
    end
    if (step) begin
      walk_done_chunk <= !(here && !link[15] && link[14:5] == current_base);
      pointer <= here ? link : current_pointer;
    end
    if (step && here && straddle)
      carry_low <= (slot_at == 5'd31 && long_length) ? 2'd2 : 2'(slot_at - 5'd28);
    else if (load)
      carry_low <= 2'd0;
  end

  assign walk_done = load && head_tag.last;

  // staging: 64 bytes, of which the low 32 are the output beat. a chunk's live bytes are rotated to the
  // fill position and written above the fill; a beat leaves only once a byte beyond it is known or the
  // message is complete, so that the last beat of a message always carries the last flag.

  logic [7:0] staging [64];
  logic [6:0] fill;
  logic complete;
  logic pop;
  logic [6:0] fill_after;
  logic room;
  logic [4:0] turn;
  logic [7:0] turned [32];
  logic [6:0] fill_next;
  logic complete_next;
  logic [95:0] span;
  logic [63:0] write;

  assign pop = out_valid && out_ready;
  assign fill_after = pop ? (out_last ? 7'd0 : fill - 7'd32) : fill;
  assign room = !complete && (fill <= 7'd32 || pop);
  assign merge = walk_valid && walk_done_chunk && room;
  assign turn = fill[4:0] - walk_low[4:0];
  assign fill_next = fill_after + (merge ? {1'b0, walk_count} : 7'd0);
  assign complete_next = (complete && !(pop && out_last)) || (merge && walk_last);

  always_comb begin
    for (int i = 0; i < 32; i++)
      turned[i] = walk_data[8*((i - turn) & 31) +: 8];
    for (int q = 0; q < 96; q++)
      span[q] = q >= fill && q < fill + walk_count;
    for (int p = 0; p < 64; p++)
      write[p] = merge && (pop ? span[p+32] : span[p]);
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 64; p++) begin
      if (write[p])
        staging[p] <= turned[p % 32];
      else if (pop && p < 32)
        staging[p] <= staging[(p + 32) % 64];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 7'd0;
      complete <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_keep <= 32'd0;
      packet_out <= 1'b0;
      output_bytes <= 6'd0;
      idle <= 1'b1;
    end else begin
      fill <= fill_next;
      complete <= complete_next;
      out_valid <= fill_next > 7'd32 || complete_next;
      out_last <= complete_next && fill_next <= 7'd32;
      for (int j = 0; j < 32; j++)
        out_keep[j] <= fill_next > 7'(j);
      packet_out <= pop && out_last;
      output_bytes <= pop ? (out_last ? fill[5:0] : 6'd32) : 6'd0;
      idle <= !message_take && stored == 2'd0 && tag_count == 3'd0 && !walk_valid && fill == 7'd0 && !complete &&
              !out_valid;
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++)
      out_data[8*j +: 8] = staging[j];
  end

endmodule
