module jtx_config
  import jtx_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         access_valid,
  input  access_t      access,
  output logic         access_done,
  output logic [127:0] access_read_data,
  output logic         access_error,

  output logic         enable,
  output logic [7:0]   root_schema,

  output logic         scope_write,
  output logic [5:0]   scope_index,
  output logic [31:0]  scope_entry,
  output logic [5:0]   scope_read_index,
  input  logic [31:0]  scope_read_entry,

  input  logic         input_held,
  input  logic         idle,

  input  logic         message_in,
  input  logic         packet_out,
  input  logic         message_dropped,
  input  logic         escape_record,
  input  logic [5:0]   input_bytes,
  input  logic [5:0]   output_bytes,
  input  logic         input_stall,
  input  logic         escape_stall,
  input  logic         buffer_stall
);

  localparam logic [15:0] REGISTER_CONTROL = 16'd0;
  localparam logic [15:0] REGISTER_ROOT_SCHEMA = 16'd1;
  localparam logic [15:0] REGISTER_STATUS = 16'd2;
  localparam int COUNTER_FIRST = 16;
  localparam int COUNTERS = 9;

  // event registers, one cycle behind the units that raise them
  logic       message_in_q;
  logic       packet_out_q;
  logic       message_dropped_q;
  logic       escape_record_q;
  logic [5:0] input_bytes_q;
  logic [5:0] output_bytes_q;
  logic       input_stall_q;
  logic       escape_stall_q;
  logic       buffer_stall_q;
  logic       input_held_q;
  logic       idle_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      message_in_q <= 1'b0;
      packet_out_q <= 1'b0;
      message_dropped_q <= 1'b0;
      escape_record_q <= 1'b0;
      input_bytes_q <= '0;
      output_bytes_q <= '0;
      input_stall_q <= 1'b0;
      escape_stall_q <= 1'b0;
      buffer_stall_q <= 1'b0;
    end else begin
      message_in_q <= message_in;
      packet_out_q <= packet_out;
      message_dropped_q <= message_dropped;
      escape_record_q <= escape_record;
      input_bytes_q <= input_bytes;
      output_bytes_q <= output_bytes;
      input_stall_q <= input_stall;
      escape_stall_q <= escape_stall;
      buffer_stall_q <= buffer_stall;
    end
  end

  always_ff @(posedge clk) begin
    input_held_q <= input_held;
    idle_q <= idle;
  end

  // counters 16 to 24
  logic [31:0] counter [COUNTERS];
  logic [5:0]  counter_step [COUNTERS];

  assign counter_step[0] = {5'd0, message_in_q};
  assign counter_step[1] = {5'd0, packet_out_q};
  assign counter_step[2] = {5'd0, message_dropped_q};
  assign counter_step[3] = {5'd0, escape_record_q};
  assign counter_step[4] = input_bytes_q;
  assign counter_step[5] = output_bytes_q;
  assign counter_step[6] = {5'd0, input_stall_q};
  assign counter_step[7] = {5'd0, escape_stall_q};
  assign counter_step[8] = {5'd0, buffer_stall_q};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset)
        counter[index] <= '0;
      else
        counter[index] <= counter[index] + 32'(counter_step[index]);
    end
  end

  // access decode
  logic start;
  logic pending;
  logic is_register;
  logic is_scope;
  logic register_writable;
  logic register_readable;
  logic start_error;

  assign start = access_valid && !pending && !access_done;
  assign is_register = access.table_id == TABLE_REGISTERS;
  assign is_scope = access.table_id == TABLE_SCOPE;
  assign register_writable = access.address == REGISTER_CONTROL || access.address == REGISTER_ROOT_SCHEMA;
  assign register_readable = register_writable
                           || access.address == REGISTER_STATUS
                           || (access.address >= 16'(COUNTER_FIRST) && access.address < 16'(COUNTER_FIRST + COUNTERS));

  always_comb begin
    if (is_scope)
      start_error = 1'b0;
    else if (is_register && access.write)
      start_error = !register_writable;
    else if (is_register)
      start_error = !register_readable;
    else
      start_error = 1'b1;
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      root_schema <= '0;
    end else if (start && access.write && is_register && !start_error) begin
      if (access.address == REGISTER_CONTROL)
        enable <= access.data[0];
      else
        root_schema <= access.data[7:0];
    end
  end

  // scope map port
  always_ff @(posedge clk) begin
    if (reset)
      scope_write <= 1'b0;
    else
      scope_write <= start && access.write && is_scope;
  end

  logic start_clock;

  jtx_clock_gate u_gate_start (.clk(clk), .enable(start), .test_enable(test_enable), .gated_clock(start_clock));

  always_ff @(posedge start_clock) begin
    scope_index <= access.address[5:0];
    scope_entry <= access.data[31:0];
    scope_read_index <= access.address[5:0];
  end

  // answer one cycle after the start, so the scope map read has a whole cycle
  logic        answer_scope;
  logic        answer_error;
  logic [4:0]  answer_register;
  logic [31:0] answer_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      access_done <= 1'b0;
    end else begin
      pending <= start;
      access_done <= pending;
    end
  end

  always_ff @(posedge start_clock) begin
    answer_scope <= is_scope;
    answer_error <= start_error;
    answer_register <= access.address[4:0];
  end

  always_comb begin
    answer_data = '0;
    if (answer_scope) begin
      answer_data = scope_read_entry;
    end else begin
      case (answer_register)
        5'd0:    answer_data = {31'd0, enable};
        5'd1:    answer_data = {24'd0, root_schema};
        5'd2:    answer_data = {29'd0, idle_q, input_held_q, enable};
        default: answer_data = '0;
      endcase
      for (int index = 0; index < COUNTERS; index++) begin
        if (answer_register == 5'(COUNTER_FIRST + index))
          answer_data = counter[index];
      end
    end
  end

  logic answer_clock;

  jtx_clock_gate u_gate_answer (.clk(clk), .enable(pending), .test_enable(test_enable), .gated_clock(answer_clock));

  always_ff @(posedge answer_clock) begin
    access_read_data <= {96'd0, answer_data};
    access_error <= answer_error;
  end

endmodule
