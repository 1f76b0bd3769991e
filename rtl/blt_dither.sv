module blt_dither (
  input  logic        clk,
  input  logic        srst,
  input  logic        advance,
  output logic [15:0] state
);

  always_ff @(posedge clk) begin
    if (srst) begin
      state <= 16'hACE1;
    end else if (advance) begin
      state <= {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
  end

endmodule
