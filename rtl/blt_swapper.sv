module blt_swapper (
  input  logic                  clk,
  input  logic                  srst,
  input  logic                  scan_en,

  input  logic                  sti_valid,
  output logic                  sti_ready,
  input  logic                  sti_last,
  input  logic [127:0]          sti_data,
  output logic                  sto_valid,
  input  logic                  sto_ready,
  output logic                  sto_last,
  output logic [127:0]          sto_data,

  input  logic                  tile_start,
  input  logic                  tile_end,
  input  logic [1:0]            drain_done,
  output logic [1:0]            half_filling,
  output logic                  next_half,
  output logic                  next_ready,
  output logic                  image_left,
  output logic                  image_error,

  output logic [1:0][2:0]       window_ce,
  output logic [1:0][2:0]       window_we,
  output logic [1:0][2:0][7:0]  window_addr,
  output logic [2:0][63:0]      window_wdata,
  input  logic [1:0][2:0][63:0] window_rdata,
  output logic [1:0]            state_ren,
  output logic [6:0]            state_raddr,
  input  logic [1:0][127:0]     state_rdata,
  output logic [1:0]            state_wen,
  output logic [6:0]            state_waddr,
  output logic [127:0]          state_wdata
);

  localparam logic [1:0] FILLING = 2'd0;
  localparam logic [1:0] READY = 2'd1;
  localparam logic [1:0] ACTIVE = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  // a beat of an entry: 0 state word, 1 to 3 window beats; window beat k
  // covers chunks 2k and 2k+1, chunk c is macro c % 3 at address 2n + c / 3
  localparam logic [5:0][1:0] CHUNK_BEAT = {2'd3, 2'd3, 2'd2, 2'd2, 2'd1, 2'd1};

  logic [1:0][1:0] half_state;
  logic [1:0]      holds_tile;
  logic [1:0]      image_complete;
  logic            active_pointer;
  logic            in_pointer;
  logic            out_pointer;

  assign next_half = active_pointer;
  assign next_ready = half_state[active_pointer] == READY;

  for (genvar h = 0; h < 2; h++) begin : g_half_state
    assign half_filling[h] = half_state[h] == FILLING;
  end

  // state-in and state-out register slices
  logic         in_slice_ready;
  logic         in_beat_valid;
  logic [128:0] in_beat;
  logic         in_take;
  logic         out_slice_ready;
  logic         out_slice_valid;
  logic [128:0] out_slice_data;
  logic         out_offer;
  logic [127:0] out_word;
  logic         out_final;

  blt_reg_slice #(
    .WIDTH (129)
  ) u_in_slice (
    .clk       (clk),
    .srst      (srst),
    .scan_en   (scan_en),
    .in_valid  (sti_valid),
    .in_ready  (in_slice_ready),
    .in_data   ({sti_last, sti_data}),
    .out_valid (in_beat_valid),
    .out_ready (in_take),
    .out_data  (in_beat)
  );

  blt_reg_slice #(
    .WIDTH (129)
  ) u_out_slice (
    .clk       (clk),
    .srst      (srst),
    .scan_en   (scan_en),
    .in_valid  (out_offer),
    .in_ready  (out_slice_ready),
    .in_data   ({out_final, out_word}),
    .out_valid (out_slice_valid),
    .out_ready (sto_ready),
    .out_data  (out_slice_data)
  );

  assign sti_ready = in_slice_ready && !srst;
  assign sto_valid = out_slice_valid && !srst;
  assign sto_last = sto_valid && out_slice_data[128];
  assign sto_data = out_slice_data[127:0];
  assign image_left = sto_valid && sto_ready && sto_last;

  // out engine: reads the old tile ahead of the beats it sends
  logic [8:0]       out_count;
  logic [5:0]       chunk_valid;
  logic [5:0]       chunk_issued;
  logic [5:0]       chunk_request;
  logic [5:0]       chunk_issue;
  logic [5:0][7:0]  chunk_target;
  logic [5:0][63:0] chunk;
  logic             state_valid;

  wire [1:0] out_beat = out_count[1:0];
  wire [6:0] out_entry = out_count[8:2];
  wire [7:0] out_next_entry = {1'b0, out_entry} + 8'd1;
  wire       out_active = half_state[out_pointer] == FILLING && holds_tile[out_pointer];
  wire [7:0] state_target = out_beat == 2'd0 ? {1'b0, out_entry} : out_next_entry;
  wire       state_request = out_active && !state_valid && !state_target[7];

  // a chunk whose beat of this entry has left is read for the next entry
  logic [5:0] chunk_next;

  for (genvar c = 0; c < 6; c++) begin : g_chunk_target
    if (CHUNK_BEAT[c] == 2'd3) begin : g_last_beat
      assign chunk_next[c] = 1'b0;
    end else begin : g_early_beat
      assign chunk_next[c] = out_beat > CHUNK_BEAT[c];
    end
    assign chunk_target[c] = chunk_next[c] ? out_next_entry : {1'b0, out_entry};
    assign chunk_request[c] = out_active && !chunk_valid[c] && !chunk_issued[c] && !chunk_target[c][7];
  end

  logic out_ready_beat;

  always_comb begin
    case (out_beat)
      2'd0: out_ready_beat = state_valid;
      2'd1: out_ready_beat = chunk_valid[0] && chunk_valid[1];
      2'd2: out_ready_beat = chunk_valid[2] && chunk_valid[3];
      default: out_ready_beat = chunk_valid[4] && chunk_valid[5];
    endcase
  end

  always_comb begin
    case (out_beat)
      2'd0: out_word = state_rdata[out_pointer];
      2'd1: out_word = {chunk[1], chunk[0]};
      2'd2: out_word = {chunk[3], chunk[2]};
      default: out_word = {chunk[5], chunk[4]};
    endcase
  end

  assign out_offer = out_active && out_ready_beat;
  assign out_final = out_count == 9'd511;

  wire out_take = out_offer && out_slice_ready;

  // in engine: a beat is written only after the old tile's copy was read;
  // the out engine is never behind the in engine on a shared half, so its
  // lead in entries, kept as two registered flags, decides
  logic [8:0] in_count;
  logic [5:0] chunk_read;
  logic       entry_read;
  logic [2:0] in_uses;
  logic [2:0] in_high;
  logic       lead_zero;
  logic       lead_positive;

  wire [1:0] in_beat_type = in_count[1:0];
  wire [6:0] in_entry = in_count[8:2];
  wire       in_active = half_state[in_pointer] == FILLING && !image_complete[in_pointer];
  wire       state_read = lead_positive || (lead_zero && (out_beat != 2'd0 || state_valid));

  for (genvar c = 0; c < 6; c++) begin : g_chunk_read
    assign chunk_read[c] = lead_positive || (lead_zero && (chunk_next[c] || chunk_valid[c] || chunk_issued[c]));
  end

  always_comb begin
    case (in_beat_type)
      2'd0: begin
        entry_read = state_read;
        in_uses = 3'b000;
        in_high = 3'b000;
      end
      2'd1: begin
        entry_read = chunk_read[0] && chunk_read[1];
        in_uses = 3'b011;
        in_high = 3'b000;
      end
      2'd2: begin
        entry_read = chunk_read[2] && chunk_read[3];
        in_uses = 3'b101;
        in_high = 3'b001;
      end
      default: begin
        entry_read = chunk_read[4] && chunk_read[5];
        in_uses = 3'b110;
        in_high = 3'b110;
      end
    endcase
  end

  wire in_allowed = !holds_tile[in_pointer] || (out_pointer == in_pointer && entry_read);

  assign in_take = in_beat_valid && in_active && in_allowed;
  assign image_error = in_take && (in_beat[128] != (in_count == 9'd511));

  // per macro: an in-beat write first, else the most urgent out read
  wire [63:0] in_low = in_beat[63:0];
  wire [63:0] in_upper = in_beat[127:64];

  assign window_wdata[0] = in_beat_type == 2'd1 ? in_low : in_upper;
  assign window_wdata[1] = in_beat_type == 2'd1 ? in_upper : in_low;
  assign window_wdata[2] = in_beat_type == 2'd2 ? in_low : in_upper;

  for (genvar j = 0; j < 3; j++) begin : g_macro
    wire busy = in_take && in_pointer == out_pointer && in_uses[j];
    wire high_first = chunk_request[j + 3] && (!chunk_request[j] || (chunk_next[j] && !chunk_next[j + 3]));
    wire [7:0] out_addr = high_first ? {chunk_target[j + 3][6:0], 1'b1} : {chunk_target[j][6:0], 1'b0};

    assign chunk_issue[j + 3] = !busy && high_first;
    assign chunk_issue[j] = !busy && chunk_request[j] && !high_first;

    for (genvar h = 0; h < 2; h++) begin : g_half
      wire in_here = in_take && in_pointer == h && in_uses[j];
      wire out_here = out_pointer == h && (chunk_issue[j] || chunk_issue[j + 3]);

      assign window_ce[h][j] = in_here || out_here;
      assign window_we[h][j] = in_here;
      assign window_addr[h][j] = in_here ? {in_entry, in_high[j]} : out_addr;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_state_port
    assign state_ren[h] = state_request && out_pointer == h;
    assign state_wen[h] = in_take && in_beat_type == 2'd0 && in_pointer == h;
  end

  assign state_raddr = state_target[6:0];
  assign state_waddr = in_entry;
  assign state_wdata = in_beat[127:0];

  // chunk buffer, loaded the cycle after its read
  for (genvar c = 0; c < 6; c++) begin : g_chunk
    logic        chunk_clk;
    logic [63:0] chunk_q;

    blt_clock_gate u_gate (
      .clk     (clk),
      .enable  (chunk_issued[c]),
      .scan_en (scan_en),
      .gclk    (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      chunk_q <= window_rdata[out_pointer][c % 3];
    end

    assign chunk[c] = chunk_q;

    always_ff @(posedge clk) begin
      if (srst) begin
        chunk_valid[c] <= 1'b0;
        chunk_issued[c] <= 1'b0;
      end else begin
        chunk_issued[c] <= chunk_issue[c];
        if (chunk_issued[c]) begin
          chunk_valid[c] <= 1'b1;
        end else if (out_take && out_beat == CHUNK_BEAT[c]) begin
          chunk_valid[c] <= 1'b0;
        end
      end
    end
  end

  // entry lead of the out engine over the in engine
  wire [6:0] out_entry_next = out_entry + 7'(out_take && out_beat == 2'd3);
  wire [6:0] in_entry_next = in_entry + 7'(in_take && in_beat_type == 2'd3);

  always_ff @(posedge clk) begin
    lead_zero <= out_entry_next == in_entry_next;
    lead_positive <= out_entry_next > in_entry_next;
  end

  // engine counters and pointers
  always_ff @(posedge clk) begin
    if (srst) begin
      out_count <= 9'd0;
      state_valid <= 1'b0;
      out_pointer <= 1'b0;
      in_count <= 9'd0;
      in_pointer <= 1'b0;
      active_pointer <= 1'b0;
    end else begin
      if (state_request) begin
        state_valid <= 1'b1;
      end else if (out_take && out_beat == 2'd0) begin
        state_valid <= 1'b0;
      end
      if (out_take) begin
        out_count <= out_count + 9'd1;
      end
      if (out_take && out_final) begin
        out_pointer <= !out_pointer;
      end
      if (in_take) begin
        in_count <= in_count + 9'd1;
      end
      if (in_take && in_count == 9'd511) begin
        in_pointer <= !in_pointer;
      end
      if (tile_start) begin
        active_pointer <= !active_pointer;
      end
    end
  end

  // half states
  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk) begin
      if (srst) begin
        half_state[h] <= FILLING;
        holds_tile[h] <= 1'b0;
        image_complete[h] <= 1'b0;
      end else begin
        case (half_state[h])
          FILLING: begin
            if (image_complete[h] && !holds_tile[h]) begin
              half_state[h] <= READY;
              image_complete[h] <= 1'b0;
            end
          end
          READY: begin
            if (tile_start && active_pointer == h) begin
              half_state[h] <= ACTIVE;
            end
          end
          ACTIVE: begin
            if (tile_end) begin
              half_state[h] <= DRAINING;
            end
          end
          default: begin
            if (drain_done[h]) begin
              half_state[h] <= FILLING;
            end
          end
        endcase
        if (tile_start && active_pointer == h) begin
          holds_tile[h] <= 1'b1;
        end else if (out_take && out_final && out_pointer == h) begin
          holds_tile[h] <= 1'b0;
        end
        if (in_take && in_count == 9'd511 && in_pointer == h) begin
          image_complete[h] <= 1'b1;
        end
      end
    end
  end

endmodule
