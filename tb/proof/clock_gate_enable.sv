// The proof reads every gated register as a register with an enable (rewritten by the make recipe), so the gate
// itself only passes the clock through.
module txs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
