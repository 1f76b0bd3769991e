module blt_block_decimator (
  input  logic [15:0] block_sum,
  input  logic [11:0] low,
  input  logic [11:0] high,
  input  logic        block_end,
  output logic [15:0] block_sum_next,
  output logic [11:0] block_value
);

  // with m = (low + high + 1) >> 1, P + m is (2P + low + high + 1) >> 1 and
  // (P + m + 8) >> 4 is (2P + low + high + 17) >> 5, so neither sum waits
  // for the midrange
  wire [17:0] twice_sum = {1'b0, block_sum, 1'b0};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [17:0] total = twice_sum + {6'd0, low} + {6'd0, high} + 18'd1;
  wire [17:0] rounded = twice_sum + {6'd0, low} + {6'd0, high} + 18'd17;
  /* verilator lint_on UNUSEDSIGNAL */

  assign block_sum_next = block_end ? 16'd0 : total[16:1];
  assign block_value = rounded[16:5];

endmodule
