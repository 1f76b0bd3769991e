module blt_minmax_filter (
  input  logic        clk,
  input  logic [83:0] s1_tail,
  input  logic [11:0] s1_sample,
  output logic [11:0] s3_low,
  output logic [11:0] s3_high
);

  // S1: one comparison per pair, the newest tail value pairs with the sample
  logic [3:0][11:0] pair_low;
  logic [3:0][11:0] pair_high;
  logic [3:0][11:0] s2_low;
  logic [3:0][11:0] s2_high;

  for (genvar p = 0; p < 3; p++) begin : g_pair
    wire [11:0] older = s1_tail[24 * p +: 12];
    wire [11:0] newer = s1_tail[24 * p + 12 +: 12];
    wire        less = older < newer;

    assign pair_low[p] = less ? older : newer;
    assign pair_high[p] = less ? newer : older;
  end

  wire [11:0] newest = s1_tail[72 +: 12];
  wire        sample_less = s1_sample < newest;

  assign pair_low[3] = sample_less ? s1_sample : newest;
  assign pair_high[3] = sample_less ? newest : s1_sample;

  always_ff @(posedge clk) begin
    s2_low <= pair_low;
    s2_high <= pair_high;
  end

  // S2: two levels of minimum and maximum
  wire [11:0] low_a = s2_low[0] < s2_low[1] ? s2_low[0] : s2_low[1];
  wire [11:0] low_b = s2_low[2] < s2_low[3] ? s2_low[2] : s2_low[3];
  wire [11:0] high_a = s2_high[0] > s2_high[1] ? s2_high[0] : s2_high[1];
  wire [11:0] high_b = s2_high[2] > s2_high[3] ? s2_high[2] : s2_high[3];

  always_ff @(posedge clk) begin
    s3_low <= low_a < low_b ? low_a : low_b;
    s3_high <= high_a > high_b ? high_a : high_b;
  end

endmodule
