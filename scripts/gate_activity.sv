module gate_activity #(
  parameter bit STRONG = 1'b0
) (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  localparam int PINS = 2;
  localparam int ENABLE = 0;
  localparam int TEST_ENABLE = 1;

  longint unsigned cycles = 0;
  longint unsigned passes = 0;
  longint unsigned toggles [PINS] = '{default: 0};
  bit settled [PINS] = '{default: 1'b0};
  bit latest [PINS] = '{default: 1'b0};
  realtime changed [PINS] = '{default: 0.0};
  realtime since [PINS] = '{default: 0.0};
  realtime high_ns [PINS] = '{default: 0.0};

  // a value counts only once time has moved on, so that zero-time steps make no toggle
  function automatic void settle(int pin);
    if (latest[pin] == settled[pin])
      return;
    if (changed[pin] > 0.0)
      toggles[pin] += 1;
    if (settled[pin])
      high_ns[pin] += changed[pin] - since[pin];
    since[pin] = changed[pin];
    settled[pin] = latest[pin];
  endfunction

  function automatic void note(int pin, bit value);
    if (value == latest[pin])
      return;
    if ($realtime != changed[pin])
      settle(pin);
    latest[pin] = value;
    changed[pin] = $realtime;
  endfunction

  initial begin
    note(ENABLE, enable);
    note(TEST_ENABLE, test_enable);
  end

  always @(enable)
    note(ENABLE, enable);

  always @(test_enable)
    note(TEST_ENABLE, test_enable);

  always @(posedge clk)
    cycles <= cycles + 1;

  always @(posedge gated_clk)
    passes <= passes + 1;

  final begin
    for (int pin = 0; pin < PINS; pin++) begin
      settle(pin);
      if (settled[pin])
        high_ns[pin] += $realtime - since[pin];
    end
    $display("GATE_ACTIVITY %m %s cycles=%0d passes=%0d enable_toggles=%0d enable_high_ns=%.4f test_enable_toggles=%0d test_enable_high_ns=%.4f end_ns=%.4f",
             STRONG ? "g_strong" : "g_normal", cycles, passes, toggles[ENABLE], high_ns[ENABLE],
             toggles[TEST_ENABLE], high_ns[TEST_ENABLE], $realtime);
  end

endmodule

bind clock_gate gate_activity #(
  .STRONG (STRONG)
) u_activity (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
