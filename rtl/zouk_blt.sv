module zouk_blt (
  input  logic          sample_clk,
  input  logic          hclk,
  input  logic          sample_rst_n,
  input  logic          hresetn,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [33:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [33:0]   scan_out,
  input  logic [7:0]    smp_valid,
  output logic [7:0]    smp_ready,
  input  logic [7:0]    smp_first,
  input  logic [191:0]  smp_data,
  output logic [7:0]    res_valid,
  input  logic [7:0]    res_ready,
  output logic [255:0]  res_data,
  input  logic [7:0]    sti_valid,
  output logic [7:0]    sti_ready,
  input  logic [7:0]    sti_last,
  input  logic [1023:0] sti_data,
  output logic [7:0]    sto_valid,
  input  logic [7:0]    sto_ready,
  output logic [7:0]    sto_last,
  output logic [1023:0] sto_data,
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic          hresp,
  output logic [31:0]   hrdata
);

  // sample-domain reset
  logic srst;

  blt_reset_sync u_reset_sync (
    .clk   (sample_clk),
    .rst_n (sample_rst_n),
    .srst  (srst)
  );

  // register file and configuration and status crossings
  logic         config_req;
  logic [32:0]  config_data;
  logic         config_ack;
  logic         status_req;
  logic [255:0] status_data;
  logic         status_ack;
  logic         cfg_valid;
  logic [4:0]   cfg_rank;
  logic [2:0]   cfg_shift;
  logic [7:0]   cfg_k;
  logic [15:0]  cfg_vmin;
  logic         cfg_flush;
  logic [7:0]   sts_tile_out;
  logic [7:0]   sts_flush_done;
  logic [7:0]   sts_frame_err;
  logic [7:0]   sts_image_err;

  zouk_ahb_regs u_ahb_regs (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .config_req  (config_req),
    .config_data (config_data),
    .config_ack  (config_ack),
    .config_held (cfg_valid),
    .status_req  (status_req),
    .status_data (status_data),
    .status_ack  (status_ack)
  );

  zouk_sample_regs u_sample_regs (
    .clk            (sample_clk),
    .srst           (srst),
    .config_req     (config_req),
    .config_data    (config_data),
    .config_ack     (config_ack),
    .cfg_valid      (cfg_valid),
    .cfg_rank       (cfg_rank),
    .cfg_shift      (cfg_shift),
    .cfg_k          (cfg_k),
    .cfg_vmin       (cfg_vmin),
    .cfg_flush      (cfg_flush),
    .sts_tile_out   (sts_tile_out),
    .sts_flush_done (sts_flush_done),
    .sts_frame_err  (sts_frame_err),
    .sts_image_err  (sts_image_err),
    .status_req     (status_req),
    .status_data    (status_data),
    .status_ack     (status_ack)
  );

  // port register slices, one stage each way
  logic [7:0]    port_smp_ready;
  logic [7:0]    port_res_valid;
  logic [7:0]    port_sti_ready;
  logic [7:0]    port_sto_valid;
  logic [7:0]    port_sto_last;
  logic [7:0]    slice_smp_valid;
  logic [7:0]    slice_smp_ready;
  logic [7:0]    slice_smp_first;
  logic [191:0]  slice_smp_data;
  logic [7:0]    slice_res_valid;
  logic [7:0]    slice_res_ready;
  logic [255:0]  slice_res_data;
  logic [7:0]    slice_sti_valid;
  logic [7:0]    slice_sti_ready;
  logic [7:0]    slice_sti_last;
  logic [1023:0] slice_sti_data;
  logic [7:0]    slice_sto_valid;
  logic [7:0]    slice_sto_ready;
  logic [7:0]    slice_sto_last;
  logic [1023:0] slice_sto_data;

  // a port stays shut after reset until its slice has first raised
  // smp_ready, so no sample waits in the port register before the slice
  // holds a configuration and an image
  logic [7:0] smp_open;

  always_ff @(posedge sample_clk) begin
    if (srst) begin
      smp_open <= 8'h00;
    end else begin
      smp_open <= smp_open | slice_smp_ready;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_port
    blt_reg_slice #(
      .WIDTH (25)
    ) u_smp (
      .clk       (sample_clk),
      .srst      (srst),
      .scan_en   (scan_en),
      .in_valid  (smp_valid[i] && smp_open[i]),
      .in_ready  (port_smp_ready[i]),
      .in_data   ({smp_first[i], smp_data[24 * i +: 24]}),
      .out_valid (slice_smp_valid[i]),
      .out_ready (slice_smp_ready[i]),
      .out_data  ({slice_smp_first[i], slice_smp_data[24 * i +: 24]})
    );

    blt_reg_slice #(
      .WIDTH (32)
    ) u_res (
      .clk       (sample_clk),
      .srst      (srst),
      .scan_en   (scan_en),
      .in_valid  (slice_res_valid[i]),
      .in_ready  (slice_res_ready[i]),
      .in_data   (slice_res_data[32 * i +: 32]),
      .out_valid (port_res_valid[i]),
      .out_ready (res_ready[i]),
      .out_data  (res_data[32 * i +: 32])
    );

    blt_reg_slice #(
      .WIDTH (129)
    ) u_sti (
      .clk       (sample_clk),
      .srst      (srst),
      .scan_en   (scan_en),
      .in_valid  (sti_valid[i]),
      .in_ready  (port_sti_ready[i]),
      .in_data   ({sti_last[i], sti_data[128 * i +: 128]}),
      .out_valid (slice_sti_valid[i]),
      .out_ready (slice_sti_ready[i]),
      .out_data  ({slice_sti_last[i], slice_sti_data[128 * i +: 128]})
    );

    blt_reg_slice #(
      .WIDTH (129)
    ) u_sto (
      .clk       (sample_clk),
      .srst      (srst),
      .scan_en   (scan_en),
      .in_valid  (slice_sto_valid[i]),
      .in_ready  (slice_sto_ready[i]),
      .in_data   ({slice_sto_last[i], slice_sto_data[128 * i +: 128]}),
      .out_valid (port_sto_valid[i]),
      .out_ready (sto_ready[i]),
      .out_data  ({port_sto_last[i], sto_data[128 * i +: 128]})
    );
  end

  // no handshake completes at the ports while the raw reset is low
  assign smp_ready = port_smp_ready & smp_open & {8{sample_rst_n}};
  assign res_valid = port_res_valid & {8{sample_rst_n}};
  assign sti_ready = port_sti_ready & {8{sample_rst_n}};
  assign sto_valid = port_sto_valid & {8{sample_rst_n}};

  // the register slice's data has no reset, so last is known only with valid,
  // and it is gated by the raw reset as valid is
  assign sto_last = port_sto_last & sto_valid;

  // the top's own chains are stitched at scan insertion
  assign scan_out[33:32] = 2'b00;

  // slices
  blt_slice u_slice_0 (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .smp_valid      (slice_smp_valid[0]),
    .smp_ready      (slice_smp_ready[0]),
    .smp_first      (slice_smp_first[0]),
    .smp_data       (slice_smp_data[23:0]),
    .res_valid      (slice_res_valid[0]),
    .res_ready      (slice_res_ready[0]),
    .res_data       (slice_res_data[31:0]),
    .sti_valid      (slice_sti_valid[0]),
    .sti_ready      (slice_sti_ready[0]),
    .sti_last       (slice_sti_last[0]),
    .sti_data       (slice_sti_data[127:0]),
    .sto_valid      (slice_sto_valid[0]),
    .sto_ready      (slice_sto_ready[0]),
    .sto_last       (slice_sto_last[0]),
    .sto_data       (slice_sto_data[127:0]),
    .cfg_valid      (cfg_valid),
    .cfg_rank       (cfg_rank),
    .cfg_shift      (cfg_shift),
    .cfg_k          (cfg_k),
    .cfg_vmin       (cfg_vmin),
    .cfg_flush      (cfg_flush),
    .sts_tile_out   (sts_tile_out[0]),
    .sts_flush_done (sts_flush_done[0]),
    .sts_frame_err  (sts_frame_err[0]),
    .sts_image_err  (sts_image_err[0])
  );

  blt_slice u_slice_1 (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .smp_valid      (slice_smp_valid[1]),
    .smp_ready      (slice_smp_ready[1]),
    .smp_first      (slice_smp_first[1]),
    .smp_data       (slice_smp_data[47:24]),
    .res_valid      (slice_res_valid[1]),
    .res_ready      (slice_res_ready[1]),
    .res_data       (slice_res_data[63:32]),
    .sti_valid      (slice_sti_valid[1]),
    .sti_ready      (slice_sti_ready[1]),
    .sti_last       (slice_sti_last[1]),
    .sti_data       (slice_sti_data[255:128]),
    .sto_valid      (slice_sto_valid[1]),
    .sto_ready      (slice_sto_ready[1]),
    .sto_last       (slice_sto_last[1]),
    .sto_data       (slice_sto_data[255:128]),
    .cfg_valid      (cfg_valid),
    .cfg_rank       (cfg_rank),
    .cfg_shift      (cfg_shift),
    .cfg_k          (cfg_k),
    .cfg_vmin       (cfg_vmin),
    .cfg_flush      (cfg_flush),
    .sts_tile_out   (sts_tile_out[1]),
    .sts_flush_done (sts_flush_done[1]),
    .sts_frame_err  (sts_frame_err[1]),
    .sts_image_err  (sts_image_err[1])
  );

  blt_slice u_slice_2 (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .smp_valid      (slice_smp_valid[2]),
    .smp_ready      (slice_smp_ready[2]),
    .smp_first      (slice_smp_first[2]),
    .smp_data       (slice_smp_data[71:48]),
    .res_valid      (slice_res_valid[2]),
    .res_ready      (slice_res_ready[2]),
    .res_data       (slice_res_data[95:64]),
    .sti_valid      (slice_sti_valid[2]),
    .sti_ready      (slice_sti_ready[2]),
    .sti_last       (slice_sti_last[2]),
    .sti_data       (slice_sti_data[383:256]),
    .sto_valid      (slice_sto_valid[2]),
    .sto_ready      (slice_sto_ready[2]),
    .sto_last       (slice_sto_last[2]),
    .sto_data       (slice_sto_data[383:256]),
    .cfg_valid      (cfg_valid),
    .cfg_rank       (cfg_rank),
    .cfg_shift      (cfg_shift),
    .cfg_k          (cfg_k),
    .cfg_vmin       (cfg_vmin),
    .cfg_flush      (cfg_flush),
    .sts_tile_out   (sts_tile_out[2]),
    .sts_flush_done (sts_flush_done[2]),
    .sts_frame_err  (sts_frame_err[2]),
    .sts_image_err  (sts_image_err[2])
  );

  blt_slice u_slice_3 (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .smp_valid      (slice_smp_valid[3]),
    .smp_ready      (slice_smp_ready[3]),
    .smp_first      (slice_smp_first[3]),
    .smp_data       (slice_smp_data[95:72]),
    .res_valid      (slice_res_valid[3]),
    .res_ready      (slice_res_ready[3]),
    .res_data       (slice_res_data[127:96]),
    .sti_valid      (slice_sti_valid[3]),
    .sti_ready      (slice_sti_ready[3]),
    .sti_last       (slice_sti_last[3]),
    .sti_data       (slice_sti_data[511:384]),
    .sto_valid      (slice_sto_valid[3]),
    .sto_ready      (slice_sto_ready[3]),
    .sto_last       (slice_sto_last[3]),
    .sto_data       (slice_sto_data[511:384]),
    .cfg_valid      (cfg_valid),
    .cfg_rank       (cfg_rank),
    .cfg_shift      (cfg_shift),
    .cfg_k          (cfg_k),
    .cfg_vmin       (cfg_vmin),
    .cfg_flush      (cfg_flush),
    .sts_tile_out   (sts_tile_out[3]),
    .sts_flush_done (sts_flush_done[3]),
    .sts_frame_err  (sts_frame_err[3]),
    .sts_image_err  (sts_image_err[3])
  );

  blt_slice u_slice_4 (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .smp_valid      (slice_smp_valid[4]),
    .smp_ready      (slice_smp_ready[4]),
    .smp_first      (slice_smp_first[4]),
    .smp_data       (slice_smp_data[119:96]),
    .res_valid      (slice_res_valid[4]),
    .res_ready      (slice_res_ready[4]),
    .res_data       (slice_res_data[159:128]),
    .sti_valid      (slice_sti_valid[4]),
    .sti_ready      (slice_sti_ready[4]),
    .sti_last       (slice_sti_last[4]),
    .sti_data       (slice_sti_data[639:512]),
    .sto_valid      (slice_sto_valid[4]),
    .sto_ready      (slice_sto_ready[4]),
    .sto_last       (slice_sto_last[4]),
    .sto_data       (slice_sto_data[639:512]),
    .cfg_valid      (cfg_valid),
    .cfg_rank       (cfg_rank),
    .cfg_shift      (cfg_shift),
    .cfg_k          (cfg_k),
    .cfg_vmin       (cfg_vmin),
    .cfg_flush      (cfg_flush),
    .sts_tile_out   (sts_tile_out[4]),
    .sts_flush_done (sts_flush_done[4]),
    .sts_frame_err  (sts_frame_err[4]),
    .sts_image_err  (sts_image_err[4])
  );

  blt_slice u_slice_5 (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .smp_valid      (slice_smp_valid[5]),
    .smp_ready      (slice_smp_ready[5]),
    .smp_first      (slice_smp_first[5]),
    .smp_data       (slice_smp_data[143:120]),
    .res_valid      (slice_res_valid[5]),
    .res_ready      (slice_res_ready[5]),
    .res_data       (slice_res_data[191:160]),
    .sti_valid      (slice_sti_valid[5]),
    .sti_ready      (slice_sti_ready[5]),
    .sti_last       (slice_sti_last[5]),
    .sti_data       (slice_sti_data[767:640]),
    .sto_valid      (slice_sto_valid[5]),
    .sto_ready      (slice_sto_ready[5]),
    .sto_last       (slice_sto_last[5]),
    .sto_data       (slice_sto_data[767:640]),
    .cfg_valid      (cfg_valid),
    .cfg_rank       (cfg_rank),
    .cfg_shift      (cfg_shift),
    .cfg_k          (cfg_k),
    .cfg_vmin       (cfg_vmin),
    .cfg_flush      (cfg_flush),
    .sts_tile_out   (sts_tile_out[5]),
    .sts_flush_done (sts_flush_done[5]),
    .sts_frame_err  (sts_frame_err[5]),
    .sts_image_err  (sts_image_err[5])
  );

  blt_slice u_slice_6 (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .smp_valid      (slice_smp_valid[6]),
    .smp_ready      (slice_smp_ready[6]),
    .smp_first      (slice_smp_first[6]),
    .smp_data       (slice_smp_data[167:144]),
    .res_valid      (slice_res_valid[6]),
    .res_ready      (slice_res_ready[6]),
    .res_data       (slice_res_data[223:192]),
    .sti_valid      (slice_sti_valid[6]),
    .sti_ready      (slice_sti_ready[6]),
    .sti_last       (slice_sti_last[6]),
    .sti_data       (slice_sti_data[895:768]),
    .sto_valid      (slice_sto_valid[6]),
    .sto_ready      (slice_sto_ready[6]),
    .sto_last       (slice_sto_last[6]),
    .sto_data       (slice_sto_data[895:768]),
    .cfg_valid      (cfg_valid),
    .cfg_rank       (cfg_rank),
    .cfg_shift      (cfg_shift),
    .cfg_k          (cfg_k),
    .cfg_vmin       (cfg_vmin),
    .cfg_flush      (cfg_flush),
    .sts_tile_out   (sts_tile_out[6]),
    .sts_flush_done (sts_flush_done[6]),
    .sts_frame_err  (sts_frame_err[6]),
    .sts_image_err  (sts_image_err[6])
  );

  blt_slice u_slice_7 (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .smp_valid      (slice_smp_valid[7]),
    .smp_ready      (slice_smp_ready[7]),
    .smp_first      (slice_smp_first[7]),
    .smp_data       (slice_smp_data[191:168]),
    .res_valid      (slice_res_valid[7]),
    .res_ready      (slice_res_ready[7]),
    .res_data       (slice_res_data[255:224]),
    .sti_valid      (slice_sti_valid[7]),
    .sti_ready      (slice_sti_ready[7]),
    .sti_last       (slice_sti_last[7]),
    .sti_data       (slice_sti_data[1023:896]),
    .sto_valid      (slice_sto_valid[7]),
    .sto_ready      (slice_sto_ready[7]),
    .sto_last       (slice_sto_last[7]),
    .sto_data       (slice_sto_data[1023:896]),
    .cfg_valid      (cfg_valid),
    .cfg_rank       (cfg_rank),
    .cfg_shift      (cfg_shift),
    .cfg_k          (cfg_k),
    .cfg_vmin       (cfg_vmin),
    .cfg_flush      (cfg_flush),
    .sts_tile_out   (sts_tile_out[7]),
    .sts_flush_done (sts_flush_done[7]),
    .sts_frame_err  (sts_frame_err[7]),
    .sts_image_err  (sts_image_err[7])
  );

endmodule
