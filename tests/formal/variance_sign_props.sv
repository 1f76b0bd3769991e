module variance_sign_props (
  input logic        clk,
  input logic [11:0] s1_sample,
  input logic [11:0] s1_base,
  input logic [15:0] s1_variance,
  input logic [7:0]  s2_k,
  input logic [2:0]  s3_shift,
  input logic [6:0]  s3_dither,
  input logic [15:0] s3_vmin,
  input logic [15:0] s4_vmin
);
  logic [12:0] s4_deviation;
  logic        s4_pulse;
  logic [15:0] s4_variance_next;

  blt_noise_tracker dut (
    .clk (clk), .s1_sample (s1_sample), .s1_base (s1_base), .s1_variance (s1_variance), .s2_k (s2_k),
    .s3_shift (s3_shift), .s3_dither (s3_dither), .s3_vmin (s3_vmin), .s4_vmin (s4_vmin),
    .s4_deviation (s4_deviation), .s4_pulse (s4_pulse), .s4_variance_next (s4_variance_next)
  );

  logic [1:0] age = 2'd0;
  always_ff @(posedge clk) if (age != 2'd3) age <= age + 2'd1;

  // the tile copy maps a shift of 0 to 1
  always_comb assume (s3_shift != 3'd0);

  // the updated variance is never negative, so over never sees a set sign
  always_comb if (age == 2'd3) assert (!dut.sum[21]);
endmodule
