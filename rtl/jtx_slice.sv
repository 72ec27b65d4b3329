module jtx_slice
  import jtx_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic [63:0]  esc_data,
  output logic         esc_valid,
  input  logic         esc_ready,

  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic rst_core;
  logic rst_ring;

  // resets
  jtx_reset_sync u_core_reset (
    .clk           (clk_core),
    .test_mode     (test_mode),
    .async_reset_n (rst_core_n),
    .reset         (rst_core)
  );

  jtx_reset_sync u_ring_reset (
    .clk           (clk_ring),
    .test_mode     (test_mode),
    .async_reset_n (rst_ring_n),
    .reset         (rst_ring)
  );

  // configuration outputs
  logic                   enable;
  logic [SCHEMA_BITS-1:0] root_schema;
  logic                   scope_write;
  logic [5:0]             scope_index;
  logic [31:0]            scope_entry;
  logic [5:0]             scope_read_index;
  logic [31:0]            scope_read_entry;

  // input port
  logic [288:0] input_beat;
  logic         input_valid;
  logic         input_ready;
  logic         input_hold;
  logic [255:0] beat_data;

  jtx_stream_in #(
    .WIDTH (289)
  ) u_input (
    .clk       (clk_core),
    .rst       (rst_core),
    .allow     (enable & ~input_hold),
    .pin_data  ({s_axis_tlast, s_axis_tkeep, s_axis_tdata}),
    .pin_valid (s_axis_tvalid),
    .pin_ready (s_axis_tready),
    .out_data  (input_beat),
    .out_valid (input_valid),
    .out_ready (input_ready)
  );

  // bytes that the sender did not keep read as spaces
  always_comb begin
    for (int i = 0; i < BEAT_BYTES; i++) begin
      beat_data[8*i +: 8] = input_beat[256 + i] ? input_beat[8*i +: 8] : 8'h20;
    end
  end

  // tokenizer
  item_t                 token_items [ITEM_LANES];
  item_t [ITEM_LANES-1:0] token_lanes;
  logic [ITEM_LANES-1:0] token_valid;
  logic                  token_ready;

  jtx_tokenize u_tokenize (
    .clk         (clk_core),
    .rst         (rst_core),
    .test_enable (scan_en),
    .beat_data   (beat_data),
    .beat_keep   (input_beat[287:256]),
    .beat_last   (input_beat[288]),
    .beat_valid  (input_valid),
    .beat_ready  (input_ready),
    .items       (token_items),
    .items_valid (token_valid),
    .items_ready (token_ready)
  );

  always_comb begin
    for (int lane = 0; lane < ITEM_LANES; lane++) begin
      token_lanes[lane] = token_items[lane];
    end
  end

  // dispatcher, matchers, converters and join
  logic [ITEM_LANES-1:0]                 push_valid;
  item_t [ITEM_LANES-1:0]                push_item;
  logic [ITEM_LANES-1:0]                 push_result;
  logic [ITEM_LANES-1:0]                 push_unit;
  logic                                  join_room;
  logic [MATCHERS-1:0]                   key_pop;
  logic [MATCHERS-1:0]                   issue_valid;
  logic [MATCHERS-1:0]                   issue_null;
  logic [MATCHERS-1:0][SCHEMA_BITS-1:0]  issue_schema;
  logic [MATCHERS-1:0][15:0]             issue_name_hash;
  logic [MATCHERS-1:0][8*TEXT_BYTES-1:0] issue_name;
  logic [MATCHERS-1:0]                   slot_request;
  logic [MATCHERS-1:0]                   result_valid;
  logic [MATCHERS-1:0]                   result_found;
  descriptor_t [MATCHERS-1:0]            result_descriptor;
  logic [CONVERTERS-1:0]                 number_valid;
  logic [CONVERTERS-1:0][79:0]           number_digits;
  logic [CONVERTERS-1:0]                 number_negative;
  logic [CONVERTERS-1:0]                 number_ready;
  logic [CONVERTERS-1:0]                 converted_valid;
  number_t [CONVERTERS-1:0]              converted;
  logic [CONVERTERS-1:0]                 converted_pop;

  jtx_dispatch u_dispatch (
    .clk               (clk_core),
    .rst               (rst_core),
    .test_enable       (scan_en),
    .in_item           (token_lanes),
    .in_valid          (token_valid),
    .in_ready          (token_ready),
    .root_schema       (root_schema),
    .scope_write       (scope_write),
    .scope_index       (scope_index),
    .scope_entry       (scope_entry),
    .scope_read_index  (scope_read_index),
    .scope_read_entry  (scope_read_entry),
    .push_valid        (push_valid),
    .push_item         (push_item),
    .push_result       (push_result),
    .push_unit         (push_unit),
    .join_room         (join_room),
    .key_pop           (key_pop),
    .issue_valid       (issue_valid),
    .issue_null        (issue_null),
    .issue_schema      (issue_schema),
    .issue_name_hash   (issue_name_hash),
    .issue_name        (issue_name),
    .slot_request      (slot_request),
    .result_valid      (result_valid),
    .result_found      (result_found),
    .result_descriptor (result_descriptor),
    .number_valid      (number_valid),
    .number_digits     (number_digits),
    .number_negative   (number_negative),
    .number_ready      (number_ready)
  );

  logic [MATCHERS-1:0]        table_valid;
  access_t [MATCHERS-1:0]     table_access;
  logic [MATCHERS-1:0]        table_done;
  logic [MATCHERS-1:0][127:0] table_read_data;
  logic [MATCHERS-1:0]        table_error;

  for (genvar m = 0; m < MATCHERS; m++) begin : match
    jtx_keymatch u_match (
      .clk               (clk_core),
      .rst               (rst_core),
      .test_enable       (scan_en),
      .issue_valid       (issue_valid[m]),
      .issue_null        (issue_null[m]),
      .issue_schema      (issue_schema[m]),
      .issue_name_hash   (issue_name_hash[m]),
      .issue_name        (issue_name[m]),
      .slot_request      (slot_request[m]),
      .result_valid      (result_valid[m]),
      .result_found      (result_found[m]),
      .result_descriptor (result_descriptor[m]),
      .access_valid      (table_valid[m]),
      .access            (table_access[m]),
      .access_done       (table_done[m]),
      .access_read_data  (table_read_data[m]),
      .access_error      (table_error[m])
    );
  end

  for (genvar c = 0; c < CONVERTERS; c++) begin : convert
    jtx_numconv u_convert (
      .clk         (clk_core),
      .rst         (rst_core),
      .test_enable (scan_en),
      .in_valid    (number_valid[c]),
      .in_ready    (number_ready[c]),
      .in_digits   (number_digits[c]),
      .in_negative (number_negative[c]),
      .out_valid   (converted_valid[c]),
      .out_ready   (converted_pop[c]),
      .out_number  (converted[c])
    );
  end

  field_t [JOIN_LANES-1:0]     joined_fields;
  logic [JOIN_LANES-1:0]       joined_valid;
  logic                        joined_ready;

  jtx_join u_join (
    .clk               (clk_core),
    .rst               (rst_core),
    .test_enable       (scan_en),
    .push_valid        (push_valid),
    .push_item         (push_item),
    .push_result       (push_result),
    .push_unit         (push_unit),
    .item_room         (join_room),
    .key_pop           (key_pop),
    .result_valid      (result_valid),
    .result_found      (result_found),
    .result_descriptor (result_descriptor),
    .number_valid      (converted_valid),
    .number            (converted),
    .number_pop        (converted_pop),
    .out_field         (joined_fields),
    .out_valid         (joined_valid),
    .out_ready         (joined_ready)
  );

  // assembler, reorder buffer, drain and escape queue
  logic [15:0]      rob_write_enable;
  logic [16*7-1:0]  rob_write_address;
  logic [16*64-1:0] rob_write_data;
  logic [16*64-1:0] rob_write_mask;
  logic [15:0]      rob_read_enable;
  logic [16*7-1:0]  rob_read_address;
  logic [16*64-1:0] rob_read_data;
  logic             message_valid;
  logic             message_ready;
  logic [14:0]      message_start;
  logic [14:0]      message_end;
  logic [15:0]      message_head;
  logic [14:0]      free_offset;
  logic             record_valid;
  logic [63:0]      record_data;
  logic             record_space;
  logic             message_dropped;
  logic             buffer_stall;
  logic             assemble_idle;
  logic             drain_idle;
  logic             escape_idle;

  jtx_assemble u_assemble (
    .clk               (clk_core),
    .rst               (rst_core),
    .test_enable       (scan_en),
    .in_fields         (joined_fields),
    .in_valid          (joined_valid),
    .in_ready          (joined_ready),
    .rob_write_enable  (rob_write_enable),
    .rob_write_address (rob_write_address),
    .rob_write_data    (rob_write_data),
    .rob_write_mask    (rob_write_mask),
    .message_valid     (message_valid),
    .message_ready     (message_ready),
    .message_start     (message_start),
    .message_end       (message_end),
    .message_head      (message_head),
    .free_offset       (free_offset),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .record_space      (record_space),
    .message_dropped   (message_dropped),
    .buffer_stall      (buffer_stall),
    .idle              (assemble_idle)
  );

  jtx_rob u_rob (
    .clk           (clk_core),
    .test_enable   (scan_en),
    .write_enable  (rob_write_enable),
    .write_address (rob_write_address),
    .write_data    (rob_write_data),
    .write_mask    (rob_write_mask),
    .read_enable   (rob_read_enable),
    .read_address  (rob_read_address),
    .read_data     (rob_read_data)
  );

  logic [255:0] drain_data;
  logic [31:0]  drain_keep;
  logic         drain_last;
  logic         drain_valid;
  logic         drain_ready;

  jtx_drain u_drain (
    .clk              (clk_core),
    .rst              (rst_core),
    .test_enable      (scan_en),
    .message_valid    (message_valid),
    .message_ready    (message_ready),
    .message_start    (message_start),
    .message_end      (message_end),
    .message_head     (message_head),
    .free_offset      (free_offset),
    .rob_read_enable  (rob_read_enable),
    .rob_read_address (rob_read_address),
    .rob_read_data    (rob_read_data),
    .out_data         (drain_data),
    .out_keep         (drain_keep),
    .out_last         (drain_last),
    .out_valid        (drain_valid),
    .out_ready        (drain_ready),
    .idle             (drain_idle)
  );

  logic [63:0] escape_data;
  logic        escape_valid;
  logic        escape_ready;

  jtx_escape u_escape (
    .clk              (clk_core),
    .rst              (rst_core),
    .test_enable      (scan_en),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_space     (record_space),
    .esc_record       (escape_data),
    .esc_record_valid (escape_valid),
    .esc_record_ready (escape_ready),
    .input_hold       (input_hold),
    .idle             (escape_idle)
  );

  // output ports
  jtx_stream_out #(
    .WIDTH (289)
  ) u_output (
    .clk         (clk_core),
    .rst         (rst_core),
    .test_enable (scan_en),
    .in_data     ({drain_last, drain_keep, drain_data}),
    .in_valid    (drain_valid),
    .in_ready    (drain_ready),
    .pin_data    ({m_axis_tlast, m_axis_tkeep, m_axis_tdata}),
    .pin_valid   (m_axis_tvalid),
    .pin_ready   (m_axis_tready)
  );

  jtx_stream_out #(
    .WIDTH (64)
  ) u_escape_port (
    .clk         (clk_core),
    .rst         (rst_core),
    .test_enable (scan_en),
    .in_data     (escape_data),
    .in_valid    (escape_valid),
    .in_ready    (escape_ready),
    .pin_data    (esc_data),
    .pin_valid   (esc_valid),
    .pin_ready   (esc_ready)
  );

  // input events for the counters
  logic       input_taken;
  logic       input_taken_last;
  logic [31:0] input_taken_keep;
  logic       input_waiting;
  logic [5:0] input_bytes;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      input_taken <= 1'b0;
      input_waiting <= 1'b0;
    end else begin
      input_taken <= s_axis_tvalid & s_axis_tready;
      input_waiting <= s_axis_tvalid & ~s_axis_tready;
    end
  end

  always_ff @(posedge clk_core) begin
    input_taken_last <= s_axis_tlast;
    input_taken_keep <= s_axis_tkeep;
  end

  // the count is registered beside the pins, since the configuration sits at the north edge
  logic [5:0] input_kept;

  always_comb begin
    input_kept = '0;
    for (int i = 0; i < BEAT_BYTES; i++) begin
      input_kept = input_kept + 6'(input_taken_keep[i]);
    end
  end

  always_ff @(posedge clk_core) begin
    input_bytes <= input_taken ? input_kept : 6'd0;
  end

  // output events for the counters, taken from the pins' own handshakes. the byte count of the
  // beat on the pins is registered every cycle and kept for the handshake a cycle later
  logic       output_taken;
  logic       output_taken_last;
  logic [5:0] output_kept;
  logic       packet_out;
  logic [5:0] output_bytes;
  logic       escape_record;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      output_taken <= 1'b0;
      escape_record <= 1'b0;
    end else begin
      output_taken <= m_axis_tvalid & m_axis_tready;
      escape_record <= esc_valid & esc_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    logic [5:0] kept;
    kept = '0;
    for (int i = 0; i < BEAT_BYTES; i++) begin
      kept = kept + 6'(m_axis_tkeep[i]);
    end
    output_kept <= kept;
    output_taken_last <= m_axis_tlast;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      packet_out <= 1'b0;
      output_bytes <= 6'd0;
    end else begin
      packet_out <= output_taken & output_taken_last;
      output_bytes <= output_taken ? output_kept : 6'd0;
    end
  end

  // messages between the input pins and their packet or drop
  logic        message_inside;
  logic [15:0] messages_in_flight;
  logic        message_started;
  logic [1:0]  messages_finished;
  logic        no_message;

  assign message_started = input_taken & ~message_inside;
  assign messages_finished = 2'(packet_out) + 2'(message_dropped);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      message_inside <= 1'b0;
      messages_in_flight <= '0;
      no_message <= 1'b1;
    end else begin
      if (input_taken)
        message_inside <= ~input_taken_last;
      messages_in_flight <= messages_in_flight + 16'(message_started) - 16'(messages_finished);
      no_message <= messages_in_flight == '0 && !message_inside && !input_taken
                    && !m_axis_tvalid && drain_ready && !esc_valid && escape_ready
                    && assemble_idle && drain_idle && escape_idle;
    end
  end

  // s_axis_tready follows input_hold a cycle late, so the hold is delayed by two cycles to meet
  // the registered stall that it caused
  logic [1:0] hold_history;
  logic       buffer_stall_seen;

  always_ff @(posedge clk_core) begin
    hold_history <= {hold_history[0], input_hold};
    buffer_stall_seen <= buffer_stall;
  end

  // register ring
  logic [31:0] ring_data [4];
  logic        ring_valid [4];
  logic        config_valid;
  access_t     config_access;
  logic        config_done;
  logic [127:0] config_read_data;
  logic        config_error;

  assign ring_data[0] = ring_in_data;
  assign ring_valid[0] = ring_in_valid;

  jtx_ring_node #(
    .NODE_ID (0)
  ) u_ring0 (
    .clk_ring         (clk_ring),
    .ring_reset       (rst_ring),
    .test_enable      (scan_en),
    .ring_in_data     (ring_data[0]),
    .ring_in_valid    (ring_valid[0]),
    .ring_out_data    (ring_data[1]),
    .ring_out_valid   (ring_valid[1]),
    .clk_core         (clk_core),
    .core_reset       (rst_core),
    .access_valid     (config_valid),
    .access           (config_access),
    .access_done      (config_done),
    .access_read_data (config_read_data),
    .access_error     (config_error)
  );

  jtx_ring_node #(
    .NODE_ID (1)
  ) u_ring1 (
    .clk_ring         (clk_ring),
    .ring_reset       (rst_ring),
    .test_enable      (scan_en),
    .ring_in_data     (ring_data[1]),
    .ring_in_valid    (ring_valid[1]),
    .ring_out_data    (ring_data[2]),
    .ring_out_valid   (ring_valid[2]),
    .clk_core         (clk_core),
    .core_reset       (rst_core),
    .access_valid     (table_valid[0]),
    .access           (table_access[0]),
    .access_done      (table_done[0]),
    .access_read_data (table_read_data[0]),
    .access_error     (table_error[0])
  );

  jtx_ring_node #(
    .NODE_ID (2)
  ) u_ring2 (
    .clk_ring         (clk_ring),
    .ring_reset       (rst_ring),
    .test_enable      (scan_en),
    .ring_in_data     (ring_data[2]),
    .ring_in_valid    (ring_valid[2]),
    .ring_out_data    (ring_data[3]),
    .ring_out_valid   (ring_valid[3]),
    .clk_core         (clk_core),
    .core_reset       (rst_core),
    .access_valid     (table_valid[1]),
    .access           (table_access[1]),
    .access_done      (table_done[1]),
    .access_read_data (table_read_data[1]),
    .access_error     (table_error[1])
  );

  assign ring_out_data = ring_data[3];
  assign ring_out_valid = ring_valid[3];

  jtx_config u_config (
    .clk              (clk_core),
    .reset            (rst_core),
    .test_enable      (scan_en),
    .access_valid     (config_valid),
    .access           (config_access),
    .access_done      (config_done),
    .access_read_data (config_read_data),
    .access_error     (config_error),
    .enable           (enable),
    .root_schema      (root_schema),
    .scope_write      (scope_write),
    .scope_index      (scope_index),
    .scope_entry      (scope_entry),
    .scope_read_index (scope_read_index),
    .scope_read_entry (scope_read_entry),
    .input_held       (input_hold),
    .idle             (no_message),
    .message_in       (input_taken & input_taken_last),
    .packet_out       (packet_out),
    .message_dropped  (message_dropped),
    .escape_record    (escape_record),
    .input_bytes      (input_bytes),
    .output_bytes     (output_bytes),
    .input_stall      (input_waiting),
    .escape_stall     (input_waiting & hold_history[1]),
    .buffer_stall     (input_waiting & buffer_stall_seen)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
