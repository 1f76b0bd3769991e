module blt_working_set (
  input  logic              clk,
  input  logic              srst,
  input  logic              scan_en,

  input  logic              quad_start,
  input  logic [3:0]        quad_index,
  input  logic              quad_half,
  input  logic              next_half,
  input  logic              next_ready,
  output logic              next_bank_loaded,

  input  logic [1:0]        admit_well,

  input  logic              s1_valid,
  output logic              s1_bank,
  output logic [1:0][11:0]  s1_base,
  output logic [1:0][15:0]  s1_variance,
  output logic [1:0][83:0]  s1_tail,
  input  logic [1:0][83:0]  s1_tail_next,

  input  logic              s3_valid,
  output logic [1:0][15:0]  s3_block_sum,
  input  logic [1:0][15:0]  s3_block_sum_next,

  input  logic              s4_valid,
  input  logic              s4_bank,
  input  logic              s4_quad_last,
  input  logic [1:0][15:0]  s4_variance_next,

  output logic              fetch_ren,
  output logic              fetch_half,
  output logic [6:0]        fetch_addr,
  input  logic [1:0][127:0] state_rdata,

  output logic              writeback_wen,
  output logic              writeback_half,
  output logic [6:0]        writeback_addr,
  output logic [127:0]      writeback_wdata,
  input  logic [1:0]        baseline_wen,

  output logic [1:0]        half_busy
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] LOADED = 2'd2;
  localparam logic [1:0] WRITEBACK = 2'd3;

  // bank bookkeeping
  logic [1:0][1:0] bank_state;
  logic [1:0]      bank_half;
  logic [1:0][3:0] bank_quad;
  logic            current;

  // quad that follows the one in use, or quad 0 of the next tile
  logic            follow_tile;
  logic            follow_half;
  logic [3:0]      follow_quad;

  logic            fetching;
  logic [2:0]      fetch_entry;
  logic            capture;
  logic [2:0]      capture_entry;

  logic            writeback_bank;
  logic [2:0]      writeback_entry;

  // one-hot selects: bit 4*bank + well in S1 to S4, 8*bank + entry for the
  // write-back, so every read is a flat and-or tree
  logic [7:0]      s1_select;
  logic [7:0]      s2_select;
  logic [7:0]      s3_select;
  logic [7:0]      s4_select;

  wire spare = !current;
  wire target_half = follow_tile ? next_half : follow_half;
  wire [3:0] target_quad = follow_tile ? 4'd0 : follow_quad;
  wire fetch_start = !fetching && bank_state[spare] == FREE && (!follow_tile || next_ready);
  wire writeback_active = bank_state[writeback_bank] == WRITEBACK;
  wire writeback_grant = !baseline_wen[bank_half[writeback_bank]];

  assign next_bank_loaded = bank_state[spare] == LOADED;
  assign s1_bank = current;

  assign fetch_ren = fetching;
  assign fetch_half = bank_half[spare];
  assign fetch_addr = {bank_quad[spare], fetch_entry};

  assign writeback_wen = writeback_active && writeback_grant;
  assign writeback_half = bank_half[writeback_bank];
  assign writeback_addr = {bank_quad[writeback_bank], writeback_entry};

  for (genvar h = 0; h < 2; h++) begin : g_busy
    assign half_busy[h] = (bank_state[0] != FREE && bank_half[0] == h) || (bank_state[1] != FREE && bank_half[1] == h);
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      current <= 1'b0;
      follow_tile <= 1'b1;
      follow_half <= 1'b0;
      follow_quad <= 4'd0;
    end else if (quad_start) begin
      current <= spare;
      follow_tile <= quad_index == 4'd15;
      follow_half <= quad_half;
      follow_quad <= quad_index + 4'd1;
    end
  end

  wire       admit_bank = quad_start ? spare : current;
  wire [7:0] admit_select = 8'(1) << {admit_bank, admit_well};

  always_ff @(posedge clk) begin
    s1_select <= admit_select;
    s2_select <= s1_select;
    s3_select <= s2_select;
    s4_select <= s3_select;
  end

  // copies of the S1 select, one per channel and group of 28 bits read, so
  // that no select drives more than a few tens of gates
  logic [1:0][3:0][7:0] read_select;

  for (genvar c = 0; c < 2; c++) begin : g_read_select
    for (genvar g = 0; g < 4; g++) begin : g_group
      logic [7:0] select_q;

      (* keep *)
      always_ff @(posedge clk) begin
        select_q <= admit_select;
      end

      assign read_select[c][g] = select_q;
    end
  end

  // prefetch of the spare bank, eight reads and their captures
  always_ff @(posedge clk) begin
    if (srst) begin
      fetching <= 1'b0;
      fetch_entry <= 3'd0;
      capture <= 1'b0;
      capture_entry <= 3'd0;
    end else begin
      if (fetch_start) begin
        fetching <= 1'b1;
      end else if (fetching && fetch_entry == 3'd7) begin
        fetching <= 1'b0;
      end
      if (fetching) begin
        fetch_entry <= fetch_entry + 3'd1;
      end
      capture <= fetching;
      capture_entry <= fetch_entry;
    end
  end

  // write-back of a finished quad
  always_ff @(posedge clk) begin
    if (srst) begin
      writeback_bank <= 1'b0;
      writeback_entry <= 3'd0;
    end else if (s4_valid && s4_quad_last) begin
      writeback_bank <= s4_bank;
      writeback_entry <= 3'd0;
    end else if (writeback_wen) begin
      writeback_entry <= writeback_entry + 3'd1;
    end
  end

  // four copies of the write-back select, each for 29 of the 116 bits
  logic [3:0][15:0] writeback_select;

  for (genvar g = 0; g < 4; g++) begin : g_writeback_select
    logic [15:0] select_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (srst) begin
        select_q <= 16'd0;
      end else if (s4_valid && s4_quad_last) begin
        select_q <= s4_bank ? 16'h0100 : 16'h0001;
      end else if (writeback_wen) begin
        select_q <= {select_q[14:0], 1'b0};
      end
    end

    assign writeback_select[g] = select_q;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank_state
    always_ff @(posedge clk) begin
      if (srst) begin
        bank_state[b] <= FREE;
        bank_half[b] <= 1'b0;
        bank_quad[b] <= 4'd0;
      end else if (fetch_start && spare == b) begin
        bank_state[b] <= LOADING;
        bank_half[b] <= target_half;
        bank_quad[b] <= target_quad;
      end else if (capture && capture_entry == 3'd7 && spare == b) begin
        bank_state[b] <= LOADED;
      end else if (s4_valid && s4_quad_last && s4_bank == b) begin
        bank_state[b] <= WRITEBACK;
      end else if (writeback_wen && writeback_entry == 3'd7 && writeback_bank == b) begin
        bank_state[b] <= FREE;
      end
    end
  end

  // registers: baseline 11:0, variance 27:12, block sum 43:28, tail 127:44
  logic [127:0] fetch_word;
  logic [1:0][7:0][11:0] base;
  logic [1:0][7:0][15:0] variance;
  logic [1:0][7:0][15:0] block_sum;
  logic [1:0][7:0][83:0] tail;

  assign fetch_word = state_rdata[bank_half[spare]];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    wire loading = bank_state[b] == LOADING;

    for (genvar i = 0; i < 8; i++) begin : g_entry
      logic        base_clk;
      logic        variance_clk;
      logic        block_sum_clk;
      logic        tail_clk;
      logic [11:0] base_q;
      logic [15:0] variance_q;
      logic [15:0] block_sum_q;
      logic [83:0] tail_q;

      wire load = capture && spare == b && capture_entry == i;
      wire tail_write = s1_valid && s1_select[4 * b + i / 2];
      wire block_sum_write = s3_valid && s3_select[4 * b + i / 2];
      wire variance_write = s4_valid && s4_select[4 * b + i / 2];

      blt_clock_gate u_base_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (base_clk)
      );

      blt_clock_gate u_variance_gate (
        .clk     (clk),
        .enable  (load || variance_write),
        .scan_en (scan_en),
        .gclk    (variance_clk)
      );

      blt_clock_gate u_block_sum_gate (
        .clk     (clk),
        .enable  (load || block_sum_write),
        .scan_en (scan_en),
        .gclk    (block_sum_clk)
      );

      blt_clock_gate u_tail_gate (
        .clk     (clk),
        .enable  (load || tail_write),
        .scan_en (scan_en),
        .gclk    (tail_clk)
      );

      always_ff @(posedge base_clk) begin
        base_q <= fetch_word[11:0];
      end

      always_ff @(posedge variance_clk) begin
        variance_q <= loading ? fetch_word[27:12] : s4_variance_next[i % 2];
      end

      always_ff @(posedge block_sum_clk) begin
        block_sum_q <= loading ? fetch_word[43:28] : s3_block_sum_next[i % 2];
      end

      always_ff @(posedge tail_clk) begin
        tail_q <= loading ? fetch_word[127:44] : s1_tail_next[i % 2];
      end

      assign base[b][i] = base_q;
      assign variance[b][i] = variance_q;
      assign block_sum[b][i] = block_sum_q;
      assign tail[b][i] = tail_q;
    end
  end

  // read ports: baseline, variance and tail in S1, block sum in S2
  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [11:0] base_read;
    logic [15:0] variance_read;
    logic [83:0] tail_read;
    logic [15:0] block_sum_read;

    always_comb begin
      base_read = '0;
      variance_read = '0;
      tail_read = '0;
      block_sum_read = '0;
      for (int k = 0; k < 8; k++) begin
        base_read = base_read | (base[k / 4][2 * (k % 4) + c] & {12{read_select[c][0][k]}});
        variance_read = variance_read | (variance[k / 4][2 * (k % 4) + c] & {16{read_select[c][0][k]}});
        for (int g = 0; g < 3; g++) begin
          tail_read[28 * g +: 28] = tail_read[28 * g +: 28] | (tail[k / 4][2 * (k % 4) + c][28 * g +: 28] & {28{read_select[c][g + 1][k]}});
        end
        block_sum_read = block_sum_read | (block_sum[k / 4][2 * (k % 4) + c] & {16{s2_select[k]}});
      end
    end

    assign s1_base[c] = base_read;
    assign s1_variance[c] = variance_read;
    assign s1_tail[c] = tail_read;

    always_ff @(posedge clk) begin
      s3_block_sum[c] <= block_sum_read;
    end
  end

  // the baseline field is masked in the write-back, so it is not read
  logic [115:0] writeback_fields;

  always_comb begin
    logic [115:0] fields;
    writeback_fields = '0;
    for (int k = 0; k < 16; k++) begin
      fields = {tail[k / 8][k % 8], block_sum[k / 8][k % 8], variance[k / 8][k % 8]};
      for (int g = 0; g < 4; g++) begin
        writeback_fields[29 * g +: 29] = writeback_fields[29 * g +: 29] | (fields[29 * g +: 29] & {29{writeback_select[g][k]}});
      end
    end
  end

  assign writeback_wdata = {writeback_fields, 12'd0};

endmodule
