module jtx_assemble
  import jtx_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6,
  parameter int PATCH_DEPTH = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [SCHEMA_BITS-1:0]      root_schema,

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

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int PATCH_BITS = $clog2(PATCH_DEPTH + 1);
  localparam logic [14:0] IMAGE_LIMIT = 15'd16384;

  localparam logic [1:0] LEVEL_OBJECT = 2'd0;
  localparam logic [1:0] LEVEL_PACKED = 2'd1;
  localparam logic [1:0] LEVEL_LIST = 2'd2;

  // queued item, compacted from the rich item
  // flags: KEY [0] bad name [1] found, STR [0] first [1] last,
  // NUM [0] usable for the last key's type [1] fraction, END [0] malformed
  typedef struct packed {
    item_kind_t kind;
    logic [3:0] flags;
    logic [4:0] len;
    logic [15:0] pos;
    logic [127:0] payload;
  } token_t;

  typedef struct packed {
    logic found;
    logic bad_name;
    logic [15:0] start;
    logic [7:0] owner;
    logic [7:0] child;
    logic [3:0] scalar_type;
    logic repeated;
    logic [28:0] field;
    logic [2:0] tag_len;
  } key_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] schema;
    logic [14:0] out_len;
    logic [14:0] field_start;
    logic [15:0] prev_tail;
    logic [2:0] tag_len;
    logic [28:0] field;
    logic [3:0] scalar_type;
    logic [15:0] key_start;
  } level_t;

  typedef struct packed {
    logic [14:0] offset;
    logic [5:0] count;
    logic [31:0] tag;
    logic [2:0] tag_len;
    logic slot;
    logic [7:0] slot_length;
    logic [127:0] first;
    logic [4:0] first_len;
    logic [127:0] second;
    logic [4:0] second_len;
  } step_t;

  typedef struct packed {
    logic message;
    logic two;
    logic [14:0] offset;
    logic [15:0] data;
    logic [14:0] stop;
  } patch_t;

  function automatic key_t key_of(token_t token);
    key_t key;
    key.found = token.flags[1];
    key.bad_name = token.flags[0];
    key.start = token.pos;
    key.owner = token.payload[49:42];
    key.child = token.payload[41:34];
    key.scalar_type = token.payload[33:30];
    key.repeated = token.payload[29];
    key.field = token.payload[28:0];
    key.tag_len = token.len[2:0];
    return key;
  endfunction

  function automatic logic numeric_type(logic [3:0] scalar_type);
    return (scalar_type <= TYPE_SINT64) || (scalar_type == TYPE_ENUM);
  endfunction

  function automatic logic text_type(logic [3:0] scalar_type);
    return (scalar_type == TYPE_STRING) || (scalar_type == TYPE_BYTES);
  endfunction

  function automatic logic [15:0] varint_of(logic [14:0] length);
    if (length < 15'd128)
      return {8'h00, 1'b0, length[6:0]};
    else
      return {1'b0, length[13:7], 1'b1, length[6:0]};
  endfunction

  // item decode into the queue

  // numbers take the encoding of the last key's type, which is their own field's
  // in every case that is not escaped anyway; the root schema is latched at a
  // message's first item and rides on its open item
  token_t [JOIN_LANES-1:0] incoming;
  logic [3:0] last_key_type;
  logic [3:0] key_type;
  logic [3:0] lane_key_type;
  logic first_item;
  logic first_item_next;
  logic [SCHEMA_BITS-1:0] message_schema;
  logic [SCHEMA_BITS-1:0] schema_seen;
  logic [SCHEMA_BITS-1:0] schema_next;

  always_comb begin
    key_type = last_key_type;
    first_item_next = first_item;
    schema_next = message_schema;
    lane_key_type = last_key_type;
    for (int lane = 0; lane < JOIN_LANES; lane++) begin
      rich_item_t rich;
      logic [3:0] type_seen;
      logic zigzag;
      logic fits;
      rich = in_items[lane];
      type_seen = key_type;
      if (in_valid[lane] && rich.item.kind == ITEM_KEY)
        key_type = rich.descriptor.scalar_type;
      schema_seen = first_item_next ? root_schema : schema_next;
      if (in_valid[lane]) begin
        schema_next = schema_seen;
        first_item_next = rich.item.kind == ITEM_END;
      end
      zigzag = (type_seen == TYPE_SINT32) || (type_seen == TYPE_SINT64);
      case (type_seen)
        TYPE_INT32, TYPE_ENUM, TYPE_SINT32: fits = rich.number.fits_i32;
        TYPE_UINT32: fits = rich.number.fits_u32;
        TYPE_UINT64: fits = rich.number.fits_u64;
        default: fits = rich.number.fits_i64;
      endcase
      incoming[lane].kind = rich.item.kind;
      incoming[lane].flags = rich.item.flags;
      incoming[lane].len = rich.item.len;
      incoming[lane].pos = rich.item.stop;
      incoming[lane].payload = rich.item.text;
      case (rich.item.kind)
        ITEM_KEY: begin
          incoming[lane].flags = {2'b00, rich.found, rich.item.flags[0] | rich.item.flags[1]};
          incoming[lane].pos = rich.item.start;
          incoming[lane].payload = {78'd0, rich.descriptor.owner, rich.descriptor.child, rich.descriptor.scalar_type,
                                    rich.descriptor.repeated, rich.descriptor.field};
          if (rich.descriptor.field[28:25] != 4'd0)
            incoming[lane].len = 5'd5;
          else if (rich.descriptor.field[24:18] != 7'd0)
            incoming[lane].len = 5'd4;
          else if (rich.descriptor.field[17:11] != 7'd0)
            incoming[lane].len = 5'd3;
          else if (rich.descriptor.field[10:4] != 7'd0)
            incoming[lane].len = 5'd2;
          else
            incoming[lane].len = 5'd1;
        end
        ITEM_NUM: begin
          incoming[lane].flags = {2'b00, rich.item.flags[1], ~rich.item.flags[1] & ~rich.item.flags[2] & fits};
          incoming[lane].len = {1'b0, zigzag ? rich.number.zigzag_len : rich.number.varint_len};
          incoming[lane].payload = {48'd0, zigzag ? rich.number.zigzag : rich.number.varint};
        end
        ITEM_TRUE, ITEM_FALSE: begin
          incoming[lane].len = 5'd1;
          incoming[lane].payload = {127'd0, rich.item.kind == ITEM_TRUE};
        end
        ITEM_OBJ_OPEN: begin
          incoming[lane].len = 5'd0;
          incoming[lane].payload = {120'd0, schema_seen};
        end
        ITEM_STR: begin
        end
        default: begin
          incoming[lane].len = 5'd0;
        end
      endcase
    end
    lane_key_type = key_type;
  end

  // item queue

  token_t queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0] queue_count;
  logic [1:0] push_count;
  logic [1:0] pop_count;
  logic [QUEUE_BITS-1:0] head_next;
  logic [QUEUE_BITS-1:0] tail_next;

  function automatic logic [QUEUE_BITS-1:0] queue_step(logic [QUEUE_BITS-1:0] index, logic [1:0] amount);
    logic [QUEUE_BITS:0] sum;
    sum = index + amount;
    if (sum >= QUEUE_DEPTH)
      sum = sum - QUEUE_DEPTH;
    return sum[QUEUE_BITS-1:0];
  endfunction

  always_comb begin
    push_count = 2'd0;
    if (in_ready) begin
      for (int lane = 0; lane < JOIN_LANES; lane++)
        push_count = push_count + in_valid[lane];
    end
  end

  assign tail_next = queue_step(queue_tail, push_count);
  assign head_next = queue_step(queue_head, pop_count);

  always_ff @(posedge clk) begin
    if (in_ready && in_valid[0])
      queue[queue_tail] <= incoming[0];
    if (in_ready && in_valid[1])
      queue[queue_step(queue_tail, 2'd1)] <= incoming[1];
  end

  // ready counts no pop, so it leaves room for two items a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      in_ready <= 1'b0;
      last_key_type <= TYPE_INT32;
      first_item <= 1'b1;
      message_schema <= '0;
    end else begin
      queue_head <= head_next;
      queue_tail <= tail_next;
      queue_count <= queue_count + push_count - pop_count;
      in_ready <= (queue_count + push_count) <= (QUEUE_DEPTH - 2);
      if (in_ready) begin
        last_key_type <= lane_key_type;
        first_item <= first_item_next;
        message_schema <= schema_next;
      end
    end
  end

  token_t head0;
  token_t head1;
  logic have0;
  logic have1;

  assign head0 = queue[queue_head];
  assign head1 = queue[queue_step(queue_head, 2'd1)];
  assign have0 = queue_count != 0;
  assign have1 = queue_count > 1;

  // assembler state

  logic [5:0] depth;
  level_t top;
  level_t second;
  level_t stack [MAX_DEPTH-2];
  key_t key;

  logic [5:0] skip_depth;
  logic skip_string;
  logic [3:0] skip_kind;
  logic [15:0] skip_start;

  logic string_open;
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
  logic [15:0] chain_head;
  logic [15:0] chain_tail;

  logic [14:0] buffer_room;
  logic [14:0] image_room;
  logic room_wide;
  logic room_exact;
  logic room_checked;
  logic image_fits;
  logic buffer_fits;
  logic [PATCH_BITS-1:0] patch_count;
  logic patch_space;
  logic patch_done;

  level_t stack_read;
  logic [4:0] read_index;
  logic [4:0] write_index;

  assign read_index = depth[4:0] - 5'd3;
  assign write_index = depth[4:0] - 5'd2;
  assign stack_read = stack[read_index];

  // step decision

  logic skipping;
  logic pair_key_value;
  token_t subject;
  key_t field_key;

  assign skipping = (skip_depth != 6'd0) || skip_string;

  function automatic logic value_kind(item_kind_t kind);
    return kind inside {ITEM_NUM, ITEM_TRUE, ITEM_FALSE, ITEM_NULL, ITEM_STR, ITEM_OBJ_OPEN, ITEM_ARR_OPEN};
  endfunction

  function automatic logic neutral_kind(item_kind_t kind);
    return kind inside {ITEM_KEY, ITEM_NUM, ITEM_TRUE, ITEM_FALSE, ITEM_NULL, ITEM_STR};
  endfunction

  assign pair_key_value = have1 && head0.kind == ITEM_KEY && value_kind(head1.kind) && !drop && !skipping &&
                          !string_open && depth != 6'd0 && top.kind == LEVEL_OBJECT && room_wide;
  assign subject = pair_key_value ? head1 : head0;
  assign field_key = pair_key_value ? key_of(head0) : key;

  // next state
  logic take0;
  logic take1;
  logic stall;
  logic [5:0] depth_next;
  level_t top_next;
  level_t second_next;
  logic stack_write;
  key_t key_next;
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
  logic [15:0] chain_head_next;
  logic [15:0] chain_tail_next;

  // step outputs
  logic emit;
  step_t step;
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
  logic in_object;
  logic in_packed;
  logic in_list;
  logic [1:0] name_problem;
  logic [3:0] escape_kind;
  logic array_escape;
  logic field_escape;
  logic push;
  level_t pushed;
  logic pop_fold;
  logic pop_rewind;
  logic fill_slot;
  logic reserve;
  logic rewind_needed;
  logic [14:0] slot_offset;
  logic [2:0] tag_len;
  logic [5:0] count;
  logic [5:0] out_count;
  logic bump;
  logic [14:0] string_total;
  logic [14:0] top_plus;
  logic [4:0] pair_len;
  logic pair_elements;
  logic pair_pieces;
  logic pair_neutral;
  logic start_drop;
  logic [3:0] start_drop_kind;
  logic [3:0] start_drop_detail;
  logic [15:0] fill_data;
  logic fill_two;
  logic [14:0] fill_offset;

  // lengths and offsets for each kind of step, summed ahead of the decision
  logic slot_kind;
  logic [7:0] string_single;
  logic [7:0] string_pair;
  logic bump_single;
  logic bump_pair;
  logic [14:0] field_out;
  logic [14:0] list_out;
  logic [14:0] plain_out;
  logic [14:0] pair_out;
  logic [14:0] field_offset;
  logic [14:0] list_offset;
  logic [14:0] plain_offset;
  logic [14:0] pair_offset;
  logic [14:0] fold_out;
  logic [14:0] unfold_out;

  assign slot_kind = subject.kind inside {ITEM_STR, ITEM_OBJ_OPEN, ITEM_ARR_OPEN};
  assign string_single = string_len[6:0] + subject.len;
  assign string_pair = string_len[6:0] + subject.len + head1.len;
  assign bump_single = string_open && string_len < 15'd128 && string_single[7];
  assign bump_pair = string_open && string_len < 15'd128 && string_pair[7];
  assign field_out = top.out_len + field_key.tag_len + slot_kind + subject.len;
  assign list_out = top.out_len + top.tag_len + slot_kind + subject.len;
  assign plain_out = top.out_len + subject.len + bump_single;
  assign pair_out = top.out_len + subject.len + head1.len + bump_pair;
  assign field_offset = write_offset + field_key.tag_len + {slot_kind, 2'b00} + subject.len;
  assign list_offset = write_offset + top.tag_len + {slot_kind, 2'b00} + subject.len;
  assign plain_offset = write_offset + subject.len;
  assign pair_offset = write_offset + subject.len + head1.len;
  assign fold_out = second.out_len + top.out_len + (top.kind != LEVEL_LIST && top.out_len >= 15'd128);
  assign unfold_out = second.out_len - ((top.kind == LEVEL_PACKED) ? top.tag_len + 15'd1 : 15'd0);

  always_comb begin
    take0 = 1'b0;
    take1 = 1'b0;
    stall = 1'b0;
    depth_next = depth;
    top_next = top;
    second_next = second;
    stack_write = 1'b0;
    key_next = key;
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
    write_offset_next = write_offset;
    start_offset_next = start_offset;
    chain_head_next = chain_head;
    chain_tail_next = chain_tail;

    emit = 1'b0;
    step = '0;
    step.offset = write_offset;
    step.tag = {field_key.field, 3'b010};
    step.tag_len = field_key.tag_len;
    step.first = subject.payload;
    step.first_len = subject.len;
    step.second = head1.payload;
    patch = 1'b0;
    patch_entry = '0;
    record = 1'b0;
    record_kind = 4'd0;
    record_detail = 4'd0;
    record_start = field_key.start;
    record_stop = subject.pos;
    dropped = 1'b0;
    full_stall = 1'b0;

    in_object = depth != 6'd0 && top.kind == LEVEL_OBJECT;
    in_packed = depth != 6'd0 && top.kind == LEVEL_PACKED;
    in_list = depth != 6'd0 && top.kind == LEVEL_LIST;
    name_problem = 2'd0;
    escape_kind = 4'd0;
    array_escape = 1'b0;
    field_escape = 1'b0;
    push = 1'b0;
    pushed = '0;
    pushed.field_start = write_offset;
    pushed.prev_tail = chain_tail;
    pushed.tag_len = field_key.tag_len;
    pushed.field = field_key.field;
    pushed.scalar_type = field_key.scalar_type;
    pushed.key_start = field_key.start;
    pushed.schema = field_key.child;
    pop_fold = 1'b0;
    pop_rewind = 1'b0;
    fill_slot = 1'b0;
    reserve = 1'b0;
    rewind_needed = 1'b0;
    tag_len = 3'd0;
    bump = 1'b0;
    pair_len = 5'd0;
    pair_elements = 1'b0;
    pair_pieces = 1'b0;
    pair_neutral = 1'b0;
    start_drop = 1'b0;
    start_drop_kind = ESC_MALFORMED;
    start_drop_detail = BAD_SYNTAX;
    fill_data = varint_of(top.out_len);
    fill_two = top.out_len >= 15'd128;
    fill_offset = top.field_start + top.tag_len;

    // classify the subject
    if (subject.kind == ITEM_END) begin
      // handled below
    end else if (drop) begin
      pair_neutral = have1 && head1.kind != ITEM_END;
    end else if (skipping) begin
      if (skip_string) begin
        pair_neutral = have1 && !subject.flags[1] && head1.kind == ITEM_STR && !head1.flags[1];
      end else begin
        pair_neutral = have1 && neutral_kind(subject.kind) && neutral_kind(head1.kind);
      end
    end else if (string_open) begin
      if (subject.kind != ITEM_STR || subject.flags[0]) begin
        start_drop = 1'b1;
      end else begin
        emit = 1'b1;
        pair_pieces = have1 && !subject.flags[1] && head1.kind == ITEM_STR && !head1.flags[0] && room_wide;
      end
    end else if (depth == 6'd0) begin
      if (subject.kind == ITEM_OBJ_OPEN && !root_done)
        push = 1'b1;
      else
        start_drop = 1'b1;
      start_drop_detail = BAD_BARE_VALUE;
      pushed.kind = LEVEL_OBJECT;
      pushed.schema = subject.payload[SCHEMA_BITS-1:0];
    end else if (in_object) begin
      if (subject.kind == ITEM_KEY) begin
        key_next = key_of(subject);
      end else if (subject.kind == ITEM_OBJ_CLOSE) begin
        pop_fold = 1'b1;
        fill_slot = depth != 6'd1;
      end else if (subject.kind == ITEM_ARR_CLOSE) begin
        start_drop = 1'b1;
        start_drop_detail = BAD_UNBALANCED;
      end else begin
        if (field_key.bad_name)
          name_problem = 2'd2;
        else if (!field_key.found || field_key.owner != top.schema)
          name_problem = 2'd1;
        if (name_problem != 2'd0) begin
          field_escape = 1'b1;
          escape_kind = {2'b00, name_problem};
        end else if (subject.kind == ITEM_NULL) begin
          // omitted
        end else if (field_key.scalar_type > TYPE_MESSAGE) begin
          field_escape = 1'b1;
          escape_kind = ESC_BAD_VALUE;
        end else if (field_key.repeated) begin
          if (subject.kind == ITEM_ARR_OPEN) begin
            push = 1'b1;
            if (text_type(field_key.scalar_type) || field_key.scalar_type == TYPE_MESSAGE) begin
              pushed.kind = LEVEL_LIST;
            end else begin
              pushed.kind = LEVEL_PACKED;
              emit = 1'b1;
              reserve = 1'b1;
              tag_len = field_key.tag_len;
              step.first_len = 5'd0;
            end
          end else begin
            field_escape = 1'b1;
            escape_kind = ESC_BAD_VALUE;
          end
        end else begin
          case (subject.kind)
            ITEM_NUM: begin
              if (!numeric_type(field_key.scalar_type)) begin
                field_escape = 1'b1;
                escape_kind = ESC_BAD_VALUE;
              end else if (subject.flags[1]) begin
                field_escape = 1'b1;
                escape_kind = ESC_NOT_INTEGER;
              end else if (!subject.flags[0]) begin
                field_escape = 1'b1;
                escape_kind = ESC_BAD_VALUE;
              end else begin
                emit = 1'b1;
                tag_len = field_key.tag_len;
                step.tag = {field_key.field, 3'b000};
              end
            end
            ITEM_TRUE, ITEM_FALSE: begin
              if (field_key.scalar_type != TYPE_BOOL) begin
                field_escape = 1'b1;
                escape_kind = ESC_BAD_VALUE;
              end else begin
                emit = 1'b1;
                tag_len = field_key.tag_len;
                step.tag = {field_key.field, 3'b000};
              end
            end
            ITEM_STR: begin
              if (!text_type(field_key.scalar_type)) begin
                field_escape = 1'b1;
                escape_kind = ESC_BAD_VALUE;
              end else begin
                emit = 1'b1;
                reserve = 1'b1;
                tag_len = field_key.tag_len;
              end
            end
            ITEM_OBJ_OPEN: begin
              if (field_key.scalar_type != TYPE_MESSAGE) begin
                field_escape = 1'b1;
                escape_kind = ESC_BAD_VALUE;
              end else begin
                push = 1'b1;
                pushed.kind = LEVEL_OBJECT;
                emit = 1'b1;
                reserve = 1'b1;
                tag_len = field_key.tag_len;
                step.first_len = 5'd0;
              end
            end
            default: begin
              field_escape = 1'b1;
              escape_kind = ESC_BAD_VALUE;
            end
          endcase
        end
      end
    end else begin
      // inside an array
      step.tag = {top.field, 3'b010};
      step.tag_len = top.tag_len;
      if (subject.kind == ITEM_ARR_CLOSE) begin
        if (in_packed && top.out_len == 15'd0) begin
          pop_rewind = 1'b1;
        end else begin
          pop_fold = 1'b1;
          fill_slot = in_packed;
        end
      end else if (subject.kind == ITEM_OBJ_CLOSE) begin
        start_drop = 1'b1;
        start_drop_detail = BAD_UNBALANCED;
      end else if (subject.kind == ITEM_KEY) begin
        start_drop = 1'b1;
      end else if (in_packed) begin
        if (subject.kind == ITEM_NUM && numeric_type(top.scalar_type)) begin
          if (subject.flags[1]) begin
            array_escape = 1'b1;
            escape_kind = ESC_NOT_INTEGER;
          end else if (!subject.flags[0]) begin
            array_escape = 1'b1;
            escape_kind = ESC_BAD_VALUE;
          end else begin
            emit = 1'b1;
          end
        end else if ((subject.kind == ITEM_TRUE || subject.kind == ITEM_FALSE) && top.scalar_type == TYPE_BOOL) begin
          emit = 1'b1;
        end else begin
          array_escape = 1'b1;
          escape_kind = ESC_BAD_VALUE;
        end
        if (head1.kind == ITEM_NUM)
          pair_elements = numeric_type(top.scalar_type) && head1.flags[0];
        else if (head1.kind == ITEM_TRUE || head1.kind == ITEM_FALSE)
          pair_elements = top.scalar_type == TYPE_BOOL;
        pair_elements = pair_elements && emit && have1 && room_wide;
      end else begin
        if (subject.kind == ITEM_STR && text_type(top.scalar_type)) begin
          emit = 1'b1;
          reserve = 1'b1;
          tag_len = top.tag_len;
        end else if (subject.kind == ITEM_OBJ_OPEN && top.scalar_type == TYPE_MESSAGE) begin
          push = 1'b1;
          emit = 1'b1;
          reserve = 1'b1;
          tag_len = top.tag_len;
          step.first_len = 5'd0;
          pushed.kind = LEVEL_OBJECT;
          pushed.schema = top.schema;
          pushed.tag_len = top.tag_len;
          pushed.field = top.field;
          pushed.scalar_type = TYPE_MESSAGE;
          pushed.key_start = top.key_start;
        end else begin
          array_escape = 1'b1;
          escape_kind = ESC_BAD_VALUE;
        end
      end
    end

    // strings: a first piece opens a slot, the last fills it
    if (emit && subject.kind == ITEM_STR && !string_open) begin
      string_open_next = !subject.flags[1];
      string_len_next = {10'd0, subject.len};
      string_slot_next = write_offset + tag_len;
    end
    if (pair_pieces)
      pair_len = head1.len;
    string_total = string_len + subject.len + pair_len;
    if (emit && string_open) begin
      string_len_next = string_total;
      bump = (string_len < 15'd128) && (string_total >= 15'd128);
      if (subject.flags[1] || (pair_pieces && head1.flags[1])) begin
        string_open_next = 1'b0;
        fill_slot = 1'b1;
        fill_data = varint_of(string_total);
        fill_two = string_total >= 15'd128;
        fill_offset = string_slot;
      end
    end

    // bytes of the step
    if (pair_elements)
      pair_len = head1.len;
    step.tag_len = tag_len;
    step.slot = reserve;
    step.slot_length = 8'd0;
    if (subject.kind == ITEM_STR && subject.flags[1])
      step.slot_length = {3'd0, subject.len};
    if (reserve && subject.kind != ITEM_STR)
      step.first_len = 5'd0;
    step.second_len = pair_len;
    count = tag_len + (reserve ? 6'd4 : 6'd0) + step.first_len + pair_len;
    step.count = count;
    out_count = count - (reserve ? 6'd3 : 6'd0) + bump;
    if (tag_len != 3'd0)
      top_plus = in_object ? field_out : list_out;
    else if (pair_pieces || pair_elements)
      top_plus = pair_out;
    else
      top_plus = plain_out;
    slot_offset = write_offset + tag_len;

    // escapes
    if (field_escape) begin
      if (subject.kind == ITEM_OBJ_OPEN || subject.kind == ITEM_ARR_OPEN) begin
        skip_depth_next = 6'd1;
        skip_kind_next = escape_kind;
        skip_start_next = field_key.start;
      end else if (subject.kind == ITEM_STR && !subject.flags[1]) begin
        skip_string_next = 1'b1;
        skip_kind_next = escape_kind;
        skip_start_next = field_key.start;
      end else begin
        record = 1'b1;
        record_kind = escape_kind;
      end
    end
    if (array_escape) begin
      pop_rewind = 1'b1;
      skip_depth_next = (subject.kind == ITEM_OBJ_OPEN || subject.kind == ITEM_ARR_OPEN) ? 6'd2 : 6'd1;
      skip_kind_next = escape_kind;
      skip_start_next = top.key_start;
      emit = 1'b0;
    end

    // skipped content
    if (skipping && !drop && subject.kind != ITEM_END) begin
      record_kind = skip_kind;
      record_start = skip_start;
      if (skip_string) begin
        if (subject.flags[1]) begin
          skip_string_next = 1'b0;
          record = 1'b1;
        end
      end else if (subject.kind == ITEM_OBJ_OPEN || subject.kind == ITEM_ARR_OPEN) begin
        if (depth + skip_depth >= MAX_DEPTH) begin
          start_drop = 1'b1;
          start_drop_detail = BAD_DEPTH;
        end else begin
          skip_depth_next = skip_depth + 6'd1;
        end
      end else if (subject.kind == ITEM_OBJ_CLOSE || subject.kind == ITEM_ARR_CLOSE) begin
        skip_depth_next = skip_depth - 6'd1;
        record = skip_depth == 6'd1;
      end
    end

    // depth over the stack, escaped containers included
    if (!drop && !skipping && !string_open && depth == MAX_DEPTH &&
        (subject.kind == ITEM_OBJ_OPEN || subject.kind == ITEM_ARR_OPEN)) begin
      start_drop = 1'b1;
      start_drop_detail = BAD_DEPTH;
    end

    // stack moves
    if (push) begin
      depth_next = depth + 6'd1;
      top_next = pushed;
      second_next = top;
      second_next.out_len = top_plus;
      stack_write = depth >= 6'd2;
    end else if (pop_fold) begin
      depth_next = depth - 6'd1;
      top_next = second;
      top_next.out_len = fold_out;
      second_next = stack_read;
      if (depth == 6'd1)
        root_done_next = 1'b1;
    end else if (pop_rewind) begin
      depth_next = depth - 6'd1;
      top_next = second;
      top_next.out_len = unfold_out;
      second_next = stack_read;
      rewind_needed = 1'b1;
      write_offset_next = top.field_start;
      chain_tail_next = top.prev_tail;
      if (top.prev_tail[15]) begin
        patch = 1'b1;
        patch_entry.two = 1'b1;
        patch_entry.offset = top.prev_tail[14:0] + 15'd2;
        patch_entry.data = 16'h8000;
      end else begin
        chain_head_next = 16'd0;
      end
    end else if (emit) begin
      top_next.out_len = top_plus;
    end

    // chain and slots
    if (emit && reserve) begin
      chain_tail_next = {1'b1, slot_offset};
      if (chain_tail[15]) begin
        patch = 1'b1;
        patch_entry.two = 1'b1;
        patch_entry.offset = chain_tail[14:0] + 15'd2;
        patch_entry.data = {1'b0, slot_offset};
      end else begin
        chain_head_next = {1'b1, slot_offset};
      end
    end
    if (fill_slot) begin
      patch = 1'b1;
      patch_entry.two = fill_two;
      patch_entry.offset = fill_offset;
      patch_entry.data = fill_data;
    end
    if (emit) begin
      if (tag_len != 3'd0)
        write_offset_next = in_object ? field_offset : list_offset;
      else if (pair_pieces || pair_elements)
        write_offset_next = pair_offset;
      else
        write_offset_next = plain_offset;
    end

    // end of message
    if (subject.kind == ITEM_END) begin
      emit = 1'b0;
      patch = 1'b0;
      record = 1'b0;
      record_start = 16'd0;
      record_detail = 4'd0;
      if (subject.flags[0]) begin
        record = 1'b1;
        record_kind = (subject.payload[3:0] == BAD_TOO_LONG) ? ESC_OVERSIZE : ESC_MALFORMED;
        record_detail = (subject.payload[3:0] == BAD_TOO_LONG) ? 4'd1 : subject.payload[3:0];
      end else if (drop) begin
        record = 1'b1;
        record_kind = drop_kind;
        record_detail = drop_detail;
      end else if (depth != 6'd0 || string_open) begin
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
        write_offset_next = start_offset;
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
      message_number_next = message_number + 16'd1;
      chain_head_next = 16'd0;
      chain_tail_next = 16'd0;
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
    if (start_drop || drop && subject.kind != ITEM_END) begin
      depth_next = depth;
      top_next = top;
      second_next = second;
      stack_write = 1'b0;
      key_next = key;
      skip_depth_next = skip_depth;
      skip_string_next = skip_string;
      string_open_next = string_open;
      string_len_next = string_len;
      root_done_next = root_done;
      write_offset_next = write_offset;
      chain_head_next = chain_head;
      chain_tail_next = chain_tail;
      emit = 1'b0;
      patch = 1'b0;
      record = 1'b0;
      rewind_needed = 1'b0;
      pair_elements = 1'b0;
      pair_pieces = 1'b0;
    end
    stall = stall || full_stall || !patch_space || (record && !record_space) || (rewind_needed && patch_count != '0);
    take0 = have0 && !stall;
    take1 = take0 && !start_drop && subject.kind != ITEM_END &&
            (pair_key_value || pair_elements || pair_pieces || pair_neutral || (have1 && head1.kind == ITEM_KEY));
    if (take1 && head1.kind == ITEM_KEY && !pair_key_value)
      key_next = key_of(head1);
    if (pair_key_value)
      key_next = key_of(head0);
  end

  assign pop_count = {1'b0, take0} + {1'b0, take1};

  // state registers

  always_ff @(posedge clk) begin
    if (rst) begin
      depth <= 6'd0;
      skip_depth <= 6'd0;
      skip_string <= 1'b0;
      string_open <= 1'b0;
      message_open <= 1'b0;
      root_done <= 1'b0;
      drop <= 1'b0;
      message_number <= 16'd0;
      write_offset <= 15'd0;
      start_offset <= 15'd0;
      chain_head <= 16'd0;
      chain_tail <= 16'd0;
    end else if (take0) begin
      depth <= depth_next;
      skip_depth <= skip_depth_next;
      skip_string <= skip_string_next;
      string_open <= string_open_next;
      message_open <= message_open_next;
      root_done <= root_done_next;
      drop <= drop_next;
      message_number <= message_number_next;
      write_offset <= write_offset_next;
      start_offset <= start_offset_next;
      chain_head <= chain_head_next;
      chain_tail <= chain_tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take0) begin
      top <= top_next;
      second <= second_next;
      key <= key_next;
      skip_kind <= skip_kind_next;
      skip_start <= skip_start_next;
      string_len <= string_len_next;
      string_slot <= string_slot_next;
      drop_kind <= drop_kind_next;
      drop_detail <= drop_detail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take0 && stack_write)
      stack[write_index] <= second;
  end

  // room in the buffer and in the image, exact only when the offset held for a cycle
  logic [14:0] buffer_used;
  logic [14:0] image_used;

  assign buffer_used = write_offset - free_offset;
  assign image_used = write_offset - start_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_room <= IMAGE_LIMIT;
      image_room <= IMAGE_LIMIT;
      room_wide <= 1'b1;
      room_exact <= 1'b0;
      room_checked <= 1'b0;
    end else begin
      buffer_room <= IMAGE_LIMIT - buffer_used;
      image_room <= IMAGE_LIMIT - image_used;
      room_wide <= (buffer_used <= IMAGE_LIMIT - 15'd64) && (image_used <= IMAGE_LIMIT - 15'd64);
      room_exact <= !take0;
      room_checked <= !take0 && room_exact;
    end
  end

  always_ff @(posedge clk) begin
    image_fits <= count <= image_room;
    buffer_fits <= count <= buffer_room;
  end

  // patches in flight, from this stage to the writer's queue head
  always_ff @(posedge clk) begin
    if (rst) begin
      patch_count <= '0;
      patch_space <= 1'b1;
    end else begin
      patch_count <= patch_count + (take0 && patch) - patch_done;
      patch_space <= (patch_count + (take0 && patch)) <= (PATCH_DEPTH - 2);
    end
  end

  // step, patch and record registers

  logic step_valid;
  step_t step_register;
  logic patch_valid;
  patch_t patch_register;
  logic record_register_valid;
  logic [3:0] record_register_kind;
  logic [3:0] record_register_detail;
  logic [15:0] record_register_number;
  logic [15:0] record_register_start;
  logic [15:0] record_length;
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
    step_register <= step;
    patch_register <= patch_entry;
    record_register_kind <= record_kind;
    record_register_detail <= record_detail;
    record_register_number <= message_number;
    record_register_start <= record_start;
    record_length <= record_stop - record_start;
  end

  assign record_valid = record_register_valid;
  assign record_data = {record_register_kind, record_register_detail, record_register_number,
                        4'd0, record_register_start, 4'd0, record_length};

  jtx_rob_writer #(
    .PATCH_DEPTH (PATCH_DEPTH)
  ) u_writer (
    .clk               (clk),
    .rst               (rst),
    .step_valid        (step_valid),
    .step_offset       (step_register.offset),
    .step_count        (step_register.count),
    .step_tag          (step_register.tag),
    .step_tag_len      (step_register.tag_len),
    .step_slot         (step_register.slot),
    .step_slot_length  (step_register.slot_length),
    .step_first        (step_register.first),
    .step_first_len    (step_register.first_len),
    .step_second       (step_register.second),
    .step_second_len   (step_register.second_len),
    .patch_valid       (patch_valid),
    .patch_message     (patch_register.message),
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
