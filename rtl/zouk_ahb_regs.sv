module zouk_ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic [31:0]  hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         config_req,
  output logic [32:0]  config_data,
  input  logic         config_ack,
  input  logic         config_held,
  input  logic         status_req,
  input  logic [255:0] status_data,
  output logic         status_ack
);

  localparam logic [31:0] BLOCK_ID = 32'h5A42_4C54;

  // hresetn is released on an hclk edge, so it serves directly as a synchronous reset
  logic reset;

  assign reset = !hresetn;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // address phase
  logic        take;
  logic [9:0]  word;
  logic [11:0] select_next;
  logic [11:0] select;
  logic        write;

  assign take = hsel && hready && htrans[1];
  assign word = haddr[11:2];

  // select bits: ID, CONFIG, VMIN, CONTROL, then STATUS 0 to 7
  always_comb begin
    select_next = '0;
    if (take && word[9:2] == 8'h00) begin
      select_next[{2'b00, word[1:0]}] = 1'b1;
    end
    if (take && word[9:3] == 7'h08) begin
      select_next[4 + word[2:0]] = 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      select <= '0;
      write <= 1'b0;
    end else begin
      select <= select_next;
      write <= take && hwrite && hsize == 3'd2;
    end
  end

  // writes land at the end of the data phase
  logic        write_config;
  logic        write_vmin;
  logic        write_flush;
  logic [4:0]  rank;
  logic [2:0]  shift;
  logic [7:0]  k;
  logic [15:0] vmin;

  assign write_config = write && select[1];
  assign write_vmin = write && select[2];
  assign write_flush = write && select[3] && hwdata[0];

  always_ff @(posedge hclk) begin
    if (reset) begin
      rank <= 5'd8;
      shift <= 3'd4;
      k <= 8'h90;
    end else if (write_config) begin
      rank <= hwdata[4:0];
      shift <= hwdata[10:8];
      k <= hwdata[23:16];
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      vmin <= 16'h0010;
    end else if (write_vmin) begin
      vmin <= hwdata[15:0];
    end
  end

  // configuration transfer
  logic config_held_sync;
  logic config_start;
  logic config_dirty;
  logic flush_pending;
  logic flush_sending;
  logic flush_read;
  logic busy_read;

  blt_sync u_held_sync (
    .clk (hclk),
    .d   (config_held),
    .q   (config_held_sync)
  );

  zouk_xfer_tx #(
    .WIDTH (33)
  ) u_config_tx (
    .clk       (hclk),
    .srst      (reset),
    .send      (config_dirty || flush_pending || !config_held_sync),
    .data      ({flush_pending, vmin, k, shift, rank}),
    .start     (config_start),
    .req       (config_req),
    .held_data (config_data),
    .ack       (config_ack)
  );

  // the reset values count as a change not yet sent; a write in the
  // cycle a transfer starts is not in its held data, so it stays dirty
  always_ff @(posedge hclk) begin
    if (reset) begin
      config_dirty <= 1'b1;
    end else begin
      config_dirty <= write_config || write_vmin || (config_dirty && !config_start);
    end
  end

  // a flush written while one reads pending merges into it
  assign flush_sending = config_req && config_data[32];
  assign flush_read = flush_pending || flush_sending;
  assign busy_read = config_dirty || flush_pending || config_req;

  always_ff @(posedge hclk) begin
    if (reset) begin
      flush_pending <= 1'b0;
    end else if (write_flush && !flush_read) begin
      flush_pending <= 1'b1;
    end else if (config_start) begin
      flush_pending <= 1'b0;
    end
  end

  // status transfer
  logic         status_strobe;
  logic         status_valid;
  logic [255:0] status_copy;

  zouk_xfer_rx #(
    .WIDTH (256)
  ) u_status_rx (
    .clk       (hclk),
    .srst      (reset),
    .req       (status_req),
    .held_data (status_data),
    .ack       (status_ack),
    .strobe    (status_strobe),
    .data      (status_copy)
  );

  // the copy reads 0 until the first snapshot after reset has landed
  always_ff @(posedge hclk) begin
    if (reset) begin
      status_valid <= 1'b0;
    end else if (status_strobe) begin
      status_valid <= 1'b1;
    end
  end

  // read data from the registered one-hot select
  logic [31:0] config_word;
  logic [31:0] control_word;

  assign config_word = {8'h00, k, 5'h00, shift, 3'h0, rank};
  assign control_word = {29'h0, config_held_sync, busy_read, flush_read};

  always_comb begin
    hrdata = {32{select[0]}} & BLOCK_ID;
    hrdata = hrdata | ({32{select[1]}} & config_word);
    hrdata = hrdata | ({32{select[2]}} & {16'h0000, vmin});
    hrdata = hrdata | ({32{select[3]}} & control_word);
    for (int i = 0; i < 8; i++) begin
      hrdata = hrdata | ({32{select[4 + i] && status_valid}} & status_copy[32 * i +: 32]);
    end
  end

endmodule
