module blt_block_decimator (
  input  logic        clk,
  input  logic [15:0] s3_block_sum,
  input  logic [11:0] s3_low,
  input  logic [11:0] s3_high,
  input  logic        s3_block_end,
  output logic [15:0] s3_block_sum_next,
  output logic [11:0] s4_block_value
);

  // with m = (low + high + 1) >> 1, P + m is (2P + low + high + 1) >> 1,
  // and the block value (P + m + 8) >> 4 is that sum plus 16, shifted by 5;
  // the rounding waits for S4 so that no carry chain follows the sum
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] total;
  logic [13:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] s4_total;

  assign total = {1'b0, s3_block_sum, 1'b0} + {6'd0, s3_low} + {6'd0, s3_high} + 18'd1;
  assign s3_block_sum_next = s3_block_end ? 16'd0 : total[16:1];

  always_ff @(posedge clk) begin
    s4_total <= total[17:4];
  end

  assign rounded = s4_total + 14'd1;
  assign s4_block_value = rounded[12:1];

endmodule
