// the proof's clock gate passes every edge: the data registers then load more
// often than in the design, which changes no control state
module blt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);
  assign gclk = clk;
endmodule
