module jtx_ring_tb;
  import jtx_pkg::*;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_SLOT = 2'd2;
  localparam logic [1:0] OP_NONE = 2'd3;

  localparam logic [3:0] STATUS_DONE = 4'b0001;
  localparam logic [3:0] STATUS_BUSY = 4'b0010;
  localparam logic [3:0] STATUS_ERROR = 4'b0100;
  localparam logic [3:0] STATUS_DROPPED = 4'b1000;

  localparam int SPACING = 16;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL %s at %0t ns", what, $time);
  endtask

  // clocks: the core's half period wanders by up to 10% so the phase sweeps
  int  seed = 1;
  int  core_ps = 711;
  int  max_latency = 8;
  real core_half;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("latency=%d", max_latency));
    void'($urandom(seed));
    core_half = core_ps / 2000.0;
    #(real'($urandom_range(0, 4999)) / 1000.0);
    forever begin
      #(core_half * (1.0 + (real'($urandom_range(0, 200)) - 100.0) / 1000.0));
      clk_core = ~clk_core;
    end
  end

  initial begin
    forever begin
      #2.5;
      clk_ring = ~clk_ring;
    end
  end

  int ring_cycle = 0;
  always @(posedge clk_ring)
    ring_cycle++;

  // resets
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic core_reset;
  logic ring_reset;

  jtx_reset_sync u_core_reset_sync (
    .clk           (clk_core),
    .test_mode     (1'b0),
    .async_reset_n (rst_core_n),
    .reset         (core_reset)
  );

  jtx_reset_sync u_ring_reset_sync (
    .clk           (clk_ring),
    .test_mode     (1'b0),
    .async_reset_n (rst_ring_n),
    .reset         (ring_reset)
  );

  // ring of three nodes
  logic [31:0]  host_data = '0;
  logic         host_valid = 1'b0;
  logic [31:0]  link_data [4];
  logic         link_valid [4];

  logic         node_access_valid [3];
  access_t      node_access [3];
  logic         config_done;
  logic [127:0] config_read_data;
  logic         config_error;
  logic         matcher_done [3];
  logic [127:0] matcher_read_data [3];
  logic         matcher_error [3];

  assign link_data[0] = host_data;
  assign link_valid[0] = host_valid;

  jtx_ring_node #(
    .NODE_ID (0)
  ) u_ring0 (
    .clk_ring         (clk_ring),
    .ring_reset       (ring_reset),
    .test_enable      (1'b0),
    .ring_in_data     (link_data[0]),
    .ring_in_valid    (link_valid[0]),
    .ring_out_data    (link_data[1]),
    .ring_out_valid   (link_valid[1]),
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .access_valid     (node_access_valid[0]),
    .access           (node_access[0]),
    .access_done      (config_done),
    .access_read_data (config_read_data),
    .access_error     (config_error)
  );

  jtx_ring_node #(
    .NODE_ID (1)
  ) u_ring1 (
    .clk_ring         (clk_ring),
    .ring_reset       (ring_reset),
    .test_enable      (1'b0),
    .ring_in_data     (link_data[1]),
    .ring_in_valid    (link_valid[1]),
    .ring_out_data    (link_data[2]),
    .ring_out_valid   (link_valid[2]),
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .access_valid     (node_access_valid[1]),
    .access           (node_access[1]),
    .access_done      (matcher_done[1]),
    .access_read_data (matcher_read_data[1]),
    .access_error     (matcher_error[1])
  );

  jtx_ring_node #(
    .NODE_ID (2)
  ) u_ring2 (
    .clk_ring         (clk_ring),
    .ring_reset       (ring_reset),
    .test_enable      (1'b0),
    .ring_in_data     (link_data[2]),
    .ring_in_valid    (link_valid[2]),
    .ring_out_data    (link_data[3]),
    .ring_out_valid   (link_valid[3]),
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .access_valid     (node_access_valid[2]),
    .access           (node_access[2]),
    .access_done      (matcher_done[2]),
    .access_read_data (matcher_read_data[2]),
    .access_error     (matcher_error[2])
  );

  // configuration behind node 0, with a stand-in scope map
  logic        enable;
  logic [7:0]  root_schema;
  logic        scope_write;
  logic [5:0]  scope_index;
  logic [31:0] scope_entry;
  logic [5:0]  scope_read_index;
  logic [31:0] scope_read_entry;
  logic [31:0] scope_map [64];

  logic       input_held = 1'b0;
  logic       idle = 1'b0;
  logic [8:0] event_pulse = '0;
  logic [5:0] input_bytes = '0;
  logic [5:0] output_bytes = '0;

  jtx_config u_config (
    .clk              (clk_core),
    .reset            (core_reset),
    .test_enable      (1'b0),
    .access_valid     (node_access_valid[0]),
    .access           (node_access[0]),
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
    .input_held       (input_held),
    .idle             (idle),
    .message_in       (event_pulse[0]),
    .packet_out       (event_pulse[1]),
    .message_dropped  (event_pulse[2]),
    .escape_record    (event_pulse[3]),
    .input_bytes      (input_bytes),
    .output_bytes     (output_bytes),
    .input_stall      (event_pulse[6]),
    .escape_stall     (event_pulse[7]),
    .buffer_stall     (event_pulse[8])
  );

  always @(posedge clk_core) begin
    if (scope_write)
      scope_map[scope_index] <= scope_entry;
  end

  assign scope_read_entry = scope_map[scope_read_index];

  // counter events and their expected totals
  bit          events_on = 1'b0;
  logic [31:0] expected_count [9];

  always @(posedge clk_core) begin
    if (events_on) begin
      event_pulse <= 9'($urandom);
      input_bytes <= 6'($urandom_range(0, 32));
      output_bytes <= 6'($urandom_range(0, 32));
    end else begin
      event_pulse <= '0;
      input_bytes <= '0;
      output_bytes <= '0;
    end
  end

  // totals count what the config sees, one edge after it is driven
  always @(posedge clk_core) begin
    if (core_reset) begin
      for (int index = 0; index < 9; index++)
        expected_count[index] = '0;
    end else begin
      for (int index = 0; index < 9; index++) begin
        if (index == 4)
          expected_count[index] += 32'(input_bytes);
        else if (index == 5)
          expected_count[index] += 32'(output_bytes);
        else
          expected_count[index] += 32'(event_pulse[index]);
      end
    end
  end

  // stand-in matchers: tables, random latency, access counts
  logic [63:0]  directory [3][256];
  logic [127:0] keys [3][512];
  logic [63:0]  descriptors [3][512];
  logic [31:0]  stash [3][32];
  int           served [3];
  bit           inject_error = 1'b0;
  int           fixed_latency = -1;
  bit           serving [3];
  int           countdown [3];
  access_t      served_access [3];

  function automatic logic [127:0] table_read(input int node, input logic [3:0] table_id, input logic [15:0] address);
    case (table_id)
      TABLE_DIRECTORY:   return {64'd0, directory[node][address[7:0]]};
      TABLE_KEYS:        return keys[node][address[8:0]];
      TABLE_DESCRIPTORS: return {64'd0, descriptors[node][address[8:0]]};
      default:           return {96'd0, stash[node][address[4:0]]};
    endcase
  endfunction

  always @(posedge clk_core) begin
    for (int node = 1; node < 3; node++) begin
      matcher_done[node] <= 1'b0;
      if (core_reset) begin
        serving[node] = 1'b0;
      end else if (serving[node]) begin
        if (!node_access_valid[node] || node_access[node] != served_access[node])
          fail("access changed before its done");
        if (countdown[node] == 0) begin
          serving[node] = 1'b0;
          served[node]++;
          matcher_done[node] <= 1'b1;
          matcher_error[node] <= inject_error;
          matcher_read_data[node] <= {$urandom, $urandom, $urandom, $urandom};
          if (!node_access[node].write) begin
            matcher_read_data[node] <= table_read(node, node_access[node].table_id, node_access[node].address);
          end else if (!inject_error) begin
            case (node_access[node].table_id)
              TABLE_DIRECTORY:   directory[node][node_access[node].address[7:0]] <= node_access[node].data[63:0];
              TABLE_KEYS:        keys[node][node_access[node].address[8:0]] <= node_access[node].data;
              TABLE_DESCRIPTORS: descriptors[node][node_access[node].address[8:0]] <= node_access[node].data[63:0];
              TABLE_STASH:       stash[node][node_access[node].address[4:0]] <= node_access[node].data[31:0];
              default:           fail("table out of range reached a matcher");
            endcase
          end
        end else begin
          countdown[node]--;
        end
      end else if (node_access_valid[node] && !matcher_done[node]) begin
        serving[node] = 1'b1;
        served_access[node] = node_access[node];
        countdown[node] = fixed_latency >= 0 ? fixed_latency : $urandom_range(0, max_latency);
      end
    end
  end

  // the config answers node 0; count its accesses too
  always @(posedge clk_core) begin
    if (config_done)
      served[0]++;
  end

  // expected tables
  logic [127:0] expected [int];
  logic [127:0] alternate [int];

  function automatic int key(input int node, input logic [3:0] table_id, input logic [15:0] address);
    return node * 1000000 + int'(table_id) * 100000 + int'(address);
  endfunction

  function automatic logic [127:0] width_mask(input int node, input logic [3:0] table_id);
    if (node == 0)
      return {96'd0, 32'hffff_ffff};
    case (table_id)
      TABLE_DIRECTORY, TABLE_DESCRIPTORS: return {64'd0, 64'hffff_ffff_ffff_ffff};
      TABLE_KEYS:                         return '1;
      default:                            return {96'd0, 32'hffff_ffff};
    endcase
  endfunction

  function automatic bit valid_address(input int node, input logic [3:0] table_id, input logic [15:0] address);
    if (node == 0) begin
      if (table_id == TABLE_SCOPE)
        return address < 64;
      return table_id == TABLE_REGISTERS && address < 32;
    end
    case (table_id)
      TABLE_DIRECTORY:   return address < 256;
      TABLE_KEYS:        return address < 512;
      TABLE_DESCRIPTORS: return address < 512;
      TABLE_STASH:       return address < 32;
      default:           return 1'b0;
    endcase
  endfunction

  // ring host: words change on the falling edge
  typedef logic [4:0][31:0] frame_t;

  frame_t      sent_frames [$];
  int          sent_cycles [$];
  frame_t      seen_frames [$];
  int          seen_cycles [$];
  logic [3:0]  slot_status [$];
  logic [127:0] slot_data [$];
  int          last_header [4];
  bit          monitor_loose = 1'b0;

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      host_valid = 1'b0;
      host_data = $urandom;
    end
  endtask

  task automatic send_frame(input logic [1:0] op, input logic [1:0] node, input logic [3:0] table_id,
                            input logic [15:0] address, input logic [127:0] data, input bit now = 1'b0);
    frame_t frame;
    frame[0] = {op, node, 4'd0, table_id, 4'd0, address};
    for (int word = 0; word < 4; word++)
      frame[word + 1] = data[32*word +: 32];
    for (int word = 0; word < 5; word++) begin
      if (word != 0 || !now)
        @(negedge clk_ring);
      host_valid = 1'b1;
      host_data = frame[word];
      if (word == 0) begin
        sent_frames.push_back(frame);
        sent_cycles.push_back(ring_cycle);
        if (op != OP_SLOT)
          last_header[node] = ring_cycle;
      end
    end
    ring_idle(1);
  endtask

  // nodes 1 and 2 also count the broadcasts
  task automatic wait_spacing(input logic [1:0] node);
    int last;
    last = last_header[node];
    if (node != 0 && last_header[3] > last)
      last = last_header[3];
    if (node == 3 && last_header[1] > last)
      last = last_header[1];
    if (node == 3 && last_header[2] > last)
      last = last_header[2];
    while (ring_cycle - last < SPACING)
      ring_idle(1);
  endtask

  // no control output is unknown once the resets have acted
  bit reset_done = 1'b0;

  always @(negedge clk_ring) begin
    if (reset_done && ($isunknown(link_valid[1]) || $isunknown(link_valid[2]) || $isunknown(link_valid[3])))
      fail("ring valid unknown");
  end

  always @(negedge clk_core) begin
    if (reset_done) begin
      for (int node = 0; node < 3; node++) begin
        if ($isunknown(node_access_valid[node]))
          fail("access valid unknown");
      end
      if ($isunknown({enable, root_schema, scope_write, config_done}))
        fail("configuration output unknown");
    end
  end

  // monitor at the ring output
  frame_t current_out;
  int     current_length = 0;
  int     current_cycle;

  always @(negedge clk_ring) begin
    if (link_valid[3]) begin
      if (current_length == 0)
        current_cycle = ring_cycle;
      if (current_length < 5)
        current_out[current_length] = link_data[3];
      current_length++;
    end else begin
      if (current_length == 5) begin
        seen_frames.push_back(current_out);
        seen_cycles.push_back(current_cycle);
      end else if (current_length != 0 && !monitor_loose) begin
        fail($sformatf("ring output frame of %0d words", current_length));
      end
      current_length = 0;
    end
  end

  // every frame leaves three cycles later, unchanged except a slot's status and data
  always @(negedge clk_ring) begin
    while (seen_frames.size() > 0 && !monitor_loose) begin
      frame_t in_frame;
      frame_t out_frame;
      int     in_cycle;
      int     out_cycle;
      if (sent_frames.size() == 0) begin
        fail("ring output frame that nobody sent");
        void'(seen_frames.pop_front());
        void'(seen_cycles.pop_front());
        continue;
      end
      in_frame = sent_frames.pop_front();
      in_cycle = sent_cycles.pop_front();
      out_frame = seen_frames.pop_front();
      out_cycle = seen_cycles.pop_front();
      if (out_cycle - in_cycle != 3)
        fail($sformatf("ring latency %0d", out_cycle - in_cycle));
      if (in_frame[0][31:30] == OP_SLOT && in_frame[0][29:28] != 2'd3) begin
        if ({out_frame[0][31:28], out_frame[0][23:0]} != {in_frame[0][31:28], in_frame[0][23:0]})
          fail("slot header changed");
        slot_status.push_back(out_frame[0][27:24]);
        slot_data.push_back({out_frame[4], out_frame[3], out_frame[2], out_frame[1]});
      end else if (out_frame != in_frame) begin
        fail($sformatf("frame %h changed on the ring", in_frame[0]));
      end
    end
  end

  task automatic slot(input logic [1:0] node, output logic [3:0] status, output logic [127:0] data);
    send_frame(OP_SLOT, node, 4'd0, 16'd0, 128'($urandom));
    for (int wait_cycles = 0; wait_cycles < 10 && slot_status.size() == 0; wait_cycles++)
      ring_idle(1);
    if (slot_status.size() == 0) begin
      fail("slot did not come back");
      status = 'x;
      data = 'x;
      return;
    end
    status = slot_status.pop_front();
    data = slot_data.pop_front();
  endtask

  // slots until the node is not busy
  task automatic result(input logic [1:0] node, output logic [3:0] status, output logic [127:0] data);
    for (int attempt = 0; attempt < 10; attempt++) begin
      slot(node, status, data);
      if (!status[1])
        return;
      ring_idle(3);
    end
    fail("node stays busy");
  endtask

  task automatic ring_write(input logic [1:0] node, input logic [3:0] table_id, input logic [15:0] address,
                            input logic [127:0] data, output logic [3:0] status);
    logic [127:0] slot_words;
    wait_spacing(node);
    send_frame(OP_WRITE, node, table_id, address, data);
    ring_idle(SPACING - 6);
    result(node, status, slot_words);
    if (slot_words != '0)
      fail("a write's slot carries data");
  endtask

  task automatic ring_read(input logic [1:0] node, input logic [3:0] table_id, input logic [15:0] address,
                           output logic [3:0] status, output logic [127:0] data);
    wait_spacing(node);
    send_frame(OP_READ, node, table_id, address, 128'($urandom));
    ring_idle(SPACING - 6);
    result(node, status, data);
  endtask

  // write with the reference model and the completion status
  task automatic checked_write(input int node, input logic [3:0] table_id, input logic [15:0] address, input logic [127:0] data);
    logic [3:0] status;
    bit         accepted;
    ring_write(2'(node), table_id, address, data, status);
    accepted = valid_address(node, table_id, address);
    if (node == 0 && table_id == TABLE_REGISTERS)
      accepted = address < 2;
    if (accepted && status != STATUS_DONE)
      fail($sformatf("write node %0d table %0d address %0d status %b", node, table_id, address, status));
    if (!accepted && status != STATUS_ERROR)
      fail($sformatf("bad write node %0d table %0d address %0d status %b", node, table_id, address, status));
    if (accepted) begin
      logic [127:0] stored;
      stored = data & width_mask(node, table_id);
      if (node == 0 && table_id == TABLE_REGISTERS)
        stored = address == 0 ? {127'd0, data[0]} : {120'd0, data[7:0]};
      expected[key(node, table_id, address)] = stored;
      alternate.delete(key(node, table_id, address));
    end
  endtask

  task automatic checked_read(input int node, input logic [3:0] table_id, input logic [15:0] address);
    logic [3:0]   status;
    logic [127:0] data;
    int           index;
    ring_read(2'(node), table_id, address, status, data);
    index = key(node, table_id, address);
    if (!valid_address(node, table_id, address)) begin
      if (status != STATUS_ERROR)
        fail($sformatf("bad read node %0d table %0d address %0d status %b", node, table_id, address, status));
      return;
    end
    if (status != STATUS_DONE) begin
      fail($sformatf("read node %0d table %0d address %0d status %b", node, table_id, address, status));
      return;
    end
    if (data & ~width_mask(node, table_id))
      fail("read data beyond the table's width");
    if (expected.exists(index)) begin
      if (data == expected[index]) begin
        alternate.delete(index);
      end else if (alternate.exists(index) && data == alternate[index]) begin
        expected[index] = alternate[index];
        alternate.delete(index);
      end else begin
        fail($sformatf("read node %0d table %0d address %0d gave %h, expected %h", node, table_id, address, data, expected[index]));
      end
    end
  endtask

  function automatic logic [15:0] random_address(input int node, input logic [3:0] table_id);
    int limit;
    limit = 32;
    if (node == 0 && table_id == TABLE_SCOPE)
      limit = 64;
    if (node != 0 && table_id == TABLE_DIRECTORY)
      limit = 256;
    if (node != 0 && (table_id == TABLE_KEYS || table_id == TABLE_DESCRIPTORS))
      limit = 512;
    return 16'($urandom_range(0, limit - 1));
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic register_read(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [3:0]   status;
    logic [127:0] data;
    ring_read(2'd0, TABLE_REGISTERS, address, status, data);
    if (status != STATUS_DONE || data != {96'd0, value})
      fail($sformatf("%s: status %b data %h, expected %h", what, status, data, value));
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int cycles);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    monitor_loose = 1'b1;
    repeat (cycles) @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  // after a ring reset the frames in flight are lost, so the monitor starts afresh
  task automatic monitor_restart();
    sent_frames.delete();
    sent_cycles.delete();
    seen_frames.delete();
    seen_cycles.delete();
    slot_status.delete();
    slot_data.delete();
    current_length = 0;
    monitor_loose = 1'b0;
  endtask

  // tests

  task automatic test_every_table();
    logic [15:0] address;
    for (int node = 0; node < 3; node++) begin
      for (int table_index = 0; table_index < 6; table_index++) begin
        logic [3:0] table_id;
        table_id = table_index < 4 ? 4'(table_index) : (table_index == 4 ? 4'd4 : 4'd15);
        for (int trial = 0; trial < 5; trial++) begin
          case (trial)
            0:       address = 16'd0;
            1:       address = random_address(node, table_id);
            2:       address = 16'd31;
            3:       address = 16'd511;
            default: address = 16'hffff;
          endcase
          if (node == 0 && table_id == TABLE_REGISTERS && trial < 3)
            address = 16'(trial);
          checked_write(node, table_id, address, random_word());
          checked_read(node, table_id, address);
        end
      end
    end
  endtask

  task automatic test_registers();
    logic [3:0]   status;
    logic [127:0] data;
    checked_write(0, TABLE_REGISTERS, 16'd0, 128'h1);
    if (enable !== 1'b1)
      fail("CONTROL.enable not set");
    checked_write(0, TABLE_REGISTERS, 16'd1, 128'h5a);
    if (root_schema !== 8'h5a)
      fail("ROOT_SCHEMA not written");
    register_read(16'd0, 32'd1, "CONTROL");
    register_read(16'd1, 32'h5a, "ROOT_SCHEMA");
    input_held = 1'b1;
    idle = 1'b0;
    register_read(16'd2, 32'b011, "STATUS held");
    input_held = 1'b0;
    idle = 1'b1;
    register_read(16'd2, 32'b101, "STATUS idle");
    for (int address = 0; address < 32; address++) begin
      ring_read(2'd0, TABLE_REGISTERS, 16'(address), status, data);
      if ((address < 3 || (address >= 16 && address < 25)) != (status == STATUS_DONE))
        fail($sformatf("register %0d read status %b", address, status));
      ring_write(2'd0, TABLE_REGISTERS, 16'(address), 128'h0, status);
      if ((address < 2) != (status == STATUS_DONE))
        fail($sformatf("register %0d write status %b", address, status));
    end
    checked_write(0, TABLE_REGISTERS, 16'd0, 128'h1);
    checked_write(0, TABLE_REGISTERS, 16'd1, 128'h5a);
  endtask

  task automatic test_counters();
    events_on = 1'b1;
    repeat ($urandom_range(50, 400)) @(posedge clk_core);
    events_on = 1'b0;
    repeat (8) @(posedge clk_core);
    for (int index = 0; index < 9; index++)
      register_read(16'(16 + index), expected_count[index], $sformatf("counter %0d", 16 + index));
  endtask

  task automatic test_broadcast();
    logic [3:0]  table_id;
    logic [15:0] address;
    logic [127:0] word;
    int          served_before [3];
    for (int trial = 0; trial < 12; trial++) begin
      table_id = 4'($urandom_range(0, 3));
      address = random_address(1, table_id);
      word = random_word();
      wait_spacing(2'd3);
      send_frame(OP_WRITE, 2'd3, table_id, address, word);
      ring_idle(SPACING);
      for (int node = 1; node < 3; node++) begin
        logic [3:0]   status;
        logic [127:0] unused;
        result(2'(node), status, unused);
        if (status != STATUS_DONE)
          fail($sformatf("broadcast status %b at node %0d", status, node));
        expected[key(node, table_id, address)] = word & width_mask(node, table_id);
        alternate.delete(key(node, table_id, address));
      end
      checked_read(1, table_id, address);
      checked_read(2, table_id, address);
    end

    // a broadcast read and op 3 reach nobody
    served_before = served;
    wait_spacing(2'd3);
    send_frame(OP_READ, 2'd3, TABLE_KEYS, 16'd1, 128'd0);
    send_frame(OP_NONE, 2'd1, TABLE_KEYS, 16'd1, 128'd0);
    send_frame(OP_NONE, 2'd0, TABLE_REGISTERS, 16'd0, 128'd0);
    ring_idle(SPACING * 2);
    if (served != served_before)
      fail("broadcast read or op 3 reached a table");
  endtask

  // a second frame inside the busy window is dropped, and the node reports it once
  task automatic test_dropped();
    logic [3:0]   status;
    logic [127:0] data;
    logic [15:0]  address;
    logic [127:0] first;
    for (int node = 0; node < 3; node++) begin
      logic [3:0] table_id;
      table_id = node == 0 ? TABLE_SCOPE : TABLE_KEYS;
      address = random_address(node, table_id);
      first = random_word() & width_mask(node, table_id);
      wait_spacing(2'(node));
      send_frame(OP_WRITE, 2'(node), table_id, address, first);
      send_frame(OP_WRITE, 2'(node), table_id, address, ~first);
      slot(2'(node), status, data);
      if (status != (STATUS_BUSY | STATUS_DROPPED) && status != (STATUS_DONE | STATUS_DROPPED))
        fail($sformatf("node %0d status %b after a dropped frame", node, status));
      ring_idle(SPACING);
      result(2'(node), status, data);
      if (status != STATUS_DONE)
        fail($sformatf("node %0d status %b after the dropped flag was read", node, status));
      expected[key(node, table_id, address)] = first;
      checked_read(node, table_id, address);
    end

    // a read reports busy before it completes
    wait_spacing(2'd1);
    send_frame(OP_READ, 2'd1, TABLE_KEYS, address, 128'd0);
    slot(2'd1, status, data);
    if (status != STATUS_BUSY || data != '0)
      fail($sformatf("read status %b data %h before it completes", status, data));
    ring_idle(SPACING);
    result(2'd1, status, data);
    if (status != STATUS_DONE || data != expected[key(1, TABLE_KEYS, address)])
      fail("read after a busy slot");
  endtask

  // a frame cut short completes with the error status and reaches no table
  task automatic test_truncated();
    logic [3:0]   status;
    logic [127:0] data;
    int           served_before;
    served_before = served[1];
    wait_spacing(2'd1);
    monitor_loose = 1'b1;
    @(negedge clk_ring);
    host_valid = 1'b1;
    host_data = {OP_WRITE, 2'd1, 4'd0, TABLE_STASH, 4'd0, 16'd3};
    last_header[1] = ring_cycle;
    repeat (3) begin
      @(negedge clk_ring);
      host_data = $urandom;
    end
    ring_idle(8);
    monitor_restart();
    result(2'd1, status, data);
    if (status != STATUS_ERROR || served[1] != served_before)
      fail($sformatf("cut frame status %b", status));
  endtask

  // matcher errors pass through
  task automatic test_matcher_error();
    logic [3:0]   status;
    logic [127:0] data;
    inject_error = 1'b1;
    ring_read(2'd2, TABLE_DESCRIPTORS, 16'd9, status, data);
    if (status != STATUS_ERROR || data != '0)
      fail($sformatf("matcher error gave status %b", status));
    ring_write(2'd1, TABLE_STASH, 16'd9, 128'h1234, status);
    if (status != STATUS_ERROR)
      fail($sformatf("matcher write error gave status %b", status));
    inject_error = 1'b0;
  endtask

  // least header spacing at which a second frame to one node is never dropped
  int least_spacing = 0;

  task automatic test_spacing();
    logic [3:0]   status;
    logic [127:0] data;
    least_spacing = 0;
    for (int spacing = 20; spacing >= 6; spacing--) begin
      bit clean;
      clean = 1'b1;
      for (int trial = 0; trial < 12; trial++) begin
        int node;
        node = $urandom_range(0, 2);
        wait_spacing(2'(node));
        send_frame(OP_READ, 2'(node), node == 0 ? TABLE_REGISTERS : TABLE_STASH, 16'd0, 128'd0);
        ring_idle(spacing - 6);
        send_frame(OP_READ, 2'(node), node == 0 ? TABLE_REGISTERS : TABLE_STASH, 16'd1, 128'd0);
        ring_idle(SPACING);
        result(2'(node), status, data);
        if (status[3])
          clean = 1'b0;
      end
      if (clean)
        least_spacing = spacing;
      else
        break;
    end
    $display("FIGURE least_frame_spacing %0d", least_spacing);
    if (least_spacing == 0 || least_spacing > SPACING)
      fail($sformatf("frames to one node need %0d ring cycles", least_spacing));
  endtask

  // a ring reset anywhere in a table write leaves the old or the new word; with a slow matcher
  // the core is still busy when the reset ends, and the first frame must then be dropped
  task automatic test_ring_reset_in_write();
    int outcome [2];
    int dropped_count;
    outcome = '{0, 0};
    dropped_count = 0;
    for (int trial = 0; trial < 48; trial++) begin
      int          node;
      logic [3:0]  table_id;
      logic [15:0] address;
      logic [127:0] word;
      int          served_before;
      int          index;
      logic [3:0]  status;
      logic [127:0] data;
      bit          slow;
      node = $urandom_range(1, 2);
      table_id = 4'($urandom_range(0, 3));
      address = random_address(node, table_id);
      word = random_word() & width_mask(node, table_id);
      index = key(node, table_id, address);
      slow = trial % 3 == 2;
      served_before = served[node];
      wait_spacing(2'(node));
      if (slow)
        fixed_latency = 100 * 711 / core_ps;
      fork
        send_frame(OP_WRITE, 2'(node), table_id, address, word);
        begin
          repeat (slow ? $urandom_range(6, 8) : $urandom_range(0, 14)) @(negedge clk_ring);
          ring_reset_pulse($urandom_range(4, 7));
        end
      join

      // an access in the first cycle after the reset ends
      @(negedge clk_ring iff !ring_reset);
      monitor_restart();
      send_frame(OP_READ, 2'(node), table_id, address, 128'd0, 1'b1);
      ring_idle(SPACING);
      result(2'(node), status, data);
      fixed_latency = -1;
      if (slow && status == STATUS_DROPPED) begin
        dropped_count++;
        ring_read(2'(node), table_id, address, status, data);
      end
      if (served[node] - served_before > 2)
        fail("write reached the table twice");
      if (status != STATUS_DONE) begin
        fail($sformatf("read after a ring reset gave %b", status));
      end else if (served[node] - served_before == 2) begin
        if (data != word)
          fail($sformatf("write completed but read gave %h, wrote %h", data, word));
        outcome[1]++;
      end else if (data != expected[index]) begin
        fail($sformatf("write cut off but read gave %h, old word %h", data, expected[index]));
      end else begin
        outcome[0]++;
      end
      expected[index] = data;
      checked_read(node, table_id, address);
    end
    $display("ring reset against a write: %0d kept the old word, %0d wrote the new one, %0d first frames dropped",
             outcome[0], outcome[1], dropped_count);
    if (outcome[0] == 0 || outcome[1] == 0 || dropped_count == 0)
      fail("ring reset trials did not reach every outcome");
  endtask

  // words in flight across the end of a ring reset are never taken for a header
  task automatic test_ring_reset_mid_frame();
    for (int node = 0; node < 3; node += 2) begin
      int served_before;
      served_before = served[node];
      wait_spacing(2'(node));
      fork
        ring_reset_pulse(5);
        begin
          repeat (2) @(negedge clk_ring);
          for (int word = 0; word < 12; word++) begin
            @(negedge clk_ring);
            host_valid = 1'b1;
            host_data = {OP_WRITE, 2'(node), 4'd0, node == 0 ? TABLE_SCOPE : TABLE_STASH, 4'd0, 16'd30};
          end
          ring_idle(1);
        end
      join
      ring_idle(SPACING * 2);
      monitor_restart();
      if (served[node] != served_before)
        fail($sformatf("a word after a ring reset was taken for a header at node %0d", node));
      last_header[node] = ring_cycle;
    end
  endtask

  // a core reset over the whole access ends it with the error status; one that meets it at
  // any other time gives the error status or the right data, and never hangs
  task automatic test_core_reset_in_read();
    logic [3:0]   status;
    logic [127:0] data;
    logic [15:0]  address;
    int           outcomes [2];
    outcomes = '{0, 0};

    for (int node = 0; node < 3; node++) begin
      @(negedge clk_core);
      rst_core_n = 1'b0;
      ring_read(2'(node), node == 0 ? TABLE_SCOPE : TABLE_KEYS, 16'd5, status, data);
      if (status != STATUS_ERROR || data != '0)
        fail($sformatf("read during a core reset at node %0d gave %b", node, status));
      rst_core_n = 1'b1;
    end
    ring_idle(4);
    checked_write(0, TABLE_REGISTERS, 16'd0, 128'h1);

    for (int trial = 0; trial < 60; trial++) begin
      int node;
      logic [3:0] table_id;
      node = $urandom_range(0, 2);
      table_id = node == 0 ? TABLE_SCOPE : TABLE_KEYS;
      address = random_address(node, table_id);
      wait_spacing(2'(node));
      fork
        send_frame(OP_READ, 2'(node), table_id, address, 128'd0);
        begin
          #(real'($urandom_range(0, 40000)) / 1000.0);
          core_reset_pulse($urandom_range(4, 4 + 60 * 711 / core_ps));
        end
      join
      ring_idle(SPACING);
      result(2'(node), status, data);
      if (status == STATUS_ERROR && data == '0)
        outcomes[0]++;
      else if (status == STATUS_DONE && data == expected[key(node, table_id, address)])
        outcomes[1]++;
      else
        fail($sformatf("read meeting a core reset gave %b %h", status, data));

      // access in the first core cycles after the reset ends: error or done, and done just after
      if (trial % 2 == 0) begin
        wait_spacing(2'(node));
        fork
          core_reset_pulse(8);
          begin
            ring_idle(1);
            send_frame(OP_READ, 2'(node), table_id, address, 128'd0);
          end
        join
        ring_idle(SPACING);
        result(2'(node), status, data);
        if (!(status == STATUS_ERROR && data == '0) && !(status == STATUS_DONE && data == expected[key(node, table_id, address)]))
          fail($sformatf("read at the end of a core reset gave %b %h", status, data));
        wait_spacing(2'(node));
        checked_read(node, table_id, address);
      end
    end
    $display("core reset against a read: %0d errors, %0d completed", outcomes[0], outcomes[1]);
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail("core reset trials did not reach both outcomes");

    // the reset cleared the registers and counters
    register_read(16'd0, 32'd0, "CONTROL after a core reset");
    register_read(16'd1, 32'd0, "ROOT_SCHEMA after a core reset");
    if (enable !== 1'b0)
      fail("enable after a core reset");
    for (int index = 0; index < 9; index++)
      register_read(16'(16 + index), 32'd0, "counter after a core reset");
    expected[key(0, TABLE_REGISTERS, 16'd0)] = '0;
    expected[key(0, TABLE_REGISTERS, 16'd1)] = '0;
  endtask

  // mixed traffic to random nodes and tables
  task automatic test_random(input int count);
    for (int trial = 0; trial < count; trial++) begin
      int          node;
      logic [3:0]  table_id;
      logic [15:0] address;
      node = $urandom_range(0, 2);
      table_id = node == 0 ? TABLE_SCOPE : 4'($urandom_range(0, 3));
      address = random_address(node, table_id);
      if ($urandom_range(0, 1))
        checked_write(node, table_id, address, random_word());
      else
        checked_read(node, table_id, address);
    end
  endtask

  initial begin
    for (int node = 0; node < 4; node++)
      last_header[node] = -100;
    for (int node = 1; node < 3; node++) begin
      for (int row = 0; row < 512; row++) begin
        keys[node][row] = random_word();
        descriptors[node][row] = {$urandom, $urandom};
        expected[key(node, TABLE_KEYS, 16'(row))] = keys[node][row];
        expected[key(node, TABLE_DESCRIPTORS, 16'(row))] = {64'd0, descriptors[node][row]};
        if (row < 256) begin
          directory[node][row] = {$urandom, $urandom};
          expected[key(node, TABLE_DIRECTORY, 16'(row))] = {64'd0, directory[node][row]};
        end
        if (row < 32) begin
          stash[node][row] = $urandom;
          expected[key(node, TABLE_STASH, 16'(row))] = {96'd0, stash[node][row]};
        end
      end
    end
    for (int row = 0; row < 64; row++) begin
      scope_map[row] = $urandom;
      expected[key(0, TABLE_SCOPE, 16'(row))] = {96'd0, scope_map[row]};
    end

    ring_idle(2);
    #40;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    @(negedge clk_ring iff !ring_reset);
    reset_done = 1'b1;
    if (enable !== 1'b0 || root_schema !== 8'd0)
      fail("configuration after reset");

    test_registers();
    test_every_table();
    test_broadcast();
    test_dropped();
    test_truncated();
    test_matcher_error();
    test_counters();
    test_spacing();
    test_ring_reset_in_write();
    test_ring_reset_mid_frame();
    test_core_reset_in_read();
    test_random(150);

    ring_idle(20);
    if (sent_frames.size() != 0 || seen_frames.size() != 0)
      fail("frames left on the ring");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #3ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
