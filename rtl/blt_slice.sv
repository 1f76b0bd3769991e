module blt_slice #(
  parameter int RANK_COMPARATORS = 64
) (
  input  logic         sample_clk,
  input  logic         sample_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic         smp_first,
  input  logic [23:0]  smp_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,

  input  logic         sti_valid,
  output logic         sti_ready,
  input  logic         sti_last,
  input  logic [127:0] sti_data,

  output logic         sto_valid,
  input  logic         sto_ready,
  output logic         sto_last,
  output logic [127:0] sto_data,

  input  logic         cfg_valid,
  input  logic [4:0]   cfg_rank,
  input  logic [2:0]   cfg_shift,
  input  logic [7:0]   cfg_k,
  input  logic [15:0]  cfg_vmin,
  input  logic         cfg_flush,

  output logic         sts_tile_out,
  output logic         sts_flush_done,
  output logic         sts_frame_err,
  output logic         sts_image_err
);

  // scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  wire clk = sample_clk;
  logic srst;

  blt_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (sample_rst_n),
    .srst  (srst)
  );

  // input stage and S1
  logic             admit;
  logic             quad_start;
  logic [3:0]       quad_index;
  logic [1:0]       admit_well;
  logic             quad_half;
  logic             tile_start;
  logic             tile_end;
  logic             s1_valid;
  logic [1:0][11:0] s1_sample;
  logic [1:0]       s1_well;
  logic [3:0]       s1_frame;
  logic [3:0]       s1_quad;
  logic             s1_half;
  logic             s1_tile_first;
  logic [1:0][4:0]  half_rank;
  logic [1:0][2:0]  half_shift;
  logic [1:0][7:0]  half_k;
  logic [1:0][15:0] half_vmin;
  logic             frame_error;
  logic             flush_done;
  logic             next_half;
  logic             next_ready;
  logic             next_bank_loaded;
  logic             credit_ok;
  logic             image_left;
  logic             image_error;

  blt_input_stage u_input_stage (
    .clk              (clk),
    .srst             (srst),
    .scan_en          (scan_en),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_first        (smp_first),
    .smp_data         (smp_data),
    .cfg_valid        (cfg_valid),
    .cfg_rank         (cfg_rank),
    .cfg_shift        (cfg_shift),
    .cfg_k            (cfg_k),
    .cfg_vmin         (cfg_vmin),
    .cfg_flush        (cfg_flush),
    .next_half        (next_half),
    .next_ready       (next_ready),
    .next_bank_loaded (next_bank_loaded),
    .credit_ok        (credit_ok),
    .image_left       (image_left),
    .admit          (admit),
    .quad_start       (quad_start),
    .quad_index       (quad_index),
    .quad_half        (quad_half),
    .admit_well       (admit_well),
    .tile_start       (tile_start),
    .tile_end         (tile_end),
    .s1_valid         (s1_valid),
    .s1_sample        (s1_sample),
    .s1_well          (s1_well),
    .s1_frame         (s1_frame),
    .s1_quad          (s1_quad),
    .s1_half          (s1_half),
    .s1_tile_first    (s1_tile_first),
    .half_rank        (half_rank),
    .half_shift       (half_shift),
    .half_k           (half_k),
    .half_vmin        (half_vmin),
    .frame_error      (frame_error),
    .flush_done       (flush_done)
  );

  // stage control S2 to S4
  logic       s1_bank;
  logic       s2_valid;
  logic       s2_bank;
  logic       s2_half;
  logic [1:0] s2_well;
  logic [3:0] s2_frame;
  logic [3:0] s2_quad;
  logic       s2_tile_first;
  logic       s3_valid;
  logic       s3_bank;
  logic       s3_half;
  logic [1:0] s3_well;
  logic [3:0] s3_frame;
  logic [3:0] s3_quad;
  logic       s3_tile_first;
  logic       s4_valid;
  logic       s4_bank;
  logic       s4_half;
  logic [1:0] s4_well;
  logic [3:0] s4_quad;
  logic       s4_block_end;
  logic       s4_frame_first;
  logic       s4_tile_first;
  logic       s4_quad_last;

  always_ff @(posedge clk) begin
    if (srst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_bank <= s1_bank;
    s2_half <= s1_half;
    s2_well <= s1_well;
    s2_frame <= s1_frame;
    s2_quad <= s1_quad;
    s2_tile_first <= s1_tile_first;
    s3_bank <= s2_bank;
    s3_half <= s2_half;
    s3_well <= s2_well;
    s3_frame <= s2_frame;
    s3_quad <= s2_quad;
    s3_tile_first <= s2_tile_first;
    s4_bank <= s3_bank;
    s4_half <= s3_half;
    s4_well <= s3_well;
    s4_quad <= s3_quad;
    s4_block_end <= s3_frame == 4'd3;
    s4_frame_first <= s3_frame == 4'd0;
    s4_tile_first <= s3_tile_first;
    s4_quad_last <= s3_frame == 4'd15 && s3_well == 2'd3;
  end

  // working set
  logic [1:0][11:0]  s1_base;
  logic [1:0][15:0]  s1_variance;
  logic [1:0][83:0]  s1_tail;
  logic [1:0][83:0]  s1_tail_next;
  logic [1:0][15:0]  s3_block_sum;
  logic [1:0][15:0]  s3_block_sum_next;
  logic [1:0][15:0]  s4_variance_next;
  logic              fetch_ren;
  logic              fetch_half;
  logic [6:0]        fetch_addr;
  logic [1:0][127:0] state_rdata;
  logic              writeback_wen;
  logic              writeback_half;
  logic [6:0]        writeback_addr;
  logic [127:0]      writeback_wdata;
  logic [1:0]        baseline_wen;
  logic [6:0]        baseline_addr;
  logic [11:0]       baseline_value;
  logic [1:0]        working_busy;
  logic [1:0]        sequencer_busy;

  blt_working_set u_working_set (
    .clk               (clk),
    .srst              (srst),
    .scan_en           (scan_en),
    .quad_start        (quad_start),
    .quad_index        (quad_index),
    .quad_half         (quad_half),
    .next_half         (next_half),
    .next_ready        (next_ready),
    .next_bank_loaded  (next_bank_loaded),
    .admit_well        (admit_well),
    .s1_valid          (s1_valid),
    .s1_bank           (s1_bank),
    .s1_base           (s1_base),
    .s1_variance       (s1_variance),
    .s1_tail           (s1_tail),
    .s1_tail_next      (s1_tail_next),
    .s3_valid          (s3_valid),
    .s3_block_sum      (s3_block_sum),
    .s3_block_sum_next (s3_block_sum_next),
    .s4_valid          (s4_valid),
    .s4_bank           (s4_bank),
    .s4_quad_last      (s4_quad_last),
    .s4_variance_next  (s4_variance_next),
    .fetch_ren         (fetch_ren),
    .fetch_half        (fetch_half),
    .fetch_addr        (fetch_addr),
    .state_rdata       (state_rdata),
    .writeback_wen     (writeback_wen),
    .writeback_half    (writeback_half),
    .writeback_addr    (writeback_addr),
    .writeback_wdata   (writeback_wdata),
    .baseline_wen      (baseline_wen),
    .half_busy         (working_busy)
  );

  // per-channel datapath
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]      dither;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][12:0] s4_deviation;
  logic [1:0]       s4_pulse;
  logic [1:0][11:0] s3_low;
  logic [1:0][11:0] s3_high;
  logic [1:0][11:0] s4_block_value;

  // K and S are taken from the tile's copy one stage early, off the paths
  // of the multiplier and the shifter
  logic [7:0] s2_k;
  logic [2:0] s2_shift;
  logic [2:0] s3_shift;

  always_ff @(posedge clk) begin
    s2_k <= half_k[s1_half];
    s2_shift <= half_shift[s1_half];
    s3_shift <= s2_shift;
  end

  wire [15:0] s3_vmin = half_vmin[s3_half];
  wire [15:0] s4_vmin = half_vmin[s4_half];
  wire        s3_block_end = s3_frame == 4'd3;

  blt_dither u_dither (
    .clk     (clk),
    .srst    (srst),
    .advance (s3_valid),
    .state   (dither)
  );

  for (genvar c = 0; c < 2; c++) begin : g_channel
    assign s1_tail_next[c] = {s1_sample[c], s1_tail[c][83:12]};

    blt_noise_tracker u_noise_tracker (
      .clk              (clk),
      .s1_sample        (s1_sample[c]),
      .s1_base          (s1_base[c]),
      .s1_variance      (s1_variance[c]),
      .s2_k             (s2_k),
      .s3_shift         (s3_shift),
      .s3_dither        (dither[8 * c +: 7]),
      .s3_vmin          (s3_vmin),
      .s4_vmin          (s4_vmin),
      .s4_deviation     (s4_deviation[c]),
      .s4_pulse         (s4_pulse[c]),
      .s4_variance_next (s4_variance_next[c])
    );

    blt_minmax_filter u_minmax_filter (
      .clk       (clk),
      .s1_tail   (s1_tail[c]),
      .s1_sample (s1_sample[c]),
      .s3_low    (s3_low[c]),
      .s3_high   (s3_high[c])
    );

    blt_block_decimator u_block_decimator (
      .clk               (clk),
      .s3_block_sum      (s3_block_sum[c]),
      .s3_low            (s3_low[c]),
      .s3_high           (s3_high[c]),
      .s3_block_end      (s3_block_end),
      .s3_block_sum_next (s3_block_sum_next[c]),
      .s4_block_value    (s4_block_value[c])
    );
  end

  // window sequencer and quantile estimator
  logic              sequencer_ce;
  logic              sequencer_we;
  logic              sequencer_half;
  logic [7:0]        sequencer_addr;
  logic [191:0]      sequencer_wdata;
  logic [1:0][191:0] sequencer_rdata;

  blt_quantile_sequencer #(
    .RANK_COMPARATORS (RANK_COMPARATORS)
  ) u_quantile_sequencer (
    .clk            (clk),
    .srst           (srst),
    .scan_en        (scan_en),
    .block_valid    (s4_valid && s4_block_end),
    .block_half     (s4_half),
    .block_quad     (s4_quad),
    .block_well     (s4_well),
    .block_value    (s4_block_value),
    .half_rank      (half_rank),
    .window_ce      (sequencer_ce),
    .window_we      (sequencer_we),
    .window_half    (sequencer_half),
    .window_addr    (sequencer_addr),
    .window_wdata   (sequencer_wdata),
    .window_rdata   (sequencer_rdata),
    .baseline_wen   (baseline_wen),
    .baseline_addr  (baseline_addr),
    .baseline_value (baseline_value),
    .half_busy      (sequencer_busy)
  );

  // swapper
  logic [1:0]           half_filling;
  logic [1:0]           drain_done;
  logic [1:0][2:0]      swapper_ce;
  logic [1:0][2:0]      swapper_we;
  logic [1:0][2:0][7:0] swapper_addr;
  logic [2:0][63:0]     swapper_wdata;
  logic [1:0][2:0][63:0] window_rdata;
  logic [1:0]           swapper_ren;
  logic [6:0]           swapper_raddr;
  logic [1:0]           swapper_wen;
  logic [6:0]           swapper_waddr;
  logic [127:0]         swapper_state_wdata;

  assign drain_done = ~working_busy & ~sequencer_busy;

  blt_swapper u_swapper (
    .clk          (clk),
    .srst         (srst),
    .scan_en      (scan_en),
    .sti_valid    (sti_valid),
    .sti_ready    (sti_ready),
    .sti_last     (sti_last),
    .sti_data     (sti_data),
    .sto_valid    (sto_valid),
    .sto_ready    (sto_ready),
    .sto_last     (sto_last),
    .sto_data     (sto_data),
    .tile_start   (tile_start),
    .tile_end     (tile_end),
    .drain_done   (drain_done),
    .half_filling (half_filling),
    .next_half    (next_half),
    .next_ready   (next_ready),
    .image_left   (image_left),
    .image_error  (image_error),
    .window_ce    (swapper_ce),
    .window_we    (swapper_we),
    .window_addr  (swapper_addr),
    .window_wdata (swapper_wdata),
    .window_rdata (window_rdata),
    .state_ren    (swapper_ren),
    .state_raddr  (swapper_raddr),
    .state_rdata  (state_rdata),
    .state_wen    (swapper_wen),
    .state_waddr  (swapper_waddr),
    .state_wdata  (swapper_state_wdata)
  );

  // memories of halves A and B
  for (genvar h = 0; h < 2; h++) begin : g_memory
    blt_half_memory #(
      .HALF (1'(h))
    ) u_half_memory (
      .clk             (clk),
      .filling         (half_filling[h]),
      .sequencer_ce    (sequencer_ce),
      .sequencer_we    (sequencer_we),
      .sequencer_half  (sequencer_half),
      .sequencer_addr  (sequencer_addr),
      .sequencer_wdata (sequencer_wdata),
      .swapper_window_ce    (swapper_ce[h]),
      .swapper_window_we    (swapper_we[h]),
      .swapper_window_addr  (swapper_addr[h]),
      .swapper_window_wdata (swapper_wdata),
      .window_rdata    (window_rdata[h]),
      .fetch_ren       (fetch_ren),
      .fetch_half      (fetch_half),
      .fetch_addr      (fetch_addr),
      .swapper_state_ren    (swapper_ren[h]),
      .swapper_state_raddr  (swapper_raddr),
      .state_rdata     (state_rdata[h]),
      .baseline_wen    (baseline_wen[h]),
      .baseline_addr   (baseline_addr),
      .baseline_value  (baseline_value),
      .writeback_wen   (writeback_wen),
      .writeback_half  (writeback_half),
      .writeback_addr  (writeback_addr),
      .writeback_wdata (writeback_wdata),
      .swapper_state_wen    (swapper_wen[h]),
      .swapper_state_waddr  (swapper_waddr),
      .swapper_state_wdata  (swapper_state_wdata)
    );

    assign sequencer_rdata[h] = {window_rdata[h][2], window_rdata[h][1], window_rdata[h][0]};
  end

  // result stage
  logic [31:0] result_word;

  assign result_word = {s4_tile_first, s4_frame_first, s4_well, s4_pulse[1], s4_deviation[1], s4_pulse[0], s4_deviation[0]};

  blt_result_stage u_result_stage (
    .clk          (clk),
    .srst         (srst),
    .scan_en      (scan_en),
    .take_credit  (admit),
    .credit_ok    (credit_ok),
    .write_valid  (s4_valid),
    .write_data   (result_word),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data)
  );

  // status pulses
  always_ff @(posedge clk) begin
    if (srst) begin
      sts_tile_out <= 1'b0;
      sts_flush_done <= 1'b0;
      sts_frame_err <= 1'b0;
      sts_image_err <= 1'b0;
    end else begin
      sts_tile_out <= image_left;
      sts_flush_done <= flush_done;
      sts_frame_err <= frame_error;
      sts_image_err <= image_error;
    end
  end

endmodule
