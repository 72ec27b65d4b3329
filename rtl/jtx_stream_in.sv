module jtx_stream_in #(
  parameter int WIDTH = 289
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

  logic [WIDTH-1:0] entries [2];
  logic [1:0]       entry_valid;
  logic             write_slot;
  logic             read_slot;
  logic             accept;
  logic             pop;
  logic [1:0]       count_next;

  // the pins load the two entries directly, so they are registered right behind the pins; the
  // free entry loads whenever ready is high, so the valid pin drives only the entry flags and not
  // the enables of 578 data flops
  assign accept = pin_valid & pin_ready;
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (pin_ready)
      entries[write_slot] <= pin_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (accept)
        write_slot <= ~write_slot;
      if (pop)
        read_slot <= ~read_slot;
      for (int slot = 0; slot < 2; slot++) begin
        if (accept && write_slot == slot[0])
          entry_valid[slot] <= 1'b1;
        else if (pop && read_slot == slot[0])
          entry_valid[slot] <= 1'b0;
      end
    end
  end

  assign out_valid = entry_valid[read_slot];
  assign out_data = entries[read_slot];

  // ready is a flop, so it is raised only when an entry stays free after this cycle
  assign count_next = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst)
      pin_ready <= 1'b0;
    else
      pin_ready <= allow && count_next < 2'd2;
  end

endmodule
