module zouk_sample_regs (
  input  logic         clk,
  input  logic         srst,
  input  logic         config_req,
  input  logic [32:0]  config_data,
  output logic         config_ack,
  output logic         cfg_valid,
  output logic [4:0]   cfg_rank,
  output logic [2:0]   cfg_shift,
  output logic [7:0]   cfg_k,
  output logic [15:0]  cfg_vmin,
  output logic         cfg_flush,
  input  logic [7:0]   sts_tile_out,
  input  logic [7:0]   sts_flush_done,
  input  logic [7:0]   sts_frame_err,
  input  logic [7:0]   sts_image_err,
  output logic         status_req,
  output logic [255:0] status_data,
  input  logic         status_ack
);

  // configuration copy
  logic        config_strobe;
  logic [32:0] config_copy;

  zouk_xfer_rx #(
    .WIDTH (33)
  ) u_config_rx (
    .clk       (clk),
    .srst      (srst),
    .req       (config_req),
    .held_data (config_data),
    .ack       (config_ack),
    .strobe    (config_strobe),
    .data      (config_copy)
  );

  always_ff @(posedge clk) begin
    if (srst) begin
      cfg_valid <= 1'b0;
    end else if (config_strobe) begin
      cfg_valid <= 1'b1;
    end
  end

  assign cfg_rank = config_copy[4:0];
  assign cfg_shift = config_copy[7:5];
  assign cfg_k = config_copy[15:8];
  assign cfg_vmin = config_copy[31:16];
  assign cfg_flush = config_strobe && config_copy[32];

  // status counters
  logic [255:0] counts;

  for (genvar i = 0; i < 8; i++) begin : g_status
    zouk_status u_status (
      .clk        (clk),
      .srst       (srst),
      .tile_out   (sts_tile_out[i]),
      .flush_done (sts_flush_done[i]),
      .frame_err  (sts_frame_err[i]),
      .image_err  (sts_image_err[i]),
      .count      (counts[32 * i +: 32])
    );
  end

  // snapshots go out back to back
  // verilator lint_off PINCONNECTEMPTY
  zouk_xfer_tx #(
    .WIDTH (256)
  ) u_status_tx (
    .clk       (clk),
    .srst      (srst),
    .send      (1'b1),
    .data      (counts),
    .start     (),
    .req       (status_req),
    .held_data (status_data),
    .ack       (status_ack)
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule
