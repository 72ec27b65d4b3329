module jtx_ring_node
  import jtx_pkg::*;
#(
  parameter int NODE_ID = 0
) (
  input  logic         clk_ring,
  input  logic         ring_reset,
  input  logic         test_enable,
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_valid,

  input  logic         clk_core,
  input  logic         core_reset,
  output logic         access_valid,
  output access_t      access,
  input  logic         access_done,
  input  logic [127:0] access_read_data,
  input  logic         access_error
);

  // node 0 carries 32-bit registers and scope entries, nodes 1 and 2 whole table words
  localparam int DATA_WORDS = (NODE_ID == 0) ? 1 : 4;
  localparam int DATA_WIDTH = 32 * DATA_WORDS;
  localparam int TABLE_WIDTH = (NODE_ID == 0) ? 1 : 2;
  localparam int ADDRESS_WIDTH = (NODE_ID == 0) ? 6 : 9;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_SLOT = 2'd2;
  localparam logic [1:0] NODE_BROADCAST = 2'd3;
  localparam logic [1:0] NODE_SELF = 2'(NODE_ID);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_FRAME = 3'd1;
  localparam logic [2:0] STATE_POST = 3'd2;
  localparam logic [2:0] STATE_REQUEST = 3'd3;
  localparam logic [2:0] STATE_RELEASE = 3'd4;

  // ring side

  logic [2:0]               word_count;
  logic [2:0]               state;
  logic                     request;
  logic                     request_settled;
  logic                     held_write;
  logic [TABLE_WIDTH-1:0]   held_table;
  logic [ADDRESS_WIDTH-1:0] held_address;
  logic                     held_in_range;
  logic [DATA_WIDTH-1:0]    held_data;
  logic                     result_done;
  logic                     result_error;
  logic                     result_read;
  logic                     dropped;
  logic                     slot_open;
  logic                     slot_has_data;
  logic                     core_acknowledge_synced;
  logic                     core_abort_synced;
  logic                     core_engaged_synced;

  // core side, declared here because the ring reads its held results
  logic                     core_engaged;
  logic                     core_acknowledge;
  logic                     core_abort;
  logic                     core_result_error;
  logic [DATA_WIDTH-1:0]    core_result_data;

  // header of the word arriving now
  logic [1:0]  in_op;
  logic [1:0]  in_node;
  logic [3:0]  in_table;
  logic [15:0] in_address;
  logic        in_header;
  logic        in_for_node;
  logic        in_access;
  logic        in_slot;
  logic        in_range;

  assign in_op = ring_in_data[31:30];
  assign in_node = ring_in_data[29:28];
  assign in_table = ring_in_data[23:20];
  assign in_address = ring_in_data[15:0];
  assign in_header = ring_in_valid && word_count == 3'd0;

  if (NODE_ID == 0) begin : g_node_select_config
    assign in_for_node = in_node == NODE_SELF;
  end else begin : g_node_select_matcher
    assign in_for_node = in_node == NODE_SELF || (in_node == NODE_BROADCAST && in_op == OP_WRITE);
  end

  assign in_access = in_header && in_for_node && (in_op == OP_WRITE || in_op == OP_READ);
  assign in_slot = in_header && in_node == NODE_SELF && in_op == OP_SLOT;

  // table and address range of this node
  always_comb begin
    in_range = 1'b0;
    if (NODE_ID == 0) begin
      case (in_table)
        TABLE_REGISTERS: in_range = in_address[15:5] == '0;
        TABLE_SCOPE:     in_range = in_address[15:6] == '0;
        default:         in_range = 1'b0;
      endcase
    end else begin
      case (in_table)
        TABLE_DIRECTORY:   in_range = in_address[15:8] == '0;
        TABLE_KEYS:        in_range = in_address[15:9] == '0;
        TABLE_DESCRIPTORS: in_range = in_address[15:9] == '0;
        TABLE_STASH:       in_range = in_address[15:5] == '0;
        default:           in_range = 1'b0;
      endcase
    end
  end

  // word position in the frame, saturating; it runs through a ring reset, so a header arriving
  // in the first cycle after the reset is seen and the tail of a cut frame is not
  always_ff @(posedge clk_ring) begin
    if (!ring_in_valid)
      word_count <= 3'd0;
    else if (word_count != 3'd7)
      word_count <= word_count + 3'd1;
  end

  // synchronized core state
  jtx_sync #(
    .WIDTH (3)
  ) u_core_state_sync (
    .clk      (clk_ring),
    .data_in  ({core_acknowledge, core_abort, core_engaged}),
    .data_out ({core_acknowledge_synced, core_abort_synced, core_engaged_synced})
  );

  // the core has seen the last request fall and holds no acknowledge or abort
  logic core_idle_synced;
  logic node_free;
  logic [2:0] abort_wait;

  assign core_idle_synced = !core_acknowledge_synced && !core_abort_synced && !core_engaged_synced;

  // after a core reset the core holds no access, so a frame is taken while the abort is still
  // being dropped, and its request waits in STATE_POST until the core is idle; after a ring reset
  // the core may still be serving from the held registers, so the node stays busy until then
  assign node_free = state == STATE_IDLE
                  || (state == STATE_RELEASE && (core_idle_synced || core_abort_synced));

  // access sequence
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      state <= STATE_RELEASE;
      request <= 1'b0;
      request_settled <= 1'b0;
      result_done <= 1'b0;
      result_error <= 1'b0;
      result_read <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE,
        STATE_RELEASE: begin
          if (in_access && node_free) begin
            state <= STATE_FRAME;
            result_done <= 1'b0;
            result_error <= 1'b0;
            result_read <= 1'b0;
          end else if (core_idle_synced) begin
            state <= STATE_IDLE;
          end
        end

        STATE_FRAME: begin
          if (!ring_in_valid) begin
            state <= STATE_IDLE;
            result_error <= 1'b1;
          end else if (word_count == 3'd4) begin
            state <= STATE_POST;
          end
        end

        // an abort that outlasts the synchronizer's lag means the core is still in reset, and
        // the request then goes out to be answered with an error
        STATE_POST: begin
          if (!held_in_range) begin
            state <= STATE_IDLE;
            result_error <= 1'b1;
          end else if (core_idle_synced || abort_wait == 3'd4) begin
            state <= STATE_REQUEST;
            request <= 1'b1;
          end
        end

        // an abort is taken from the second cycle on, when the synchronized state already
        // shows whether the core took this request, so the release check can't pass early
        STATE_REQUEST: begin
          request_settled <= 1'b1;
          if (core_acknowledge_synced) begin
            state <= STATE_RELEASE;
            request <= 1'b0;
            request_settled <= 1'b0;
            result_done <= !core_result_error;
            result_error <= core_result_error;
            result_read <= !held_write;
          end else if (request_settled && core_abort_synced) begin
            state <= STATE_RELEASE;
            request <= 1'b0;
            request_settled <= 1'b0;
            result_error <= 1'b1;
          end
        end

        default: begin
          state <= STATE_RELEASE;
        end
      endcase
    end
  end

  // ring cycles that a posted access has seen the core's abort
  always_ff @(posedge clk_ring) begin
    if (state != STATE_POST || !core_abort_synced)
      abort_wait <= 3'd0;
    else if (abort_wait != 3'd4)
      abort_wait <= abort_wait + 3'd1;
  end

  // held access, no reset, so a ring reset never changes what the core is writing
  always_ff @(posedge clk_ring) begin
    if (node_free && in_access) begin
      held_write <= in_op == OP_WRITE;
      held_table <= in_table[TABLE_WIDTH-1:0];
      held_address <= in_address[ADDRESS_WIDTH-1:0];
      held_in_range <= in_range;
    end
  end

  // the table nodes take each word through a clock gate of its own. node 0's word comes straight from the
  // ring input pins, whose hold margin needs the select in front of the flops, so it keeps the select.
  for (genvar word = 0; word < DATA_WORDS; word++) begin : g_held_data
    logic word_load;
    logic [31:0] held_word;

    assign word_load = state == STATE_FRAME && ring_in_valid && word_count == 3'(word + 1);

    if (NODE_ID != 0) begin : g_gated
      logic word_clock;

      jtx_clock_gate u_gate (.clk(clk_ring), .enable(word_load), .test_enable(test_enable), .gated_clock(word_clock));

      always_ff @(posedge word_clock) begin
        held_word <= ring_in_data;
      end
    end else begin : g_select
      always_ff @(posedge clk_ring) begin
        if (word_load)
          held_word <= ring_in_data;
      end
    end

    assign held_data[32*word +: 32] = held_word;
  end

  // dropped frames, cleared by each response slot
  always_ff @(posedge clk_ring) begin
    if (ring_reset)
      dropped <= 1'b0;
    else if (in_slot)
      dropped <= 1'b0;
    else if (in_access && !node_free)
      dropped <= 1'b1;
  end

  // response slot
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      slot_open <= 1'b0;
      slot_has_data <= 1'b0;
    end else if (in_slot) begin
      slot_open <= 1'b1;
      slot_has_data <= result_done && result_read;
    end else if (!ring_in_valid || word_count == 3'd4) begin
      slot_open <= 1'b0;
    end
  end

  logic [3:0]  slot_status;
  logic [31:0] slot_word;
  logic [31:0] next_data;

  assign slot_status[0] = result_done;
  assign slot_status[1] = state == STATE_FRAME || state == STATE_POST || state == STATE_REQUEST;
  assign slot_status[2] = result_error;
  assign slot_status[3] = dropped;

  // read data crosses from the core's held result, stable while result_done is set
  always_comb begin
    slot_word = '0;
    for (int word = 0; word < DATA_WORDS; word++) begin
      if (word_count == 3'(word + 1))
        slot_word = core_result_data[32*word +: 32];
    end
    if (!slot_has_data)
      slot_word = '0;
  end

  always_comb begin
    next_data = ring_in_data;
    if (in_slot)
      next_data[27:24] = slot_status;
    else if (slot_open && ring_in_valid && word_count != 3'd0)
      next_data = slot_word;
  end

  // the rest of a frame cut by a ring reset is dropped here, or the next node would take its
  // first word after the reset for a header
  logic cut_frame;

  always_ff @(posedge clk_ring) begin
    if (!ring_in_valid)
      cut_frame <= 1'b0;
    else if (ring_reset)
      cut_frame <= 1'b1;
  end

  // pass every word on after one cycle
  always_ff @(posedge clk_ring) begin
    if (ring_reset)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= ring_in_valid && !cut_frame;
  end

  always_ff @(posedge clk_ring) begin
    ring_out_data <= next_data;
  end

  // core side

  logic request_synced;

  jtx_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk_core),
    .data_in  (request),
    .data_out (request_synced)
  );

  // a core reset aborts and waits for the request to fall, so the ring always learns of it
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_engaged <= 1'b1;
      core_acknowledge <= 1'b0;
      core_abort <= 1'b1;
      access_valid <= 1'b0;
    end else if (!core_engaged) begin
      if (request_synced) begin
        core_engaged <= 1'b1;
        access_valid <= 1'b1;
      end
    end else if (access_valid) begin
      if (access_done) begin
        access_valid <= 1'b0;
        core_acknowledge <= 1'b1;
      end
    end else if (!request_synced) begin
      core_engaged <= 1'b0;
      core_acknowledge <= 1'b0;
      core_abort <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (access_valid && access_done)
      core_result_error <= access_error;
  end

  // the result's gate takes the write flag from the core's own copy of the access, which equals
  // held_write while the core is engaged, so that no gate enable depends on a clk_ring register
  logic result_clock;

  jtx_clock_gate u_gate_result (.clk(clk_core), .enable(access_valid && access_done && !access.write),
                                .test_enable(test_enable), .gated_clock(result_clock));

  always_ff @(posedge result_clock) begin
    core_result_data <= access_read_data[DATA_WIDTH-1:0];
  end

  // the held access is copied once, on the synchronized request, so only that copy is timed
  // against the ring's registers and the core logic starts from core flops
  logic access_clock;

  jtx_clock_gate u_gate_access (.clk(clk_core), .enable(!core_reset && !core_engaged && request_synced),
                                .test_enable(test_enable), .gated_clock(access_clock));

  always_ff @(posedge access_clock) begin
    access <= '0;
    access.write <= held_write;
    access.table_id[TABLE_WIDTH-1:0] <= held_table;
    access.address[ADDRESS_WIDTH-1:0] <= held_address;
    access.data[DATA_WIDTH-1:0] <= held_data;
  end

endmodule
