module jtx_stream_in #(
  parameter int WIDTH = 289,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             allow,

  input  logic [WIDTH-1:0] pin_data,
  input  logic             pin_valid,
  output logic             pin_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0] captured_data;
  logic             captured_valid;
  logic [WIDTH-1:0] entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic                    push;
  logic                    pop;
  logic                    accept;

  // pin registers
  assign accept = pin_valid & pin_ready;

  always_ff @(posedge clk) begin
    if (rst)
      captured_valid <= 1'b0;
    else
      captured_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept)
      captured_data <= pin_data;
  end

  // queue behind the pin registers
  assign push = captured_valid;
  assign pop = out_valid & out_ready;
  assign count_next = count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= count_next;
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= captured_data;
  end

  assign out_valid = count != '0;
  assign out_data = entries[read_pointer];

  // ready is a flop, so it must leave room for the beat in the pin registers and one more
  always_ff @(posedge clk) begin
    if (rst)
      pin_ready <= 1'b0;
    else
      pin_ready <= allow && (count_next + {{POINTER_BITS{1'b0}}, accept} <= (POINTER_BITS + 1)'(DEPTH - 1));
  end

endmodule
