module jtx_drain (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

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

  output logic              idle
);

  localparam int TAGS = 4;

  typedef struct packed {
    logic [14:0] start;
    logic [5:0] end_byte;
    logic [9:0] before_last;
    logic single;
    logic pair;
    logic empty;
    logic [15:0] head;
    logic head_first;
  } message_t;

  typedef struct packed {
    logic first;
    logic last;
    logic empty;
    logic [1:0] quarter;
  } tag_t;

  // finished messages, two entries: the issue side reads ahead, the front register frees an entry at its
  // last chunk. a message that finds the issue side idle is issued straight from the input as it is stored.

  message_t messages [2];
  message_t incoming;
  logic write_index;
  logic issue_index;
  logic front_index;
  logic [1:0] stored;
  logic [1:0] waiting;
  logic message_take;
  logic issue_done;
  logic front_done;
  logic [1:0] stored_next;
  logic [14:0] message_last_byte;
  logic [14:0] message_before_last;

  assign message_take = message_valid && message_ready;
  assign stored_next = stored + message_take - front_done;

  assign message_last_byte = message_end - 15'd1;
  assign message_before_last = message_end - 15'd33;

  assign incoming.start = message_start;
  assign incoming.end_byte = {1'b0, message_last_byte[4:0]} + 6'd1;
  assign incoming.before_last = message_before_last[14:5];
  assign incoming.empty = message_start == message_end;
  assign incoming.single = incoming.empty || message_start[14:5] == message_last_byte[14:5];
  assign incoming.pair = message_start[14:5] == message_before_last[14:5];
  assign incoming.head = message_head;
  assign incoming.head_first = message_head[15] && message_head[14:5] == message_start[14:5];

  for (genvar i = 0; i < 2; i++) begin : g_message
    logic entry_clock;
    message_t entry;

    jtx_clock_gate u_gate (.clk(clk), .enable(message_take && write_index == 1'(i)), .test_enable(test_enable),
                           .gated_clock(entry_clock));

    always_ff @(posedge entry_clock) begin
      entry <= incoming;
    end

    assign messages[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 1'b0;
      issue_index <= 1'b0;
      front_index <= 1'b0;
      stored <= 2'd0;
      waiting <= 2'd0;
      message_ready <= 1'b0;
    end else begin
      if (message_take)
        write_index <= !write_index;
      if (issue_done)
        issue_index <= !issue_index;
      if (front_done)
        front_index <= !front_index;
      stored <= stored_next;
      waiting <= waiting + message_take - issue_done;
      message_ready <= stored_next != 2'd2;
    end
  end

  // read issue: one 32-byte chunk (four banks of one row) a cycle, at most TAGS chunks ahead of the front
  // register. the banks' own output registers hold the chunks until the front register takes them. that is
  // safe because messages are contiguous, so the chunks in flight are consecutive and each has a quarter of
  // its own, except where one message ends and the next begins in the same chunk, which is read twice from
  // an unchanged row.

  message_t issuing;
  logic bypass;
  logic closing;
  logic closing_empty;
  logic pair_pending;
  logic started;
  logic [9:0] chunk;
  logic chunk_last;
  logic [9:0] chunk_now;
  logic last_now;
  logic issue;
  logic [2:0] tag_count;
  tag_t tags [TAGS];
  tag_t issue_tag;
  logic [3:0] head_select;
  logic front_take;

  // a message issued straight from the input counts as done only in the next cycle, which also sets the last
  // and empty flags of its tag, and its second chunk takes the last flag from the stored message. so the
  // input's compares reach no more than the closing flags.
  assign bypass = waiting == 2'd0;
  assign issuing = bypass ? incoming : messages[issue_index];
  assign chunk_now = started ? chunk : issuing.start[14:5];
  assign last_now = started ? (pair_pending ? messages[issue_index].pair : chunk_last) :
                    !bypass && messages[issue_index].single;
  assign issue = (bypass ? message_take : !closing) && tag_count != 3'(TAGS);
  assign issue_done = closing || (issue && !bypass && last_now);

  assign issue_tag.first = !started;
  assign issue_tag.last = last_now;
  assign issue_tag.empty = !bypass && messages[issue_index].empty;
  assign issue_tag.quarter = chunk_now[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      closing <= 1'b0;
      closing_empty <= 1'b0;
    end else begin
      if (issue_done)
        started <= 1'b0;
      else if (issue)
        started <= 1'b1;
      closing <= issue && bypass && incoming.single;
      closing_empty <= issue && bypass && incoming.empty;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      chunk <= started ? chunk + 10'd1 : issuing.start[14:5] + 10'd1;
      chunk_last <= started ? chunk == messages[issue_index].before_last : messages[issue_index].pair;
      pair_pending <= bypass;
    end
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

  // the head's quarter, decoded, kept beside entry 0
  always_ff @(posedge clk) begin
    if (issue && (front_take ? tag_count == 3'd1 : tag_count == 3'd0))
      head_select <= 4'b0001 << chunk_now[1:0];
    else if (front_take)
      head_select <= 4'b0001 << tags[1].quarter;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (issue && (front_take ? tag_count == 3'(i + 1) : tag_count == 3'(i))) begin
        tags[i] <= issue_tag;
      end else if (front_take && i < TAGS - 1) begin
        tags[i] <= tags[(i + 1) % TAGS];
        if (closing && tag_count == 3'(i + 2)) begin
          tags[i].last <= 1'b1;
          tags[i].empty <= closing_empty;
        end
      end else if (closing && tag_count == 3'(i + 1)) begin
        tags[i].last <= 1'b1;
        tags[i].empty <= closing_empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_count <= 3'd0;
      issued_once <= 1'b0;
      issued_twice <= 1'b0;
      arrived <= 3'd0;
    end else begin
      tag_count <= tag_count + issue - front_take;
      issued_once <= issue;
      issued_twice <= issued_once;
      arrived <= arrived + issued_twice - front_take;
    end
  end

  assign head_here = arrived != 3'd0;

  // front register: the head chunk is copied out of its bank registers with the facts that its load needs,
  // so that the walk selects and counts only from flops. the bank registers of the next chunk stay behind
  // it for a slot that runs past the front chunk.

  logic front_valid;
  logic [255:0] front_data;
  logic front_first;
  logic front_last;
  logic front_empty;
  logic [5:0] front_low;
  logic [5:0] front_high;
  logic [9:0] front_base;
  logic [15:0] front_head;
  logic front_head_here;
  logic front_head_long;
  logic [15:0] front_head_link;
  logic front_head_straddle;
  logic front_head_zero;
  logic front_head_two;
  logic [9:0] front_follow;
  logic [31:0] front_stays;
  logic front_stays_patched;
  logic walk_take;

  message_t entering;
  tag_t head_tag;
  logic [255:0] quarter_data;
  logic [1:0] head_quarter;
  logic [23:0] head_bytes;
  logic [9:0] load_base;
  logic [31:0] load_stays;
  logic [4:0] load_head;
  logic [279:0] load_window;

  assign entering = messages[front_index];
  assign head_tag = tags[0];

  always_comb begin
    quarter_data = 256'd0;
    for (int q = 0; q < 4; q++)
      if (head_select[q])
        quarter_data = quarter_data | rob_read_data[256*q +: 256];
  end

  // a slot runs past the front chunk only into its successor, so the quarter comes from the front's own base
  assign head_quarter = front_base[1:0] + 2'd1;
  assign head_bytes = rob_read_data[256*head_quarter +: 24];
  assign front_take = head_here && (!front_valid || walk_take);
  assign front_done = front_take && head_tag.last;
  assign load_base = head_tag.first ? entering.start[14:5] : front_follow;

  // the first slot's length bit and link are picked as the chunk loads, except
  // for the link of a slot that runs into the next chunk, which is not read yet
  assign load_head = entering.head[4:0];
  assign load_window = {24'd0, quarter_data};

  // whether the link of a slot at each byte stays in the chunk, compared as the chunk loads. a link points
  // past its own slot, so a slot from byte 29 up never links into its own chunk.
  always_comb begin
    load_stays = 32'd0;
    for (int k = 0; k < 29; k++)
      load_stays[k] = !quarter_data[8*k + 31] &&
                      {quarter_data[8*k + 24 +: 7], quarter_data[8*k + 21 +: 3]} == load_base;
  end

  always_ff @(posedge clk) begin
    if (rst)
      front_valid <= 1'b0;
    else if (front_take)
      front_valid <= 1'b1;
    else if (walk_take)
      front_valid <= 1'b0;
  end

  logic front_data_clock;
  logic front_clock;

  jtx_clock_gate u_gate_front_data (.clk(clk), .enable(!front_valid || walk_take), .test_enable(test_enable),
                                    .gated_clock(front_data_clock));
  jtx_clock_gate u_gate_front (.clk(clk), .enable(front_take), .test_enable(test_enable), .gated_clock(front_clock));

  always_ff @(posedge front_data_clock) begin
    front_data <= quarter_data;
  end

  always_ff @(posedge front_clock) begin
    front_first <= head_tag.first;
    front_last <= head_tag.last;
    front_empty <= head_tag.empty;
    front_low <= head_tag.first ? {1'b0, entering.start[4:0]} : 6'd0;
    front_high <= head_tag.last ? entering.end_byte : 6'd32;
    front_base <= load_base;
    front_follow <= load_base + 10'd1;
    front_stays <= load_stays;
    front_stays_patched <= !quarter_data[31] && {quarter_data[24 +: 7], quarter_data[5 +: 3]} == load_base;
    front_head <= {!entering.head[15], entering.head[14:0]};
    front_head_here <= entering.head_first;
    front_head_long <= quarter_data[8*load_head + 7];
    front_head_link <= load_window[8*load_head + 16 +: 16];
    front_head_straddle <= load_head > 5'd28;
    front_head_zero <= load_head == 5'd0;
    front_head_two <= load_head == 5'd2;
  end

  // slot walk: the chunk in the walk register loses the link of one slot a cycle, and its padding byte one
  // cycle later. the bytes below slot_at + 4 move up by two, so later slots keep their positions and the
  // chunk's live bytes run from low upward. a short length leaves its padding byte pending at slot_at + 3,
  // and the next cut or the merge moves the bytes below it up by one more, so that the length bit never
  // steers the data. counts are kept as if every padding byte were gone. a slot that runs past the chunk
  // leaves its last bytes to the next chunk as carry_low, and a second length byte that lands in the next
  // chunk's byte 0 is moved to byte 2 as that chunk loads.
  // iterate is held in its own register. while it is set the pointer lies in the walk chunk. a copy of it
  // steers the chunk's byte select, so that the link select does not wait behind that load.

  logic [255:0] walk_data;
  logic walk_valid;
  logic iterate;
  logic iterate_data;
  logic walk_last;
  logic [5:0] walk_low;
  logic [5:0] walk_high;
  logic [5:0] walk_count;
  logic walk_long;
  logic [5:0] walk_low_pair [2];
  logic [5:0] walk_high_pair [2];
  logic [5:0] walk_count_pair [2];
  logic [4:0] turn_pair [2];
  logic [9:0] base;
  logic [15:0] pointer;
  logic [1:0] carry_low;
  logic carry_patch;
  logic [31:0] walk_stays;
  logic pad_pending;
  logic [31:0] pad_below;
  logic merge;
  logic [6:0] fill;

  logic free;
  logic [255:0] front_patched;
  logic [9:0] current_base;
  logic [15:0] front_pointer;
  logic [15:0] current_pointer;
  logic next_here;
  logic [255:0] source;
  logic [279:0] walk_window;
  logic [279:0] front_window;
  logic here;
  logic [4:0] slot_at;
  logic long_length;
  (* keep *) logic [15:0] link_walk;
  (* keep *) logic [15:0] link_head;
  logic [15:0] link_straddle;
  logic long_head;
  (* keep *) logic [15:0] link_chain;
  logic [15:0] link;
  logic [31:0] stays_now;
  logic link_stays;
  logic straddle;
  logic hold_window;
  logic step;
  logic cut;
  logic [5:0] load_low;
  logic [5:0] low_now;
  logic [5:0] high_now;
  logic [5:0] count_now;
  logic [5:0] low_two;
  logic [5:0] low_three;
  logic [5:0] count_two;
  logic [5:0] count_three;
  logic [5:0] split_one;
  logic [5:0] split_two;
  logic [5:0] slot_one;
  logic [5:0] slot_two;
  logic [5:0] low_long;
  logic [5:0] low_short;
  logic [5:0] high_long;
  logic [5:0] high_short;
  logic [5:0] count_long;
  logic [5:0] count_short;
  logic [4:0] turn;
  logic [5:0] load_two;
  logic [5:0] load_three;
  logic [4:0] fill_count;
  logic [4:0] turn_load [3];
  logic [4:0] turn_hold [3];
  logic [4:0] turn_merge [3];
  logic [4:0] turn_long;
  logic [4:0] turn_short;
  logic pad_fix;
  logic [255:0] shifted;

  assign free = !walk_valid || merge;

  always_comb begin
    front_patched = front_data;
    if (carry_patch)
      front_patched[23:16] = front_data[7:0];
  end

  assign front_pointer = front_first ? front_head : pointer;
  assign current_base = iterate ? base : front_base;
  assign current_pointer = iterate ? pointer : front_pointer;
  assign next_here = iterate ? front_valid : head_here;

  assign source = iterate_data ? walk_data : front_patched;
  assign walk_window = {front_data[23:0], walk_data};
  assign front_window = {head_bytes, front_patched};

  assign here = iterate || (front_valid && !front_empty &&
                            (front_first ? front_head_here : !pointer[15] && pointer[14:5] == front_base));
  assign slot_at = current_pointer[4:0];
  // each link is picked by a flop before the three are merged; the byte that a
  // carry patch replaces is taken from the front register
  assign long_head = (carry_patch && front_head_two) ? front_data[7] : front_head_long;
  assign long_length = iterate ? walk_data[8*pointer[4:0] + 7] :
                       (front_first ? long_head : front_patched[8*pointer[4:0] + 7]);
  assign link_walk = walk_window[8*pointer[4:0] + 16 +: 16];
  assign link_straddle = front_head[1:0] == 2'd1 ? {head_bytes[7:0], front_patched[255:248]} :
                         front_head[1:0] == 2'd2 ? head_bytes[15:0] : head_bytes[23:8];
  assign link_head = front_head_straddle ? link_straddle :
                     (carry_patch && front_head_zero) ? {front_head_link[15:8], front_data[7:0]} : front_head_link;
  assign link_chain = front_window[8*pointer[4:0] + 16 +: 16];
  assign link = iterate ? link_walk : (front_first ? link_head : link_chain);
  assign stays_now = {front_stays[31:1], carry_patch ? front_stays_patched : front_stays[0]};
  assign link_stays = iterate ? walk_stays[pointer[4:0]] :
                      here && stays_now[front_first ? front_head[4:0] : pointer[4:0]];
  assign straddle = (iterate || !front_first) ? pointer[4:0] > 5'd28 : front_head_straddle;
  assign hold_window = here && straddle && !next_here;
  assign walk_take = !iterate && front_valid && free && !hold_window;
  assign step = iterate ? !hold_window : walk_take;
  assign cut = here && !straddle;

  // byte counts: every sum is formed beside the byte selects, and the length bit only picks among them
  assign load_low = front_first ? front_low : {4'd0, carry_low};
  assign low_now = iterate ? walk_low : load_low;
  assign high_now = iterate ? walk_high : front_high;
  assign count_now = iterate ? walk_count : front_high - load_low;
  assign low_two = low_now + 6'd2;
  assign low_three = low_now + 6'd3;
  assign count_two = iterate ? walk_count - 6'd2 : front_high - load_low - 6'd2;
  assign count_three = iterate ? walk_count - 6'd3 : front_high - load_low - 6'd3;
  assign slot_one = {1'b0, slot_at} + 6'd1;
  assign slot_two = {1'b0, slot_at} + 6'd2;
  assign split_one = slot_one - low_now;
  assign split_two = slot_two - low_now;

  always_comb begin
    low_long = low_now;
    low_short = low_now;
    high_long = high_now;
    high_short = high_now;
    count_long = count_now;
    count_short = count_now;
    if (cut) begin
      low_long = low_two;
      low_short = low_three;
      count_long = count_two;
      count_short = count_three;
    end else if (here && straddle) begin
      high_long = slot_at == 5'd31 ? slot_one : slot_two;
      high_short = slot_one;
      count_long = slot_at == 5'd31 ? split_one : split_two;
      count_short = split_one;
    end
  end

  // both outcomes are registered and the length bit picks between them a cycle later, so that the length
  // bit ends its path at a flop
  assign walk_low = walk_low_pair[walk_long];
  assign walk_high = walk_high_pair[walk_long];
  assign walk_count = walk_count_pair[walk_long];
  assign turn = turn_pair[walk_long];

  // rotation of the chunk into the staging, fill - low at its merge, kept beside low. until the merge the fill
  // changes only by whole beats, or to 0 at the end of a message, where the next chunk is a first one.
  // a loading chunk's rotation is formed for each low it can leave with, and for a merge in the same cycle.
  assign load_two = load_low + 6'd2;
  assign load_three = load_low + 6'd3;
  assign fill_count = fill[4:0] + walk_count[4:0];

  // both fills are turned into rotations before the late merge picks one
  always_comb begin
    logic [4:0] hold_position;
    logic [4:0] merge_position;
    hold_position = front_first ? 5'd0 : fill[4:0];
    merge_position = front_first ? 5'd0 : fill_count;
    turn_hold[0] = hold_position - load_low[4:0];
    turn_hold[1] = hold_position - load_two[4:0];
    turn_hold[2] = hold_position - load_three[4:0];
    turn_merge[0] = merge_position - load_low[4:0];
    turn_merge[1] = merge_position - load_two[4:0];
    turn_merge[2] = merge_position - load_three[4:0];
    for (int i = 0; i < 3; i++)
      turn_load[i] = merge ? turn_merge[i] : turn_hold[i];
  end

  assign turn_long = iterate ? (cut ? turn - 5'd2 : turn) : (cut ? turn_load[1] : turn_load[0]);
  assign turn_short = iterate ? (cut ? turn - 5'd3 : turn) : (cut ? turn_load[2] : turn_load[0]);

  assign pad_fix = iterate_data && pad_pending;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      shifted[8*i +: 8] = source[8*i +: 8];
      if (cut && i < slot_at + 4) begin
        if (pad_fix && i >= 2 && pad_below[(i - 2) % 32])
          shifted[8*i +: 8] = (i >= 3) ? source[8*(i-3) +: 8] : 8'h00;
        else
          shifted[8*i +: 8] = (i >= 2) ? source[8*(i-2) +: 8] : 8'h00;
      end
    end
  end

  logic step_clock;
  logic walk_clock;

  jtx_clock_gate u_gate_step (.clk(clk), .enable(step), .test_enable(test_enable), .gated_clock(step_clock));
  jtx_clock_gate u_gate_walk (.clk(clk), .enable(walk_take), .test_enable(test_enable), .gated_clock(walk_clock));

  always_ff @(posedge clk) begin
    if (step || !walk_valid)
      walk_data <= shifted;
  end

  always_ff @(posedge step_clock) begin
    walk_long <= here && long_length;
    walk_low_pair[1] <= front_empty && !iterate ? 6'd0 : low_long;
    walk_low_pair[0] <= front_empty && !iterate ? 6'd0 : low_short;
    walk_high_pair[1] <= front_empty && !iterate ? 6'd0 : high_long;
    walk_high_pair[0] <= front_empty && !iterate ? 6'd0 : high_short;
    walk_count_pair[1] <= front_empty && !iterate ? 6'd0 : count_long;
    walk_count_pair[0] <= front_empty && !iterate ? 6'd0 : count_short;
    turn_pair[1] <= turn_long;
    turn_pair[0] <= turn_short;
    pointer <= here ? link : current_pointer;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
      iterate <= 1'b0;
      iterate_data <= 1'b0;
      carry_patch <= 1'b0;
      free_offset <= 15'd0;
    end else begin
      if (walk_take)
        walk_valid <= 1'b1;
      else if (merge)
        walk_valid <= 1'b0;
      if (step)
        iterate <= link_stays;
      if (step)
        iterate_data <= link_stays;
      if (walk_take && !front_empty)
        free_offset <= {current_base, 5'd0} + {9'd0, high_now};
      if (step && here && straddle)
        carry_patch <= slot_at == 5'd31 && long_length;
      else if (walk_take)
        carry_patch <= 1'b0;
    end
  end

  always_ff @(posedge walk_clock) begin
    walk_last <= front_last;
    base <= front_base;
    walk_stays <= stays_now;
  end

  always_ff @(posedge clk) begin
    if (step && cut) begin
      pad_pending <= !long_length;
      for (int i = 0; i < 32; i++)
        pad_below[i] <= (i <= slot_at + 3);
    end else if (walk_take) begin
      pad_pending <= 1'b0;
    end
    if (step && here && straddle)
      carry_low <= (slot_at == 5'd31 && long_length) ? 2'd2 : 2'(slot_at - 5'd28);
    else if (walk_take)
      carry_low <= 2'd0;
  end


  // staging: 64 bytes, of which the low 32 are the output beat. a chunk's live bytes are rotated to the
  // fill position and written above the fill; a beat leaves only once a byte beyond it is known or the
  // message is complete, so that the last beat of a message always carries the last flag. a merge writes
  // every byte above the fill, because the bytes past its own end are rewritten before they leave, or leave
  // with their keep bits low.

  logic [7:0] staging [64];
  logic complete;
  logic pop;
  logic [6:0] fill_after;
  logic room;
  logic fill_small;
  logic [255:0] settled;
  logic [7:0] turned [32];
  logic [6:0] fill_sum;
  logic [6:0] fill_sum_less;
  logic [31:0] keep_hold;
  logic [31:0] keep_pop;
  logic [31:0] keep_sum;
  logic [31:0] keep_sum_less;
  logic [6:0] fill_next;
  logic complete_next;
  logic [95:0] above;
  logic [63:0] write;

  assign pop = out_valid && out_ready;
  assign fill_after = pop ? (out_last ? 7'd0 : fill - 7'd32) : fill;
  // a fill over 32 always has a beat offered, so its ready alone tells whether the beat leaves
  assign room = !complete && (fill_small || out_ready);
  assign merge = walk_valid && !iterate && room;
  assign fill_sum = fill + {1'b0, walk_count};
  assign fill_sum_less = fill + {1'b0, walk_count} - 7'd32;
  assign fill_next = merge ? (pop ? fill_sum_less : fill_sum) : fill_after;
  assign complete_next = (complete && !(pop && out_last)) || (merge && walk_last);

  // byte enables of the last beat for each way the fill can move, picked by the merge and the pop
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      keep_hold[j] = fill > 7'(j);
      keep_pop[j] = fill > 7'(j + 32);
      keep_sum[j] = fill_sum > 7'(j);
      keep_sum_less[j] = fill_sum_less > 7'(j);
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++)
      settled[8*i +: 8] = (pad_pending && pad_below[i]) ? ((i >= 1) ? walk_data[8*(i-1) +: 8] : 8'h00) :
                          walk_data[8*i +: 8];
    for (int i = 0; i < 32; i++)
      turned[i] = settled[8*((i - turn) & 31) +: 8];
    for (int q = 0; q < 96; q++)
      above[q] = q >= fill;
    for (int p = 0; p < 64; p++)
      write[p] = merge && (pop ? above[p+32] : above[p]);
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
      fill_small <= 1'b1;
      complete <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_keep <= 32'd0;
      idle <= 1'b1;
    end else begin
      fill <= fill_next;
      fill_small <= fill_next <= 7'd32;
      complete <= complete_next;
      out_valid <= fill_next > 7'd32 || complete_next;
      out_last <= complete_next && fill_next <= 7'd32;
      out_keep <= merge ? (pop ? keep_sum_less : keep_sum) : (pop ? (out_last ? 32'd0 : keep_pop) : keep_hold);
      idle <= !message_take && stored == 2'd0 && tag_count == 3'd0 && !front_valid && !walk_valid &&
              fill == 7'd0 && !complete && !out_valid;
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++)
      out_data[8*j +: 8] = staging[j];
  end

endmodule
