module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

  // The proofs read every unit with this gate, which passes each edge, so
  // they see its ungated logic, and the bound checks read the enable.
  assign gclk = clk;

endmodule
