module jtx_dispatch
  import jtx_pkg::*;
#(
  parameter int RESULT_DEPTH = MATCHER_CREDITS,
  parameter int NUMBER_DEPTH = 4
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_enable,

  input  item_t [ITEM_LANES-1:0]                in_item,
  input  logic [ITEM_LANES-1:0]                 in_valid,
  output logic                                  in_ready,

  input  logic [SCHEMA_BITS-1:0]                root_schema,
  input  logic                                  scope_write,
  input  logic [5:0]                            scope_index,
  input  logic [31:0]                           scope_entry,
  input  logic [5:0]                            scope_read_index,
  output logic [31:0]                           scope_read_entry,

  output logic [ITEM_LANES-1:0]                 push_valid,
  output item_t [ITEM_LANES-1:0]                push_item,
  output logic [ITEM_LANES-1:0]                 push_result,
  output logic [ITEM_LANES-1:0]                 push_unit,
  input  logic                                  join_room,
  input  logic [MATCHERS-1:0]                   key_pop,

  output logic [MATCHERS-1:0]                   issue_valid,
  output logic [MATCHERS-1:0]                   issue_null,
  output logic [MATCHERS-1:0][SCHEMA_BITS-1:0]  issue_schema,
  output logic [MATCHERS-1:0][15:0]             issue_name_hash,
  output logic [MATCHERS-1:0][8*TEXT_BYTES-1:0] issue_name,
  input  logic [MATCHERS-1:0]                   slot_request,
  input  logic [MATCHERS-1:0]                   result_valid,
  input  logic [MATCHERS-1:0]                   result_found,
  input  descriptor_t [MATCHERS-1:0]            result_descriptor,

  output logic [CONVERTERS-1:0]                 number_valid,
  output logic [CONVERTERS-1:0][79:0]           number_digits,
  output logic [CONVERTERS-1:0]                 number_negative,
  input  logic [CONVERTERS-1:0]                 number_ready
);

  localparam int NAME_BITS = 8 * TEXT_BYTES;
  localparam int CREDIT_BITS = $clog2(RESULT_DEPTH + 1);
  localparam int QUEUE_BITS = $clog2(NUMBER_DEPTH);

  // scope of an open container
  localparam logic [1:0] SCOPE_UNKNOWN = 2'd0;
  localparam logic [1:0] SCOPE_KNOWN = 2'd1;
  localparam logic [1:0] SCOPE_WAIT = 2'd2;

  typedef struct packed {
    logic [1:0] state;
    logic [SCHEMA_BITS-1:0] schema;
  } scope_t;

  // how an open container gets its scope
  localparam logic [1:0] PUSH_ROOT = 2'd0;
  localparam logic [1:0] PUSH_LINK = 2'd1;
  localparam logic [1:0] PUSH_COPY = 2'd2;
  localparam logic [1:0] PUSH_UNKNOWN = 2'd3;

  // where a window entry comes from when a group completes
  localparam logic [1:0] FROM_LANE = 2'd0;
  localparam logic [1:0] FROM_WINDOW = 2'd1;
  localparam logic [1:0] FROM_DEEP = 2'd2;
  localparam logic [1:0] FROM_NONE = 2'd3;

  // depth levels inside a group: level 4 is the stack top before the group
  localparam int BASE_LEVEL = 4;

  logic accept;

  // lane decode
  logic [ITEM_LANES-1:0] lane_key;
  logic [ITEM_LANES-1:0] lane_open;
  logic [ITEM_LANES-1:0] lane_object_open;
  logic [ITEM_LANES-1:0] lane_close;
  logic [ITEM_LANES-1:0] lane_end;
  logic [ITEM_LANES-1:0] lane_convert;
  logic [ITEM_LANES-1:0] lane_key_bad;

  always_comb begin
    for (int i = 0; i < ITEM_LANES; i++) begin
      lane_key[i] = in_valid[i] && in_item[i].kind == ITEM_KEY;
      lane_object_open[i] = in_valid[i] && in_item[i].kind == ITEM_OBJ_OPEN;
      lane_open[i] = lane_object_open[i] || (in_valid[i] && in_item[i].kind == ITEM_ARR_OPEN);
      lane_close[i] = in_valid[i] && (in_item[i].kind == ITEM_OBJ_CLOSE || in_item[i].kind == ITEM_ARR_CLOSE);
      lane_end[i] = in_valid[i] && in_item[i].kind == ITEM_END;
      lane_convert[i] = in_valid[i] && in_item[i].kind == ITEM_NUM && !in_item[i].flags[1] && !in_item[i].flags[2];
      lane_key_bad[i] = in_item[i].flags[0] || in_item[i].flags[1];
    end
  end

  // key slots and unit assignment
  logic key_toggle;
  logic number_toggle;
  logic [1:0] key_rank [ITEM_LANES];
  logic [1:0] number_rank [ITEM_LANES];
  logic [1:0] slot_present;
  logic [1:0] slot_lane [2];
  logic [1:0] key_count;
  logic [2:0] number_count;

  always_comb begin
    key_count = '0;
    number_count = '0;
    for (int i = 0; i < ITEM_LANES; i++) begin
      key_rank[i] = key_count;
      number_rank[i] = number_count[1:0];
      if (lane_key[i]) key_count = key_count + 2'd1;
      if (lane_convert[i]) number_count = number_count + 3'd1;
    end
  end

  // keys never sit in adjacent lanes, since a key is always followed by its value
  assign slot_lane[0] = lane_key[0] ? 2'd0 : lane_key[1] ? 2'd1 : lane_key[2] ? 2'd2 : 2'd3;
  assign slot_lane[1] = lane_key[0] && lane_key[2] ? 2'd2 : 2'd3;
  assign slot_present[0] = lane_key != '0;
  assign slot_present[1] = (lane_key[0] && lane_key[2]) || ((lane_key[0] || lane_key[1]) && lane_key[3]);

  logic [NAME_BITS-1:0] slot_name [2];
  logic [15:0] slot_hash [2];
  logic [15:0] lane_name_hash [ITEM_LANES];

  // every lane is hashed, so the slot's lane is picked after the hash rather than before it
  for (genvar i = 0; i < ITEM_LANES; i++) begin : g_name_hash
    jtx_name_hash u_name_hash (.name(in_item[i].text), .hash(lane_name_hash[i]));
  end

  assign slot_name[0] = in_item[slot_lane[0]].text;
  assign slot_name[1] = in_item[slot_lane[1]].text;
  assign slot_hash[0] = lane_name_hash[slot_lane[0]];
  assign slot_hash[1] = lane_name_hash[slot_lane[1]];

  // group structure, from the kinds alone
  logic previous_key;
  logic message_start;
  logic [1:0] lane_push [ITEM_LANES];
  logic [ITEM_LANES-1:0] lane_link;
  logic [ITEM_LANES-1:0][1:0] lane_top_kind;
  logic [ITEM_LANES-1:0][1:0] lane_top_index;
  logic [3:0] lane_level_after [ITEM_LANES];
  logic [3:0] group_level;
  logic group_fresh;
  logic group_last_key;
  logic group_ends_message;
  logic [1:0] group_last_lane;
  logic [ITEM_LANES-1:0] lane_message_start;

  // the container of a lane is the nearest open before it with only balanced items between,
  // else the entry as many levels under the old top as there were closes before it; a copy
  // is followed back to where its scope comes from, so the pass reads registers only
  localparam logic [1:0] TOP_WINDOW = 2'd0;
  localparam logic [1:0] TOP_LANE = 2'd1;
  localparam logic [1:0] TOP_ROOT = 2'd2;
  localparam logic [1:0] TOP_UNKNOWN = 2'd3;

  logic [ITEM_LANES-1:0] lane_neutral;

  always_comb begin
    logic [1:0] closes;
    logic [1:0] opens;
    closes = '0;
    opens = '0;
    for (int i = 0; i < ITEM_LANES; i++) begin
      logic contained;
      int container;
      lane_neutral[i] = !lane_open[i] && !lane_close[i] && !lane_end[i];
      contained = 1'b0;
      container = 0;
      if (i >= 1 && lane_open[i-1]) begin
        contained = 1'b1;
        container = i - 1;
      end else if (i >= 2 && lane_open[i-2] && lane_neutral[i-1]) begin
        contained = 1'b1;
        container = i - 2;
      end else if (i >= 3 && lane_open[i-3]
                   && ((lane_neutral[i-2] && lane_neutral[i-1]) || (lane_open[i-2] && lane_close[i-1]))) begin
        contained = 1'b1;
        container = i - 3;
      end
      lane_top_kind[i] = TOP_WINDOW;
      lane_top_index[i] = closes - opens;
      // the container is read at a fixed lane, so that no lane reads one that is still to be set
      for (int j = 0; j < i; j++) begin
        if (contained && container == j) begin
          case (lane_push[j])
            PUSH_ROOT: lane_top_kind[i] = TOP_ROOT;
            PUSH_LINK: lane_top_kind[i] = TOP_LANE;
            PUSH_COPY: lane_top_kind[i] = lane_top_kind[j];
            default: lane_top_kind[i] = TOP_UNKNOWN;
          endcase
          lane_top_index[i] = lane_push[j] == PUSH_COPY ? lane_top_index[j] : 2'(j);
        end
      end
      if (lane_close[i]) closes = closes + 2'd1;
      if (lane_open[i]) opens = opens + 2'd1;
    end
  end

  // level after each lane: the old top plus the opens less the closes since the last end,
  // summed in parallel rather than lane after lane
  always_comb begin
    logic signed [3:0] change [ITEM_LANES];
    for (int i = 0; i < ITEM_LANES; i++) begin
      change[i] = lane_open[i] ? 4'sd1 : lane_close[i] ? -4'sd1 : 4'sd0;
    end
    for (int i = 0; i < ITEM_LANES; i++) begin
      logic signed [3:0] sum;
      sum = 4'sd0;
      for (int j = 0; j <= i; j++) begin
        logic restart;
        restart = 1'b0;
        for (int k = j; k <= i; k++) restart = restart | lane_end[k];
        if (!restart) sum = sum + change[j];
      end
      lane_level_after[i] = 4'(BASE_LEVEL) + 4'(sum);
    end
    group_level = lane_level_after[ITEM_LANES-1];
    group_fresh = lane_end != '0;
  end

  always_comb begin
    logic after_key;
    logic starting;

    after_key = previous_key;
    starting = message_start;
    group_last_key = previous_key;
    group_last_lane = '0;

    for (int i = 0; i < ITEM_LANES; i++) begin
      lane_message_start[i] = in_valid[i] && starting;
      lane_push[i] = PUSH_UNKNOWN;
      lane_link[i] = 1'b0;
      if (lane_open[i]) begin
        if (starting) begin
          lane_push[i] = PUSH_ROOT;
        end else if (after_key) begin
          lane_push[i] = PUSH_LINK;
          lane_link[i] = 1'b1;
        end else if (lane_object_open[i]) begin
          lane_push[i] = PUSH_COPY;
        end
      end
      if (in_valid[i]) begin
        after_key = lane_key[i];
        starting = lane_end[i];
        group_last_key = lane_key[i];
        group_last_lane = 2'(i);
      end
    end

    group_ends_message = starting;
  end

  // items go to the join in input order as they are accepted. a message's opening object
  // carries the root schema that its keys are looked up in, marked by its unit bit, so that
  // the assembler never samples the register again
  always_comb begin
    for (int i = 0; i < ITEM_LANES; i++) begin
      push_valid[i] = accept && in_valid[i];
      push_item[i] = in_item[i];
      push_result[i] = lane_key[i] || lane_convert[i];
      push_unit[i] = lane_key[i] ? key_toggle ^ key_rank[i][0] : number_toggle ^ number_rank[i][0];
      if (lane_message_start[i] && in_item[i].kind == ITEM_OBJ_OPEN) begin
        push_item[i].text[SCHEMA_BITS-1:0] = root_schema;
        push_unit[i] = 1'b1;
      end
    end
  end

  // group register
  logic s_valid;
  logic [2:0] s_cursor;
  logic [ITEM_LANES-1:0] s_lane_valid;
  logic [ITEM_LANES-1:0] s_key;
  logic [ITEM_LANES-1:0] s_key_bad;
  logic [ITEM_LANES-1:0] s_lane_slot;
  logic [1:0] s_push [ITEM_LANES];
  logic [ITEM_LANES-1:0] s_link;
  logic [ITEM_LANES-1:0][1:0] s_top_kind;
  logic [ITEM_LANES-1:0][1:0] s_top_index;
  logic [3:0] s_level_after [ITEM_LANES];
  logic [ITEM_LANES-1:0] s_open;
  logic [ITEM_LANES-1:0] s_fresh_at;
  logic [3:0] s_level;
  logic s_fresh;
  logic [1:0] s_last_lane;
  logic [1:0] s_slot_present;
  logic [1:0] s_slot_lane [2];
  logic [1:0] s_slot_matcher;
  logic [NAME_BITS-1:0] s_slot_name [2];
  logic [15:0] s_slot_hash [2];
  logic [SCHEMA_BITS-1:0] root_latched;
  logic [15:0] root_hash;
  logic [15:0] root_schema_hash;
  logic s_last_slot;
  logic [15:0] s_parent_hash;
  logic s_parent_bad;
  logic group_clock;

  jtx_clock_gate u_gate_group (.clk(clk), .enable(accept), .test_enable(test_enable), .gated_clock(group_clock));

  always_ff @(posedge group_clock) begin
    s_lane_valid <= in_valid;
    s_key <= lane_key;
    s_key_bad <= lane_key_bad;
    for (int i = 0; i < ITEM_LANES; i++) s_lane_slot[i] <= key_rank[i][0];
    for (int i = 0; i < ITEM_LANES; i++) s_push[i] <= lane_push[i];
    s_link <= lane_link;
    s_top_kind <= lane_top_kind;
    s_top_index <= lane_top_index;
    for (int i = 0; i < ITEM_LANES; i++) s_level_after[i] <= lane_level_after[i];
    s_open <= lane_open;
    s_fresh_at <= lane_end;
    s_level <= group_level;
    s_fresh <= group_fresh;
    s_last_lane <= group_last_lane;
    s_slot_present <= slot_present;
    for (int i = 0; i < 2; i++) s_slot_lane[i] <= slot_lane[i];
    s_slot_matcher <= {!key_toggle, key_toggle};
    for (int i = 0; i < 2; i++) s_slot_name[i] <= slot_name[i];
    for (int i = 0; i < 2; i++) s_slot_hash[i] <= slot_hash[i];
    s_parent_hash <= s_slot_hash[s_last_slot];
    s_parent_bad <= s_key_bad[s_slot_lane[s_last_slot]];
    s_last_slot <= slot_present[1];
    if (lane_message_start != '0) begin
      root_latched <= root_schema;
      root_hash <= root_schema_hash;
    end
  end

  jtx_schema_hash u_root_hash (.schema(root_schema), .hash(root_schema_hash));

  // pushes that stay on the stack, and the four entries under the new top, are only needed
  // when the group completes, late in the pass
  logic [ITEM_LANES-1:0] s_survive;
  logic [1:0] s_window_from [4];
  logic [1:0] s_window_index [4];

  always_comb begin
    logic [1:0] pushed_lane [9];
    logic [8:0] pushed_valid;
    for (int l = 0; l < 9; l++) pushed_lane[l] = '0;
    pushed_valid = '0;
    for (int i = 0; i < ITEM_LANES; i++) begin
      if (s_open[i]) begin
        pushed_valid[s_level_after[i]] = 1'b1;
        pushed_lane[s_level_after[i]] = 2'(i);
      end
      if (s_fresh_at[i]) pushed_valid = '0;
    end
    for (int i = 0; i < ITEM_LANES; i++) begin
      s_survive[i] = s_open[i] && pushed_valid[s_level_after[i]] && pushed_lane[s_level_after[i]] == 2'(i)
                  && s_level_after[i] <= s_level;
    end
    for (int k = 0; k < 4; k++) begin
      int target;
      target = int'(s_level) - k;
      if (target >= 1 && pushed_valid[target]) begin
        s_window_from[k] = FROM_LANE;
        s_window_index[k] = pushed_lane[target];
      end else if (s_fresh || target > BASE_LEVEL) begin
        s_window_from[k] = FROM_NONE;
        s_window_index[k] = '0;
      end else if (target >= 1) begin
        s_window_from[k] = FROM_WINDOW;
        s_window_index[k] = 2'(BASE_LEVEL - target);
      end else begin
        s_window_from[k] = FROM_DEEP;
        s_window_index[k] = 2'(-target);
      end
    end
  end

  // scope stack: the four entries under the top in registers, the rest in four banks by depth
  scope_t window [4];
  scope_t stack [4][8];
  logic [5:0] depth;
  scope_t deep [4];

  // rows of the four banks below the window, kept beside the depth
  function automatic logic [11:0] bank_rows(input logic [5:0] level);
    logic [5:0] lowest;
    logic [11:0] rows;
    lowest = level - 6'd8;
    for (int b = 0; b < 4; b++) begin
      logic [1:0] offset;
      logic [5:0] address;
      offset = 2'(b) - lowest[1:0];
      address = lowest + 6'(offset);
      rows[3*b +: 3] = address[4:2];
    end
    return rows;
  endfunction

  logic [11:0] deep_rows;

  always_comb begin
    scope_t bank_read [4];
    for (int b = 0; b < 4; b++) bank_read[b] = stack[b][deep_rows[3*b +: 3]];
    for (int k = 0; k < 4; k++) deep[k] = bank_read[2'(depth[1:0] - 2'(k + 1))];
  end

  logic [15:0] deep_hash [4];

  for (genvar k = 0; k < 4; k++) begin : g_deep_hash
    jtx_schema_hash u_schema_hash (.schema(deep[k].schema), .hash(deep_hash[k]));
  end

  // scope map
  logic [SCOPE_ENTRIES-1:0] map_valid;
  logic [9:0] map_tag [SCOPE_ENTRIES];
  logic [SCHEMA_BITS-1:0] map_child [SCOPE_ENTRIES];

  for (genvar e = 0; e < SCOPE_ENTRIES; e++) begin : g_map
    logic entry_clock;
    logic valid;
    logic [9:0] tag;
    logic [SCHEMA_BITS-1:0] child;
    jtx_clock_gate u_gate (.clk(clk), .enable(scope_write && scope_index == 6'(e)), .test_enable(test_enable),
                           .gated_clock(entry_clock));
    always_ff @(posedge entry_clock) begin
      valid <= scope_entry[31];
      tag <= scope_entry[25:16];
      child <= scope_entry[7:0];
    end
    assign map_valid[e] = valid;
    assign map_tag[e] = tag;
    assign map_child[e] = child;
  end

  assign scope_read_entry = {map_valid[scope_read_index], 5'b0, map_tag[scope_read_index], 8'b0,
                             map_child[scope_read_index]};

  // a pass runs from the cursor to the end of the group and looks up at most one link. a group
  // with two links ends its first pass at the first one, since the second link's lookup needs
  // the first one's answer
  logic [1:0] pass_end;
  logic [1:0] pass_link;
  logic [ITEM_LANES-1:0] lanes_left;

  always_comb begin
    for (int i = 0; i < ITEM_LANES; i++) lanes_left[i] = 3'(i) >= s_cursor;
  end

  // the end and link of the next pass are worked out a cycle ahead, from the new group at accept
  // or from the lanes after this pass's end, so the map lookup starts from a register
  logic [1:0] first_pass_end;
  logic [1:0] first_link;
  logic [1:0] next_link;
  logic [ITEM_LANES-1:0] lane_done;
  logic group_done;
  logic [3:0] window_link;

  always_comb begin
    logic [2:0] links;
    links = '0;
    first_link = '0;
    next_link = s_last_lane;
    for (int i = ITEM_LANES - 1; i >= 0; i--) begin
      if (lane_link[i]) first_link = 2'(i);
      if (s_link[i] && 2'(i) > pass_end) next_link = 2'(i);
    end
    for (int i = 0; i < ITEM_LANES; i++) links = links + 3'(lane_link[i]);
    first_pass_end = links > 3'd1 ? first_link : group_last_lane;
  end

  // the link's lane, the lanes inside it and the lanes that take its answer, one hot, kept
  // beside the pass so that no lane decodes them
  logic [ITEM_LANES-1:0] link_lane;
  logic [ITEM_LANES-1:0] behind_link;
  logic [ITEM_LANES-1:0] link_value;
  logic [ITEM_LANES-1:0] lane_is_link;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_end <= '0;
      pass_link <= '0;
      link_lane <= '0;
      behind_link <= '0;
      link_value <= '0;
    end else if (accept) begin
      pass_end <= first_pass_end;
      pass_link <= first_link;
      for (int i = 0; i < ITEM_LANES; i++) begin
        logic nested;
        nested = lane_link != '0 && 2'(i) > first_link && 2'(i) <= first_pass_end
              && lane_top_kind[i] == TOP_LANE && lane_top_index[i] == first_link;
        link_lane[i] <= lane_link != '0 && 2'(i) == first_link;
        behind_link[i] <= nested;
        link_value[i] <= (lane_link != '0 && 2'(i) == first_link) || (nested && lane_push[i] == PUSH_COPY);
      end
    end else if (lane_done[pass_end] && !group_done) begin
      pass_end <= s_last_lane;
      pass_link <= next_link;
      for (int i = 0; i < ITEM_LANES; i++) begin
        logic nested;
        nested = 2'(i) > next_link && 2'(i) <= s_last_lane && s_top_kind[i] == TOP_LANE && s_top_index[i] == next_link;
        link_lane[i] <= 2'(i) == next_link;
        behind_link[i] <= nested;
        link_value[i] <= 2'(i) == next_link || (nested && s_push[i] == PUSH_COPY);
      end
    end
  end

  // a pass can stop after its link (at a key behind a bad one), whose lanes are then done
  assign lane_is_link = link_value & lanes_left;

  scope_t pass_value_q [ITEM_LANES];

  // the schema share of every stored scope is kept in a register beside it
  logic [15:0] window_hash [4];
  logic [15:0] value_hash [ITEM_LANES];

  // the map's answer reaches its link's entry a cycle after the lookup. the entry holds the
  // fallback meanwhile, marked pending, and readers take the answer from the lookup registers,
  // so the hit drives a few registers rather than the window
  logic link_take_q;
  logic [SCHEMA_BITS-1:0] link_child_q;
  logic [15:0] link_child_hash_q;
  logic [ITEM_LANES-1:0] value_pending;
  logic [3:0] window_pending;
  scope_t value_live [ITEM_LANES];
  logic [15:0] value_hash_live [ITEM_LANES];
  scope_t window_live [4];
  logic [15:0] window_hash_live [4];

  always_comb begin
    for (int i = 0; i < ITEM_LANES; i++) begin
      value_live[i] = value_pending[i] && link_take_q ? '{state: SCOPE_KNOWN, schema: link_child_q} : pass_value_q[i];
      value_hash_live[i] = value_pending[i] && link_take_q ? link_child_hash_q : value_hash[i];
    end
    for (int k = 0; k < 4; k++) begin
      window_live[k] = window_pending[k] && link_take_q ? '{state: SCOPE_KNOWN, schema: link_child_q} : window[k];
      window_hash_live[k] = window_pending[k] && link_take_q ? link_child_hash_q : window_hash[k];
    end
  end

  scope_t lane_scope [ITEM_LANES];
  logic [15:0] lane_scope_hash [ITEM_LANES];
  scope_t early_value [ITEM_LANES];
  logic [15:0] early_hash [ITEM_LANES];
  logic stopped;
  scope_t link_fallback;
  logic [15:0] fallback_hash;
  logic held;

  always_comb begin
    scope_t values [ITEM_LANES];
    logic [15:0] hashes [ITEM_LANES];
    values = '{default: '0};
    hashes = '{default: '0};
    stopped = 1'b0;
    for (int i = 0; i < ITEM_LANES; i++) begin
      scope_t top;
      logic [15:0] top_hash;
      case (s_top_kind[i])
        TOP_WINDOW: top = window_live[s_top_index[i]];
        TOP_LANE: top = value_live[s_top_index[i]];
        TOP_ROOT: top = '{state: SCOPE_KNOWN, schema: root_latched};
        default: top = '{state: SCOPE_UNKNOWN, schema: '0};
      endcase
      case (s_top_kind[i])
        TOP_WINDOW: top_hash = window_hash_live[s_top_index[i]];
        TOP_LANE: top_hash = value_hash_live[s_top_index[i]];
        TOP_ROOT: top_hash = root_hash;
        default: top_hash = '0;
      endcase
      if (s_lane_valid[i] && lanes_left[i] && s_key[i] && !s_key_bad[i] && !behind_link[i]
          && top.state == SCOPE_WAIT) begin
        stopped = 1'b1;
      end
      lane_scope[i] = top;
      lane_scope_hash[i] = top_hash;
      lane_done[i] = s_valid && s_lane_valid[i] && lanes_left[i] && 2'(i) <= pass_end && !stopped && !held;
      if (!lanes_left[i]) begin
        values[i] = value_live[i];
        hashes[i] = value_hash_live[i];
      end else begin
        case (s_push[i])
          PUSH_ROOT: values[i] = '{state: SCOPE_KNOWN, schema: root_latched};
          PUSH_COPY: values[i] = top;
          default: values[i] = '{state: SCOPE_UNKNOWN, schema: '0};
        endcase
        case (s_push[i])
          PUSH_ROOT: hashes[i] = root_hash;
          PUSH_COPY: hashes[i] = top_hash;
          default: hashes[i] = '0;
        endcase
      end
    end
    early_value = values;
    early_hash = hashes;
  end

  // parent key of the link
  logic link_now;
  logic parent_in_group;
  logic parent_bad;

  assign link_now = (link_lane & lane_done) != '0;
  assign parent_in_group = pass_link != '0;
  assign parent_bad = parent_in_group ? s_key_bad[pass_link - 2'd1] : s_parent_bad;

  // scope map lookup. the parent scope's place and the parent key's hash are chosen a cycle
  // ahead, so the index is an XOR of registers. a parent that is the last pass's link, still
  // pending, is taken from the lookup registers
  localparam int SOURCES = 9;
  localparam int SOURCE_ROOT = 8;

  logic [SOURCES-1:0] look_source;
  logic look_chain;
  logic [15:0] look_key;
  logic [15:0] source_hash [SOURCES];
  logic [SOURCES-1:0] source_known;
  logic chain_take;
  logic parent_known;
  logic [15:0] link_hash;
  logic map_hit;
  logic [SCHEMA_BITS-1:0] map_schema;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      source_hash[k] = window_hash[k];
      source_known[k] = window[k].state == SCOPE_KNOWN;
      source_hash[4 + k] = value_hash[k];
      source_known[4 + k] = pass_value_q[k].state == SCOPE_KNOWN;
    end
    source_hash[SOURCE_ROOT] = root_hash;
    source_known[SOURCE_ROOT] = 1'b1;
  end

  always_comb begin
    chain_take = look_chain && link_take_q;
    link_hash = chain_take ? link_child_hash_q ^ look_key : '0;
    parent_known = chain_take;
    for (int s = 0; s < SOURCES; s++) begin
      if (look_source[s] && !chain_take) begin
        link_hash = link_hash | (source_hash[s] ^ look_key);
        parent_known = parent_known | source_known[s];
      end
    end
  end

  assign map_hit = map_valid[link_hash[5:0]] && map_tag[link_hash[5:0]] == link_hash[15:6];
  assign map_schema = map_child[link_hash[5:0]];

  // operands of the next cycle's lookup: the first pass of a group accepted now, the pass after
  // this one, or this pass again while it is held
  logic [SOURCES-1:0] next_source;
  logic next_chain;
  logic [15:0] next_key;

  always_comb begin
    logic [1:0] kind;
    logic [1:0] index;
    logic later;
    later = lane_done[pass_end] && !group_done;
    if (accept) begin
      kind = lane_top_kind[first_link];
      index = lane_top_index[first_link];
      next_key = first_link == '0 ? s_slot_hash[s_last_slot] : lane_name_hash[first_link - 2'd1];
    end else if (later) begin
      kind = s_top_kind[next_link];
      index = s_top_index[next_link];
      next_key = s_slot_hash[s_lane_slot[next_link - 2'd1]];
    end else begin
      kind = s_top_kind[pass_link];
      index = s_top_index[pass_link];
      next_key = pass_link == '0 ? s_parent_hash : s_slot_hash[s_lane_slot[pass_link - 2'd1]];
    end
    next_source = '0;
    next_chain = 1'b0;
    case (kind)
      TOP_WINDOW: begin
        next_source[index] = 1'b1;
        next_chain = accept && group_done && window_link[index];
      end
      TOP_LANE: begin
        next_source[4 + int'(index)] = 1'b1;
        next_chain = !accept && later && index == pass_link;
      end
      TOP_ROOT: next_source[SOURCE_ROOT] = 1'b1;
      default: next_source = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      look_source <= '0;
      look_chain <= 1'b0;
    end else begin
      look_source <= next_source;
      look_chain <= next_chain;
    end
    look_key <= next_key;
  end

  // the parent's own result, when it is already here
  logic [3:0] issue_count [MATCHERS];
  logic [3:0] result_count [MATCHERS];
  logic last_issue_matcher;
  logic [3:0] last_issue_index;
  logic last_result_valid;
  scope_t last_result_scope;
  logic [15:0] last_result_hash;
  scope_t incoming_scope [MATCHERS];
  logic [MATCHERS-1:0] incoming_last;

  // results and slot requests come from the matchers at the far edge, so they are taken into
  // flops before any logic here
  logic [MATCHERS-1:0] result_arrived;
  scope_t result_scope [MATCHERS];
  logic [15:0] result_hash [MATCHERS];
  logic [15:0] result_child_hash [MATCHERS];

  for (genvar m = 0; m < MATCHERS; m++) begin : g_result_hash
    jtx_schema_hash u_schema_hash (.schema(result_descriptor[m].child), .hash(result_child_hash[m]));
  end
  logic [MATCHERS-1:0] slot_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_arrived <= '0;
      slot_held <= '0;
    end else begin
      result_arrived <= result_valid;
      slot_held <= slot_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MATCHERS; m++) begin
      result_scope[m].state <= result_found[m] && result_descriptor[m].scalar_type == TYPE_MESSAGE
                             ? SCOPE_KNOWN : SCOPE_UNKNOWN;
      result_scope[m].schema <= result_descriptor[m].child;
      result_hash[m] <= result_child_hash[m];
    end
  end

  always_comb begin
    for (int m = 0; m < MATCHERS; m++) begin
      incoming_scope[m] = result_scope[m];
      incoming_last[m] = result_arrived[m] && last_issue_matcher == 1'(m) && result_count[m] == last_issue_index;
    end
  end

  logic parent_issued_now;
  logic resolve;
  scope_t resolve_scope;

  // the parent is issued in this pass when it sits in the group at or after the cursor
  assign parent_issued_now = parent_in_group && 3'(pass_link) > s_cursor;

  // everything but the map's answer is settled early, so the hit is the last choice made
  logic link_lookup;

  assign link_lookup = parent_known && !parent_bad;

  always_comb begin
    if (!link_lookup) begin
      link_fallback = '{state: SCOPE_UNKNOWN, schema: '0};
      fallback_hash = '0;
    end else if (!parent_issued_now && last_result_valid) begin
      link_fallback = last_result_scope;
      fallback_hash = last_result_hash;
    end else if (!parent_issued_now && incoming_last != '0) begin
      link_fallback = incoming_last[0] ? incoming_scope[0] : incoming_scope[1];
      fallback_hash = incoming_last[0] ? result_hash[0] : result_hash[1];
    end else begin
      link_fallback = '{state: SCOPE_WAIT, schema: '0};
      fallback_hash = '0;
    end
  end

  logic link_take;
  logic [15:0] map_schema_hash;
  logic [15:0] resolve_hash;

  assign link_take = link_lookup && map_hit;

  jtx_schema_hash u_map_hash (.schema(map_schema), .hash(map_schema_hash));

  // lookup result, and the wait that a miss starts, taken up a cycle later
  logic wait_pending;
  logic wait_pending_matcher;
  logic [3:0] wait_pending_index;
  logic link_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_take_q <= 1'b0;
      wait_pending <= 1'b0;
    end else begin
      link_take_q <= link_now && link_take;
      wait_pending <= link_now && link_fallback.state == SCOPE_WAIT;
    end
  end

  always_ff @(posedge clk) begin
    link_child_q <= map_schema;
    link_child_hash_q <= map_schema_hash;
    if (link_now) begin
      if (parent_issued_now) begin
        wait_pending_matcher <= s_slot_matcher[s_lane_slot[pass_link - 2'd1]];
        wait_pending_index <= issue_count[s_slot_matcher[s_lane_slot[pass_link - 2'd1]]];
      end else begin
        wait_pending_matcher <= last_issue_matcher;
        wait_pending_index <= last_issue_index;
      end
    end
  end

  assign link_wait = wait_pending && !link_take_q;

  scope_t kept_value [ITEM_LANES];
  logic [15:0] kept_hash [ITEM_LANES];

  always_comb begin
    for (int i = 0; i < ITEM_LANES; i++) begin
      kept_value[i] = resolve && early_value[i].state == SCOPE_WAIT ? resolve_scope : early_value[i];
      kept_hash[i] = resolve && early_value[i].state == SCOPE_WAIT ? resolve_hash : early_hash[i];
    end
  end

  assign group_done = lane_done[s_last_lane];

  // a key goes straight to its matcher, unless it sits inside a link of its own pass or an
  // older key for the same matcher is still in the stage. the stage keeps one key a matcher and
  // issues it a cycle later, when the link's answer is known
  logic [1:0] slot_issue;
  logic [MATCHERS-1:0] issue_now;
  logic [MATCHERS-1:0] take_valid;
  logic [MATCHERS-1:0] take_bad;
  logic [MATCHERS-1:0] take_linked;
  scope_t take_scope [MATCHERS];
  logic [15:0] take_scope_hash [MATCHERS];
  logic [MATCHERS-1:0] take_slot;

  always_comb begin
    take_valid = '0;
    take_bad = '0;
    take_linked = '0;
    take_slot = '0;
    for (int m = 0; m < MATCHERS; m++) begin
      take_scope[m] = '0;
      take_scope_hash[m] = '0;
    end
    for (int k = 0; k < 2; k++) begin
      logic m;
      m = s_slot_matcher[k];
      slot_issue[k] = s_slot_present[k] && lane_done[s_slot_lane[k]];
      take_bad[m] = s_key_bad[s_slot_lane[k]];
      take_linked[m] = behind_link[s_slot_lane[k]];
      take_scope[m] = lane_scope[s_slot_lane[k]];
      take_scope_hash[m] = lane_scope_hash[s_slot_lane[k]];
      take_slot[m] = 1'(k);
      if (slot_issue[k]) take_valid[m] = 1'b1;
    end
  end

  // key stage
  logic [MATCHERS-1:0] key_valid;
  logic [MATCHERS-1:0] key_bad;
  logic [MATCHERS-1:0] key_linked;
  logic [MATCHERS-1:0] key_wait;
  scope_t key_scope [MATCHERS];
  logic [15:0] key_scope_hash [MATCHERS];
  logic [15:0] key_hash [MATCHERS];
  logic [NAME_BITS-1:0] key_name [MATCHERS];
  scope_t key_live [MATCHERS];
  logic [15:0] key_live_hash [MATCHERS];

  // a key whose link missed while the parent's descriptor is out holds the stage, and with it
  // every pass, until that descriptor returns. the parent itself may sit beside it, and goes
  logic [MATCHERS-1:0] take_direct;
  logic [MATCHERS-1:0] take_stage;

  assign take_direct = take_valid & ~take_linked & ~key_valid;
  assign take_stage = take_valid & ~take_direct;
  assign issue_now = (key_valid & ~key_wait) | take_direct;

  always_comb begin
    for (int m = 0; m < MATCHERS; m++) begin
      key_live[m] = key_linked[m] && link_take_q ? '{state: SCOPE_KNOWN, schema: link_child_q} : key_scope[m];
      key_live_hash[m] = key_linked[m] && link_take_q ? link_child_hash_q : key_scope_hash[m];
    end
  end

  // the hold is kept in a register of its own, since every lane and the stage read it
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (held) begin
      held <= !resolve;
    end else begin
      held <= (take_stage & ~take_bad & take_linked) != '0 && link_fallback.state == SCOPE_WAIT && !link_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= '0;
      key_wait <= '0;
      key_linked <= '0;
    end else begin
      for (int m = 0; m < MATCHERS; m++) begin
        if (held) begin
          key_valid[m] <= key_valid[m] && key_wait[m];
          key_linked[m] <= 1'b0;
          key_wait[m] <= key_wait[m] && !resolve;
        end else begin
          key_valid[m] <= take_stage[m];
          key_linked[m] <= take_linked[m];
          key_wait[m] <= take_stage[m] && !take_bad[m] && take_linked[m] && link_fallback.state == SCOPE_WAIT
                      && !link_take;
        end
      end
    end
  end

  for (genvar m = 0; m < MATCHERS; m++) begin : g_key
    logic key_clock;
    logic scope_clock;
    logic bad;
    scope_t scope;
    logic [15:0] scope_hash;
    logic [15:0] name_hash;
    logic [NAME_BITS-1:0] name;
    jtx_clock_gate u_gate (.clk(clk), .enable(take_stage[m]), .test_enable(test_enable), .gated_clock(key_clock));
    jtx_clock_gate u_scope_gate (.clk(clk), .enable(held || take_stage[m]), .test_enable(test_enable),
                                 .gated_clock(scope_clock));
    always_ff @(posedge key_clock) begin
      bad <= take_bad[m];
      name_hash <= s_slot_hash[take_slot[m]];
      name <= s_slot_name[take_slot[m]];
    end
    always_ff @(posedge scope_clock) begin
      if (held) begin
        scope <= resolve && key_live[m].state == SCOPE_WAIT ? resolve_scope : key_live[m];
        scope_hash <= resolve && key_live[m].state == SCOPE_WAIT ? resolve_hash : key_live_hash[m];
      end else begin
        scope <= take_linked[m] ? link_fallback : take_scope[m];
        scope_hash <= take_linked[m] ? fallback_hash : take_scope_hash[m];
      end
    end
    assign key_bad[m] = bad;
    assign key_scope[m] = scope;
    assign key_scope_hash[m] = scope_hash;
    assign key_hash[m] = name_hash;
    assign key_name[m] = name;
  end

  // issue register towards the matchers
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= issue_now;
    end
  end

  for (genvar m = 0; m < MATCHERS; m++) begin : g_issue
    logic issue_clock;
    logic null_key;
    logic [SCHEMA_BITS-1:0] schema;
    logic [15:0] name_hash;
    logic [NAME_BITS-1:0] name;
    jtx_clock_gate u_gate (.clk(clk), .enable(issue_now[m]), .test_enable(test_enable), .gated_clock(issue_clock));
    always_ff @(posedge issue_clock) begin
      if (key_valid[m]) begin
        null_key <= key_bad[m] || key_live[m].state != SCOPE_KNOWN;
        schema <= key_live[m].schema;
        name_hash <= key_live_hash[m] ^ key_hash[m];
        name <= key_name[m];
      end else begin
        null_key <= take_bad[m] || take_scope[m].state != SCOPE_KNOWN;
        schema <= take_scope[m].schema;
        name_hash <= take_scope_hash[m] ^ s_slot_hash[take_slot[m]];
        name <= s_slot_name[take_slot[m]];
      end
    end
    assign issue_null[m] = null_key;
    assign issue_schema[m] = schema;
    assign issue_name_hash[m] = name_hash;
    assign issue_name[m] = name;
  end

  // last issued key and its result
  logic any_issue;
  logic newest_slot;

  assign any_issue = slot_issue != '0;
  assign newest_slot = slot_issue[1];

  logic wait_active;
  logic wait_matcher;
  logic [3:0] wait_index;
  logic waiting;
  logic wait_target_matcher;
  logic [3:0] wait_target_index;
  logic [MATCHERS-1:0] incoming_wait;

  // a wait that a miss starts is known a cycle after the lookup, and takes over from any older one
  assign waiting = wait_active || link_wait;
  assign wait_target_matcher = link_wait ? wait_pending_matcher : wait_matcher;
  assign wait_target_index = link_wait ? wait_pending_index : wait_index;

  always_comb begin
    for (int m = 0; m < MATCHERS; m++) begin
      incoming_wait[m] = result_arrived[m] && wait_target_matcher == 1'(m) && result_count[m] == wait_target_index;
    end
  end

  // a miss can only happen once the entries of the old wait have left the stack, so the rewrite
  // below touches every waiting entry except the new link's own value
  assign resolve = waiting && incoming_wait != '0;
  assign resolve_scope = incoming_wait[0] ? incoming_scope[0] : incoming_scope[1];
  assign resolve_hash = incoming_wait[0] ? result_hash[0] : result_hash[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int m = 0; m < MATCHERS; m++) begin
        issue_count[m] <= '0;
        result_count[m] <= '0;
      end
      last_result_valid <= 1'b0;
      wait_active <= 1'b0;
    end else begin
      for (int m = 0; m < MATCHERS; m++) begin
        issue_count[m] <= issue_count[m] + 4'(take_valid[m]);
        result_count[m] <= result_count[m] + 4'(result_arrived[m]);
      end
      if (any_issue) begin
        last_result_valid <= 1'b0;
      end else if (incoming_last != '0) begin
        last_result_valid <= 1'b1;
      end
      wait_active <= waiting && !resolve;
    end
  end

  always_ff @(posedge clk) begin
    if (any_issue) begin
      last_issue_matcher <= s_slot_matcher[newest_slot];
      last_issue_index <= issue_count[s_slot_matcher[newest_slot]];
    end
    if (!any_issue && incoming_last != '0) begin
      last_result_scope <= incoming_last[0] ? incoming_scope[0] : incoming_scope[1];
      last_result_hash <= incoming_last[0] ? result_hash[0] : result_hash[1];
    end
    if (link_wait) begin
      wait_matcher <= wait_pending_matcher;
      wait_index <= wait_pending_index;
    end
  end

  // group completion and stack update. a lane ahead of a message's end counts its level from
  // the stack's depth, a lane at or after it from an empty stack
  logic [5:0] base_depth;
  logic [5:0] lane_base [ITEM_LANES];
  scope_t plain_window [4];
  logic [15:0] plain_window_hash [4];

  assign base_depth = s_fresh ? 6'd0 : depth;

  always_comb begin
    logic ended;
    ended = 1'b0;
    for (int i = 0; i < ITEM_LANES; i++) begin
      ended = ended | s_fresh_at[i];
      lane_base[i] = ended ? 6'd0 : depth;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      scope_t value;
      logic [15:0] value_hash_in;
      case (s_window_from[k])
        FROM_WINDOW: value = window_live[s_window_index[k]];
        FROM_DEEP: value = deep[s_window_index[k]];
        FROM_LANE: value = kept_value[s_window_index[k]];
        default: value = '0;
      endcase
      case (s_window_from[k])
        FROM_WINDOW: value_hash_in = window_hash_live[s_window_index[k]];
        FROM_DEEP: value_hash_in = deep_hash[s_window_index[k]];
        FROM_LANE: value_hash_in = kept_hash[s_window_index[k]];
        default: value_hash_in = '0;
      endcase
      if (resolve && value.state == SCOPE_WAIT && s_window_from[k] != FROM_LANE) begin
        value = resolve_scope;
        value_hash_in = resolve_hash;
      end
      window_link[k] = s_window_from[k] == FROM_LANE && lane_is_link[s_window_index[k]];
      plain_window[k] = window_link[k] ? link_fallback : value;
      plain_window_hash[k] = window_link[k] ? fallback_hash : value_hash_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
      s_cursor <= '0;
      depth <= '0;
      deep_rows <= bank_rows('0);
    end else begin
      if (group_done) begin
        depth <= base_depth + 6'(s_level) - 6'(BASE_LEVEL);
        deep_rows <= bank_rows(base_depth + 6'(s_level) - 6'(BASE_LEVEL));
      end
      if (accept) begin
        s_valid <= 1'b1;
        s_cursor <= '0;
      end else if (group_done) begin
        s_valid <= 1'b0;
      end else if (s_valid) begin
        for (int i = 0; i < ITEM_LANES; i++) begin
          if (lane_done[i]) s_cursor <= 3'(i + 1);
        end
      end
    end
  end

  scope_t plain_value [ITEM_LANES];
  logic [15:0] plain_value_hash [ITEM_LANES];

  always_comb begin
    for (int i = 0; i < ITEM_LANES; i++) begin
      plain_value[i] = lane_is_link[i] ? link_fallback : kept_value[i];
      plain_value_hash[i] = lane_is_link[i] ? fallback_hash : kept_hash[i];
    end
  end

  // a link's entry is written with its fallback and marked pending for one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      value_pending <= '0;
      window_pending <= '0;
    end else begin
      value_pending <= lane_done & lane_is_link;
      window_pending <= window_link & {4{group_done}};
    end
  end

  // each entry sits on a clock gate opened by the three ways it loads
  for (genvar i = 0; i < ITEM_LANES; i++) begin : g_pass_value
    logic entry_clock;
    logic resolved;
    scope_t value;
    logic [15:0] hash;

    assign resolved = resolve && value_live[i].state == SCOPE_WAIT;

    jtx_clock_gate u_gate (.clk(clk), .enable(lane_done[i] || resolved || value_pending[i]), .test_enable(test_enable),
                           .gated_clock(entry_clock));

    always_ff @(posedge entry_clock) begin
      if (lane_done[i]) begin
        value <= plain_value[i];
        hash <= plain_value_hash[i];
      end else if (resolved) begin
        value <= resolve_scope;
        hash <= resolve_hash;
      end else begin
        value <= value_live[i];
        hash <= value_hash_live[i];
      end
    end

    assign pass_value_q[i] = value;
    assign value_hash[i] = hash;
  end

  for (genvar k = 0; k < 4; k++) begin : g_window
    logic entry_clock;
    logic resolved;
    scope_t value;
    logic [15:0] hash;

    assign resolved = resolve && window_live[k].state == SCOPE_WAIT;

    jtx_clock_gate u_gate (.clk(clk), .enable(group_done || resolved || window_pending[k]), .test_enable(test_enable),
                           .gated_clock(entry_clock));

    always_ff @(posedge entry_clock) begin
      if (group_done) begin
        value <= plain_window[k];
        hash <= plain_window_hash[k];
      end else if (resolved) begin
        value <= resolve_scope;
        hash <= resolve_hash;
      end else begin
        value <= window_live[k];
        hash <= window_hash_live[k];
      end
    end

    assign window[k] = value;
    assign window_hash[k] = hash;
  end

  // pushes reach the banks a cycle after their group completes: the window holds the top four
  // entries, and the banks are read only below them
  logic [ITEM_LANES-1:0] store_valid;
  logic [4:0] store_address [ITEM_LANES];
  scope_t store_value [ITEM_LANES];
  scope_t store_kept [ITEM_LANES];
  logic [ITEM_LANES-1:0] store_link;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= '0;
    end else begin
      store_valid <= s_survive & {ITEM_LANES{group_done}};
    end
  end

  logic store_clock;

  jtx_clock_gate u_gate_store (.clk(clk), .enable(group_done), .test_enable(test_enable), .gated_clock(store_clock));

  always_ff @(posedge store_clock) begin
    for (int i = 0; i < ITEM_LANES; i++) begin
      logic [5:0] address;
      address = lane_base[i] + 6'(s_level_after[i]) - 6'(BASE_LEVEL + 1);
      store_address[i] <= address[4:0];
      store_kept[i] <= lane_is_link[i] ? link_fallback : kept_value[i];
      store_link[i] <= lane_is_link[i];
    end
  end

  // the map's answer is applied on the way into the banks, a cycle after it was found
  always_comb begin
    for (int i = 0; i < ITEM_LANES; i++) begin
      store_value[i] = store_link[i] && link_take_q ? '{state: SCOPE_KNOWN, schema: link_child_q} : store_kept[i];
    end
  end

  // a group's surviving pushes are at consecutive depths, so each bank takes at most one
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_write;
    logic [2:0] bank_row;
    scope_t written;

    always_comb begin
      bank_write = 1'b0;
      bank_row = '0;
      written = '0;
      for (int i = 0; i < ITEM_LANES; i++) begin
        if (store_valid[i] && store_address[i][1:0] == 2'(b)) begin
          bank_write = 1'b1;
          bank_row = store_address[i][4:2];
          written = store_value[i];
        end
      end
    end

    for (genvar r = 0; r < 8; r++) begin : g_row
      logic write;
      logic rewrite;
      logic entry_clock;
      scope_t entry;

      assign write = bank_write && bank_row == 3'(r);
      assign rewrite = resolve && (write ? written.state : entry.state) == SCOPE_WAIT;

      jtx_clock_gate u_gate (.clk(clk), .enable(write || rewrite), .test_enable(test_enable),
                             .gated_clock(entry_clock));

      always_ff @(posedge entry_clock) begin
        entry <= rewrite ? resolve_scope : written;
      end
      assign stack[b][r] = entry;
    end
  end

  // number queues, one a converter, written at accept straight from the lanes
  logic [QUEUE_BITS:0] queue_count [CONVERTERS];
  logic [CONVERTERS-1:0] queue_room;

  for (genvar c = 0; c < CONVERTERS; c++) begin : g_queue
    logic [79:0] queue_digits [NUMBER_DEPTH];
    logic [NUMBER_DEPTH-1:0] queue_negative;
    logic [QUEUE_BITS-1:0] write_pointer;
    logic [QUEUE_BITS-1:0] read_pointer;
    logic [1:0] reserve_count;
    logic [1:0] write_count;
    logic [ITEM_LANES-1:0] write_lane [2];
    logic pop;

    // lanes and counts are formed as if the group were accepted, and the accept enables last
    always_comb begin
      reserve_count = '0;
      for (int w = 0; w < 2; w++) begin
        for (int i = 0; i < ITEM_LANES; i++) begin
          write_lane[w][i] = lane_convert[i] && (number_toggle ^ number_rank[i][0]) == 1'(c)
                          && number_rank[i][1] == 1'(w);
        end
        if (write_lane[w] != '0) reserve_count = reserve_count + 2'd1;
      end
      write_count = accept ? reserve_count : 2'd0;
    end

    for (genvar e = 0; e < NUMBER_DEPTH; e++) begin : g_entry
      logic wanted;
      logic entry_clock;
      logic [QUEUE_BITS-1:0] offset;
      logic [79:0] digits;
      logic negative;
      logic [79:0] new_digits;
      logic new_negative;

      assign offset = QUEUE_BITS'(e) - write_pointer;
      assign wanted = 2'(offset) < reserve_count;

      always_comb begin
        new_digits = '0;
        new_negative = 1'b0;
        for (int i = 0; i < ITEM_LANES; i++) begin
          if (write_lane[offset[0]][i]) begin
            new_digits = new_digits | in_item[i].text[79:0];
            new_negative = new_negative | in_item[i].flags[0];
          end
        end
      end

      jtx_clock_gate u_gate (.clk(clk), .enable(accept && wanted), .test_enable(test_enable),
                             .gated_clock(entry_clock));

      always_ff @(posedge entry_clock) begin
        digits <= new_digits;
        negative <= new_negative;
      end
      assign queue_digits[e] = digits;
      assign queue_negative[e] = negative;
    end

    // every outcome is formed from the count alone, and the reserve and the accept pick at the end
    logic [QUEUE_BITS:0] unreserved;
    logic [QUEUE_BITS:0] reserved;
    logic [QUEUE_BITS:0] count_step [3];
    logic [2:0] room_step;

    assign unreserved = queue_count[c] - (QUEUE_BITS+1)'(pop);

    always_comb begin
      for (int r = 0; r < 3; r++) begin
        count_step[r] = unreserved + (QUEUE_BITS+1)'(r);
        room_step[r] = unreserved <= (QUEUE_BITS+1)'(NUMBER_DEPTH - 2 - r);
      end
    end

    assign reserved = count_step[reserve_count];
    assign pop = number_valid[c] && number_ready[c];
    assign number_valid[c] = queue_count[c] != '0;
    assign number_digits[c] = queue_digits[read_pointer];
    assign number_negative[c] = queue_negative[read_pointer];

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
        queue_count[c] <= '0;
        queue_room[c] <= 1'b0;
      end else begin
        write_pointer <= write_pointer + QUEUE_BITS'(write_count);
        read_pointer <= read_pointer + QUEUE_BITS'(pop);
        queue_count[c] <= accept ? reserved : unreserved;
        queue_room[c] <= accept ? room_step[reserve_count] : room_step[0];
      end
    end
  end

  // result buffer credits at the join, taken when a key is accepted
  logic [CREDIT_BITS-1:0] credit [MATCHERS];
  logic [MATCHERS-1:0] credit_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int m = 0; m < MATCHERS; m++) begin
        credit[m] <= CREDIT_BITS'(RESULT_DEPTH);
        credit_room[m] <= 1'b0;
      end
    end else begin
      for (int m = 0; m < MATCHERS; m++) begin
        logic wanted;
        logic [CREDIT_BITS-1:0] kept;
        logic [CREDIT_BITS-1:0] spent;
        // the accept comes late, so it picks between the two outcomes
        wanted = (slot_present[0] && key_toggle == 1'(m)) || (slot_present[1] && key_toggle != 1'(m));
        kept = credit[m] + CREDIT_BITS'(key_pop[m]);
        spent = kept - 1'b1;
        credit[m] <= accept && wanted ? spent : kept;
        credit_room[m] <= accept && wanted ? spent != '0 : kept != '0;
      end
    end
  end

  // group state carried across groups
  always_ff @(posedge clk) begin
    if (rst) begin
      key_toggle <= 1'b0;
      number_toggle <= 1'b0;
      previous_key <= 1'b0;
      message_start <= 1'b1;
    end else if (accept) begin
      key_toggle <= key_toggle ^ key_count[0];
      number_toggle <= number_toggle ^ number_count[0];
      previous_key <= group_last_key;
      message_start <= group_ends_message;
    end
  end

  // a wait holds the input only while its entry is on the stack, and only for a group with a
  // key as deep as that entry, since only a key reads a scope. the entry leaves when a lane
  // closes below its depth
  logic wait_live;
  logic wait_start;
  logic [5:0] wait_depth;
  logic [5:0] start_depth;
  logic popped;
  logic s_wait_key;

  assign wait_start = link_now && link_fallback.state == SCOPE_WAIT && !link_take;
  assign start_depth = lane_base[pass_link] + 6'(s_level_after[pass_link]) - 6'(BASE_LEVEL);

  // deepest key of a group taken now, against the stack as it will be when the group is in hand.
  // a wait that starts in the same cycle counts every key, since its depth comes too late
  always_ff @(posedge clk) begin
    logic [5:0] depth_next;
    logic signed [7:0] threshold;
    logic deep_key;
    logic any_key;
    depth_next = s_valid ? base_depth + 6'(s_level) - 6'(BASE_LEVEL) : depth;
    threshold = $signed({2'b0, wait_depth}) + 8'sd4 - $signed({2'b0, depth_next});
    deep_key = 1'b0;
    for (int i = 0; i < ITEM_LANES; i++) begin
      if (lane_key[i] && !lane_key_bad[i] && $signed({4'b0, lane_level_after[i]}) >= threshold) deep_key = 1'b1;
    end
    any_key = (lane_key & ~lane_key_bad) != '0;
    if (rst) begin
      s_wait_key <= 1'b0;
    end else if (accept) begin
      s_wait_key <= deep_key || (any_key && wait_start);
    end else if (wait_start) begin
      s_wait_key <= 1'b1;
    end
  end

  always_comb begin
    popped = 1'b0;
    for (int i = 0; i < ITEM_LANES; i++) begin
      if (lane_done[i] && (s_fresh_at[i] || lane_base[i] + 6'(s_level_after[i]) < wait_depth + 6'(BASE_LEVEL)))
        popped = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_live <= 1'b0;
    end else if (wait_start) begin
      wait_live <= s_survive[pass_link] || !group_done;
    end else if (resolve || popped) begin
      wait_live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wait_start) wait_depth <= start_depth;
  end

  // a group takes the input only when the one before it ends in this pass
  logic last_pass;
  logic wait_now;

  assign last_pass = pass_end == s_last_lane;
  assign wait_now = held || (s_valid && wait_live && s_wait_key);

  assign in_ready = !rst && !held && (!s_valid || (last_pass && !(wait_live && s_wait_key))) && join_room
                 && queue_room == '1 && credit_room == '1 && slot_held == '0;
  assign accept = in_ready && in_valid[0];

  // the two key slots rely on it
  always_ff @(posedge clk) begin
    for (int i = 0; i + 1 < ITEM_LANES; i++) begin
      if (!rst && accept) assert (!(lane_key[i] && lane_key[i+1])) else $error("keys in adjacent lanes");
    end
  end

  // the input is taken only when the group before it completes
  always_ff @(posedge clk) begin
    if (!rst && accept) assert (!s_valid || group_done) else $error("group taken over an unfinished one");
    if (!rst) assert (held == ((key_valid & key_wait) != '0)) else $error("hold out of step with the stage");
  end

endmodule
