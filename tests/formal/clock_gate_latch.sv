module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

  // the cell's own latch, open while the clock is low
  logic enable_latched;

  always_latch begin
    if (!clk) enable_latched = enable | test_enable;
  end

  assign gclk = clk & enable_latched;

endmodule
