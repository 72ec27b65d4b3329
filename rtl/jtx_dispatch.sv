module jtx_dispatch
  import jtx_pkg::*;
#(
  parameter int RESULT_DEPTH = 8,
  parameter int NUMBER_DEPTH = 4
) (
  input  logic                                  clk,
  input  logic                                  rst,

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
    slot_present = '0;
    slot_lane[0] = '0;
    slot_lane[1] = '0;
    for (int i = 0; i < ITEM_LANES; i++) begin
      key_rank[i] = key_count;
      number_rank[i] = number_count[1:0];
      if (lane_key[i]) begin
        slot_present[key_count[0]] = 1'b1;
        slot_lane[key_count[0]] = 2'(i);
        key_count = key_count + 2'd1;
      end
      if (lane_convert[i]) number_count = number_count + 3'd1;
    end
  end

  logic [NAME_BITS-1:0] slot_name [2];
  logic [15:0] slot_hash [2];

  assign slot_name[0] = in_item[slot_lane[0]].text;
  assign slot_name[1] = in_item[slot_lane[1]].text;

  jtx_name_hash u_name_hash0 (.name(slot_name[0]), .hash(slot_hash[0]));
  jtx_name_hash u_name_hash1 (.name(slot_name[1]), .hash(slot_hash[1]));

  // items go to the join in input order as they are accepted
  always_comb begin
    for (int i = 0; i < ITEM_LANES; i++) begin
      push_valid[i] = accept && in_valid[i];
      push_item[i] = in_item[i];
      push_result[i] = lane_key[i] || lane_convert[i];
      push_unit[i] = lane_key[i] ? key_toggle ^ key_rank[i][0] : number_toggle ^ number_rank[i][0];
    end
  end

  // group structure, from the kinds alone
  logic previous_key;
  logic message_start;
  logic [1:0] lane_push [ITEM_LANES];
  logic [ITEM_LANES-1:0] lane_link;
  logic [ITEM_LANES-1:0] lane_top_from_lane;
  logic [1:0] lane_top_index [ITEM_LANES];
  logic [3:0] lane_level_after [ITEM_LANES];
  logic [ITEM_LANES-1:0] lane_survive;
  logic [3:0] group_level;
  logic group_fresh;
  logic group_last_key;
  logic group_ends_message;
  logic group_simple;
  logic [ITEM_LANES-1:0] lane_message_start;

  always_comb begin
    logic [1:0] pushed_lane [9];
    logic [8:0] pushed_valid;
    logic [3:0] level;
    logic fresh;
    logic after_key;
    logic starting;
    logic [2:0] links;
    logic key_after_link;

    level = 4'(BASE_LEVEL);
    fresh = 1'b0;
    after_key = previous_key;
    starting = message_start;
    pushed_valid = '0;
    links = '0;
    key_after_link = 1'b0;
    group_last_key = previous_key;
    for (int l = 0; l < 9; l++) pushed_lane[l] = '0;

    for (int i = 0; i < ITEM_LANES; i++) begin
      lane_top_from_lane[i] = pushed_valid[level];
      lane_top_index[i] = pushed_valid[level] ? pushed_lane[level] : 2'(BASE_LEVEL - level);
      lane_message_start[i] = in_valid[i] && starting;
      lane_push[i] = PUSH_UNKNOWN;
      lane_link[i] = 1'b0;
      if (lane_open[i]) begin
        if (starting) begin
          lane_push[i] = PUSH_ROOT;
        end else if (after_key) begin
          lane_push[i] = PUSH_LINK;
          lane_link[i] = 1'b1;
          links = links + 3'd1;
        end else if (lane_object_open[i]) begin
          lane_push[i] = PUSH_COPY;
        end
        level = level + 4'd1;
        pushed_valid[level] = 1'b1;
        pushed_lane[level] = 2'(i);
      end
      if (lane_close[i]) level = level - 4'd1;
      if (lane_end[i]) begin
        level = 4'(BASE_LEVEL);
        fresh = 1'b1;
        pushed_valid = '0;
      end
      if (lane_key[i] && links != '0) key_after_link = 1'b1;
      lane_level_after[i] = level;
      if (in_valid[i]) begin
        after_key = lane_key[i];
        starting = lane_end[i];
        group_last_key = lane_key[i];
      end
    end

    for (int i = 0; i < ITEM_LANES; i++) begin
      lane_survive[i] = lane_open[i] && pushed_valid[lane_level_after[i]]
                     && pushed_lane[lane_level_after[i]] == 2'(i) && lane_level_after[i] <= level;
    end
    group_level = level;
    group_fresh = fresh;
    group_ends_message = starting;
    group_simple = links < 3'd2 && !key_after_link;
  end

  // group register
  logic s_valid;
  logic s_simple;
  logic [2:0] s_cursor;
  logic [ITEM_LANES-1:0] s_lane_valid;
  logic [ITEM_LANES-1:0] s_key;
  logic [ITEM_LANES-1:0] s_key_bad;
  logic [ITEM_LANES-1:0] s_lane_slot;
  logic [1:0] s_push [ITEM_LANES];
  logic [ITEM_LANES-1:0] s_link;
  logic [ITEM_LANES-1:0] s_top_from_lane;
  logic [1:0] s_top_index [ITEM_LANES];
  logic [3:0] s_level_after [ITEM_LANES];
  logic [ITEM_LANES-1:0] s_survive;
  logic [3:0] s_level;
  logic s_fresh;
  logic [1:0] s_slot_present;
  logic [1:0] s_slot_lane [2];
  logic [1:0] s_slot_matcher;
  logic [NAME_BITS-1:0] s_slot_name [2];
  logic [15:0] s_slot_hash [2];
  logic [SCHEMA_BITS-1:0] root_latched;
  logic [15:0] last_key_hash;
  logic last_key_bad;
  logic [15:0] s_parent_hash;
  logic s_parent_bad;
  scope_t pass_value_q [ITEM_LANES];

  always_ff @(posedge clk) begin
    if (accept) begin
      s_lane_valid <= in_valid;
      s_key <= lane_key;
      s_key_bad <= lane_key_bad;
      for (int i = 0; i < ITEM_LANES; i++) s_lane_slot[i] <= key_rank[i][0];
      s_push <= lane_push;
      s_link <= lane_link;
      s_top_from_lane <= lane_top_from_lane;
      s_top_index <= lane_top_index;
      s_level_after <= lane_level_after;
      s_survive <= lane_survive;
      s_level <= group_level;
      s_fresh <= group_fresh;
      s_simple <= group_simple;
      s_slot_present <= slot_present;
      s_slot_lane <= slot_lane;
      s_slot_matcher <= {!key_toggle, key_toggle};
      s_slot_name <= slot_name;
      s_slot_hash <= slot_hash;
      if (lane_message_start != '0) root_latched <= root_schema;
      s_parent_hash <= last_key_hash;
      s_parent_bad <= last_key_bad;
      if (group_last_key) begin
        last_key_hash <= slot_hash[key_count[0] ^ 1'b1];
        last_key_bad <= lane_key_bad[slot_lane[key_count[0] ^ 1'b1]];
      end
    end
  end

  // scope stack: four banks by depth, so the four entries below the top are in different banks
  scope_t stack [4][8];
  logic [5:0] depth;
  scope_t window [4];

  scope_t bank_read [4];

  always_comb begin
    logic [5:0] lowest;
    lowest = depth - 6'd4;
    for (int b = 0; b < 4; b++) begin
      logic [1:0] offset;
      logic [5:0] address;
      offset = 2'(b) - lowest[1:0];
      address = lowest + 6'(offset);
      bank_read[b] = stack[b][address[4:2]];
    end
    for (int k = 0; k < 4; k++) begin
      logic [5:0] address;
      address = depth - 6'(k + 1);
      window[k] = bank_read[address[1:0]];
    end
  end

  // scope map
  logic map_valid [SCOPE_ENTRIES];
  logic [9:0] map_tag [SCOPE_ENTRIES];
  logic [SCHEMA_BITS-1:0] map_child [SCOPE_ENTRIES];

  always_ff @(posedge clk) begin
    if (scope_write) begin
      map_valid[scope_index] <= scope_entry[31];
      map_tag[scope_index] <= scope_entry[25:16];
      map_child[scope_index] <= scope_entry[7:0];
    end
  end

  assign scope_read_entry = {map_valid[scope_read_index], 5'b0, map_tag[scope_read_index], 8'b0,
                             map_child[scope_read_index]};

  // pass over the group: every lane before the cursor is done, one link a pass
  logic [ITEM_LANES-1:0] first_link;
  logic [1:0] link_lane;

  always_comb begin
    link_lane = '0;
    for (int i = ITEM_LANES - 1; i >= 0; i--) begin
      first_link[i] = s_link[i] && 3'(i) >= s_cursor;
      if (first_link[i]) link_lane = 2'(i);
    end
  end

  // values of the lanes before the link, which are all the link needs
  scope_t parent_scope;

  always_comb begin
    scope_t values [ITEM_LANES];
    values = '{default: '0};
    parent_scope = '0;
    for (int i = 0; i < ITEM_LANES; i++) begin
      scope_t top;
      top = window[s_top_index[i]];
      for (int j = 0; j < i; j++) begin
        if (s_top_from_lane[i] && s_top_index[i] == 2'(j)) top = values[j];
      end
      if (3'(i) < s_cursor) begin
        values[i] = pass_value_q[i];
      end else begin
        case (s_push[i])
          PUSH_ROOT: values[i] = '{state: SCOPE_KNOWN, schema: root_latched};
          PUSH_COPY: values[i] = top;
          default: values[i] = '{state: SCOPE_UNKNOWN, schema: '0};
        endcase
      end
      if (2'(i) == link_lane) parent_scope = top;
    end
  end

  // parent key of the link
  logic parent_in_group;
  logic [15:0] parent_hash;
  logic parent_bad;

  assign parent_in_group = link_lane != '0;
  assign parent_hash = parent_in_group ? s_slot_hash[s_lane_slot[link_lane - 2'd1]] : s_parent_hash;
  assign parent_bad = parent_in_group ? s_key_bad[link_lane - 2'd1] : s_parent_bad;

  // scope map lookup
  logic [15:0] parent_schema_hash;
  logic [15:0] link_hash;
  logic map_hit;
  logic [SCHEMA_BITS-1:0] map_schema;

  jtx_schema_hash u_schema_hash (.schema(parent_scope.schema), .hash(parent_schema_hash));

  assign link_hash = parent_schema_hash ^ parent_hash;
  assign map_hit = map_valid[link_hash[5:0]] && map_tag[link_hash[5:0]] == link_hash[15:6];
  assign map_schema = map_child[link_hash[5:0]];

  // the parent's own result, when it is already here
  logic [3:0] issue_count [MATCHERS];
  logic [3:0] result_count [MATCHERS];
  logic last_issue_matcher;
  logic [3:0] last_issue_index;
  logic last_result_valid;
  scope_t last_result_scope;
  scope_t incoming_scope [MATCHERS];
  logic [MATCHERS-1:0] incoming_last;

  always_comb begin
    for (int m = 0; m < MATCHERS; m++) begin
      incoming_scope[m].state = result_found[m] && result_descriptor[m].scalar_type == TYPE_MESSAGE
                              ? SCOPE_KNOWN : SCOPE_UNKNOWN;
      incoming_scope[m].schema = result_descriptor[m].child;
      incoming_last[m] = result_valid[m] && last_issue_matcher == 1'(m) && result_count[m] == last_issue_index;
    end
  end

  logic parent_issued_now;
  scope_t link_value;
  logic link_wait;

  // the parent is issued in this pass when it sits in the group at or after the cursor
  assign parent_issued_now = parent_in_group && 3'(link_lane) > s_cursor;

  always_comb begin
    link_wait = 1'b0;
    link_value = '{state: SCOPE_UNKNOWN, schema: '0};
    if (parent_scope.state == SCOPE_KNOWN && !parent_bad) begin
      if (map_hit) begin
        link_value = '{state: SCOPE_KNOWN, schema: map_schema};
      end else if (!parent_issued_now && last_result_valid) begin
        link_value = last_result_scope;
      end else if (!parent_issued_now && incoming_last != '0) begin
        link_value = incoming_last[0] ? incoming_scope[0] : incoming_scope[1];
      end else begin
        link_value = '{state: SCOPE_WAIT, schema: '0};
        link_wait = 1'b1;
      end
    end
  end

  // full pass with the link result
  scope_t pass_value [ITEM_LANES];
  scope_t lane_scope [ITEM_LANES];
  logic [ITEM_LANES-1:0] lane_done;
  logic group_done;
  logic link_done;
  logic link_taken;

  always_comb begin
    logic stopped;
    scope_t values [ITEM_LANES];
    values = '{default: '0};
    stopped = 1'b0;
    link_taken = 1'b0;
    link_done = 1'b0;
    for (int i = 0; i < ITEM_LANES; i++) begin
      scope_t top;
      top = window[s_top_index[i]];
      for (int j = 0; j < i; j++) begin
        if (s_top_from_lane[i] && s_top_index[i] == 2'(j)) top = values[j];
      end
      lane_scope[i] = top;
      if (s_lane_valid[i] && 3'(i) >= s_cursor) begin
        if (s_link[i] && link_taken) stopped = 1'b1;
        if (s_key[i] && !s_key_bad[i] && top.state == SCOPE_WAIT) stopped = 1'b1;
      end
      lane_done[i] = s_valid && s_lane_valid[i] && 3'(i) >= s_cursor && !stopped;
      if (3'(i) < s_cursor) begin
        values[i] = pass_value_q[i];
      end else begin
        case (s_push[i])
          PUSH_ROOT: values[i] = '{state: SCOPE_KNOWN, schema: root_latched};
          PUSH_LINK: values[i] = link_value;
          PUSH_COPY: values[i] = top;
          default: values[i] = '{state: SCOPE_UNKNOWN, schema: '0};
        endcase
      end
      if (lane_done[i] && s_link[i]) begin
        link_taken = 1'b1;
        link_done = 1'b1;
      end
    end
    group_done = s_valid && !stopped;
    pass_value = values;
  end

  // key issue
  logic [1:0] slot_issue;

  always_comb begin
    issue_valid = '0;
    issue_null = '0;
    for (int m = 0; m < MATCHERS; m++) begin
      issue_schema[m] = '0;
      issue_name_hash[m] = '0;
      issue_name[m] = '0;
    end
    for (int k = 0; k < 2; k++) begin
      logic m;
      scope_t scope;
      m = s_slot_matcher[k];
      scope = lane_scope[s_slot_lane[k]];
      slot_issue[k] = s_slot_present[k] && lane_done[s_slot_lane[k]];
      if (slot_issue[k]) begin
        issue_valid[m] = 1'b1;
        issue_null[m] = s_key_bad[s_slot_lane[k]] || scope.state != SCOPE_KNOWN;
        issue_schema[m] = scope.schema;
        issue_name_hash[m] = s_slot_hash[k];
        issue_name[m] = s_slot_name[k];
      end
    end
  end

  // last issued key and its result
  logic any_issue;
  logic newest_slot;

  assign any_issue = slot_issue != '0;
  assign newest_slot = slot_issue[1];

  logic wait_active;
  logic wait_matcher;
  logic [3:0] wait_index;
  logic [MATCHERS-1:0] incoming_wait;
  logic resolve;
  scope_t resolve_scope;

  always_comb begin
    for (int m = 0; m < MATCHERS; m++) begin
      incoming_wait[m] = result_valid[m] && wait_matcher == 1'(m) && result_count[m] == wait_index;
    end
  end

  // a new wait can only start once the entries of the old one have left the stack
  assign resolve = wait_active && incoming_wait != '0 && !(link_wait && link_done);
  assign resolve_scope = incoming_wait[0] ? incoming_scope[0] : incoming_scope[1];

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
        issue_count[m] <= issue_count[m] + 4'(issue_valid[m]);
        result_count[m] <= result_count[m] + 4'(result_valid[m]);
      end
      if (any_issue) begin
        last_result_valid <= 1'b0;
      end else if (incoming_last != '0) begin
        last_result_valid <= 1'b1;
      end
      if (link_wait && link_done) begin
        wait_active <= 1'b1;
      end else if (resolve) begin
        wait_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (any_issue) begin
      last_issue_matcher <= s_slot_matcher[newest_slot];
      last_issue_index <= issue_count[s_slot_matcher[newest_slot]];
    end
    if (!any_issue && incoming_last != '0) begin
      last_result_scope <= incoming_last[0] ? incoming_scope[0] : incoming_scope[1];
    end
    if (link_wait && link_done) begin
      if (parent_issued_now) begin
        wait_matcher <= s_slot_matcher[s_lane_slot[link_lane - 2'd1]];
        wait_index <= issue_count[s_slot_matcher[s_lane_slot[link_lane - 2'd1]]];
      end else begin
        wait_matcher <= last_issue_matcher;
        wait_index <= last_issue_index;
      end
    end
  end

  // group completion and stack update
  logic [5:0] base_depth;

  assign base_depth = s_fresh ? 6'd0 : depth;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
      s_cursor <= '0;
      depth <= '0;
    end else begin
      if (group_done) begin
        depth <= base_depth + 6'(s_level) - 6'(BASE_LEVEL);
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

  always_ff @(posedge clk) begin
    for (int i = 0; i < ITEM_LANES; i++) begin
      scope_t value;
      value = pass_value[i];
      if (resolve && value.state == SCOPE_WAIT) value = resolve_scope;
      if (lane_done[i]) pass_value_q[i] <= value;
      else if (resolve && pass_value_q[i].state == SCOPE_WAIT) pass_value_q[i] <= resolve_scope;
    end

    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 8; r++) begin
        logic written;
        written = 1'b0;
        for (int i = 0; i < ITEM_LANES; i++) begin
          logic [5:0] address;
          scope_t value;
          address = base_depth + 6'(s_level_after[i]) - 6'(BASE_LEVEL + 1);
          value = pass_value[i];
          if (resolve && value.state == SCOPE_WAIT) value = resolve_scope;
          if (group_done && s_survive[i] && address[1:0] == 2'(b) && address[4:2] == 3'(r)) begin
            stack[b][r] <= value;
            written = 1'b1;
          end
        end
        if (!written && resolve && stack[b][r].state == SCOPE_WAIT) stack[b][r] <= resolve_scope;
      end
    end
  end

  // number queues, one a converter
  logic [QUEUE_BITS:0] queue_count [CONVERTERS];
  logic [CONVERTERS-1:0] queue_room;

  for (genvar c = 0; c < CONVERTERS; c++) begin : g_queue
    logic [79:0] queue_digits [NUMBER_DEPTH];
    logic queue_negative [NUMBER_DEPTH];
    logic [QUEUE_BITS-1:0] write_pointer;
    logic [QUEUE_BITS-1:0] read_pointer;
    logic [1:0] write_count;
    logic [1:0] write_lane [2];
    logic pop;

    always_comb begin
      write_count = '0;
      write_lane[0] = '0;
      write_lane[1] = '0;
      for (int i = 0; i < ITEM_LANES; i++) begin
        if (lane_convert[i] && (number_toggle ^ number_rank[i][0]) == 1'(c)) begin
          write_lane[write_count[0]] = 2'(i);
          write_count = write_count + 2'd1;
        end
      end
      if (!accept) write_count = '0;
    end

    assign pop = number_valid[c] && number_ready[c];
    assign number_valid[c] = queue_count[c] != '0;
    assign number_digits[c] = queue_digits[read_pointer];
    assign number_negative[c] = queue_negative[read_pointer];

    always_ff @(posedge clk) begin
      for (int w = 0; w < 2; w++) begin
        if (2'(w) < write_count) begin
          queue_digits[write_pointer + QUEUE_BITS'(w)] <= in_item[write_lane[w]].text[79:0];
          queue_negative[write_pointer + QUEUE_BITS'(w)] <= in_item[write_lane[w]].flags[0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
        queue_count[c] <= '0;
        queue_room[c] <= 1'b0;
      end else begin
        write_pointer <= write_pointer + QUEUE_BITS'(write_count);
        read_pointer <= read_pointer + QUEUE_BITS'(pop);
        queue_count[c] <= queue_count[c] + (QUEUE_BITS+1)'(write_count) - (QUEUE_BITS+1)'(pop);
        queue_room[c] <= queue_count[c] + (QUEUE_BITS+1)'(write_count) - (QUEUE_BITS+1)'(pop)
                       <= (QUEUE_BITS+1)'(NUMBER_DEPTH - 2);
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
        logic taken;
        taken = accept && ((slot_present[0] && key_toggle == 1'(m)) || (slot_present[1] && key_toggle != 1'(m)));
        credit[m] <= credit[m] - CREDIT_BITS'(taken) + CREDIT_BITS'(key_pop[m]);
        credit_room[m] <= credit[m] - CREDIT_BITS'(taken) + CREDIT_BITS'(key_pop[m]) != '0;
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

  // a group that may need a second pass or wait holds the input for a cycle
  assign in_ready = !rst && (!s_valid || (s_simple && !wait_active)) && join_room && queue_room == '1
                 && credit_room == '1 && slot_request == '0;
  assign accept = in_ready && in_valid[0];

endmodule
