module jtx_escape #(
  parameter int DEPTH = 32,
  parameter int HOLD_FREE = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        record_valid,
  input  logic [63:0] record_data,
  output logic        record_space,

  output logic [63:0] esc_record,
  output logic        esc_record_valid,
  input  logic        esc_record_ready,

  output logic        input_hold,
  output logic        idle
);

  // records move toward entry 0 on every pop, so the head is a register and needs no read mux
  logic [63:0] entries [DEPTH];
  logic [DEPTH-1:0] full;
  logic [DEPTH-1:0] full_next;
  logic [DEPTH-1:0] take_record;
  logic [DEPTH-1:0] take_above;
  logic pop;

  assign pop = full[0] && esc_record_ready;

  // full is a thermometer code, so a record goes to the first free entry after the shift
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic below;
      logic above;
      below = (i == 0) ? 1'b1 : full[i-1];
      above = (i == DEPTH - 1) ? 1'b0 : full[i+1];
      take_above[i] = pop && above;
      take_record[i] = record_valid && (pop ? full[i] && !above : below && !full[i]);
    end
    full_next = full;
    if (pop && !record_valid)
      full_next = full >> 1;
    else if (record_valid && !pop)
      full_next = {full[DEPTH-2:0], 1'b1};
  end

  // each entry sits on its own clock gate, so a held entry needs no load multiplexer. odd entries hold the
  // complement of their record, so that an entry loads from the inverted output of the one above it.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic [63:0] stored;

    jtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_record[i] || take_above[i]),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= (i == DEPTH - 1 || take_record[i]) ? record_data ^ {64{i % 2 == 1}} : ~entries[(i + 1) % DEPTH];

    assign entries[i] = stored;
  end

  assign esc_record = entries[0];
  assign esc_record_valid = full[0];

  // record_space leaves room for the record in the assembler's output register and the one it may take now.
  // input_hold only stops the input early. no record is lost at any mark, because the assembler takes a record
  // step only while record_space is high, and that stall reaches s_axis_tready through the queues behind it.
  // the work past the input can hold some 60 records (7 tokenizer beats of up to 7 fields, 24 join items and
  // the assembler's queue), so 16 free entries are no bound on it.
  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
      record_space <= 1'b0;
      input_hold <= 1'b0;
      idle <= 1'b1;
    end else begin
      full <= full_next;
      record_space <= !full_next[DEPTH-2];
      input_hold <= full_next[DEPTH-HOLD_FREE];
      idle <= !full_next[0];
    end
  end

endmodule
