module jtx_assemble
  import jtx_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16,
  parameter int PATCH_DEPTH = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,

  input  field_t [JOIN_LANES-1:0]     in_fields,
  input  logic [JOIN_LANES-1:0]       in_valid,
  output logic                        in_ready,

  output logic [15:0]                 rob_write_enable,
  output logic [16*7-1:0]             rob_write_address,
  output logic [16*64-1:0]            rob_write_data,
  output logic [16*64-1:0]            rob_write_mask,

  output logic                        message_valid,
  input  logic                        message_ready,
  output logic [14:0]                 message_start,
  output logic [14:0]                 message_end,
  output logic [15:0]                 message_head,
  input  logic [14:0]                 free_offset,

  output logic                        record_valid,
  output logic [63:0]                 record_data,
  input  logic                        record_space,

  output logic                        message_dropped,
  output logic                        buffer_stall,
  output logic                        idle
);

  localparam logic [14:0] IMAGE_LIMIT = 15'd16384;
  localparam int ARRAY_DEPTH = MAX_DEPTH / 2;

  localparam logic [1:0] LEVEL_OBJECT = 2'd0;
  localparam logic [1:0] LEVEL_PACKED = 2'd1;
  localparam logic [1:0] LEVEL_LIST = 2'd2;

  typedef struct packed {
    logic found;
    logic bad_name;
    logic [15:0] start;
    logic [7:0] owner;
    logic repeated;
    logic numeric;
    logic text;
    logic boolean;
    logic message;
    logic bad_type;
    logic [28:0] field;
    logic [2:0] tag_len;
  } key_t;

  // queued item; keys are not queued but ride on the item after them, and
  // keyed marks an item that came right after a key; value_bad and
  // value_fraction give the value's escape under a known, owned key; the
  // counts are the item's bytes with its key's tag and slot, and behind the
  // head of a step, as line bytes and as encoded bytes. a keyed open carries
  // its key's child schema in the low payload byte, which an open never writes
  // flags: STR [0] first [1] last, NUM [0] usable for the last key's type
  // [1] fraction, END [0] malformed
  typedef struct packed {
    item_kind_t kind;
    logic [2:0] flags;
    logic [4:0] len;
    logic [15:0] pos;
    logic [127:0] payload;
    logic keyed;
    logic value_bad;
    logic value_fraction;
    key_t key;
    logic reserve;
    logic [5:0] key_count;
    logic [5:0] behind_line;
    logic [5:0] behind_count;
  } token_t;

  // open level: offset is the slot of an object or packed array, the field start of a list;
  // the enclosing level's encoded length before this level's tag, and the tag
  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] schema;
    logic [14:0] parent_base;
    logic [5:0] parent_step;
    logic [14:0] offset;
  } level_t;

  // open array
  typedef struct packed {
    logic [28:0] field;
    logic [2:0] tag_len;
    logic boolean;
    logic message;
    logic [15:0] prev_link;
    logic [15:0] key_start;
  } array_t;

  // a length patch carries the length itself, which the writer turns into its varint
  typedef struct packed {
    logic message;
    logic length;
    logic two;
    logic [14:0] offset;
    logic [15:0] data;
    logic [14:0] stop;
  } patch_t;

  // sums on the step's paths are written as a prefix adder, so that the carry
  // passes four levels whatever the width; a plain sum would be mapped as a ripple
  function automatic logic [15:0] prefix_add(logic [15:0] a, logic [15:0] b, logic carry_in);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] generate_next;
    logic [15:0] propagate_next;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int level = 0; level < 4; level++) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int i = 0; i < 16; i++) begin
        if (((i >> level) & 1) == 1) begin
          generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[((i >> level) << level) - 1]);
          propagate_next[i] = propagate_bits[i] & propagate_bits[((i >> level) << level) - 1];
        end
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return (a ^ b) ^ {generate_bits[14:0], carry_in};
  endfunction

  function automatic logic [14:0] offset_add(logic [14:0] a, logic [6:0] b);
    return 15'(prefix_add(16'(a), 16'(b), 1'b0));
  endfunction

  // an offset plus two counts: one full adder row, then the prefix adder
  function automatic logic [14:0] offset_add3(logic [14:0] a, logic [6:0] b, logic [3:0] c);
    logic [14:0] bits;
    logic [14:0] carries;
    bits = a ^ 15'(b) ^ 15'(c);
    carries = {(a[13:0] & 14'(b)) | (a[13:0] & 14'(c)) | (14'(b) & 14'(c)), 1'b0};
    return 15'(prefix_add(16'(bits), 16'(carries), 1'b0));
  endfunction

  // field decode into the queue

  // numbers take the encoding of the last key's type, which is their own field's
  // in every case that is not escaped anyway; a message's opening object brings
  // the root schema that the dispatcher latched in its text. a key comes fused
  // with its value, and a key that the join passed alone rides on the next field
  token_t [JOIN_LANES-1:0] incoming;
  key_t [JOIN_LANES-1:0] lane_key;
  logic [3:0] last_key_type;
  logic [3:0] key_type;
  key_t held_key;
  logic [SCHEMA_BITS-1:0] held_child;
  logic held_keyed;
  key_t key_seen;
  logic [SCHEMA_BITS-1:0] child_seen;
  logic keyed_seen;

  always_comb begin
    key_type = last_key_type;
    key_seen = held_key;
    child_seen = held_child;
    keyed_seen = held_keyed;
    for (int lane = 0; lane < JOIN_LANES; lane++) begin
      field_t rich;
      descriptor_t descriptor;
      logic [3:0] type_seen;
      logic zigzag;
      logic fits;
      logic type_match;
      logic [2:0] key_seen_tag;
      logic [5:0] tag_seen;
      logic [5:0] varint_count;
      logic [5:0] zigzag_count;
      rich = in_fields[lane];
      descriptor = rich.descriptor;
      lane_key[lane].found = rich.found;
      lane_key[lane].bad_name = rich.keyed ? rich.key_flags != 2'd0 : rich.item.flags[0] | rich.item.flags[1];
      lane_key[lane].start = rich.keyed ? rich.key_start : rich.item.start;
      lane_key[lane].owner = descriptor.owner;
      lane_key[lane].repeated = descriptor.repeated;
      lane_key[lane].numeric = descriptor.scalar_type <= TYPE_SINT64 || descriptor.scalar_type == TYPE_ENUM;
      lane_key[lane].text = descriptor.scalar_type == TYPE_STRING || descriptor.scalar_type == TYPE_BYTES;
      lane_key[lane].boolean = descriptor.scalar_type == TYPE_BOOL;
      lane_key[lane].message = descriptor.scalar_type == TYPE_MESSAGE;
      lane_key[lane].bad_type = descriptor.scalar_type > TYPE_MESSAGE;
      lane_key[lane].field = descriptor.field;
      if (descriptor.field[28:25] != 4'd0)
        lane_key[lane].tag_len = 3'd5;
      else if (descriptor.field[24:18] != 7'd0)
        lane_key[lane].tag_len = 3'd4;
      else if (descriptor.field[17:11] != 7'd0)
        lane_key[lane].tag_len = 3'd3;
      else if (descriptor.field[10:4] != 7'd0)
        lane_key[lane].tag_len = 3'd2;
      else
        lane_key[lane].tag_len = 3'd1;
      if (in_valid[lane] && rich.keyed) begin
        key_seen = lane_key[lane];
        child_seen = descriptor.child;
        keyed_seen = 1'b1;
        key_type = descriptor.scalar_type;
      end
      type_seen = key_type;
      key_seen_tag = key_seen.tag_len;
      if (in_valid[lane] && rich.item.kind == ITEM_KEY)
        key_type = descriptor.scalar_type;
      zigzag = (type_seen == TYPE_SINT32) || (type_seen == TYPE_SINT64);
      case (type_seen)
        TYPE_INT32, TYPE_ENUM, TYPE_SINT32: fits = rich.number.fits_i32;
        TYPE_UINT32: fits = rich.number.fits_u32;
        TYPE_UINT64: fits = rich.number.fits_u64;
        default: fits = rich.number.fits_i64;
      endcase
      incoming[lane].kind = rich.item.kind;
      incoming[lane].flags = rich.item.flags[2:0];
      incoming[lane].len = rich.item.len;
      incoming[lane].pos = rich.item.stop;
      incoming[lane].payload = rich.item.text;
      incoming[lane].keyed = keyed_seen;
      incoming[lane].key = key_seen;
      if (keyed_seen && (rich.item.kind == ITEM_OBJ_OPEN || rich.item.kind == ITEM_ARR_OPEN))
        incoming[lane].payload[SCHEMA_BITS-1:0] = child_seen;
      case (rich.item.kind)
        ITEM_NUM: type_match = key_seen.numeric && !rich.item.flags[1] && !rich.item.flags[2] && fits;
        ITEM_TRUE, ITEM_FALSE: type_match = key_seen.boolean;
        ITEM_STR: type_match = key_seen.text;
        ITEM_OBJ_OPEN: type_match = key_seen.message;
        default: type_match = 1'b0;
      endcase
      incoming[lane].value_bad = rich.item.kind != ITEM_NULL &&
                                 (key_seen.bad_type || (key_seen.repeated ? rich.item.kind != ITEM_ARR_OPEN : !type_match));
      incoming[lane].value_fraction = rich.item.kind == ITEM_NUM && key_seen.numeric && !key_seen.repeated &&
                                      !key_seen.bad_type && rich.item.flags[1];
      if (in_valid[lane]) begin
        keyed_seen = rich.item.kind == ITEM_KEY;
        if (rich.item.kind == ITEM_KEY) begin
          key_seen = lane_key[lane];
          child_seen = descriptor.child;
        end
      end
      case (rich.item.kind)
        ITEM_NUM: begin
          incoming[lane].flags = {1'b0, rich.item.flags[1], ~rich.item.flags[1] & ~rich.item.flags[2] & fits};
          incoming[lane].len = {1'b0, zigzag ? rich.number.zigzag_len : rich.number.varint_len};
          incoming[lane].payload = {48'd0, zigzag ? rich.number.zigzag : rich.number.varint};
        end
        ITEM_TRUE, ITEM_FALSE: begin
          incoming[lane].len = 5'd1;
          incoming[lane].payload = {127'd0, rich.item.kind == ITEM_TRUE};
        end
        ITEM_OBJ_OPEN: begin
          incoming[lane].len = 5'd0;
        end
        ITEM_STR, ITEM_END: begin
        end
        default: begin
          incoming[lane].len = 5'd0;
        end
      endcase
      incoming[lane].reserve = rich.item.kind == ITEM_STR || rich.item.kind == ITEM_OBJ_OPEN ||
                               rich.item.kind == ITEM_ARR_OPEN;

      // counts summed for both number lengths and picked by the key's type last
      tag_seen = 6'(key_seen_tag);
      varint_count = tag_seen + 6'(rich.number.varint_len);
      zigzag_count = tag_seen + 6'(rich.number.zigzag_len);
      incoming[lane].behind_line = 6'd0;
      incoming[lane].behind_count = 6'd0;
      case (rich.item.kind)
        ITEM_NUM: begin
          incoming[lane].key_count = zigzag ? zigzag_count : varint_count;
          incoming[lane].behind_line = incoming[lane].keyed ? incoming[lane].key_count : 6'(incoming[lane].len);
          incoming[lane].behind_count = incoming[lane].behind_line;
        end
        ITEM_TRUE, ITEM_FALSE: begin
          incoming[lane].key_count = tag_seen + 6'd1;
          incoming[lane].behind_line = incoming[lane].keyed ? tag_seen + 6'd1 : 6'd1;
          incoming[lane].behind_count = incoming[lane].behind_line;
        end
        ITEM_STR: begin
          incoming[lane].key_count = tag_seen + 6'd4 + 6'(rich.item.len);
          incoming[lane].behind_line = incoming[lane].keyed ? incoming[lane].key_count : 6'(rich.item.len);
          incoming[lane].behind_count = (incoming[lane].keyed ? tag_seen : 6'd0) + 6'(rich.item.len) + 6'(rich.item.flags[1]);
        end
        ITEM_OBJ_OPEN, ITEM_ARR_OPEN: begin
          incoming[lane].key_count = tag_seen + 6'd4;
          incoming[lane].behind_line = incoming[lane].keyed ? tag_seen + 6'd4 : 6'd0;
          incoming[lane].behind_count = incoming[lane].keyed ? tag_seen : 6'd0;
        end
        ITEM_END: begin
          incoming[lane].key_count = tag_seen + 6'(rich.item.len);
        end
        default: begin
          incoming[lane].key_count = tag_seen;
        end
      endcase
    end
  end

  // item queue
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  token_t queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_second;
  logic [QUEUE_BITS-1:0] queue_third;
  logic [QUEUE_DEPTH-1:0] head_select;
  logic [QUEUE_DEPTH-1:0] second_select;
  logic [QUEUE_DEPTH-1:0] third_select;
  logic [QUEUE_DEPTH-1:0] fourth_select;
  logic [QUEUE_DEPTH-1:0] fifth_select;
  logic [QUEUE_DEPTH-1:0] sixth_select;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0] queue_count;
  logic [QUEUE_BITS:0] count_base;

  function automatic logic [QUEUE_BITS-1:0] queue_step(logic [QUEUE_BITS-1:0] index, logic [1:0] amount);
    logic [QUEUE_BITS:0] sum;
    sum = index + amount;
    if (sum >= QUEUE_DEPTH)
      sum = sum - QUEUE_DEPTH;
    return sum[QUEUE_BITS-1:0];
  endfunction
  logic [1:0] push_count;
  logic [1:0] pop_count;
  logic take0;
  logic take1;
  logic take2;

  // a lane's place behind the tail is its rank among the lanes that push
  logic [JOIN_LANES-1:0] lane_push;
  logic [1:0] lane_rank [JOIN_LANES];

  always_comb begin
    logic [1:0] rank;
    rank = '0;
    for (int lane = 0; lane < JOIN_LANES; lane++) begin
      lane_push[lane] = in_valid[lane] && incoming[lane].kind != ITEM_KEY;
      lane_rank[lane] = rank;
      rank = rank + 2'(lane_push[lane]);
    end
    push_count = in_ready ? rank : 2'd0;
  end

  assign count_base = queue_count + (QUEUE_BITS+1)'(push_count);
  assign pop_count = 2'(take0) + 2'(take1) + 2'(take2);

  logic [QUEUE_BITS-1:0] tail_place [JOIN_LANES];

  always_comb begin
    for (int lane = 0; lane < JOIN_LANES; lane++)
      tail_place[lane] = queue_step(queue_tail, 2'(lane));
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic [JOIN_LANES-1:0] write_lane;
    logic entry_clock;
    token_t stored;
    token_t written;

    always_comb begin
      written = incoming[0];
      for (int lane = 0; lane < JOIN_LANES; lane++) begin
        write_lane[lane] = in_ready && lane_push[lane] && tail_place[lane_rank[lane]] == QUEUE_BITS'(e);
        if (write_lane[lane])
          written = incoming[lane];
      end
    end

    jtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_lane != '0),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= written;

    assign queue[e] = stored;
  end

  // ready is registered from the exact count, with the pops of this cycle last
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_second <= QUEUE_BITS'(1);
      queue_third <= QUEUE_BITS'(2);
      head_select <= QUEUE_DEPTH'(1);
      second_select <= QUEUE_DEPTH'(2);
      queue_tail <= '0;
      queue_count <= '0;
      in_ready <= 1'b0;
      held_keyed <= 1'b0;
      last_key_type <= TYPE_INT32;
    end else begin
      if (take0) begin
        queue_head <= queue_step(queue_head, pop_count);
        queue_second <= queue_step(queue_second, pop_count);
        queue_third <= queue_step(queue_third, pop_count);
      end
      if (take2) begin
        head_select <= fourth_select;
        second_select <= fifth_select;
      end else if (take1) begin
        head_select <= third_select;
        second_select <= fourth_select;
      end else if (take0) begin
        head_select <= second_select;
        second_select <= third_select;
      end
      queue_tail <= queue_step(queue_tail, push_count);
      queue_count <= count_base - (QUEUE_BITS+1)'(pop_count);
      in_ready <= (count_base <= QUEUE_DEPTH - 3) || (count_base == QUEUE_DEPTH - 2 && take0) ||
                  (count_base == QUEUE_DEPTH - 1 && take1) || (count_base == QUEUE_DEPTH && take2);
      if (in_ready) begin
        held_keyed <= keyed_seen;
        last_key_type <= key_type;
      end
    end
  end

  logic held_key_clock;

  jtx_clock_gate u_gate_held_key (.clk(clk), .enable(in_ready), .test_enable(test_enable), .gated_clock(held_key_clock));

  always_ff @(posedge held_key_clock) begin
    held_key <= key_seen;
    held_child <= child_seen;
  end

  token_t item;
  logic have0;
  logic have1;
  logic have2;

  // the fields that steer a step come through one-hot selects of their own,
  // which keeps them off the wide selects of the payloads
  typedef struct packed {
    item_kind_t kind;
    logic [2:0] flags;
    logic [4:0] len;
    logic keyed;
    logic value_bad;
    logic value_fraction;
    logic bad_name;
    logic found;
    logic [2:0] tag_len;
    logic text;
    logic message;
    logic reserve;
    logic [5:0] key_count;
    logic [5:0] body_count;
    logic [5:0] behind_line;
    logic [5:0] behind_count;
    logic [15:0] start;
    logic [7:0] low;
    logic [5:0] tag_sum;
    logic [SCHEMA_BITS-1:0] child;
  } control_t;

  function automatic control_t control_of(token_t token);
    control_t control;
    control.kind = token.kind;
    control.flags = token.flags;
    control.len = token.len;
    control.keyed = token.keyed;
    control.value_bad = token.value_bad;
    control.value_fraction = token.value_fraction;
    control.bad_name = token.key.bad_name;
    control.found = token.key.found;
    control.tag_len = token.key.tag_len;
    control.text = token.key.text;
    control.message = token.key.message;
    control.reserve = token.reserve;
    control.key_count = token.key_count;
    // formed after the place selects
    control.body_count = 6'd0;
    control.behind_line = token.behind_line;
    control.behind_count = token.behind_count;
    control.start = token.key.start;
    control.low = token.payload[7:0];
    control.tag_sum = 6'(token.key.tag_len) + 6'(token.len);
    control.child = token.payload[SCHEMA_BITS-1:0];
    return control;
  endfunction

  // the control fields of the three places are registered, picked a cycle
  // ahead from the stored entries that can take each place after the step; an
  // entry is therefore read one cycle after the one it was written in
  control_t head_control;
  control_t second_control;
  control_t third_control;
  control_t [5:0] control_ahead;
  logic [QUEUE_BITS:0] ready_count;

  function automatic logic [QUEUE_DEPTH-1:0] select_on(logic [QUEUE_DEPTH-1:0] select, int amount);
    return (select << amount) | (select >> (QUEUE_DEPTH - amount));
  endfunction

  assign third_select = select_on(second_select, 1);
  assign fourth_select = select_on(second_select, 2);
  assign fifth_select = select_on(second_select, 3);
  assign sixth_select = select_on(second_select, 4);

  always_comb begin
    control_ahead = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (head_select[e])
        control_ahead[0] = control_ahead[0] | control_of(queue[e]);
      if (second_select[e])
        control_ahead[1] = control_ahead[1] | control_of(queue[e]);
      if (third_select[e])
        control_ahead[2] = control_ahead[2] | control_of(queue[e]);
      if (fourth_select[e])
        control_ahead[3] = control_ahead[3] | control_of(queue[e]);
      if (fifth_select[e])
        control_ahead[4] = control_ahead[4] | control_of(queue[e]);
      if (sixth_select[e])
        control_ahead[5] = control_ahead[5] | control_of(queue[e]);
    end

    // the line bytes without a tag, after the select: the length, and the slot of a string or an open
    for (int k = 0; k < 4; k++) begin
      logic slot;
      slot = control_ahead[k].kind == ITEM_STR || control_ahead[k].kind == ITEM_OBJ_OPEN ||
             control_ahead[k].kind == ITEM_ARR_OPEN;
      control_ahead[k].body_count = 6'(control_ahead[k].len) + (slot ? 6'd4 : 6'd0);
    end
  end

  // sums over the head and the places behind it, taken ahead the same way:
  // the head's line bytes in each form with the line bytes of one and of two
  // places behind it, the encoded bytes behind it, and the piece lengths
  typedef struct packed {
    logic [6:0] key_one;
    logic [6:0] key_two;
    logic [6:0] len_one;
    logic [6:0] len_two;
    logic [6:0] count_two;
    logic [5:0] len_len;
    logic [6:0] len_three;
    logic [5:0] behind_len_len;
  } pair_sums_t;

  // each stored entry is summed with the ones behind it straight from the
  // entry registers, and selects of their own, one copy for each place
  // behind the head, pick the sums; the selects then load only the late
  // data pins of the picks
  function automatic logic [6:0] count_sum(logic [6:0] a, logic [6:0] b);
    return 7'(prefix_add(16'(a), 16'(b), 1'b0));
  endfunction

  // three counts: one carry-save row, then the adder
  function automatic logic [6:0] count_sum3(logic [6:0] a, logic [6:0] b, logic [6:0] c);
    return count_sum(a ^ b ^ c, {(a[5:0] & b[5:0]) | (a[5:0] & c[5:0]) | (b[5:0] & c[5:0]), 1'b0});
  endfunction

  logic [QUEUE_DEPTH-1:0] count_select [4];
  pair_sums_t [QUEUE_DEPTH-1:0] entry_sums;
  (* keep *) pair_sums_t [3:0] sums_ahead;
  pair_sums_t pair_sums;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      token_t first;
      token_t behind;
      token_t last;
      first = queue[e];
      behind = queue[(e + 1) % QUEUE_DEPTH];
      last = queue[(e + 2) % QUEUE_DEPTH];
      entry_sums[e].key_one = count_sum(7'(first.key_count), 7'(behind.behind_line));
      entry_sums[e].key_two = count_sum3(7'(first.key_count), 7'(behind.behind_line), 7'(last.behind_line));
      entry_sums[e].len_one = count_sum(7'(first.len), 7'(behind.behind_line));
      entry_sums[e].len_two = count_sum3(7'(first.len), 7'(behind.behind_line), 7'(last.behind_line));
      entry_sums[e].count_two = count_sum(7'(behind.behind_count), 7'(last.behind_count));
      entry_sums[e].len_len = 6'(count_sum(7'(first.len), 7'(behind.len)));
      entry_sums[e].len_three = count_sum3(7'(first.len), 7'(behind.len), 7'(last.len));
      entry_sums[e].behind_len_len = 6'(count_sum(7'(behind.len), 7'(last.len)));
    end
    sums_ahead = '0;
    for (int k = 0; k < 4; k++)
      for (int e = 0; e < QUEUE_DEPTH; e++)
        if (count_select[k][e])
          sums_ahead[k] = sums_ahead[k] | entry_sums[e];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst)
        count_select[k] <= QUEUE_DEPTH'(1) << k;
      else if (take2)
        count_select[k] <= select_on(count_select[k], 3);
      else if (take1)
        count_select[k] <= select_on(count_select[k], 2);
      else if (take0)
        count_select[k] <= select_on(count_select[k], 1);
    end
  end

  always_ff @(posedge clk) begin
    if (take2)
      pair_sums <= sums_ahead[3];
    else if (take1)
      pair_sums <= sums_ahead[2];
    else if (take0)
      pair_sums <= sums_ahead[1];
    else
      pair_sums <= sums_ahead[0];
  end

  // a list element with pieces behind it is a string, which reserves a slot, so its sums are the
  // piece sums with the list's tag and slot added as one term. these copies of the piece sums
  // keep the list forms off the load of the run sums
  logic [6:0] list_one;
  logic [6:0] list_two;

  always_ff @(posedge clk) begin
    if (take2) begin
      list_one <= sums_ahead[3].len_one;
      list_two <= sums_ahead[3].len_two;
    end else if (take1) begin
      list_one <= sums_ahead[2].len_one;
      list_two <= sums_ahead[2].len_two;
    end else if (take0) begin
      list_one <= sums_ahead[1].len_one;
      list_two <= sums_ahead[1].len_two;
    end else begin
      list_one <= sums_ahead[0].len_one;
      list_two <= sums_ahead[0].len_two;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_control <= '0;
      second_control <= '0;
      third_control <= '0;
      ready_count <= '0;
    end else if (take2) begin
      head_control <= control_ahead[3];
      second_control <= control_ahead[4];
      third_control <= control_ahead[5];
      ready_count <= queue_count - (QUEUE_BITS+1)'(3);
    end else if (take1) begin
      head_control <= control_ahead[2];
      second_control <= control_ahead[3];
      third_control <= control_ahead[4];
      ready_count <= queue_count - (QUEUE_BITS+1)'(2);
    end else if (take0) begin
      head_control <= control_ahead[1];
      second_control <= control_ahead[2];
      third_control <= control_ahead[3];
      ready_count <= queue_count - (QUEUE_BITS+1)'(1);
    end else begin
      head_control <= control_ahead[0];
      second_control <= control_ahead[1];
      third_control <= control_ahead[2];
      ready_count <= queue_count;
    end
  end

  // the step reads the three places' control fields from these registers only
  always_comb begin
    item = queue[queue_head];
    item.kind = head_control.kind;
    item.flags = head_control.flags;
    item.len = head_control.len;
    item.keyed = head_control.keyed;
    item.value_bad = head_control.value_bad;
    item.value_fraction = head_control.value_fraction;
    item.key.bad_name = head_control.bad_name;
    item.key.found = head_control.found;
    item.key.tag_len = head_control.tag_len;
    item.key.text = head_control.text;
    item.key.message = head_control.message;
    item.reserve = head_control.reserve;
    item.key_count = head_control.key_count;
    item.key.start = head_control.start;
    item.payload[7:0] = head_control.low;
  end
  assign have0 = ready_count != '0;
  assign have1 = ready_count > 1;
  assign have2 = ready_count > 2;

  // assembler state

  logic [5:0] depth;
  logic depth_zero;
  logic depth_one;
  logic depth_full;
  level_t top;
  level_t second;
  level_t stack_read;
  logic [3:0] array_count;
  array_t array_top;
  array_t array_read;
  key_t key;
  control_t next;
  control_t last;

  assign key = item.key;
  assign next = second_control;
  assign last = third_control;

  // every entry's owner against the open level's schema, registered from the
  // schemas that the level can take at the step (see g_owner)
  logic [QUEUE_DEPTH-1:0] owner_match;
  logic owner_ok;
  logic second_owner_ok;
  logic third_owner_ok;

  assign owner_ok = (owner_match & head_select) != '0;
  assign second_owner_ok = (owner_match & second_select) != '0;
  assign third_owner_ok = (owner_match & third_select) != '0;

  // each entry's child schema against the owner of the entry behind it, registered from the
  // stored entries, since neither is read before the cycle after the one it was written in
  logic [QUEUE_DEPTH-1:0] child_match;
  logic child_owner_ok;
  logic second_child_ok;

  logic [QUEUE_DEPTH-1:0] owner_same;
  logic same_owner_behind;

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      child_match[e] <= queue[(e + 1) % QUEUE_DEPTH].key.owner == queue[e].payload[SCHEMA_BITS-1:0];
      owner_same[e] <= queue[(e + 1) % QUEUE_DEPTH].key.owner == queue[e].key.owner;
    end
  end

  assign child_owner_ok = (child_match & head_select) != '0;
  assign second_child_ok = (child_match & second_select) != '0;
  assign same_owner_behind = (owner_same & second_select) != '0;

  logic [5:0] skip_depth;
  logic skip_string;
  logic [3:0] skip_kind;
  logic [15:0] skip_start;

  logic string_open;
  logic packed_empty;
  logic [14:0] string_len;
  logic [14:0] string_slot;

  logic message_open;
  logic root_done;
  logic drop;
  logic [3:0] drop_kind;
  logic [3:0] drop_detail;
  logic [15:0] message_number;

  logic [14:0] write_offset;
  logic [14:0] start_offset;
  // encoded length of the open level so far, kept as a base and the last
  // step's terms: the head's count and the count behind it, or the length of
  // a level just closed and its tag and prefix, so that the step adds nothing
  logic [14:0] level_length;
  logic [14:0] length_base;
  logic [14:0] length_extra;
  logic length_carry;
  logic [6:0] length_step;
  // the chain of slots: its head, and the offset of the last slot's link bytes
  // (slot plus two), which is the only use of the last slot
  logic [15:0] chain_head;
  logic [15:0] chain_link;

  logic [14:0] buffer_room;
  logic [14:0] image_room;
  logic room_wide;
  logic room_exact;
  logic room_checked;
  logic image_fits;
  logic buffer_fits;
  logic [$clog2(PATCH_DEPTH + 3)-1:0] patch_count;
  logic patch_space;
  logic patch_space_two;
  logic [1:0] patch_done;

  // next state
  logic stall;
  logic [5:0] depth_next;
  logic [5:0] skip_depth_next;
  logic skip_string_next;
  logic [3:0] skip_kind_next;
  logic [15:0] skip_start_next;
  logic string_open_next;
  logic [14:0] string_len_next;
  logic [14:0] string_slot_next;
  logic message_open_next;
  logic root_done_next;
  logic drop_next;
  logic [3:0] drop_kind_next;
  logic [3:0] drop_detail_next;
  logic [15:0] message_number_next;
  logic [14:0] write_offset_next;
  logic [14:0] start_offset_next;
  logic [6:0] encoded_increment;
  logic encoded_carry;
  logic [6:0] encoded_behind;
  logic length_set;
  logic [14:0] length_set_base;
  logic [14:0] length_set_extra;
  logic length_set_carry;
  logic [6:0] length_set_step;
  logic [15:0] chain_head_next;
  logic [15:0] chain_link_next;

  // step outputs
  logic emit;
  logic reserve;
  logic wire_two;
  logic [2:0] tag_len;
  logic [28:0] tag_field;
  logic [4:0] first_len;
  logic [6:0] end_at;
  logic [5:0] slot_length;
  logic [15:0] slot_next;
  logic patch;
  patch_t patch_entry;
  logic record;
  logic [3:0] record_kind;
  logic [3:0] record_detail;
  logic [15:0] record_start;
  logic [15:0] record_stop;
  logic dropped;
  logic full_stall;

  // working terms
  // the open level's kind, registered beside the depth
  logic in_object;
  logic in_packed;
  logic in_list;
  logic skipping;
  logic [1:0] name_problem;
  logic [3:0] escape_kind;
  logic array_escape;
  logic field_escape;
  logic push;
  level_t pushed;
  logic push_array;
  array_t pushed_array;
  logic pop;
  logic pop_fill;
  logic pop_rewind;
  logic fill_slot;
  logic rewind_needed;
  logic [14:0] slot_offset;
  logic head_pieces;
  logic head_elements;
  logic head_fields;
  logic next_piece;
  logic next_element;
  logic next_field;
  logic next_slot;
  logic last_piece;
  logic last_element;
  logic last_field;
  logic last_slot;
  logic follow_one;
  logic follow_two;
  logic slot_one;
  logic slot_two;
  logic next_open;
  logic last_open;
  logic child_field;
  logic open_one;
  logic open_two;
  logic [14:0] push_start;
  logic [SCHEMA_BITS-1:0] head_schema;
  logic behind_patch;
  logic [14:0] behind_slot;
  logic pair_neutral;
  logic pair_close;
  logic close_fills;
  logic parent_fills;
  logic [14:0] parent_length;
  logic parent_wide;
  patch_t parent_patch;
  logic run_step;
  logic tag_step;
  logic end_drop;
  logic start_drop;
  logic [3:0] start_drop_kind;
  logic [3:0] start_drop_detail;
  logic [14:0] string_total;
  logic string_last;
  logic [14:0] close_length;
  // where an array rewinds to: the offset at its push, which for a list is its
  // own offset, and only a list can be the level that a pop returns to
  logic [14:0] rewind_offset;
  logic [6:0] rewind_step;
  (* keep *) logic [6:0] parent_step_one;
  logic [14:0] length_sum_bits;
  logic [14:0] length_carry_bits;

  // sums for each kind of step from registered terms only, for the head alone and with one
  // or two places behind it, in the three forms of the head: a run of pieces or elements, a
  // field in an object and an element of a list
  logic [2:0] tag_early;
  logic reserve_early;
  logic [5:0] tagged_count;
  logic [14:0] tag_offset;
  logic [14:0] slot_link;
  // a copy of the open array's tag length for the step's sums, which keeps
  // their adders off the load of the array register, and the tag with a slot
  logic [2:0] list_tag;
  logic [3:0] list_step;
  (* keep *) logic [14:0] single_offset;
  (* keep *) logic [14:0] run_one_offset;
  (* keep *) logic [14:0] run_two_offset;
  (* keep *) logic [14:0] object_offset;
  (* keep *) logic [14:0] object_one_offset;
  (* keep *) logic [14:0] object_two_offset;
  (* keep *) logic [14:0] list_offset;
  (* keep *) logic [14:0] list_one_offset;
  (* keep *) logic [14:0] list_two_offset;
  (* keep *) logic [6:0] tagged_encoded;
  (* keep *) logic [6:0] single_encoded;
  (* keep *) logic [14:0] single_total;
  (* keep *) logic [14:0] pair_total;
  (* keep *) logic [14:0] triple_total;
  logic tagged_carry;

  assign tag_early = in_object ? key.tag_len : list_tag;
  assign reserve_early = item.reserve;
  assign tagged_count = in_object ? item.key_count : 6'(list_tag) + head_control.body_count;
  assign tag_offset = offset_add(write_offset, 7'(tag_early));
  assign slot_link = offset_add3(write_offset, 7'd2, tag_early);
  assign single_offset = offset_add(write_offset, 7'(item.len));
  assign run_one_offset = offset_add(write_offset, pair_sums.len_one);
  assign run_two_offset = offset_add(write_offset, pair_sums.len_two);
  assign object_offset = offset_add(write_offset, 7'(item.key_count));
  assign object_one_offset = offset_add(write_offset, pair_sums.key_one);
  assign object_two_offset = offset_add(write_offset, pair_sums.key_two);
  assign list_offset = offset_add3(write_offset, 7'(head_control.body_count), 4'(list_tag));
  assign list_one_offset = offset_add3(write_offset, list_one, list_step);
  assign list_two_offset = offset_add3(write_offset, list_two, list_step);
  // a string's one-byte prefix is the carry in of the length sum
  assign tagged_encoded = in_object ? 7'(head_control.tag_sum) : 7'(list_tag) + 7'(item.len);
  assign tagged_carry = item.kind == ITEM_STR && item.flags[1];
  assign single_total = offset_add(string_len, 7'(item.len));
  assign pair_total = offset_add(string_len, 7'(pair_sums.len_len));
  assign triple_total = offset_add(string_len, pair_sums.len_three);

  // a string's length reaches two varint bytes by the carry out of its low
  // seven bits, or when the upper bits are already set
  logic [8:0] single_low;
  logic [8:0] pair_low;
  logic [8:0] triple_low;
  logic single_wide;
  logic pair_wide;
  logic triple_wide;

  assign single_low = 9'(prefix_add(16'(string_len[6:0]), 16'(item.len), 1'b0));
  assign pair_low = 9'(prefix_add(16'(string_len[6:0]), 16'(pair_sums.len_len), 1'b0));
  assign triple_low = 9'(prefix_add(16'(string_len[6:0]), 16'(pair_sums.len_three), 1'b0));
  assign single_wide = string_len[14:7] != 8'd0 || single_low[8:7] != 2'd0;
  assign pair_wide = string_len[14:7] != 8'd0 || pair_low[8:7] != 2'd0;
  assign triple_wide = string_len[14:7] != 8'd0 || triple_low[8:7] != 2'd0;

  // a closing piece adds its one-byte prefix to the step, and the second
  // prefix byte enters the length sum as its carry in, so the width compare
  // ends at that one register; a closing piece behind the head counts its
  // first prefix byte in its own encoded bytes
  assign single_encoded = (string_open && item.flags[1]) ? 7'(item.len) + 7'd1 : 7'(item.len);

  // where the places behind the head start in the line, and the line's end in the buffer word
  logic [6:0] head_line;
  logic [6:0] second_at;
  logic [6:0] third_at;
  (* keep *) logic [6:0] run_end [3];
  (* keep *) logic [6:0] object_end [3];
  (* keep *) logic [6:0] list_end [3];

  assign head_line = (string_open || in_packed) ? 7'(item.len) : 7'(tagged_count);
  assign second_at = head_line;
  assign third_at = (string_open || in_packed) ? pair_sums.len_one :
                    in_object ? pair_sums.key_one : list_one + 7'(list_step);
  assign run_end[0] = 7'(write_offset[4:0]) + 7'(item.len);
  assign run_end[1] = 7'(write_offset[4:0]) + pair_sums.len_one;
  assign run_end[2] = 7'(write_offset[4:0]) + pair_sums.len_two;
  assign object_end[0] = 7'(write_offset[4:0]) + 7'(item.key_count);
  assign object_end[1] = 7'(write_offset[4:0]) + pair_sums.key_one;
  assign object_end[2] = 7'(write_offset[4:0]) + pair_sums.key_two;
  assign list_end[0] = 7'(write_offset[4:0]) + 7'(list_tag) + 7'(head_control.body_count);
  assign list_end[1] = 7'(write_offset[4:0]) + 7'(list_step) + list_one;
  assign list_end[2] = 7'(write_offset[4:0]) + 7'(list_step) + list_two;

  // a line holds at most 48 bytes in an object and 40 in an array; a list's tag is taken at its
  // largest, five bytes, with the head's slot
  localparam logic [6:0] OBJECT_LINE = 7'd48;
  localparam logic [6:0] ARRAY_LINE = 7'd40;

  logic [6:0] run_line;
  logic two_fit;
  logic three_fit;

  assign run_line = in_object ? OBJECT_LINE : ARRAY_LINE;
  assign two_fit = (string_open || in_packed) ? pair_sums.len_one <= run_line :
                   in_object ? pair_sums.key_one <= OBJECT_LINE : list_one <= ARRAY_LINE - 7'd9;
  assign three_fit = (string_open || in_packed) ? pair_sums.len_two <= run_line :
                     in_object ? pair_sums.key_two <= OBJECT_LINE : list_two <= ARRAY_LINE - 7'd9;

  // the places behind the head in full, for their bytes and for an open among them
  token_t wide_second;
  token_t wide_third;

  assign wide_second = queue[queue_second];
  assign wide_third = queue[queue_third];

  // an open behind the head: where its field starts, and its parent's terms, which are the
  // whole count of the step that it ends
  logic [14:0] second_start;
  logic [14:0] third_start;
  logic [6:0] head_base;
  logic head_piece_end;
  logic [6:0] step_one_total;
  logic [6:0] step_two_total;

  assign second_start = offset_add(write_offset, second_at);
  assign third_start = offset_add(write_offset, third_at);
  // an open behind the head follows a field of an object, so the head is a tagged field or the
  // last piece of a string; the string's prefix bytes enter as the row's third bit and the carry
  assign head_base = string_open ? 7'(item.len) : 7'(head_control.tag_sum);
  assign head_piece_end = string_open && item.flags[1];
  assign step_one_total = 7'(prefix_add(16'(head_base ^ 7'(next.behind_count) ^ 7'(head_piece_end)),
                                        16'({(head_base[5:0] & 6'(next.behind_count)) |
                                             (head_base[5:0] & 6'(head_piece_end)) |
                                             (6'(next.behind_count) & 6'(head_piece_end)), 1'b0}),
                                        string_open ? head_piece_end && single_wide : tagged_carry));
  assign step_two_total = 7'(prefix_add(16'(head_base ^ pair_sums.count_two ^ 7'(head_piece_end)),
                                        16'({(head_base[5:0] & pair_sums.count_two[5:0]) |
                                             (head_base[5:0] & 6'(head_piece_end)) |
                                             (pair_sums.count_two[5:0] & 6'(head_piece_end)), 1'b0}),
                                        string_open ? (item.flags[1] ? single_wide : pair_wide) : tagged_carry));

  // slots of the places behind the head, at their tags' ends in the line
  logic [14:0] second_slot;
  logic [14:0] third_slot;
  logic [14:0] second_link;
  logic [14:0] third_link;

  assign second_slot = offset_add3(write_offset, second_at, next.tag_len);
  assign third_slot = offset_add3(write_offset, third_at, last.tag_len);
  assign second_link = offset_add(second_slot, 7'd2);
  assign third_link = offset_add(third_slot, 7'd2);

  assign skipping = (skip_depth != 6'd0) || skip_string;

  // a level move is a push for an opening item that can open a level here; any
  // other opening item in an array escapes it and pops, so the selects behind
  // the move need no step decision
  logic move_push;
  logic array_push;

  assign move_push = (item.kind == ITEM_OBJ_OPEN || item.kind == ITEM_ARR_OPEN) &&
                     (depth_zero || in_object || (in_list && item.kind == ITEM_OBJ_OPEN && array_top.message)) ||
                     open_one || open_two;
  assign array_push = in_object && item.kind == ITEM_ARR_OPEN || push_array && (open_one || open_two);

  // fits are used only near the limits, where no step takes two items
  logic [5:0] single_count;

  assign single_count = (string_open || in_packed) ? 6'(item.len) : tagged_count;

  // sums that need only registered terms
  // three terms and a carry in: one full adder row, then a prefix adder,
  // since these sums are on the step's path; a closed level's second prefix
  // byte enters as the carry, which keeps the width compare off the step
  assign length_sum_bits = length_base ^ length_extra ^ 15'(length_step);
  assign length_carry_bits = {(length_base[13:0] & length_extra[13:0]) | (length_base[13:0] & 14'(length_step)) |
                              (length_extra[13:0] & 14'(length_step)), length_carry};
  assign level_length = 15'(prefix_add(16'(length_sum_bits), 16'({length_carry_bits[14:1], 1'b0}), length_carry));

  // whether a closing level needs a second prefix byte, from the low seven
  // bits of its terms and the upper bits of its two wide ones, since no
  // level's length reaches the sum's top bit
  logic [8:0] length_low;
  logic level_wide;

  assign length_low = 9'(prefix_add(16'(length_sum_bits[6:0]), 16'({length_carry_bits[7:1], 1'b0}), length_carry));
  assign level_wide = length_base[14:7] != 8'd0 || length_extra[14:7] != 8'd0 || length_low[8:7] != 2'd0;
  assign close_length = level_length;

  // a second close in the step: the parent's length is its start, the closed level's tag,
  // prefix and length; two full adder rows, then the prefix adder with the closed level's
  // second prefix byte as carry in
  logic [7:0] parent_small;
  logic [14:0] parent_sum_one;
  logic [14:0] parent_carry_one;
  logic [14:0] parent_sum_two;
  logic [14:0] parent_carry_two;

  assign close_fills = in_object || in_packed;
  assign parent_small = 8'(length_step) + 8'(top.parent_step) + 8'(close_fills);
  assign parent_sum_one = top.parent_base ^ length_base ^ length_extra;
  assign parent_carry_one = {(top.parent_base[13:0] & length_base[13:0]) | (top.parent_base[13:0] & length_extra[13:0]) |
                             (length_base[13:0] & length_extra[13:0]), length_carry};
  assign parent_sum_two = parent_sum_one ^ parent_carry_one ^ 15'(parent_small);
  assign parent_carry_two = {(parent_sum_one[13:0] & parent_carry_one[13:0]) | (parent_sum_one[13:0] & 14'(parent_small)) |
                             (parent_carry_one[13:0] & 14'(parent_small)), 1'b0};
  assign parent_length = 15'(prefix_add(16'(parent_sum_two), 16'(parent_carry_two), close_fills && level_wide));

  // the parent's width from the low seven bits of the two rows' outputs and their upper bits,
  // so the test does not wait for the whole sum
  logic [9:0] parent_low;

  assign parent_low = 10'(parent_sum_two[6:0]) + 10'(parent_carry_two[6:0]) + 10'(close_fills && level_wide);
  assign parent_wide = parent_sum_two[14:7] != 8'd0 || parent_carry_two[14:7] != 8'd0 || parent_low[9:7] != 3'd0;
  assign parent_step_one = 7'(top.parent_step) + 7'd1;
  assign rewind_step = in_packed ? 7'(top.parent_step) - 7'(array_top.tag_len) : 7'(top.parent_step);

  always_comb begin
    stall = 1'b0;
    depth_next = depth;
    skip_depth_next = skip_depth;
    skip_string_next = skip_string;
    skip_kind_next = skip_kind;
    skip_start_next = skip_start;
    string_open_next = string_open;
    string_len_next = string_len;
    string_slot_next = string_slot;
    message_open_next = message_open;
    root_done_next = root_done;
    drop_next = drop;
    drop_kind_next = drop_kind;
    drop_detail_next = drop_detail;
    message_number_next = message_number;
    start_offset_next = start_offset;
    encoded_increment = 7'd0;
    encoded_carry = 1'b0;
    encoded_behind = 7'd0;
    length_set = 1'b0;
    length_set_base = 15'd0;
    length_set_extra = 15'd0;
    length_set_step = 7'd0;
    length_set_carry = 1'b0;
    chain_head_next = chain_head;
    chain_link_next = chain_link;

    emit = 1'b0;
    reserve = 1'b0;
    wire_two = 1'b1;
    tag_len = 3'd0;
    tag_field = key.field;
    first_len = 5'd0;
    patch = 1'b0;
    patch_entry = '0;
    record = 1'b0;
    record_kind = 4'd0;
    record_detail = 4'd0;
    record_start = key.start;
    record_stop = item.pos;
    dropped = 1'b0;
    full_stall = 1'b0;

    name_problem = 2'd0;
    escape_kind = 4'd0;
    array_escape = 1'b0;
    field_escape = 1'b0;
    push = 1'b0;
    pushed = '0;
    pushed.kind = LEVEL_OBJECT;
    pushed.schema = head_control.child;
    push_array = 1'b0;
    pushed_array.field = key.field;
    pushed_array.tag_len = key.tag_len;
    pushed_array.boolean = key.boolean;
    pushed_array.message = key.message;
    pushed_array.prev_link = chain_link;
    pushed_array.key_start = key.start;
    pop = 1'b0;
    pop_fill = 1'b0;
    pop_rewind = 1'b0;
    fill_slot = 1'b0;
    rewind_needed = 1'b0;
    pair_neutral = 1'b0;
    start_drop = 1'b0;
    start_drop_kind = ESC_MALFORMED;
    start_drop_detail = BAD_SYNTAX;
    string_last = 1'b0;

    // classify the item
    if (item.kind == ITEM_END) begin
      // handled below
    end else if (drop) begin
      pair_neutral = have1 && next.kind != ITEM_END;
    end else if (skipping) begin
      if (skip_string)
        pair_neutral = have1 && !item.flags[1] && next.kind == ITEM_STR && !next.flags[1];
      else
        pair_neutral = have1 && item.kind inside {ITEM_NUM, ITEM_TRUE, ITEM_FALSE, ITEM_NULL, ITEM_STR} &&
                       next.kind inside {ITEM_NUM, ITEM_TRUE, ITEM_FALSE, ITEM_NULL, ITEM_STR};
    end else if (string_open) begin
      if (item.kind != ITEM_STR || item.flags[0] || item.keyed) begin
        start_drop = 1'b1;
      end else begin
        emit = 1'b1;
        first_len = item.len;
      end
    end else if (depth_zero) begin
      if (item.kind == ITEM_OBJ_OPEN && !root_done && !item.keyed)
        push = 1'b1;
      else
        start_drop = 1'b1;
      start_drop_detail = BAD_BARE_VALUE;
      pushed.schema = item.payload[SCHEMA_BITS-1:0];
    end else if (in_object) begin
      if (item.kind == ITEM_OBJ_CLOSE) begin
        pop = 1'b1;
        pop_fill = !depth_one;
      end else if (item.kind == ITEM_ARR_CLOSE) begin
        start_drop = 1'b1;
        start_drop_detail = BAD_UNBALANCED;
      end else begin
        tag_len = key.tag_len;
        if (key.bad_name)
          name_problem = 2'd2;
        else if (!key.found || !owner_ok)
          name_problem = 2'd1;
        if (name_problem != 2'd0) begin
          field_escape = 1'b1;
          escape_kind = {2'b00, name_problem};
        end else if (item.value_bad) begin
          field_escape = 1'b1;
          escape_kind = item.value_fraction ? ESC_NOT_INTEGER : ESC_BAD_VALUE;
        end else begin
          case (item.kind)
            ITEM_ARR_OPEN: begin
              push = 1'b1;
              push_array = 1'b1;
              pushed.offset = write_offset;
              if (key.text || key.message) begin
                pushed.kind = LEVEL_LIST;
              end else begin
                pushed.kind = LEVEL_PACKED;
                emit = 1'b1;
                reserve = 1'b1;
              end
            end
            ITEM_NUM, ITEM_TRUE, ITEM_FALSE: begin
              emit = 1'b1;
              wire_two = 1'b0;
              first_len = item.len;
            end
            ITEM_STR: begin
              emit = 1'b1;
              reserve = 1'b1;
              first_len = item.len;
            end
            ITEM_OBJ_OPEN: begin
              push = 1'b1;
              emit = 1'b1;
              reserve = 1'b1;
            end
            default: begin
              // null omits the field
            end
          endcase
        end
      end
    end else begin
      // inside an array
      tag_field = array_top.field;
      if (item.keyed) begin
        start_drop = 1'b1;
      end else if (item.kind == ITEM_ARR_CLOSE) begin
        if (in_packed && packed_empty) begin
          pop_rewind = 1'b1;
        end else begin
          pop = 1'b1;
          pop_fill = in_packed;
        end
      end else if (item.kind == ITEM_OBJ_CLOSE) begin
        start_drop = 1'b1;
        start_drop_detail = BAD_UNBALANCED;
      end else if (in_packed) begin
        if (item.kind == ITEM_NUM && !array_top.boolean) begin
          if (item.flags[1]) begin
            array_escape = 1'b1;
            escape_kind = ESC_NOT_INTEGER;
          end else if (!item.flags[0]) begin
            array_escape = 1'b1;
            escape_kind = ESC_BAD_VALUE;
          end else begin
            emit = 1'b1;
          end
        end else if ((item.kind == ITEM_TRUE || item.kind == ITEM_FALSE) && array_top.boolean) begin
          emit = 1'b1;
        end else begin
          array_escape = 1'b1;
          escape_kind = ESC_BAD_VALUE;
        end
        first_len = item.len;
      end else begin
        tag_len = array_top.tag_len;
        if (item.kind == ITEM_STR && !array_top.message) begin
          emit = 1'b1;
          reserve = 1'b1;
          first_len = item.len;
        end else if (item.kind == ITEM_OBJ_OPEN && array_top.message) begin
          push = 1'b1;
          emit = 1'b1;
          reserve = 1'b1;
          pushed.schema = top.schema;
        end else begin
          array_escape = 1'b1;
          escape_kind = ESC_BAD_VALUE;
        end
      end
    end

    if (!emit)
      tag_len = 3'd0;

    // places behind the head: pieces of a string that the head leaves open, elements behind an
    // element, and keyed fields of the open object or of the object that the head opens, whose
    // owner is then the open's child schema. A string that opens behind the head takes only its
    // next piece behind it, and an open behind the head ends the step
    head_pieces = emit && item.kind == ITEM_STR && !item.flags[1];
    head_elements = emit && in_packed;
    head_fields = emit && in_object && !head_pieces && !(push && item.kind != ITEM_OBJ_OPEN);
    next_piece = next.kind == ITEM_STR && !next.flags[0] && !next.keyed;
    last_piece = last.kind == ITEM_STR && !last.flags[0] && !last.keyed;
    next_element = !next.keyed && (array_top.boolean ? next.kind == ITEM_TRUE || next.kind == ITEM_FALSE :
                                                       next.kind == ITEM_NUM && next.flags[0]);
    last_element = !last.keyed && (array_top.boolean ? last.kind == ITEM_TRUE || last.kind == ITEM_FALSE :
                                                       last.kind == ITEM_NUM && last.flags[0]);
    next_field = next.keyed && next.found && !next.bad_name && (push ? child_owner_ok : second_owner_ok) &&
                 (next.kind == ITEM_NULL || (!next.value_bad && next.kind inside {ITEM_NUM, ITEM_TRUE, ITEM_FALSE, ITEM_STR}));
    last_field = last.keyed && last.found && !last.bad_name &&
                 (push ? child_owner_ok && same_owner_behind : third_owner_ok) &&
                 (last.kind == ITEM_NULL || (!last.value_bad && last.kind inside {ITEM_NUM, ITEM_TRUE, ITEM_FALSE, ITEM_STR}));
    // a field of an object that opens behind the head, owned by that open's child schema
    child_field = last.keyed && last.found && !last.bad_name && second_child_ok &&
                  (last.kind == ITEM_NULL || (!last.value_bad && last.kind inside {ITEM_NUM, ITEM_TRUE, ITEM_FALSE, ITEM_STR}));
    next_open = next.keyed && next.found && !next.bad_name && second_owner_ok && !next.value_bad && !push &&
                !depth_full && (next.kind == ITEM_OBJ_OPEN || next.kind == ITEM_ARR_OPEN && !next.text && !next.message);
    last_open = last.keyed && last.found && !last.bad_name && third_owner_ok && !last.value_bad && !push &&
                !depth_full && (last.kind == ITEM_OBJ_OPEN || last.kind == ITEM_ARR_OPEN && !last.text && !last.message);
    next_slot = next.kind inside {ITEM_STR, ITEM_OBJ_OPEN, ITEM_ARR_OPEN};
    last_slot = last.kind inside {ITEM_STR, ITEM_OBJ_OPEN, ITEM_ARR_OPEN};

    // a slot behind the head is linked inside the line from a slot ahead of it, else by a patch
    // of its own from the chain tail, which needs room for two; a step reserves two slots at most
    follow_one = have1 && room_wide && two_fit &&
                 (head_pieces ? next_piece :
                  head_elements ? next_element :
                  head_fields && (next_field || next_open) && (!next_slot || reserve || !chain_link[15] || patch_space_two));
    follow_two = follow_one && have2 && three_fit &&
                 (head_pieces && !next.flags[1] ? last_piece :
                  head_elements ? last_element :
                  head_fields && next.kind == ITEM_STR && !next.flags[1] ? last_piece :
                  head_fields && next_open ? next.kind == ITEM_OBJ_OPEN && child_field && !(reserve && last_slot) :
                  (head_fields || head_pieces && in_object) && (last_field || last_open) &&
                  (!last_slot || (!(reserve && head_fields && next_slot) &&
                                  (reserve || head_fields && next_slot || !chain_link[15] || patch_space_two))));
    slot_one = follow_one && head_fields && next_slot;
    slot_two = follow_two && last.keyed && last_slot && (head_fields || head_pieces && next.flags[1]);
    // opens behind the head, from their own terms, which keeps the element and piece terms off
    // the level registers' selects
    open_one = have1 && room_wide && (string_open ? pair_sums.len_one <= OBJECT_LINE : pair_sums.key_one <= OBJECT_LINE) &&
               head_fields && next_open &&
               (reserve || !chain_link[15] || patch_space_two);
    open_two = have2 && room_wide && (string_open ? pair_sums.len_two <= OBJECT_LINE : pair_sums.key_two <= OBJECT_LINE) &&
               last_open &&
               (head_fields && next_field && !(next.kind == ITEM_STR && !next.flags[1]) &&
                (next_slot ? !reserve && (!chain_link[15] || patch_space_two) :
                             reserve || !chain_link[15] || patch_space_two) ||
                head_pieces && in_object && next_piece && next.flags[1] &&
                (reserve || !chain_link[15] || patch_space_two));

    // two closes: the head closes a level below the root and the item behind closes its parent
    pair_close = have1 && pop && !depth_one && !next.keyed &&
                 (second.kind == LEVEL_OBJECT ? next.kind == ITEM_OBJ_CLOSE : next.kind == ITEM_ARR_CLOSE) &&
                 patch_space_two;
    parent_fills = second.kind == LEVEL_OBJECT && depth != 6'd2;
    slot_offset = tag_offset;

    // the head's slot length when its string ends in the step, and the link from the head's slot
    slot_length = 6'd0;
    if (item.kind == ITEM_STR && item.flags[1])
      slot_length = 6'(item.len);
    else if (head_pieces && follow_one && next.flags[1])
      slot_length = pair_sums.len_len;
    else if (head_pieces && follow_two && last.flags[1])
      slot_length = 6'(pair_sums.len_three);
    slot_next = slot_one ? {1'b0, second_slot} : slot_two ? {1'b0, third_slot} : 16'h8000;
    behind_slot = slot_one ? second_slot : third_slot;
    behind_patch = (slot_one || slot_two) && !reserve && chain_link[15];

    // strings: a first piece opens a slot, the last fills it
    if (emit && item.kind == ITEM_STR && !string_open) begin
      string_open_next = !item.flags[1];
      string_len_next = {10'd0, item.len};
      string_slot_next = slot_offset;
      if (follow_one && head_pieces) begin
        string_open_next = !next.flags[1] && !(follow_two && last.flags[1]);
        string_len_next = follow_two && !next.flags[1] ? 15'(pair_sums.len_three) : 15'(pair_sums.len_len);
      end
    end
    string_total = single_total;
    if (follow_one && head_pieces)
      string_total = (follow_two && !next.flags[1]) ? triple_total : pair_total;
    if (emit && string_open) begin
      string_len_next = string_total;
      string_last = item.flags[1] || (follow_one && head_pieces && (next.flags[1] || follow_two && last.flags[1]));
      if (string_last) begin
        string_open_next = 1'b0;
        fill_slot = 1'b1;
        patch_entry.length = 1'b1;
        patch_entry.offset = string_slot;
        patch_entry.data = 16'(string_total);
      end
    end
    if (slot_two && last.kind == ITEM_STR && !last.flags[1]) begin
      string_open_next = 1'b1;
      string_len_next = 15'(last.len);
      string_slot_next = third_slot;
    end else if (slot_one && next.kind == ITEM_STR && !next.flags[1]) begin
      string_open_next = !(follow_two && last.flags[1]);
      string_len_next = follow_two ? 15'(pair_sums.behind_len_len) : 15'(next.len);
      string_slot_next = second_slot;
    end
    if (string_open || in_packed)
      end_at = follow_two ? run_end[2] : follow_one ? run_end[1] : run_end[0];
    else if (in_object)
      end_at = follow_two ? object_end[2] : follow_one ? object_end[1] : object_end[0];
    else
      end_at = follow_two ? list_end[2] : follow_one ? list_end[1] : list_end[0];

    // escapes
    if (field_escape) begin
      if (item.kind == ITEM_OBJ_OPEN || item.kind == ITEM_ARR_OPEN) begin
        skip_depth_next = 6'd1;
        skip_kind_next = escape_kind;
        skip_start_next = key.start;
      end else if (item.kind == ITEM_STR && !item.flags[1]) begin
        skip_string_next = 1'b1;
        skip_kind_next = escape_kind;
        skip_start_next = key.start;
      end else begin
        record = 1'b1;
        record_kind = escape_kind;
      end
    end
    if (array_escape) begin
      pop_rewind = 1'b1;
      skip_depth_next = (item.kind == ITEM_OBJ_OPEN || item.kind == ITEM_ARR_OPEN) ? 6'd2 : 6'd1;
      skip_kind_next = escape_kind;
      skip_start_next = array_top.key_start;
      emit = 1'b0;
    end

    // skipped content
    if (skipping && !drop && item.kind != ITEM_END) begin
      record_kind = skip_kind;
      record_start = skip_start;
      if (skip_string) begin
        if (item.flags[1]) begin
          skip_string_next = 1'b0;
          record = 1'b1;
        end
      end else if (item.kind == ITEM_OBJ_OPEN || item.kind == ITEM_ARR_OPEN) begin
        if (depth + skip_depth >= 6'(MAX_DEPTH)) begin
          start_drop = 1'b1;
          start_drop_detail = BAD_DEPTH;
        end else begin
          skip_depth_next = skip_depth + 6'd1;
        end
      end else if (item.kind == ITEM_OBJ_CLOSE || item.kind == ITEM_ARR_CLOSE) begin
        skip_depth_next = skip_depth - 6'd1;
        record = skip_depth == 6'd1;
      end
    end

    // depth over the stack, escaped containers included
    if (!drop && !skipping && !string_open && depth_full &&
        (item.kind == ITEM_OBJ_OPEN || item.kind == ITEM_ARR_OPEN)) begin
      start_drop = 1'b1;
      start_drop_detail = BAD_DEPTH;
    end

    // stack moves and lengths
    push_start = write_offset;
    head_schema = pushed.schema;
    if (push) begin
      depth_next = depth + 6'd1;
      pushed.parent_base = level_length;
      pushed.parent_step = emit ? 6'(tag_early) : 6'd0;
      length_set = 1'b1;
      length_set_step = follow_two ? pair_sums.count_two : follow_one ? 7'(next.behind_count) : 7'd0;
      if (pushed.kind != LEVEL_LIST)
        pushed.offset = slot_offset;
    end

    // an open behind the head ends the step; its parent's terms are the step's whole count, and
    // a packed array keeps the chain tail after the slots ahead of it and its own field start
    if (open_one || open_two) begin
      key_t open_key;
      open_key = open_two ? wide_third.key : wide_second.key;
      push = 1'b1;
      depth_next = depth + 6'd1;
      pushed.kind = (open_two ? last.kind : next.kind) == ITEM_ARR_OPEN ? LEVEL_PACKED : LEVEL_OBJECT;
      pushed.schema = open_two ? last.child : next.child;
      pushed.parent_base = level_length;
      pushed.parent_step = 6'(open_two ? step_two_total : step_one_total);
      pushed.offset = open_two ? third_slot : second_slot;
      push_start = open_two ? third_start : second_start;
      length_set = 1'b1;
      length_set_base = 15'd0;
      length_set_extra = 15'd0;
      length_set_step = follow_two && open_one ? 7'(last.behind_count) : 7'd0;
      length_set_carry = 1'b0;
      push_array = pushed.kind == LEVEL_PACKED;
      pushed_array.field = open_key.field;
      pushed_array.tag_len = open_key.tag_len;
      pushed_array.boolean = open_key.boolean;
      pushed_array.message = open_key.message;
      pushed_array.key_start = open_key.start;
      pushed_array.prev_link = open_two && slot_one ? {1'b1, second_link} : reserve ? {1'b1, slot_link} : chain_link;
    end
    if (pop || pop_rewind) begin
      depth_next = depth - 6'd1;
      if (depth_one)
        root_done_next = 1'b1;
      length_set = 1'b1;
      length_set_base = top.parent_base;
      length_set_extra = level_length;
      length_set_step = 7'(top.parent_step);
    end
    if (pop_fill) begin
      fill_slot = 1'b1;
      length_set_step = parent_step_one;
      length_set_carry = level_wide;
      patch_entry.length = 1'b1;
      patch_entry.offset = top.offset;
      patch_entry.data = 16'(close_length);
    end
    if (pair_close) begin
      depth_next = depth - 6'd2;
      if (depth == 6'd2)
        root_done_next = 1'b1;
      length_set_base = second.parent_base;
      length_set_extra = parent_length;
      length_set_step = parent_fills ? 7'(second.parent_step) + 7'd1 : 7'(second.parent_step);
      length_set_carry = parent_fills && parent_wide;
    end
    if (pop_rewind) begin
      rewind_needed = 1'b1;
      length_set_base = top.parent_base;
      length_set_extra = 15'd0;
      length_set_step = rewind_step;
      chain_link_next = array_top.prev_link;
      if (array_top.prev_link[15]) begin
        patch = 1'b1;
        patch_entry.two = 1'b1;
        patch_entry.offset = array_top.prev_link[14:0];
        patch_entry.data = 16'h8000;
      end else begin
        chain_head_next = 16'd0;
      end
    end
    if (emit && (string_open || in_packed)) begin
      encoded_increment = single_encoded;
      encoded_carry = string_open && (item.flags[1] ? single_wide :
                                      follow_one && next.flags[1] ? pair_wide :
                                      follow_two && last.flags[1] && triple_wide);
    end else if (emit) begin
      encoded_increment = tagged_encoded;
      encoded_carry = tagged_carry;
    end
    encoded_behind = follow_two ? pair_sums.count_two : follow_one ? 7'(next.behind_count) : 7'd0;

    // chain and slots
    if (emit && reserve) begin
      chain_link_next = {1'b1, slot_link};
      if (chain_link[15]) begin
        patch = 1'b1;
        patch_entry.two = 1'b1;
        patch_entry.offset = chain_link[14:0];
        patch_entry.data = {1'b0, slot_offset};
      end else begin
        chain_head_next = {1'b1, slot_offset};
      end
    end
    if (slot_one || slot_two) begin
      chain_link_next = slot_two ? {1'b1, third_link} : {1'b1, second_link};
      if (!reserve && !chain_link[15])
        chain_head_next = {1'b1, behind_slot};
    end
    if (fill_slot)
      patch = 1'b1;

    // end of message
    if (item.kind == ITEM_END) begin
      emit = 1'b0;
      patch = 1'b0;
      record = 1'b0;
      push = 1'b0;
      push_array = 1'b0;
      pop = 1'b0;
      pop_rewind = 1'b0;
      record_start = 16'd0;
      record_detail = 4'd0;
      if (item.flags[0]) begin
        record = 1'b1;
        record_kind = (item.payload[3:0] == BAD_TOO_LONG) ? ESC_OVERSIZE : ESC_MALFORMED;
        record_detail = (item.payload[3:0] == BAD_TOO_LONG) ? 4'd1 : item.payload[3:0];
      end else if (drop) begin
        record = 1'b1;
        record_kind = drop_kind;
        record_detail = drop_detail;
      end else if (item.keyed && !skipping && (string_open || !in_object)) begin
        record = 1'b1;
        record_kind = ESC_MALFORMED;
        record_detail = depth_zero ? BAD_BARE_VALUE : BAD_SYNTAX;
      end else if (!depth_zero || string_open) begin
        record = 1'b1;
        record_kind = ESC_MALFORMED;
        record_detail = string_open ? BAD_OPEN_STRING : BAD_UNBALANCED;
      end else if (!root_done) begin
        record = 1'b1;
        record_kind = ESC_MALFORMED;
        record_detail = BAD_BARE_VALUE;
      end
      if (record) begin
        dropped = 1'b1;
        rewind_needed = 1'b1;
      end else begin
        patch = 1'b1;
        patch_entry.message = 1'b1;
        patch_entry.offset = start_offset;
        patch_entry.stop = write_offset;
        patch_entry.data = chain_head;
        start_offset_next = write_offset;
      end
      depth_next = 6'd0;
      skip_depth_next = 6'd0;
      skip_string_next = 1'b0;
      string_open_next = 1'b0;
      message_open_next = 1'b0;
      root_done_next = 1'b0;
      drop_next = 1'b0;
      message_number_next = prefix_add(message_number, 16'd0, 1'b1);
      encoded_increment = 7'd0;
      encoded_carry = 1'b0;
      encoded_behind = 7'd0;
      length_set = 1'b1;
      length_set_base = 15'd0;
      length_set_step = 7'd0;
      chain_head_next = 16'd0;
      chain_link_next = 16'd0;
    end else begin
      message_open_next = 1'b1;
    end

    // near the limits a step waits two cycles, so that its fit was registered from exact rooms
    if (emit && !room_wide) begin
      if (!room_checked)
        stall = 1'b1;
      else if (!image_fits)
        start_drop = 1'b1;
      else if (!buffer_fits)
        full_stall = 1'b1;
      if (room_checked && !image_fits) begin
        start_drop_kind = ESC_OVERSIZE;
        start_drop_detail = 4'd2;
      end
    end
    if (start_drop && !drop) begin
      drop_next = 1'b1;
      drop_kind_next = start_drop_kind;
      drop_detail_next = start_drop_detail;
    end
    if (start_drop || drop && item.kind != ITEM_END) begin
      depth_next = depth;
      skip_depth_next = skip_depth;
      skip_string_next = skip_string;
      string_open_next = string_open;
      string_len_next = string_len;
      root_done_next = root_done;
      encoded_increment = 7'd0;
      encoded_carry = 1'b0;
      encoded_behind = 7'd0;
      length_set = 1'b0;
      chain_head_next = chain_head;
      chain_link_next = chain_link;
      emit = 1'b0;
      patch = 1'b0;
      record = 1'b0;
      rewind_needed = 1'b0;
      push = 1'b0;
      push_array = 1'b0;
      pop = 1'b0;
      pop_rewind = 1'b0;
      follow_one = 1'b0;
      follow_two = 1'b0;
      slot_one = 1'b0;
      slot_two = 1'b0;
      open_one = 1'b0;
      open_two = 1'b0;
      behind_patch = 1'b0;
      pair_close = 1'b0;
    end

    // the next offset as one pick among the sums, by the final step decision
    run_step = emit && (string_open || in_packed);
    tag_step = emit && !string_open && !in_packed;
    end_drop = item.kind == ITEM_END && record;
    write_offset_next = ({15{!emit && !pop_rewind && !end_drop}} & write_offset) |
                        ({15{pop_rewind}} & rewind_offset) |
                        ({15{end_drop}} & start_offset) |
                        ({15{run_step && follow_two}} & run_two_offset) |
                        ({15{run_step && follow_one && !follow_two}} & run_one_offset) |
                        ({15{run_step && !follow_one}} & single_offset) |
                        ({15{tag_step && in_object && follow_two}} & object_two_offset) |
                        ({15{tag_step && in_object && follow_one && !follow_two}} & object_one_offset) |
                        ({15{tag_step && in_object && !follow_one}} & object_offset) |
                        ({15{tag_step && !in_object && follow_two}} & list_two_offset) |
                        ({15{tag_step && !in_object && follow_one && !follow_two}} & list_one_offset) |
                        ({15{tag_step && !in_object && !follow_one}} & list_offset);

    stall = stall || full_stall || !patch_space || (record && !record_space) ||
            (rewind_needed && patch_count != '0);
    take0 = have0 && !stall;
    take1 = take0 && !start_drop && item.kind != ITEM_END && (follow_one || pair_neutral || pair_close);
    take2 = take1 && follow_two;
  end

  // the second patch of a step: the parent's length at a second close, or the link to the
  // first slot behind the head from the chain tail
  always_comb begin
    parent_patch = '0;
    parent_patch.length = 1'b1;
    parent_patch.offset = second.offset;
    parent_patch.data = 16'(parent_length);
    if (behind_patch) begin
      parent_patch.length = 1'b0;
      parent_patch.two = 1'b1;
      parent_patch.offset = chain_link[14:0];
      parent_patch.data = {1'b0, behind_slot};
    end
  end

  // the places behind the head go to the writer as segments of tag, slot and value bytes
  segment_t [SEGMENTS-1:0] segment;

  always_comb begin
    segment[0].field = tag_field;
    segment[0].wire_two = wire_two;
    segment[0].tag_len = tag_len;
    segment[0].slot = reserve;
    segment[0].slot_length = slot_length;
    segment[0].slot_link = slot_next;
    segment[0].payload = item.payload;
    segment[0].len = first_len;
    segment[1].field = wide_second.key.field;
    segment[1].wire_two = next_slot;
    segment[1].tag_len = (follow_one && next.keyed && next.kind != ITEM_NULL) ? next.tag_len : 3'd0;
    segment[1].slot = slot_one;
    segment[1].slot_length = next.kind != ITEM_STR ? 6'd0 : next.flags[1] ? 6'(next.len) :
                             (follow_two && last.flags[1]) ? pair_sums.behind_len_len : 6'd0;
    segment[1].slot_link = slot_two ? {1'b0, third_slot} : 16'h8000;
    segment[1].payload = wide_second.payload;
    segment[1].len = follow_one ? next.len : 5'd0;
    segment[2].field = wide_third.key.field;
    segment[2].wire_two = last_slot;
    segment[2].tag_len = (follow_two && last.keyed && last.kind != ITEM_NULL) ? last.tag_len : 3'd0;
    segment[2].slot = slot_two;
    segment[2].slot_length = (last.kind == ITEM_STR && last.flags[1]) ? 6'(last.len) : 6'd0;
    segment[2].slot_link = 16'h8000;
    segment[2].payload = wide_third.payload;
    segment[2].len = follow_two ? last.len : 5'd0;
  end

  // state registers

  // a packed array that has no element yet closes by rewinding its tag and slot
  always_ff @(posedge clk) begin
    if (rst)
      packed_empty <= 1'b0;
    else if (take0 && push && pushed.kind == LEVEL_PACKED)
      packed_empty <= 1'b1;
    else if (take0 && emit && in_packed)
      packed_empty <= 1'b0;
  end

  // the step's registers load on a clock gated by the take, which keeps the
  // take off some two hundred data enables
  logic step_clock;

  jtx_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (take0 || rst),
    .test_enable (test_enable),
    .gated_clock (step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (rst) begin
      depth <= 6'd0;
      array_count <= 4'd0;
      skip_depth <= 6'd0;
      skip_string <= 1'b0;
      string_open <= 1'b0;
      message_open <= 1'b0;
      root_done <= 1'b0;
      drop <= 1'b0;
      message_number <= 16'd0;
      write_offset <= 15'd0;
      start_offset <= 15'd0;
      length_base <= 15'd0;
      length_extra <= 15'd0;
      length_carry <= 1'b0;
      length_step <= 7'd0;
      depth_zero <= 1'b1;
      depth_one <= 1'b0;
      depth_full <= 1'b0;
      in_object <= 1'b0;
      in_packed <= 1'b0;
      in_list <= 1'b0;
      chain_head <= 16'd0;
      chain_link <= 16'd0;
    end else begin
      depth <= depth_next;
      if (item.kind == ITEM_END)
        array_count <= 4'd0;
      else if (push_array)
        array_count <= array_count + 4'd1;
      else if (((pop || pop_rewind) && !in_object) || (pair_close && second.kind == LEVEL_LIST))
        array_count <= array_count - 4'd1;
      skip_depth <= skip_depth_next;
      skip_string <= skip_string_next;
      string_open <= string_open_next;
      message_open <= message_open_next;
      root_done <= root_done_next;
      drop <= drop_next;
      message_number <= message_number_next;
      write_offset <= write_offset_next;
      start_offset <= start_offset_next;
      length_base <= length_set ? length_set_base : level_length;
      length_extra <= length_set ? length_set_extra : 15'(encoded_behind);
      length_carry <= length_set ? length_set_carry : encoded_carry;
      length_step <= length_set ? length_set_step : encoded_increment;
      if (item.kind == ITEM_END) begin
        depth_zero <= 1'b1;
        depth_one <= 1'b0;
        depth_full <= 1'b0;
        in_object <= 1'b0;
        in_packed <= 1'b0;
        in_list <= 1'b0;
      end else if (push) begin
        depth_zero <= 1'b0;
        depth_one <= depth_zero;
        depth_full <= depth == 6'(MAX_DEPTH - 1);
        in_object <= pushed.kind == LEVEL_OBJECT;
        in_packed <= pushed.kind == LEVEL_PACKED;
        in_list <= pushed.kind == LEVEL_LIST;
      end else if (pair_close) begin
        depth_zero <= depth == 6'd2;
        depth_one <= depth == 6'd3;
        depth_full <= 1'b0;
        in_object <= depth != 6'd2 && stack_read.kind == LEVEL_OBJECT;
        in_packed <= depth != 6'd2 && stack_read.kind == LEVEL_PACKED;
        in_list <= depth != 6'd2 && stack_read.kind == LEVEL_LIST;
      end else if (pop || pop_rewind) begin
        depth_zero <= depth_one;
        depth_one <= depth == 6'd2;
        depth_full <= 1'b0;
        in_object <= !depth_one && second.kind == LEVEL_OBJECT;
        in_packed <= !depth_one && second.kind == LEVEL_PACKED;
        in_list <= !depth_one && second.kind == LEVEL_LIST;
      end
      chain_head <= chain_head_next;
      chain_link <= chain_link_next;
    end
  end

  always_ff @(posedge step_clock)
    string_len <= string_len_next;

  // skip, slot and drop facts are read only once the step that sets them is
  // taken, and a held step sets them again, so they load without the take
  always_ff @(posedge clk) begin
    skip_kind <= skip_kind_next;
    skip_start <= skip_start_next;
    string_slot <= string_slot_next;
    drop_kind <= drop_kind_next;
    drop_detail <= drop_detail_next;
  end

  // stack: top and second in registers, deeper levels in an array whose read
  // index comes from the registered depth; the entry just above the deepest
  // live one takes the second level every cycle, which a push makes live, so
  // its write needs no take
  logic level_move;
  logic level_clock;
  logic [4:0] read_index;
  logic [4:0] write_index;
  level_t levels [MAX_DEPTH-2];
  level_t stack_read_two;

  assign level_move = take0 && (push || pop || pop_rewind);
  assign read_index = depth[4:0] - 5'd3;
  assign write_index = depth[4:0] - 5'd2;
  assign stack_read = levels[read_index];
  assign stack_read_two = levels[read_index - 5'd1];

  jtx_clock_gate u_gate_level (
    .clk         (clk),
    .enable      (level_move),
    .test_enable (test_enable),
    .gated_clock (level_clock)
  );

  always_ff @(posedge level_clock) begin
    if (move_push) begin
      top <= pushed;
      second <= top;
      rewind_offset <= push_start;
    end else if (pair_close) begin
      top <= stack_read;
      second <= stack_read_two;
      rewind_offset <= stack_read.offset;
    end else begin
      top <= second;
      second <= stack_read;
      rewind_offset <= second.offset;
    end
  end

  for (genvar e = 0; e < MAX_DEPTH - 2; e++) begin : g_level
    logic entry_clock;
    level_t stored;

    jtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (depth >= 6'd2 && write_index == 5'(e)),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= second;

    assign levels[e] = stored;
  end

  // owner matches for the next step, compared with each schema that the top
  // level can hold after this step and picked by the level move, so the
  // compare is off the step's own path; an entry written in this cycle is not
  // read in the next, so its match comes from the stored owner a cycle later
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_owner
    logic [SCHEMA_BITS-1:0] owner_next;
    logic same_top;
    logic same_second;
    logic same_pushed;
    logic same_third;
    logic same_head;
    logic same_second_child;
    logic same_third_child;

    assign owner_next = queue[e].key.owner;

    // a level pushed behind the head takes its place's child schema
    assign same_top = owner_next == top.schema;
    assign same_second = owner_next == second.schema;
    assign same_head = owner_next == head_schema;
    assign same_second_child = owner_next == next.child;
    assign same_third_child = owner_next == last.child;
    assign same_pushed = open_two ? same_third_child : open_one ? same_second_child : same_head;
    assign same_third = owner_next == stack_read.schema;

    always_ff @(posedge clk) begin
      if (!level_move)
        owner_match[e] <= same_top;
      else if (move_push)
        owner_match[e] <= same_pushed;
      else if (pair_close)
        owner_match[e] <= same_third;
      else
        owner_match[e] <= same_second;
    end
  end

  // open arrays: the innermost in a register, outer ones in an array, whose
  // first free entry takes the innermost every cycle as the levels do
  logic array_move;
  logic array_clock;
  logic [3:0] array_read_index;
  logic [3:0] array_write_index;
  array_t arrays [ARRAY_DEPTH-1];

  assign array_move = take0 && (push_array || ((pop || pop_rewind) && !in_object) ||
                                 (pair_close && second.kind == LEVEL_LIST));
  assign array_read_index = array_count - 4'd2;
  assign array_write_index = array_count - 4'd1;
  assign array_read = arrays[array_read_index];

  jtx_clock_gate u_gate_array (
    .clk         (clk),
    .enable      (array_move),
    .test_enable (test_enable),
    .gated_clock (array_clock)
  );

  always_ff @(posedge array_clock) begin
    if (array_push) begin
      array_top <= pushed_array;
      list_tag <= pushed_array.tag_len;
      list_step <= {pushed_array.tag_len[2], ~pushed_array.tag_len[2], pushed_array.tag_len[1:0]};
    end else begin
      array_top <= array_read;
      list_tag <= array_read.tag_len;
      list_step <= {array_read.tag_len[2], ~array_read.tag_len[2], array_read.tag_len[1:0]};
    end
  end

  for (genvar e = 0; e < ARRAY_DEPTH - 1; e++) begin : g_array
    logic entry_clock;
    array_t stored;

    jtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (array_count != 4'd0 && array_write_index == 4'(e)),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= array_top;

    assign arrays[e] = stored;
  end

  // room in the buffer and in the image, in two stages: halves of each
  // difference first, then the borrow into the upper half; a room is exact
  // only when the offsets held for two cycles, and a fit counts only when it
  // was taken from the same item, not from a stale head
  localparam logic [14:0] WIDE_LIMIT = IMAGE_LIMIT - 15'd192;

  logic [14:0] buffer_limit;
  logic [14:0] image_limit;
  logic [7:0] buffer_room_low;
  logic [7:0] buffer_room_high;
  logic [7:0] image_room_low;
  logic [7:0] image_room_high;
  logic [7:0] buffer_used_low;
  logic [7:0] buffer_used_high;
  logic [7:0] image_used_low;
  logic [7:0] image_used_high;
  logic [14:0] buffer_used;
  logic [14:0] image_used;
  logic room_held;

  // the limit is bit 14, so limit minus used is one subtraction from the flipped base
  assign buffer_limit = {~free_offset[14], free_offset[13:0]};
  assign image_limit = {~start_offset[14], start_offset[13:0]};

  always_ff @(posedge clk) begin
    buffer_room_low <= {1'b0, buffer_limit[6:0]} - {1'b0, write_offset[6:0]};
    buffer_room_high <= buffer_limit[14:7] - write_offset[14:7];
    image_room_low <= {1'b0, image_limit[6:0]} - {1'b0, write_offset[6:0]};
    image_room_high <= image_limit[14:7] - write_offset[14:7];
    buffer_used_low <= {1'b0, write_offset[6:0]} - {1'b0, free_offset[6:0]};
    buffer_used_high <= write_offset[14:7] - free_offset[14:7];
    image_used_low <= {1'b0, write_offset[6:0]} - {1'b0, start_offset[6:0]};
    image_used_high <= write_offset[14:7] - start_offset[14:7];
  end

  assign buffer_used = {buffer_used_high - 8'(buffer_used_low[7]), buffer_used_low[6:0]};
  assign image_used = {image_used_high - 8'(image_used_low[7]), image_used_low[6:0]};

  // a wide room covers the two steps that may pass before it is seen
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_room <= IMAGE_LIMIT;
      image_room <= IMAGE_LIMIT;
      room_wide <= 1'b0;
      room_held <= 1'b0;
      room_exact <= 1'b0;
      room_checked <= 1'b0;
    end else begin
      buffer_room <= {buffer_room_high - 8'(buffer_room_low[7]), buffer_room_low[6:0]};
      image_room <= {image_room_high - 8'(image_room_low[7]), image_room_low[6:0]};
      room_wide <= (buffer_used <= WIDE_LIMIT) && (image_used <= WIDE_LIMIT);
      room_held <= !take0;
      room_exact <= !take0 && room_held;
      room_checked <= have0 && !take0 && room_exact;
    end
  end

  always_ff @(posedge clk) begin
    image_fits <= 15'(single_count) <= image_room;
    buffer_fits <= 15'(single_count) <= buffer_room;
  end

  // patches in flight, from this stage to the writer's queue head; the writer's
  // take is registered first, so the count runs a cycle high after each take
  logic [1:0] patch_taken;
  logic [$clog2(PATCH_DEPTH + 3)-1:0] patch_kept;

  logic [$clog2(PATCH_DEPTH + 3)-1:0] patch_issued;

  assign patch_kept = patch_count - patch_taken[0] - {patch_taken[1], 1'b0};
  assign patch_issued = take0 ? 2'(patch) + 2'(pair_close && parent_fills || behind_patch) : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      patch_taken <= 2'd0;
      patch_count <= '0;
      patch_space <= 1'b1;
      patch_space_two <= 1'b1;
    end else begin
      patch_taken <= patch_done;
      patch_count <= patch_kept + patch_issued;
      patch_space <= patch_count + patch_issued <= (PATCH_DEPTH - 1);
      patch_space_two <= patch_count + patch_issued <= (PATCH_DEPTH - 2);
    end
  end

  // rules that the step relies on. the grammar check passes only the end item of a malformed
  // message, so no keyless value reaches an object, and a push in an object reads a keyed open's
  // child schema
  always_ff @(posedge clk) begin
    if (!rst && take0 && emit)
      assert (end_at - 7'(write_offset[4:0]) <= (in_object ? OBJECT_LINE : ARRAY_LINE)) else $error("line over its limit");
    if (!rst && take0 && (open_one || open_two))
      assert (7'(pushed.parent_step) == (open_two ? step_two_total : step_one_total)) else $error("parent's step cut");
    if (!rst && in_list)
      assert (list_step == 4'(list_tag) + 4'd4) else $error("list step apart from the list's tag");
    if (!rst && take0 && push && in_object && !open_one && !open_two)
      assert (item.keyed) else $error("keyless open pushed in an object");
  end

  // step, patch and record registers

  logic step_valid;
  logic [14:0] step_offset;
  logic [31:0] step_start;
  logic [6:0] step_end;
  logic [15:0] step_window;
  segment_t [SEGMENTS-1:0] step_segment;
  logic [5:0] step_second_at;
  logic [5:0] step_third_at;
  logic patch_valid;
  patch_t patch_register;
  logic parent_valid;
  patch_t parent_register;
  logic record_register_valid;
  logic [3:0] record_register_kind;
  logic [3:0] record_register_detail;
  logic [15:0] record_register_number;
  logic [15:0] record_register_start;
  logic [15:0] record_register_stop;
  logic [3:0] record_register_length_high;
  logic writer_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      patch_valid <= 1'b0;
      parent_valid <= 1'b0;
      record_register_valid <= 1'b0;
      message_dropped <= 1'b0;
      buffer_stall <= 1'b0;
    end else begin
      buffer_stall <= have0 && full_stall;
      step_valid <= take0 && emit;
      patch_valid <= take0 && patch;
      parent_valid <= take0 && (pair_close && parent_fills || behind_patch);
      record_register_valid <= take0 && record;
      message_dropped <= take0 && dropped;
    end
  end

  always_ff @(posedge clk) begin
    step_offset <= write_offset;
    step_end <= end_at;
    for (int j = 0; j < 32; j++)
      step_start[j] <= j >= write_offset[4:0];
    for (int b = 0; b < 16; b++)
      step_window[b] <= 4'(b - write_offset[6:3]) < 4'd7;
    step_segment <= segment;
    step_second_at <= 6'(7'(write_offset[4:0]) + second_at);
    step_third_at <= 6'(7'(write_offset[4:0]) + third_at);
    patch_register <= patch_entry;
    parent_register <= parent_patch;
    record_register_kind <= record_kind;
    record_register_detail <= record_detail;
    record_register_number <= message_number;
    record_register_start <= record_start;
    record_register_stop <= record_stop;
    record_register_length_high <= item.kind == ITEM_END ? item.payload[11:8] : 4'd0;
  end

  // the length is taken after the record register, off the step's path. an end item's record
  // starts at 0 and takes the top bits of the packet's length from its text
  assign record_valid = record_register_valid;
  assign record_data = {record_register_kind, record_register_detail, record_register_number,
                        4'd0, record_register_start, record_register_length_high,
                        16'(record_register_stop - record_register_start)};

  jtx_rob_writer #(
    .PATCH_DEPTH (PATCH_DEPTH)
  ) u_writer (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .step_valid        (step_valid),
    .step_offset       (step_offset),
    .step_start        (step_start),
    .step_end          (step_end),
    .step_window       (step_window),
    .step_segment      (step_segment),
    .step_second_at    (step_second_at),
    .step_third_at     (step_third_at),
    .patch_valid       (patch_valid),
    .patch_message     (patch_register.message),
    .patch_length      (patch_register.length),
    .patch_two         (patch_register.two),
    .patch_offset      (patch_register.offset),
    .patch_data        (patch_register.data),
    .patch_stop        (patch_register.stop),
    .parent_valid      (parent_valid),
    .parent_link       (!parent_register.length),
    .parent_offset     (parent_register.offset),
    .parent_length     (parent_register.data),
    .patch_done        (patch_done),
    .rob_write_enable  (rob_write_enable),
    .rob_write_address (rob_write_address),
    .rob_write_data    (rob_write_data),
    .rob_write_mask    (rob_write_mask),
    .message_valid     (message_valid),
    .message_ready     (message_ready),
    .message_start     (message_start),
    .message_end       (message_end),
    .message_head      (message_head),
    .idle              (writer_idle)
  );

  assign idle = queue_count == '0 && !message_open && !step_valid && !patch_valid && !parent_valid && patch_count == '0 &&
                writer_idle && !record_register_valid;

endmodule
