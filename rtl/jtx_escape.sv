module jtx_escape #(
  parameter int DEPTH = 32,
  parameter int HOLD_FREE = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        record_valid,
  input  logic [63:0] record_data,
  output logic        record_space,

  output logic [63:0] esc_record,
  output logic        esc_record_valid,
  input  logic        esc_record_ready,

  output logic        input_hold,
  output logic        escape_record,
  output logic        idle
);

  localparam int BITS = $clog2(DEPTH);

  logic [63:0] records [DEPTH];
  logic [BITS-1:0] head;
  logic [BITS-1:0] tail;
  logic [BITS:0] count;
  logic [BITS:0] count_next;
  logic pop;

  assign pop = esc_record_valid && esc_record_ready;
  assign count_next = count + record_valid - pop;

  always_ff @(posedge clk) begin
    if (record_valid)
      records[tail] <= record_data;
  end

  // space counts the record in the assembler's output register and the one it may take now
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      record_space <= 1'b0;
      input_hold <= 1'b0;
    end else begin
      if (record_valid)
        tail <= tail + 1'b1;
      if (pop)
        head <= head + 1'b1;
      count <= count_next;
      record_space <= count_next <= DEPTH - 2;
      input_hold <= (DEPTH - count_next) < HOLD_FREE;
    end
  end

  assign esc_record = records[head];
  assign esc_record_valid = count != '0;
  assign escape_record = pop;
  assign idle = count == '0;

endmodule
