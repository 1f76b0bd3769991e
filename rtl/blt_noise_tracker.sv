module blt_noise_tracker (
  input  logic        clk,
  input  logic [11:0] s1_sample,
  input  logic [11:0] s1_base,
  input  logic [15:0] s1_variance,
  input  logic [7:0]  s2_k,
  input  logic [2:0]  s3_shift,
  input  logic [6:0]  s3_dither,
  input  logic [15:0] s3_vmin,
  input  logic [15:0] s4_vmin,
  output logic [12:0] s4_deviation,
  output logic        s4_pulse,
  output logic [15:0] s4_variance_next
);

  // S1: deviation
  logic [12:0] s2_deviation;
  logic [12:0] s3_deviation;
  logic        s3_pulse;
  logic [15:0] s2_variance;

  always_ff @(posedge clk) begin
    s2_deviation <= {1'b0, s1_sample} - {1'b0, s1_base};
    s2_variance <= s1_variance;
  end

  // S2: square and threshold
  // dev*dev*256 > K*V is dev*dev > (K*V) >> 8. K*V is at most 255*65535,
  // so any |dev| of 256 or more is a pulse, and the square is needed only
  // below that, where nine bits of dev and sixteen of the square suffice.
  // K*V stays in carry-save form: the high bytes of the two rows and the
  // carry out of their low bytes go to S3.
  logic [15:0]        square;
  logic               wide;
  logic [7:0][23:0]   rows;
  logic [23:0]        sum_row;
  logic [23:0]        carry_row;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]         low_bytes;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        s3_square;
  logic               s3_square_wide;
  logic [15:0]        s3_threshold_sum;
  logic [15:0]        s3_threshold_carry;
  logic               s3_threshold_low;
  logic [15:0]        s3_variance;

  function automatic logic [23:0] carry_sum(logic [23:0] a, logic [23:0] b, logic [23:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [23:0] carry_out(logic [23:0] a, logic [23:0] b, logic [23:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  assign square = 16'($signed(s2_deviation[8:0]) * $signed(s2_deviation[8:0]));
  assign wide = $signed(s2_deviation) > 13'sd255 || $signed(s2_deviation) < -13'sd255;

  for (genvar i = 0; i < 8; i++) begin : g_row
    assign rows[i] = s2_k[i] ? 24'(s2_variance) << i : 24'd0;
  end

  // eight rows to two in four levels of full adders
  logic [23:0] level1 [4];
  logic [23:0] level2 [4];
  logic [23:0] level3 [3];

  assign level1[0] = carry_sum(rows[0], rows[1], rows[2]);
  assign level1[1] = carry_out(rows[0], rows[1], rows[2]);
  assign level1[2] = carry_sum(rows[3], rows[4], rows[5]);
  assign level1[3] = carry_out(rows[3], rows[4], rows[5]);
  assign level2[0] = carry_sum(level1[0], level1[1], level1[2]);
  assign level2[1] = carry_out(level1[0], level1[1], level1[2]);
  assign level2[2] = carry_sum(level1[3], rows[6], rows[7]);
  assign level2[3] = carry_out(level1[3], rows[6], rows[7]);
  assign level3[0] = carry_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = carry_out(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign sum_row = carry_sum(level3[0], level3[1], level3[2]);
  assign carry_row = carry_out(level3[0], level3[1], level3[2]);
  assign low_bytes = {1'b0, sum_row[7:0]} + {1'b0, carry_row[7:0]};

  always_ff @(posedge clk) begin
    s3_square <= square;
    s3_square_wide <= wide;
    s3_threshold_sum <= sum_row[23:8];
    s3_threshold_carry <= carry_row[23:8];
    s3_threshold_low <= low_bytes[8];
    s3_variance <= s2_variance;
    s3_deviation <= s2_deviation;
  end

  // S3: pulse test and the shifted step (D + r) >>> S
  logic [6:0]         dither_mask;
  logic signed [21:0] difference;
  logic signed [20:0] step;
  logic signed [16:0] margin;
  logic signed [20:0] s4_step;
  logic [15:0]        s4_variance;
  logic signed [16:0] s4_margin;

  // square > threshold, as square - threshold - 1 >= 0 in one addition
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [18:0] excess;
  /* verilator lint_on UNUSEDSIGNAL */

  assign excess = $signed({3'b000, s3_square}) - $signed({3'b000, s3_threshold_sum}) - $signed({3'b000, s3_threshold_carry}) - $signed({18'd0, s3_threshold_low}) - 19'sd1;
  assign s3_pulse = s3_square_wide || !excess[18];
  assign dither_mask = 7'((8'd1 << s3_shift) - 8'd1);
  assign difference = $signed({2'b00, s3_square, 4'b0000}) - $signed({6'd0, s3_variance}) + $signed({15'd0, s3_dither & dither_mask});
  assign step = 21'(difference >>> s3_shift);
  assign margin = $signed({1'b0, s3_variance}) - $signed({1'b0, s3_vmin});

  always_ff @(posedge clk) begin
    s4_pulse <= s3_pulse;
    s4_deviation <= s3_deviation;
    s4_step <= step;
    s4_variance <= s3_variance;
    s4_margin <= margin;
  end

  // S4: V + step, clamped to VMIN and 0xFFFF; the floor test runs beside the sum
  logic signed [21:0] sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] above_floor;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum = $signed({6'd0, s4_variance}) + $signed({s4_step[20], s4_step});
  assign above_floor = $signed({{5{s4_margin[16]}}, s4_margin}) + $signed({s4_step[20], s4_step});

  wire over = !sum[21] && |sum[20:16];
  wire under = above_floor[21];

  always_comb begin
    if (s4_pulse) begin
      s4_variance_next = s4_variance;
    end else if (over) begin
      s4_variance_next = 16'hFFFF;
    end else if (under) begin
      s4_variance_next = s4_vmin;
    end else begin
      s4_variance_next = sum[15:0];
    end
  end

endmodule
