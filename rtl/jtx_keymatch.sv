module jtx_keymatch
  import jtx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,

  input  logic                     issue_valid,
  input  logic                     issue_null,
  input  logic [SCHEMA_BITS-1:0]   issue_schema,
  input  logic [15:0]              issue_name_hash,
  input  logic [8*TEXT_BYTES-1:0]  issue_name,
  output logic                     slot_request,

  output logic                     result_valid,
  output logic                     result_found,
  output descriptor_t              result_descriptor,

  input  logic                     access_valid,
  input  access_t                  access,
  output logic                     access_done,
  output logic [127:0]             access_read_data,
  output logic                     access_error
);

  localparam int NAME_BITS = 8 * TEXT_BYTES;

  // the access is copied into local flops, since the ring node sits apart from this logic; the
  // write data is held by the node until the done pulse and goes straight to the tables
  logic access_valid_q;
  logic access_write;
  logic [15:0] access_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid_q <= 1'b0;
    end else begin
      access_valid_q <= access_valid;
    end
  end

  // access decode, taken with the copy
  logic access_directory;
  logic access_keys;
  logic access_descriptors;
  logic access_stash;
  logic access_memory;
  logic access_bad;

  always_ff @(posedge clk) begin
    access_write <= access.write;
    access_address <= access.address;
    access_directory <= access.table_id == TABLE_DIRECTORY && access.address < 16'd256;
    access_keys <= access.table_id == TABLE_KEYS && access.address < 16'd512;
    access_descriptors <= access.table_id == TABLE_DESCRIPTORS && access.address < 16'd512;
    access_stash <= access.table_id == TABLE_STASH && access.address < 16'(STASH_ENTRIES);
  end

  assign access_memory = access_directory || access_keys || access_descriptors;
  assign access_bad = !(access_memory || access_stash);

  // access sequencing
  logic access_busy;
  logic access_finished;
  logic access_ready;
  logic take_directory;
  logic take_table;
  logic take_memory;
  logic take_immediate;
  logic directory_lookup;
  logic table_lookup;

  assign access_ready = access_valid_q && !access_busy && !access_finished;

  // a table access goes in a cycle in which no lookup uses that table; the slot request makes
  // the dispatcher hold back keys until such a cycle comes
  assign take_directory = access_ready && access_directory && !directory_lookup;
  assign take_table = access_ready && (access_keys || access_descriptors) && !table_lookup;
  assign take_memory = take_directory || take_table;
  assign take_immediate = access_ready && !access_memory;

  // an access that needs no table read still takes a cycle, in which its stash row is picked
  logic [1:0] access_stage;
  logic immediate_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_stage <= '0;
      immediate_stage <= 1'b0;
      access_busy <= 1'b0;
      access_finished <= 1'b0;
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_stage <= {access_stage[0], take_memory};
      immediate_stage <= take_immediate;
      access_done <= immediate_stage || access_stage[1];
      access_error <= immediate_stage && access_bad;
      if (take_memory || take_immediate) begin
        access_busy <= 1'b1;
      end else if (access_done) begin
        access_busy <= 1'b0;
      end
      // the port drops its request a cycle after the done pulse, seen here a cycle later still
      if (access_done) begin
        access_finished <= access_valid_q;
      end else if (!access_valid_q) begin
        access_finished <= 1'b0;
      end
    end
  end

  logic busy_next;
  logic finished_next;

  always_comb begin
    busy_next = access_busy;
    if (take_memory || take_immediate) begin
      busy_next = 1'b1;
    end else if (access_done) begin
      busy_next = 1'b0;
    end
    finished_next = access_finished;
    if (access_done) begin
      finished_next = access_valid_q;
    end else if (!access_valid_q) begin
      finished_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_request <= 1'b0;
    end else begin
      slot_request <= access_valid_q && access_memory && !busy_next && !finished_next;
    end
  end

  logic directory_access_now;
  logic [1:0] keys_access_now;
  logic [1:0] descriptors_access_now;

  assign directory_access_now = take_directory;
  assign keys_access_now[0] = take_table && access_keys && !access_address[8];
  assign keys_access_now[1] = take_table && access_keys && access_address[8];
  assign descriptors_access_now[0] = take_table && !access_keys && !access_address[8];
  assign descriptors_access_now[1] = take_table && !access_keys && access_address[8];

  // the directory is read straight from the dispatcher's issue register, which carries the
  // whole key hash, so the compare can take two stages within the key's cycle count
  logic directory_enable;
  logic [7:0] directory_address;
  logic [63:0] directory_data;

  assign directory_lookup = issue_valid && !issue_null;
  assign directory_enable = directory_lookup || directory_access_now;
  assign directory_address = directory_access_now ? access_address[7:0] : issue_name_hash[7:0];

  jtx_sram_256x64 u_directory (
    .clk(clk),
    .test_enable(test_enable),
    .enable(directory_enable),
    .write(directory_access_now && access_write),
    .address(directory_address),
    .write_data(access.data[63:0]),
    .read_data(directory_data)
  );

  // issue register
  logic p0_valid;
  logic p0_null;
  logic [SCHEMA_BITS-1:0] p0_schema;
  logic [13:0] p0_hash;
  logic [NAME_BITS-1:0] p0_name;
  logic p0_clock;

  jtx_clock_gate u_gate_p0 (.clk(clk), .enable(issue_valid), .test_enable(test_enable), .gated_clock(p0_clock));

  always_ff @(posedge p0_clock) begin
    p0_null <= issue_null;
    p0_schema <= issue_schema;
    p0_hash <= issue_name_hash[13:0];
    p0_name <= issue_name;
  end

  // stash, searched while the directory is read
  logic stash_valid [STASH_ENTRIES];
  logic [13:0] stash_hash [STASH_ENTRIES];
  logic [KEY_INDEX_BITS-1:0] stash_index [STASH_ENTRIES];
  logic stash_write;

  assign stash_write = take_immediate && access_stash && access_write;

  for (genvar e = 0; e < STASH_ENTRIES; e++) begin : g_stash
    logic entry_clock;
    logic valid;
    logic [13:0] entry_hash;
    logic [KEY_INDEX_BITS-1:0] index;
    jtx_clock_gate u_gate (.clk(clk), .enable(stash_write && access_address[4:0] == 5'(e)),
                           .test_enable(test_enable), .gated_clock(entry_clock));
    always_ff @(posedge entry_clock) begin
      valid <= access.data[31];
      entry_hash <= access.data[22:9];
      index <= access.data[8:0];
    end
    assign stash_valid[e] = valid;
    assign stash_hash[e] = entry_hash;
    assign stash_index[e] = index;
  end

  // the compare is registered, and the stash rows are picked in the next stage beside the
  // directory's ways
  logic [STASH_ENTRIES-1:0] stash_match;

  always_comb begin
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      stash_match[e] = stash_valid[e] && stash_hash[e] == p0_hash;
    end
  end

  logic p1_valid;
  logic p1_null;
  logic [SCHEMA_BITS-1:0] p1_schema;
  logic [5:0] p1_tag;
  logic [STASH_ENTRIES-1:0] p1_stash_match [2];
  logic [NAME_BITS-1:0] p1_name;
  logic p1_clock;

  jtx_clock_gate u_gate_p1 (.clk(clk), .enable(p0_valid), .test_enable(test_enable), .gated_clock(p1_clock));

  always_ff @(posedge p1_clock) begin
    p1_null <= p0_null;
    p1_schema <= p0_schema;
    p1_tag <= p0_hash[13:8];
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < STASH_ENTRIES; e++) p1_stash_match[b][e] <= stash_match[e] && stash_index[e][8] == 1'(b);
    end
    p1_name <= p0_name;
  end

  // way select: at most one candidate a bank, so the rows are ORed
  logic [1:0] candidate;
  logic [7:0] candidate_row [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      candidate[b] = 1'b0;
      candidate_row[b] = '0;
      for (int e = 0; e < STASH_ENTRIES; e++) begin
        if (p1_stash_match[b][e]) begin
          candidate[b] = 1'b1;
          candidate_row[b] = candidate_row[b] | stash_index[e][7:0];
        end
      end
      for (int w = 0; w < 4; w++) begin
        if (directory_data[16*w+15] && directory_data[16*w+9 +: 6] == p1_tag && directory_data[16*w+8] == 1'(b)) begin
          candidate[b] = 1'b1;
          candidate_row[b] = candidate_row[b] | directory_data[16*w +: 8];
        end
      end
    end
  end

  // key store and descriptors, two banks
  logic [1:0] lookup_read;
  logic [NAME_BITS-1:0] key_data [2];
  logic [63:0] descriptor_data [2];

  assign table_lookup = p1_valid && !p1_null;
  assign lookup_read = candidate & {2{table_lookup}};

  jtx_sram_256x128 u_keys0 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(lookup_read[0] || keys_access_now[0]),
    .write(keys_access_now[0] && access_write),
    .address(keys_access_now[0] ? access_address[7:0] : candidate_row[0]),
    .write_data(access.data),
    .read_data(key_data[0])
  );

  jtx_sram_256x128 u_keys1 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(lookup_read[1] || keys_access_now[1]),
    .write(keys_access_now[1] && access_write),
    .address(keys_access_now[1] ? access_address[7:0] : candidate_row[1]),
    .write_data(access.data),
    .read_data(key_data[1])
  );

  jtx_sram_256x64 u_descriptors0 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(lookup_read[0] || descriptors_access_now[0]),
    .write(descriptors_access_now[0] && access_write),
    .address(descriptors_access_now[0] ? access_address[7:0] : candidate_row[0]),
    .write_data(access.data[63:0]),
    .read_data(descriptor_data[0])
  );

  jtx_sram_256x64 u_descriptors1 (
    .clk(clk),
    .test_enable(test_enable),
    .enable(lookup_read[1] || descriptors_access_now[1]),
    .write(descriptors_access_now[1] && access_write),
    .address(descriptors_access_now[1] ? access_address[7:0] : candidate_row[1]),
    .write_data(access.data[63:0]),
    .read_data(descriptor_data[1])
  );

  logic p2_valid;
  logic p2_null;
  logic [SCHEMA_BITS-1:0] p2_schema;
  logic [1:0] p2_candidate;
  logic [NAME_BITS-1:0] p2_name;
  logic p2_clock;

  jtx_clock_gate u_gate_p2 (.clk(clk), .enable(p1_valid), .test_enable(test_enable), .gated_clock(p2_clock));

  always_ff @(posedge p2_clock) begin
    p2_null <= p1_null;
    p2_schema <= p1_schema;
    p2_candidate <= candidate;
    p2_name <= p1_name;
  end

  logic p3_valid;
  logic p3_null;
  logic [SCHEMA_BITS-1:0] p3_schema [2];
  logic [1:0] p3_candidate;
  logic [NAME_BITS-1:0] p3_name [2];
  logic p3_clock;

  jtx_clock_gate u_gate_p3 (.clk(clk), .enable(p2_valid), .test_enable(test_enable), .gated_clock(p3_clock));

  // name and schema are held once a bank, so each copy sits by its own key store
  always_ff @(posedge p3_clock) begin
    p3_null <= p2_null;
    p3_candidate <= p2_candidate;
    for (int b = 0; b < 2; b++) begin
      p3_schema[b] <= p2_schema;
      p3_name[b] <= p2_name;
    end
  end

  // name and owner compare, a match bit and the descriptor registered for each bank
  typedef struct packed {
    logic [SCHEMA_BITS-1:0] owner;
    logic [SCHEMA_BITS-1:0] child;
    logic [3:0] scalar_type;
    logic repeated;
    logic [28:0] field;
  } fields_t;

  descriptor_t bank_descriptor [2];
  logic [1:0] bank_owned;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_descriptor[b] = descriptor_t'(descriptor_data[b]);
      bank_owned[b] = p3_candidate[b] && bank_descriptor[b].owner == p3_schema[b];
    end
  end

  logic p4_valid;
  logic p4_null;
  logic [1:0] p4_candidate;
  logic [3:0] p4_name_part [2];
  logic [1:0] p4_name_equal;
  logic [1:0] p4_owner_equal;
  logic p4_only_first;
  logic p4_both;
  fields_t p4_fields [2];
  logic p4_clock;

  jtx_clock_gate u_gate_p4 (.clk(clk), .enable(p3_valid), .test_enable(test_enable), .gated_clock(p4_clock));

  always_ff @(posedge p4_clock) begin
    p4_null <= p3_null;
    p4_candidate <= p3_candidate;
    for (int b = 0; b < 2; b++) begin
      for (int q = 0; q < 4; q++) p4_name_part[b][q] <= key_data[b][32*q +: 32] == p3_name[b][32*q +: 32];
      p4_owner_equal[b] <= bank_descriptor[b].owner == p3_schema[b];
    end
    p4_only_first <= bank_owned[0] && !bank_owned[1];
    p4_both <= bank_owned[0] && bank_owned[1];
    for (int b = 0; b < 2; b++) begin
      p4_fields[b] <= '{owner: bank_descriptor[b].owner, child: bank_descriptor[b].child,
                        scalar_type: bank_descriptor[b].scalar_type, repeated: bank_descriptor[b].repeated,
                        field: bank_descriptor[b].field};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
    end else begin
      p0_valid <= issue_valid;
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
    end
  end

  // result register towards the join and the dispatcher. the descriptor only counts with
  // found set, so bank 0's is taken when only bank 0 has a candidate of the right owner, or
  // when both have and bank 0's name matches; the name bits then load nothing but this
  logic [1:0] bank_found;
  logic pick_first;
  fields_t picked;
  logic result_clock;

  // the name compare is registered in quarters, which keeps its tree short
  assign p4_name_equal = {&p4_name_part[1], &p4_name_part[0]};
  assign bank_found = p4_candidate & p4_name_equal & p4_owner_equal;
  assign pick_first = p4_only_first || (p4_both && p4_name_equal[0]);
  assign picked = pick_first ? p4_fields[0] : p4_fields[1];

  jtx_clock_gate u_gate_result (.clk(clk), .enable(p4_valid), .test_enable(test_enable), .gated_clock(result_clock));

  always_ff @(posedge result_clock) begin
    result_found <= !p4_null && bank_found != '0;
    result_descriptor <= '{owner: picked.owner, child: picked.child, scalar_type: picked.scalar_type,
                           repeated: picked.repeated, reserved_hi: '0, field: picked.field, reserved_lo: '0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= p4_valid;
    end
  end

  // access read data
  logic [31:0] stash_read_entry;
  logic [31:0] stash_read_held;

  always_comb begin
    stash_read_entry = '0;
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      if (access_address[4:0] == 5'(e)) begin
        stash_read_entry = {stash_valid[e], 8'h00, stash_hash[e], stash_index[e]};
      end
    end
  end

  always_ff @(posedge clk) begin
    stash_read_held <= stash_read_entry;
  end

  logic read_data_clock;

  jtx_clock_gate u_gate_read_data (.clk(clk), .enable(immediate_stage || access_stage[1]), .test_enable(test_enable),
                                   .gated_clock(read_data_clock));

  always_ff @(posedge read_data_clock) begin
    if (immediate_stage) begin
      access_read_data <= access_stash ? {96'h0, stash_read_held} : '0;
    end else if (access_directory) begin
      access_read_data <= {64'h0, directory_data};
    end else if (access_keys) begin
      access_read_data <= key_data[access_address[8]];
    end else begin
      access_read_data <= {64'h0, descriptor_data[access_address[8]]};
    end
  end

endmodule
