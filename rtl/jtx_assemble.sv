module jtx_assemble
  import jtx_pkg::*;
#(
  parameter int QUEUE_DEPTH = 7,
  parameter int PATCH_DEPTH = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,

  input  rich_item_t [JOIN_LANES-1:0] in_items,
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
    logic [7:0] child;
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
  // counts are the item's bytes with its key's tag and slot, with the slot
  // alone, and as a field value behind the head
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
    logic [5:0] body_count;
    logic [5:0] value_count;
  } token_t;

  // open level: offset is the slot of an object or packed array, the field start of a list;
  // the enclosing level's encoded length before this level's tag, and the tag
  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] schema;
    logic [14:0] parent_base;
    logic [2:0] parent_step;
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
  function automatic logic [14:0] offset_add3(logic [14:0] a, logic [6:0] b, logic [2:0] c);
    logic [14:0] bits;
    logic [14:0] carries;
    bits = a ^ 15'(b) ^ 15'(c);
    carries = {(a[13:0] & 14'(b)) | (a[13:0] & 14'(c)) | (14'(b) & 14'(c)), 1'b0};
    return 15'(prefix_add(16'(bits), 16'(carries), 1'b0));
  endfunction

  // item decode into the queue

  // numbers take the encoding of the last key's type, which is their own field's
  // in every case that is not escaped anyway; a message's opening object brings
  // the root schema that the dispatcher latched in its text
  token_t [JOIN_LANES-1:0] incoming;
  key_t [JOIN_LANES-1:0] lane_key;
  logic [3:0] last_key_type;
  logic [3:0] key_type;
  key_t held_key;
  logic held_keyed;
  key_t key_seen;
  logic keyed_seen;

  always_comb begin
    key_type = last_key_type;
    key_seen = held_key;
    keyed_seen = held_keyed;
    for (int lane = 0; lane < JOIN_LANES; lane++) begin
      rich_item_t rich;
      descriptor_t descriptor;
      logic [3:0] type_seen;
      logic zigzag;
      logic fits;
      logic type_match;
      logic [2:0] key_seen_tag;
      logic [5:0] tag_seen;
      logic [5:0] varint_count;
      logic [5:0] zigzag_count;
      rich = in_items[lane];
      descriptor = rich.descriptor;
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
      lane_key[lane].found = rich.found;
      lane_key[lane].bad_name = rich.item.flags[0] | rich.item.flags[1];
      lane_key[lane].start = rich.item.start;
      lane_key[lane].owner = descriptor.owner;
      lane_key[lane].child = descriptor.child;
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
      if (in_valid[lane]) begin
        keyed_seen = rich.item.kind == ITEM_KEY;
        if (rich.item.kind == ITEM_KEY)
          key_seen = lane_key[lane];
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
      case (rich.item.kind)
        ITEM_NUM: begin
          incoming[lane].body_count = 6'(zigzag ? rich.number.zigzag_len : rich.number.varint_len);
          incoming[lane].key_count = zigzag ? zigzag_count : varint_count;
          incoming[lane].value_count = zigzag ? zigzag_count : varint_count;
        end
        ITEM_TRUE, ITEM_FALSE: begin
          incoming[lane].body_count = 6'd1;
          incoming[lane].key_count = tag_seen + 6'd1;
          incoming[lane].value_count = tag_seen + 6'd1;
        end
        ITEM_STR: begin
          incoming[lane].body_count = 6'd4 + 6'(rich.item.len);
          incoming[lane].key_count = tag_seen + 6'd4 + 6'(rich.item.len);
          incoming[lane].value_count = 6'(rich.item.len);
        end
        ITEM_OBJ_OPEN, ITEM_ARR_OPEN: begin
          incoming[lane].body_count = 6'd4;
          incoming[lane].key_count = tag_seen + 6'd4;
          incoming[lane].value_count = tag_seen;
        end
        ITEM_END: begin
          incoming[lane].body_count = 6'(rich.item.len);
          incoming[lane].key_count = tag_seen + 6'(rich.item.len);
          incoming[lane].value_count = tag_seen + 6'(rich.item.len);
        end
        default: begin
          incoming[lane].body_count = 6'd0;
          incoming[lane].key_count = tag_seen;
          incoming[lane].value_count = tag_seen;
        end
      endcase
    end
  end

  // item queue
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  token_t queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_second;
  logic [QUEUE_DEPTH-1:0] head_select;
  logic [QUEUE_DEPTH-1:0] second_select;
  logic [QUEUE_DEPTH-1:0] third_select;
  logic [QUEUE_DEPTH-1:0] fourth_select;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS-1:0] tail_second;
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

  logic [JOIN_LANES-1:0] lane_push;

  assign lane_push[0] = in_valid[0] && incoming[0].kind != ITEM_KEY;
  assign lane_push[1] = in_valid[1] && incoming[1].kind != ITEM_KEY;
  assign push_count = in_ready ? 2'(lane_push[0]) + 2'(lane_push[1]) : 2'd0;
  assign count_base = queue_count + (QUEUE_BITS+1)'(push_count);
  assign tail_second = queue_step(queue_tail, 2'd1);
  assign pop_count = 2'(take0) + 2'(take1);

  // read pointers after one or two pops, from registers only
  logic [QUEUE_BITS-1:0] head_two;
  logic [QUEUE_BITS-1:0] second_one;
  logic [QUEUE_BITS-1:0] second_two;

  assign head_two = queue_step(queue_head, 2'd2);
  assign second_one = queue_step(queue_second, 2'd1);
  assign second_two = queue_step(queue_second, 2'd2);

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic write_first;
    logic write_second;
    logic entry_clock;
    token_t stored;

    assign write_first = in_ready && (lane_push[0] || lane_push[1]) && queue_tail == QUEUE_BITS'(e);
    assign write_second = in_ready && lane_push[0] && lane_push[1] && tail_second == QUEUE_BITS'(e);

    jtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_first || write_second),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= (write_first && lane_push[0]) ? incoming[0] : incoming[1];

    assign queue[e] = stored;
  end

  // ready is registered from the exact count, with the pops of this cycle last
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_second <= QUEUE_BITS'(1);
      head_select <= QUEUE_DEPTH'(1);
      second_select <= QUEUE_DEPTH'(2);
      queue_tail <= '0;
      queue_count <= '0;
      in_ready <= 1'b0;
      held_keyed <= 1'b0;
      last_key_type <= TYPE_INT32;
    end else begin
      if (take1) begin
        queue_head <= head_two;
        queue_second <= second_two;
        head_select <= third_select;
        second_select <= fourth_select;
      end else if (take0) begin
        queue_head <= queue_second;
        queue_second <= second_one;
        head_select <= second_select;
        second_select <= third_select;
      end
      queue_tail <= queue_step(queue_tail, push_count);
      if (take1)
        queue_count <= count_base - (QUEUE_BITS+1)'(2);
      else if (take0)
        queue_count <= count_base - (QUEUE_BITS+1)'(1);
      else
        queue_count <= count_base;
      in_ready <= (count_base <= QUEUE_DEPTH - 2) || (count_base == QUEUE_DEPTH - 1 && take0) ||
                  (count_base == QUEUE_DEPTH && take1);
      if (in_ready) begin
        held_keyed <= keyed_seen;
        last_key_type <= key_type;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready)
      held_key <= key_seen;
  end

  token_t item;
  token_t next;
  logic have0;
  logic have1;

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
    logic [5:0] value_count;
    logic [15:0] start;
    logic [7:0] low;
    logic [5:0] tag_sum;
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
    control.body_count = token.body_count;
    control.value_count = token.value_count;
    control.start = token.key.start;
    control.low = token.payload[7:0];
    control.tag_sum = 6'(token.key.tag_len) + 6'(token.len);
    return control;
  endfunction

  // the head and second control fields are registered, picked a cycle ahead
  // from the stored entries that can be first, second or third after the
  // step; an entry is therefore read one cycle after the one it was written in
  control_t head_control;
  control_t second_control;
  control_t [3:0] control_ahead;
  logic [QUEUE_BITS:0] ready_count;

  assign third_select = {second_select[QUEUE_DEPTH-2:0], second_select[QUEUE_DEPTH-1]};
  assign fourth_select = {second_select[QUEUE_DEPTH-3:0], second_select[QUEUE_DEPTH-1:QUEUE_DEPTH-2]};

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
    end
  end

  // sums over the head and the item behind it, taken ahead the same way
  typedef struct packed {
    logic [6:0] key_value;
    logic [6:0] body_value;
    logic [6:0] len_value;
    logic [5:0] len_len;
  } pair_sums_t;

  // each stored entry is summed with the one behind it straight from the
  // entry registers, and selects of their own, one copy for each place
  // behind the head, pick the sums; the selects then load only the late
  // data pins of the picks
  function automatic logic [6:0] count_sum(logic [5:0] a, logic [5:0] b);
    return 7'(prefix_add(16'(a), 16'(b), 1'b0));
  endfunction

  logic [QUEUE_DEPTH-1:0] count_select [3];
  pair_sums_t [QUEUE_DEPTH-1:0] entry_sums;
  (* keep *) pair_sums_t [2:0] sums_ahead;
  pair_sums_t pair_sums;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      token_t first;
      token_t behind;
      first = queue[e];
      behind = queue[(e + 1) % QUEUE_DEPTH];
      entry_sums[e].key_value = count_sum(first.key_count, behind.value_count);
      entry_sums[e].body_value = count_sum(first.body_count, behind.value_count);
      entry_sums[e].len_value = count_sum(6'(first.len), behind.value_count);
      entry_sums[e].len_len = 6'(count_sum(6'(first.len), 6'(behind.len)));
    end
    sums_ahead = '0;
    for (int k = 0; k < 3; k++)
      for (int e = 0; e < QUEUE_DEPTH; e++)
        if (count_select[k][e])
          sums_ahead[k] = sums_ahead[k] | entry_sums[e];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (rst)
        count_select[k] <= QUEUE_DEPTH'(1) << k;
      else if (take1)
        count_select[k] <= {count_select[k][QUEUE_DEPTH-3:0], count_select[k][QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
      else if (take0)
        count_select[k] <= {count_select[k][QUEUE_DEPTH-2:0], count_select[k][QUEUE_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (take1)
      pair_sums <= sums_ahead[2];
    else if (take0)
      pair_sums <= sums_ahead[1];
    else
      pair_sums <= sums_ahead[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_control <= '0;
      second_control <= '0;
      ready_count <= '0;
    end else if (take1) begin
      head_control <= control_ahead[2];
      second_control <= control_ahead[3];
      ready_count <= queue_count - (QUEUE_BITS+1)'(2);
    end else if (take0) begin
      head_control <= control_ahead[1];
      second_control <= control_ahead[2];
      ready_count <= queue_count - (QUEUE_BITS+1)'(1);
    end else begin
      head_control <= control_ahead[0];
      second_control <= control_ahead[1];
      ready_count <= queue_count;
    end
  end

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
    item.body_count = head_control.body_count;
    item.key.start = head_control.start;
    item.payload[7:0] = head_control.low;
    next = queue[queue_second];
    next.kind = second_control.kind;
    next.flags = second_control.flags;
    next.len = second_control.len;
    next.keyed = second_control.keyed;
    next.value_bad = second_control.value_bad;
    next.key.bad_name = second_control.bad_name;
    next.key.found = second_control.found;
    next.key.tag_len = second_control.tag_len;
    next.value_count = second_control.value_count;
  end
  assign have0 = ready_count != '0;
  assign have1 = ready_count > 1;

  // assembler state

  logic [5:0] depth;
  logic depth_zero;
  logic depth_one;
  logic depth_full;
  level_t top;
  level_t second;
  level_t stack_read;
  logic [4:0] array_count;
  array_t array_top;
  array_t array_read;
  key_t key;

  assign key = item.key;

  // every entry's owner against the open level's schema, registered from the
  // schemas that the level can take at the step (see g_owner)
  logic [QUEUE_DEPTH-1:0] owner_match;
  logic owner_ok;
  logic second_owner_ok;

  assign owner_ok = (owner_match & head_select) != '0;
  assign second_owner_ok = (owner_match & second_select) != '0;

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
  logic [5:0] encoded_behind;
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
  logic [4:0] second_len;
  logic [4:0] first_at;
  logic [5:0] end_at;
  logic [5:0] count;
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
  logic pair_elements;
  logic pair_pieces;
  logic pair_value;
  logic pair_string;
  logic pair_neutral;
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

  // sums for each kind of step, from registered terms and the two head items only:
  // a tagged value or open, a single piece or element, and a pair of them
  logic [2:0] tag_early;
  logic reserve_early;
  logic [5:0] tagged_count;
  logic [5:0] pair_count;
  logic [14:0] tag_offset;
  logic [14:0] slot_link;
  // a copy of the open array's tag length for the step's sums, which keeps
  // their adders off the load of the array register
  logic [2:0] list_tag;
  (* keep *) logic [14:0] single_offset;
  (* keep *) logic [14:0] pair_offset;
  (* keep *) logic [6:0] tagged_encoded;
  (* keep *) logic [14:0] single_total;
  (* keep *) logic [14:0] pair_total;
  (* keep *) logic [6:0] single_encoded;
  (* keep *) logic [6:0] pair_encoded;
  logic single_carry;
  logic pair_carry;
  logic tagged_carry;
  logic [5:0] second_count;
  logic [6:0] tagged_value_count;
  logic [6:0] single_value_count;
  (* keep *) logic [14:0] single_value_offset;

  assign tag_early = in_object ? key.tag_len : list_tag;
  assign reserve_early = item.reserve;
  assign tagged_count = in_object ? item.key_count : 6'(list_tag) + item.body_count;
  assign pair_count = pair_sums.len_len;
  assign tag_offset = offset_add(write_offset, 7'(tag_early));
  assign slot_link = offset_add3(write_offset, 7'd2, tag_early);
  // offsets take the step's count through a prefix adder
  // the object and list forms are summed apart and picked by the level kind last
  (* keep *) logic [14:0] object_offset;
  (* keep *) logic [14:0] list_offset;
  (* keep *) logic [14:0] object_value_offset;
  (* keep *) logic [14:0] list_value_offset;

  assign object_offset = offset_add(write_offset, 7'(item.key_count));
  assign list_offset = offset_add3(write_offset, 7'(item.body_count), list_tag);
  assign object_value_offset = offset_add(write_offset, pair_sums.key_value);
  assign list_value_offset = offset_add3(write_offset, pair_sums.body_value, list_tag);
  assign single_offset = offset_add(write_offset, 7'(item.len));
  assign pair_offset = offset_add(write_offset, 7'(pair_count));
  // a string's one-byte prefix is the carry in of the length sum
  assign tagged_encoded = in_object ? 7'(head_control.tag_sum) : 7'(list_tag) + 7'(item.len);
  assign tagged_carry = item.kind == ITEM_STR && (item.flags[1] || pair_string);
  assign single_total = offset_add(string_len, 7'(item.len));
  assign pair_total = offset_add(string_len, 7'(pair_count));

  // a string's length reaches two varint bytes by the carry out of its low
  // seven bits, or when the upper bits are already set
  logic [8:0] single_low;
  logic [8:0] pair_low;
  logic single_wide;
  logic pair_wide;

  assign single_low = 9'(prefix_add(16'(string_len[6:0]), 16'(item.len), 1'b0));
  assign pair_low = 9'(prefix_add(16'(string_len[6:0]), 16'(pair_sums.len_len), 1'b0));
  assign single_wide = string_len[14:7] != 8'd0 || single_low[8:7] != 2'd0;
  assign pair_wide = string_len[14:7] != 8'd0 || pair_low[8:7] != 2'd0;

  // a closing piece adds its one-byte prefix to the step, and the second
  // prefix byte enters the length sum as its carry in, so the width compare
  // ends at that one register
  assign single_encoded = (string_open && item.flags[1]) ? 7'(item.len) + 7'd1 : 7'(item.len);
  assign pair_encoded = (string_open && next.flags[1]) ? 7'(item.len) + 7'd1 : 7'(item.len);
  assign single_carry = string_open && item.flags[1] && single_wide;
  assign pair_carry = string_open && next.flags[1] && pair_wide;

  // a plain field value behind the head adds its tag and value, a last string
  // piece behind a first one its bytes
  assign second_count = next.value_count;
  assign tagged_value_count = in_object ? pair_sums.key_value : 7'(list_tag) + pair_sums.body_value;
  assign single_value_count = pair_sums.len_value;
  assign single_value_offset = offset_add(write_offset, single_value_count);

  // line ends in the buffer word for each kind of step
  (* keep *) logic [5:0] pair_end;
  (* keep *) logic [5:0] single_value_end;
  (* keep *) logic [5:0] single_end;
  (* keep *) logic [5:0] tagged_value_end;
  (* keep *) logic [5:0] tagged_end;

  assign pair_end = 6'(write_offset[4:0]) + 6'(item.len) + 6'(next.len);
  assign single_value_end = 6'(write_offset[4:0]) + 6'(item.len) + second_count;
  assign single_end = 6'(write_offset[4:0]) + 6'(item.len);
  assign tagged_value_end = in_object ? 6'(write_offset[4:0]) + item.key_count + second_count :
                            6'(write_offset[4:0]) + 6'(list_tag) + item.body_count + second_count;
  assign tagged_end = in_object ? 6'(write_offset[4:0]) + item.key_count :
                      6'(write_offset[4:0]) + 6'(list_tag) + item.body_count;

  assign skipping = (skip_depth != 6'd0) || skip_string;

  // a level move is a push for an opening item that can open a level here; any
  // other opening item in an array escapes it and pops, so the selects behind
  // the move need no step decision
  logic move_push;
  logic array_push;

  assign move_push = (item.kind == ITEM_OBJ_OPEN || item.kind == ITEM_ARR_OPEN) &&
                     (depth_zero || in_object || (in_list && item.kind == ITEM_OBJ_OPEN && array_top.message));
  assign array_push = in_object && item.kind == ITEM_ARR_OPEN;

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
    encoded_behind = 6'd0;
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
    second_len = 5'd0;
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
    pushed.schema = key.child;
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
    pair_elements = 1'b0;
    pair_pieces = 1'b0;
    pair_value = 1'b0;
    pair_string = 1'b0;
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
        pair_pieces = have1 && !item.flags[1] && next.kind == ITEM_STR && !next.flags[0] && room_wide;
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
        if (next.kind == ITEM_NUM)
          pair_elements = !array_top.boolean && next.flags[0];
        else if (next.kind == ITEM_TRUE || next.kind == ITEM_FALSE)
          pair_elements = array_top.boolean;
        pair_elements = pair_elements && emit && have1 && room_wide;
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
    pair_value = have1 && room_wide && in_object && emit && !push && !(item.kind == ITEM_STR && !item.flags[1]) &&
                 next.keyed && (next.kind == ITEM_NUM || next.kind == ITEM_TRUE || next.kind == ITEM_FALSE) &&
                 !next.key.bad_name && next.key.found && second_owner_ok && !next.value_bad &&
                 (string_open ? pair_sums.len_value : pair_sums.key_value) <= 7'd32;
    if (pair_elements || pair_pieces)
      second_len = next.len;
    // a list's tag is taken at its largest, five bytes, so the bound needs no sum
    pair_string = have1 && room_wide && (in_object || in_list) && !string_open && emit && item.kind == ITEM_STR &&
                  !item.flags[1] && next.kind == ITEM_STR && !next.flags[0] && next.flags[1] &&
                  (in_object ? pair_sums.key_value <= 7'd32 : pair_sums.body_value <= 7'd27);
    if (pair_value || pair_string)
      second_len = 5'(second_count);
    first_at = write_offset[4:0] + ((string_open || in_packed) ? 5'd0 : 5'(tag_early) + (reserve_early ? 5'd4 : 5'd0));
    slot_offset = tag_offset;

    // strings: a first piece opens a slot, the last fills it
    if (emit && item.kind == ITEM_STR && !string_open) begin
      string_open_next = !item.flags[1] && !pair_string;
      string_len_next = {10'd0, item.len};
      string_slot_next = slot_offset;
    end
    string_total = pair_pieces ? pair_total : single_total;
    if (emit && string_open) begin
      string_len_next = string_total;
      string_last = item.flags[1] || (pair_pieces && next.flags[1]);
      if (string_last) begin
        string_open_next = 1'b0;
        fill_slot = 1'b1;
        patch_entry.length = 1'b1;
        patch_entry.offset = string_slot;
        patch_entry.data = 16'(string_total);
      end
    end
    if (string_open || in_packed) begin
      count = (pair_pieces || pair_elements) ? pair_count : pair_value ? 6'(single_value_count) : 6'(item.len);
      end_at = (pair_pieces || pair_elements) ? pair_end : pair_value ? single_value_end : single_end;
    end else begin
      count = (pair_value || pair_string) ? 6'(tagged_value_count) : tagged_count;
      end_at = (pair_value || pair_string) ? tagged_value_end : tagged_end;
    end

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
    if (push) begin
      depth_next = depth + 6'd1;
      pushed.parent_base = level_length;
      pushed.parent_step = emit ? tag_early : 3'd0;
      length_set = 1'b1;
      if (pushed.kind != LEVEL_LIST)
        pushed.offset = slot_offset;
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
      encoded_increment = (pair_pieces || pair_elements) ? pair_encoded : single_encoded;
      encoded_carry = pair_pieces ? pair_carry : single_carry;
      encoded_behind = (pair_pieces || pair_elements) ? 6'(next.len) : pair_value ? second_count : 6'd0;
    end else if (emit) begin
      encoded_increment = tagged_encoded;
      encoded_carry = tagged_carry;
      encoded_behind = (pair_value || pair_string) ? second_count : 6'd0;
    end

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
      encoded_behind = 6'd0;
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
      encoded_behind = 6'd0;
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
      pair_elements = 1'b0;
      pair_pieces = 1'b0;
      pair_value = 1'b0;
      pair_string = 1'b0;
    end

    // the next offset as one pick among the sums, by the final step decision
    run_step = emit && (string_open || in_packed);
    tag_step = emit && !string_open && !in_packed;
    end_drop = item.kind == ITEM_END && record;
    write_offset_next = ({15{!emit && !pop_rewind && !end_drop}} & write_offset) |
                        ({15{pop_rewind}} & rewind_offset) |
                        ({15{end_drop}} & start_offset) |
                        ({15{run_step && (pair_pieces || pair_elements)}} & pair_offset) |
                        ({15{run_step && !pair_pieces && !pair_elements && pair_value}} & single_value_offset) |
                        ({15{run_step && !pair_pieces && !pair_elements && !pair_value}} & single_offset) |
                        ({15{tag_step && in_object && (pair_value || pair_string)}} & object_value_offset) |
                        ({15{tag_step && !in_object && (pair_value || pair_string)}} & list_value_offset) |
                        ({15{tag_step && in_object && !pair_value && !pair_string}} & object_offset) |
                        ({15{tag_step && !in_object && !pair_value && !pair_string}} & list_offset);

    stall = stall || full_stall || !patch_space || (record && !record_space) ||
            (rewind_needed && patch_count != '0);
    take0 = have0 && !stall;
    take1 = take0 && !start_drop && item.kind != ITEM_END &&
            (pair_elements || pair_pieces || pair_value || pair_string || pair_neutral);
  end

  // a value behind the head goes to the writer as its tag and value bytes
  logic [127:0] second_bytes;

  always_comb begin
    logic [34:0] tag_bits;
    token_t wide;
    wide = queue[queue_second];
    tag_bits = {3'd0, wide.key.field, 3'b000};
    second_bytes = next.payload;
    if (next.keyed && (next.kind == ITEM_NUM || next.kind == ITEM_TRUE || next.kind == ITEM_FALSE)) begin
      second_bytes = next.payload << (8 * next.key.tag_len);
      for (int i = 0; i < 5; i++)
        if (i < next.key.tag_len)
          second_bytes[8*i +: 8] = {(i + 1) < next.key.tag_len, tag_bits[7*i +: 7]};
    end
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
      array_count <= 5'd0;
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
        array_count <= 5'd0;
      else if (push_array)
        array_count <= array_count + 5'd1;
      else if ((pop || pop_rewind) && !in_object)
        array_count <= array_count - 5'd1;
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

  assign level_move = take0 && (push || pop || pop_rewind);
  assign read_index = depth[4:0] - 5'd3;
  assign write_index = depth[4:0] - 5'd2;
  assign stack_read = levels[read_index];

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
      rewind_offset <= write_offset;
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

    assign owner_next = queue[e].key.owner;

    assign same_top = owner_next == top.schema;
    assign same_second = owner_next == second.schema;
    assign same_pushed = owner_next == pushed.schema;

    always_ff @(posedge clk) begin
      if (!level_move)
        owner_match[e] <= same_top;
      else if (move_push)
        owner_match[e] <= same_pushed;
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

  assign array_move = take0 && (push_array || ((pop || pop_rewind) && !in_object));
  assign array_read_index = array_count[3:0] - 4'd2;
  assign array_write_index = array_count[3:0] - 4'd1;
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
    end else begin
      array_top <= array_read;
      list_tag <= array_read.tag_len;
    end
  end

  for (genvar e = 0; e < ARRAY_DEPTH - 1; e++) begin : g_array
    logic entry_clock;
    array_t stored;

    jtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (array_count != 5'd0 && array_write_index == 4'(e)),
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
  localparam logic [14:0] WIDE_LIMIT = IMAGE_LIMIT - 15'd96;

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

  assign patch_kept = patch_count - patch_taken[0] - {patch_taken[1], 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      patch_taken <= 2'd0;
      patch_count <= '0;
      patch_space <= 1'b1;
    end else begin
      patch_taken <= patch_done;
      if (take0 && patch) begin
        patch_count <= patch_kept + 1'b1;
        patch_space <= patch_count <= (PATCH_DEPTH - 2);
      end else begin
        patch_count <= patch_kept;
        patch_space <= patch_count <= (PATCH_DEPTH - 1);
      end
    end
  end

  // step, patch and record registers

  logic step_valid;
  logic [14:0] step_offset;
  logic [31:0] step_start;
  logic [5:0] step_end;
  logic [15:0] step_window;
  logic [28:0] step_field;
  logic step_wire_two;
  logic [2:0] step_tag_len;
  logic step_slot;
  logic [5:0] step_slot_length;
  logic [127:0] step_first;
  logic [127:0] step_second;
  logic [4:0] step_first_len;
  logic [4:0] step_second_len;
  logic [4:0] step_first_at;
  logic [4:0] step_second_at;
  logic patch_valid;
  patch_t patch_register;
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
      record_register_valid <= 1'b0;
      message_dropped <= 1'b0;
      buffer_stall <= 1'b0;
    end else begin
      buffer_stall <= have0 && full_stall;
      step_valid <= take0 && emit;
      patch_valid <= take0 && patch;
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
      step_window[b] <= 4'(b - write_offset[6:3]) < 4'd5;
    step_field <= tag_field;
    step_wire_two <= wire_two;
    step_tag_len <= tag_len;
    step_slot <= reserve;
    step_slot_length <= (item.kind == ITEM_STR && item.flags[1]) ? 6'(item.len) : pair_string ? 6'(second_count) + 6'(item.len) : 6'd0;
    step_first <= item.payload;
    step_second <= second_bytes;
    step_first_len <= first_len;
    step_second_len <= second_len;
    step_first_at <= first_at;
    step_second_at <= (string_open || in_packed) ? write_offset[4:0] + item.len : write_offset[4:0] + 5'(tagged_count);
    patch_register <= patch_entry;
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
    .step_field        (step_field),
    .step_wire_two     (step_wire_two),
    .step_tag_len      (step_tag_len),
    .step_slot         (step_slot),
    .step_slot_length  (step_slot_length),
    .step_first        (step_first),
    .step_second       (step_second),
    .step_first_len    (step_first_len),
    .step_second_len   (step_second_len),
    .step_first_at     (step_first_at),
    .step_second_at    (step_second_at),
    .patch_valid       (patch_valid),
    .patch_message     (patch_register.message),
    .patch_length      (patch_register.length),
    .patch_two         (patch_register.two),
    .patch_offset      (patch_register.offset),
    .patch_data        (patch_register.data),
    .patch_stop        (patch_register.stop),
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

  assign idle = queue_count == '0 && !message_open && !step_valid && !patch_valid && patch_count == '0 &&
                writer_idle && !record_register_valid;

endmodule
