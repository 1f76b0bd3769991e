module blt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic srst
);

  // asserted at once by the raw reset, released two edges after it rises
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign srst = !stage2_q;

endmodule
