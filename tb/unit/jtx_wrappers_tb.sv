module jtx_wrappers_tb;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("BENCH FAIL %s at %0t", what, $time);
    end
  endtask

  // sram under test
  logic         ram_enable = 1'b0;
  logic         ram_write = 1'b0;
  logic [7:0]   ram_address = '0;
  logic [127:0] ram_write_data = '0;
  logic [127:0] ram_read_data;
  logic [63:0]  narrow_read_data;

  jtx_sram_256x128 u_sram (
    .clk        (clk),
    .test_enable(1'b0),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  jtx_sram_256x64 u_sram_narrow (
    .clk        (clk),
    .test_enable(1'b0),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[63:0]),
    .read_data  (narrow_read_data)
  );

  // register file under test
  logic        rf_write_enable = 1'b0;
  logic [6:0]  rf_write_address = '0;
  logic [63:0] rf_write_data = '0;
  logic [63:0] rf_write_mask = '0;
  logic        rf_read_enable = 1'b0;
  logic [6:0]  rf_read_address = '0;
  logic [63:0] rf_read_data;

  jtx_rf_128x64 u_rf (
    .clk           (clk),
    .test_enable   (1'b0),
    .write_enable  (rf_write_enable),
    .write_address (rf_write_address),
    .write_data    (rf_write_data),
    .write_mask    (rf_write_mask),
    .read_enable   (rf_read_enable),
    .read_address  (rf_read_address),
    .read_data     (rf_read_data)
  );

  // clock gate and reset synchronizer
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clock;
  int   gated_edges = 0;

  jtx_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clock (gated_clock)
  );

  always @(posedge gated_clock)
    gated_edges++;

  // a flop behind the gate must sample what the ungated flops held before the edge
  logic [7:0] source_count = '0;
  logic [7:0] gated_copy;
  logic [7:0] source_previous;

  always_ff @(posedge clk) begin
    source_count <= source_count + 8'd1;
    source_previous <= source_count;
  end

  always_ff @(posedge gated_clock)
    gated_copy <= source_count;

  logic test_mode = 1'b0;
  logic pin_reset_n = 1'b0;
  logic reset;

  jtx_reset_sync u_reset_sync (
    .clk           (clk),
    .test_mode     (test_mode),
    .async_reset_n (pin_reset_n),
    .reset         (reset)
  );

  // output port: a source that offers its next beat as soon as one is taken, a pin ready that
  // runs random, in one-cycle pulses and in 20-cycle holds, and a scoreboard of the beats taken
  logic        port_reset = 1'b1;
  logic [31:0] port_in_data = '0;
  logic        port_in_valid = 1'b0;
  logic        port_in_ready;
  logic [31:0] port_pin_data;
  logic        port_pin_valid;
  logic        port_pin_ready = 1'b0;
  logic [31:0] port_expected = '0;
  int          port_cycle = 0;
  int          port_taken = 0;
  int          port_offered_held = 0;

  jtx_stream_out #(
    .WIDTH (32)
  ) u_port (
    .clk         (clk),
    .rst         (port_reset),
    .test_enable (1'b0),
    .in_data     (port_in_data),
    .in_valid    (port_in_valid),
    .in_ready    (port_in_ready),
    .pin_data    (port_pin_data),
    .pin_valid   (port_pin_valid),
    .pin_ready   (port_pin_ready)
  );

  always_ff @(posedge clk) begin
    if (port_reset) begin
      port_in_valid <= 1'b0;
      port_in_data <= '0;
    end else begin
      port_in_valid <= 1'b1;
      if (port_in_valid && port_in_ready)
        port_in_data <= port_in_data + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    int phase;
    port_cycle <= port_cycle + 1;
    phase = (port_cycle / 300) % 4;
    case (phase)
      0: port_pin_ready <= ($urandom % 100) < 50;
      1: port_pin_ready <= (port_cycle % 4) == 0;
      2: port_pin_ready <= (port_cycle % 23) >= 20;
      default: port_pin_ready <= ($urandom % 100) < 90;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!port_reset && port_pin_valid && port_pin_ready) begin
      if (port_pin_data !== port_expected)
        check(1'b0, $sformatf("output port gave beat %0d where %0d was due", port_pin_data, port_expected));
      port_expected <= port_pin_data + 32'd1;
      port_taken <= port_taken + 1;
    end
    if (!port_reset && port_in_valid && !port_in_ready)
      port_offered_held <= port_offered_held + 1;
  end

  // stimulus changes on the falling edge, checks follow it
  task automatic ram_cycle(input bit enable, input bit write, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    ram_enable = enable;
    ram_write = write;
    ram_address = address;
    ram_write_data = data;
    @(negedge clk);
    ram_enable = 1'b0;
    ram_write = 1'b0;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  logic [127:0] words [0:3];

  initial begin
    for (int i = 0; i < 4; i++)
      words[i] = {$urandom, $urandom, $urandom, $urandom};

    // sram: writes, then reads two cycles later, holding through writes and idle cycles
    for (int i = 0; i < 4; i++)
      ram_cycle(1'b1, 1'b1, 8'(i * 37), words[i]);
    for (int i = 0; i < 4; i++) begin
      ram_cycle(1'b1, 1'b0, 8'(i * 37), '0);
      check(ram_read_data !== words[i], "sram read one cycle early");
      cycles(1);
      check(ram_read_data === words[i], "sram read latency or data");
      check(narrow_read_data === words[i][63:0], "narrow sram read");
      ram_cycle(1'b1, 1'b1, 8'(i * 37), ~words[i]);
      cycles(3);
      check(ram_read_data === words[i], "sram read data must hold");
      check(narrow_read_data === words[i][63:0], "narrow sram read data must hold");
    end
    @(negedge clk);
    ram_enable = 1'b1;
    ram_address = 8'd37;
    @(negedge clk);
    ram_address = 8'd74;
    @(negedge clk);
    ram_enable = 1'b0;
    check(ram_read_data === ~words[1], "sram back-to-back first read");
    @(negedge clk);
    check(ram_read_data === ~words[2], "sram back-to-back second read");

    // register file: bit mask, and a read of a row being written returns the old word
    @(negedge clk);
    rf_write_enable = 1'b1;
    rf_write_address = 7'd5;
    rf_write_data = 64'h0123_4567_89ab_cdef;
    rf_write_mask = '1;
    @(negedge clk);
    rf_write_data = 64'hffff_ffff_0000_0000;
    rf_write_mask = 64'h00ff_00ff_00ff_00ff;
    rf_read_enable = 1'b1;
    rf_read_address = 7'd5;
    @(negedge clk);
    rf_write_enable = 1'b0;
    @(negedge clk);
    rf_read_enable = 1'b0;
    check(rf_read_data === 64'h0123_4567_89ab_cdef, "register file read during write");
    @(negedge clk);
    check(rf_read_data === 64'h01ff_45ff_8900_cd00, "register file mask");
    cycles(2);
    check(rf_read_data === 64'h01ff_45ff_8900_cd00, "register file read data must hold");

    // clock gate
    cycles(1);
    gated_edges = 0;
    cycles(4);
    check(gated_edges == 0, "gate closed");
    gate_enable = 1'b1;
    cycles(4);
    check(gated_copy === source_previous, "gated flop samples before the edge");
    gate_enable = 1'b0;
    cycles(4);
    check(gated_edges == 4, "gate open for four cycles");
    gate_test = 1'b1;
    cycles(3);
    gate_test = 1'b0;
    cycles(3);
    check(gated_edges == 7, "gate forced by test enable");

    // output port: every beat once and in order, with new beats offered while the spare is full
    @(negedge clk);
    port_reset = 1'b0;
    cycles(2400);
    check(port_taken > 600, $sformatf("output port moved only %0d beats", port_taken));
    check(port_offered_held > 100, "output port never offered a beat against a full spare");
    $display("output port: %0d beats taken, %0d cycles with a beat offered against a full spare",
             port_taken, port_offered_held);

    // reset synchronizer: two edges in each direction, and the raw pin in test mode
    pin_reset_n = 1'b0;
    cycles(3);
    check(reset === 1'b1, "reset asserted");
    pin_reset_n = 1'b1;
    cycles(1);
    check(reset === 1'b1, "reset held one cycle");
    cycles(1);
    check(reset === 1'b0, "reset released after two edges");
    pin_reset_n = 1'b0;
    cycles(1);
    check(reset === 1'b0, "assertion synchronized");
    cycles(1);
    check(reset === 1'b1, "assertion after two edges");
    pin_reset_n = 1'b1;
    test_mode = 1'b1;
    #0.1;
    check(reset === 1'b0, "raw pin in test mode");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #10000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
