module blt_input_stage (
  input  logic             clk,
  input  logic             srst,
  input  logic             scan_en,

  input  logic             smp_valid,
  output logic             smp_ready,
  input  logic             smp_first,
  input  logic [23:0]      smp_data,

  input  logic             cfg_valid,
  input  logic [4:0]       cfg_rank,
  input  logic [2:0]       cfg_shift,
  input  logic [7:0]       cfg_k,
  input  logic [15:0]      cfg_vmin,
  input  logic             cfg_flush,

  input  logic             next_half,
  input  logic             next_ready,
  input  logic             next_bank_loaded,
  input  logic             credit_ok,
  input  logic             image_left,

  output logic             admit,
  output logic             quad_start,
  output logic [3:0]       quad_index,
  output logic             quad_half,
  output logic [1:0]       admit_well,
  output logic             tile_start,
  output logic             tile_end,

  output logic             s1_valid,
  output logic [1:0][11:0] s1_sample,
  output logic [1:0]       s1_well,
  output logic [3:0]       s1_frame,
  output logic [3:0]       s1_quad,
  output logic             s1_half,
  output logic             s1_tile_first,

  output logic [1:0][4:0]  half_rank,
  output logic [1:0][2:0]  half_shift,
  output logic [1:0][7:0]  half_k,
  output logic [1:0][15:0] half_vmin,

  output logic             frame_error,
  output logic             flush_done
);

  // pin register slice, S0 is its output register
  // the configuration travels with each sample, so a tile takes the values
  // held in the cycle its first well-frame was accepted at the pins
  logic        accept_enable;
  logic        pin_in_valid;
  logic        pin_in_ready;
  logic [56:0] pin_in_data;
  logic        pin_out_valid;
  logic        pin_out_ready;
  logic [56:0] pin_out_data;

  // the port is shut while the synchronised reset is asserted: srst rises at
  // once with the raw reset and falls two edges after its release, so the
  // raw reset reaches no register's data input (the crossing check read
  // open_tiles and sts_tile_out as synchroniser stages when it did)
  assign pin_in_valid = smp_valid && accept_enable;
  assign smp_ready = pin_in_ready && accept_enable && !srst;
  assign pin_in_data = {cfg_vmin, cfg_k, cfg_shift, cfg_rank, smp_first, smp_data};

  blt_reg_slice #(
    .WIDTH (57)
  ) u_pin_slice (
    .clk       (clk),
    .srst      (srst),
    .scan_en   (scan_en),
    .in_valid  (pin_in_valid),
    .in_ready  (pin_in_ready),
    .in_data   (pin_in_data),
    .out_valid (pin_out_valid),
    .out_ready (pin_out_ready),
    .out_data  (pin_out_data)
  );

  wire [11:0] sample0 = pin_out_data[11:0];
  wire [11:0] sample1 = pin_out_data[23:12];
  wire        first = pin_out_data[24];
  wire [4:0]  rank = pin_out_data[29:25];
  wire [2:0]  shift = pin_out_data[32:30];
  wire [7:0]  k = pin_out_data[40:33];
  wire [15:0] vmin = pin_out_data[56:41];

  // frame, well and quad count
  logic [9:0] position;
  logic       searching;
  logic       search_after;
  logic       tile_half;
  logic       flush_pending;
  logic [2:0] open_tiles;

  wire at_boundary = position == 10'd0;
  wire in_tile = !at_boundary;
  wire quad_first = position[5:0] == 6'd0;
  wire tile_last = position == 10'd1023;
  wire kept = in_tile || first;
  wire missing_first = at_boundary && !first && !searching;
  wire early_first = in_tile && first;

  // admission: the pipeline after S0 never stalls
  wire admit_ok = credit_ok && (!quad_first || next_bank_loaded) && (in_tile || (next_ready && !flush_pending));
  wire discard_ok = !flush_pending;
  wire consume = pin_out_valid && (kept ? admit_ok : discard_ok);

  assign pin_out_ready = consume;
  assign admit = pin_out_valid && kept && admit_ok;
  assign quad_start = admit && quad_first;
  assign quad_index = position[9:6];
  assign quad_half = at_boundary ? next_half : tile_half;
  assign admit_well = position[1:0];
  assign tile_start = admit && at_boundary;
  assign tile_end = admit && tile_last;
  assign frame_error = consume && (missing_first || early_first);
  assign flush_done = flush_pending && at_boundary && open_tiles == 3'd0;

  always_ff @(posedge clk) begin
    if (srst) begin
      position <= 10'd0;
      searching <= 1'b1;
      search_after <= 1'b0;
      tile_half <= 1'b0;
    end else if (admit) begin
      position <= position + 10'd1;
      if (at_boundary) begin
        searching <= 1'b0;
        tile_half <= next_half;
      end
      if (tile_last) begin
        searching <= search_after || first;
        search_after <= 1'b0;
      end else if (early_first) begin
        search_after <= 1'b1;
      end
    end else if (consume && missing_first) begin
      searching <= 1'b1;
    end
  end

  // flush and admission enable
  always_ff @(posedge clk) begin
    if (srst) begin
      flush_pending <= 1'b0;
      open_tiles <= 3'd0;
      accept_enable <= 1'b0;
    end else begin
      if (flush_done) begin
        flush_pending <= 1'b0;
      end else if (cfg_flush) begin
        flush_pending <= 1'b1;
      end
      open_tiles <= open_tiles + 3'(tile_start) - 3'(image_left);
      accept_enable <= cfg_valid && (in_tile || (next_ready && next_bank_loaded)) && !(flush_pending && at_boundary);
    end
  end

  // S1 register
  always_ff @(posedge clk) begin
    if (srst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    s1_sample[0] <= sample0;
    s1_sample[1] <= sample1;
    s1_well <= position[1:0];
    s1_frame <= position[5:2];
    s1_quad <= position[9:6];
    s1_half <= quad_half;
    s1_tile_first <= at_boundary;
  end

  // configuration copy of each half's tile, a shift of 0 acts as 1
  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk) begin
      if (tile_start && next_half == h) begin
        half_rank[h] <= rank;
        half_shift[h] <= shift == 3'd0 ? 3'd1 : shift;
        half_k[h] <= k;
        half_vmin[h] <= vmin;
      end
    end
  end

endmodule
