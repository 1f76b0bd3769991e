module blt_quantile_sequencer #(
  parameter int RANK_COMPARATORS = 96
) (
  input  logic             clk,
  input  logic             srst,
  input  logic             scan_en,

  input  logic             block_valid,
  input  logic             block_half,
  input  logic [3:0]       block_quad,
  input  logic [1:0]       block_well,
  input  logic [1:0][11:0] block_value,
  input  logic [1:0][4:0]  half_rank,

  output logic             window_ce,
  output logic             window_we,
  output logic             window_half,
  output logic [7:0]       window_addr,
  output logic [191:0]     window_wdata,
  input  logic [1:0][191:0] window_rdata,

  output logic [1:0]       baseline_wen,
  output logic [6:0]       baseline_addr,
  output logic [11:0]      baseline_value,

  output logic [1:0]       half_busy
);

  // finished blocks of a quad, slot 2*w + channel
  logic [7:0]       slot_valid;
  logic [7:0]       slot_half;
  logic [7:0][3:0]  slot_quad;
  logic [7:0][11:0] slot_value;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] READ_HIGH = 3'd1;
  localparam logic [2:0] CAPTURE = 3'd2;
  localparam logic [2:0] WRITE_LOW = 3'd3;
  localparam logic [2:0] WRITE_HIGH = 3'd4;

  logic [2:0]   step;
  logic [2:0]   pointer;
  logic         current_half;
  logic [6:0]   current_channel;
  logic [11:0]  current_value;
  logic         window_full;
  logic [179:0] window_low;
  logic [203:0] window_high;
  logic [383:0] window;
  logic         estimator_ready;

  wire start = step == IDLE && slot_valid[pointer] && !window_full;
  wire accept = window_full && estimator_ready;
  wire [191:0] read_word = window_rdata[current_half];

  for (genvar s = 0; s < 8; s++) begin : g_slot
    wire fill = block_valid && block_well == 2'(s / 2);

    always_ff @(posedge clk) begin
      if (srst) begin
        slot_valid[s] <= 1'b0;
      end else if (fill) begin
        slot_valid[s] <= 1'b1;
      end else if (start && pointer == s) begin
        slot_valid[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (fill) begin
        slot_half[s] <= block_half;
        slot_quad[s] <= block_quad;
        slot_value[s] <= block_value[s % 2];
      end
    end
  end

  // read 2n and 2n+1, shift in the block value, write both back
  always_ff @(posedge clk) begin
    if (srst) begin
      step <= IDLE;
      pointer <= 3'd0;
      window_full <= 1'b0;
    end else begin
      case (step)
        IDLE: begin
          if (start) begin
            step <= READ_HIGH;
            pointer <= pointer + 3'd1;
          end
        end
        READ_HIGH: step <= CAPTURE;
        CAPTURE: step <= WRITE_LOW;
        WRITE_LOW: step <= WRITE_HIGH;
        default: step <= IDLE;
      endcase
      if (step == CAPTURE) begin
        window_full <= 1'b1;
      end else if (accept) begin
        window_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_half <= slot_half[pointer];
      current_channel <= {slot_quad[pointer], pointer};
      current_value <= slot_value[pointer];
    end
  end

  assign window_ce = start || step == READ_HIGH || step == WRITE_LOW || step == WRITE_HIGH;
  assign window_we = step == WRITE_LOW || step == WRITE_HIGH;
  assign window_half = start ? slot_half[pointer] : current_half;
  assign window_addr = start ? {slot_quad[pointer], pointer, 1'b0} : {current_channel, step == READ_HIGH || step == WRITE_HIGH};
  assign window_wdata = step == WRITE_HIGH ? window[383:192] : window[191:0];

  // shifted window: W[0] drops out, the block value enters as W[31]
  logic low_clk;
  logic high_clk;

  blt_clock_gate u_low_gate (
    .clk     (clk),
    .enable  (step == READ_HIGH),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  blt_clock_gate u_high_gate (
    .clk     (clk),
    .enable  (step == CAPTURE),
    .scan_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge low_clk) begin
    window_low <= read_word[191:12];
  end

  always_ff @(posedge high_clk) begin
    window_high <= {current_value, read_word};
  end

  assign window = {window_high, window_low};

  // rank selection
  logic        result_valid;
  logic [11:0] result_value;
  logic [7:0]  result_tag;

  blt_quantile #(
    .RANK_COMPARATORS (RANK_COMPARATORS)
  ) u_quantile (
    .clk       (clk),
    .srst      (srst),
    .in_valid  (window_full),
    .in_ready  (estimator_ready),
    .in_window (window),
    .in_rank   (half_rank[current_half]),
    .in_tag    ({current_half, current_channel}),
    .out_valid (result_valid),
    .out_value (result_value),
    .out_tag   (result_tag)
  );

  // baseline write, registered with an enable for each half
  always_ff @(posedge clk) begin
    if (srst) begin
      baseline_wen <= 2'b00;
    end else begin
      baseline_wen[0] <= result_valid && !result_tag[7];
      baseline_wen[1] <= result_valid && result_tag[7];
    end
  end

  always_ff @(posedge clk) begin
    baseline_addr <= result_tag[6:0];
    baseline_value <= result_value;
  end

  // blocks of a half not yet written back as baselines
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [4:0] pending;

    wire added = block_valid && block_half == h;
    wire written = baseline_wen[h];

    always_ff @(posedge clk) begin
      if (srst) begin
        pending <= 5'd0;
      end else begin
        pending <= pending + (added ? 5'd2 : 5'd0) - 5'(written);
      end
    end

    assign half_busy[h] = pending != 5'd0 || (step != IDLE && current_half == h);
  end

endmodule
