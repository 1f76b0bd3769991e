`timescale 1ns / 1ps

module zouk_crossing_tb;

  localparam logic [31:0] CONFIG_RESET_WORD = {16'h0010, 8'h90, 3'd4, 5'd8};
  localparam int SAMPLE_RESET_CYCLES = 16;
  localparam int HCLK_RESET_CYCLES = 4;
  localparam real SAMPLE_PERIOD = 1.111;
  localparam real HCLK_PERIOD = 2.0;

  logic         sample_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         sample_rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [7:0]   sts_tile_out = '0;
  logic [7:0]   sts_flush_done = '0;
  logic [7:0]   sts_frame_err = '0;
  logic [7:0]   sts_image_err = '0;

  // the top's wiring of the two domains
  logic         srst;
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

  blt_reset_sync u_reset_sync (
    .clk   (sample_clk),
    .rst_n (sample_rst_n),
    .srst  (srst)
  );

  zouk_ahb_regs u_ahb_regs (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (1'b1),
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

  // two asynchronous clocks, each half period jittered by up to 20 ps
  int jitter_ps = 20;

  initial begin
    #($urandom_range(2000) * 1ps);
    forever begin
      int jitter;
      jitter = $urandom_range(2 * jitter_ps);
      jitter = jitter - jitter_ps;
      #((SAMPLE_PERIOD / 2.0) + jitter * 0.001);
      sample_clk = ~sample_clk;
    end
  end

  initial begin
    #($urandom_range(2000) * 1ps);
    forever begin
      int jitter;
      jitter = $urandom_range(2 * jitter_ps);
      jitter = jitter - jitter_ps;
      #((HCLK_PERIOD / 2.0) + jitter * 0.001);
      hclk = ~hclk;
    end
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %t: %s", $realtime, text);
    end
  endtask

  // every configuration the register file has held
  logic [31:0] history[$];
  logic [31:0] register_word;

  assign register_word = {u_ahb_regs.vmin, u_ahb_regs.k, u_ahb_regs.shift, u_ahb_regs.rank};

  logic released = 1'b0;

  always @(posedge hclk) begin
    released = released || hresetn;
    if (released && (history.size() == 0 || history[history.size() - 1] !== register_word)) begin
      history.push_back(register_word);
    end
  end

  function automatic logic in_history(input logic [31:0] word);
    foreach (history[i]) begin
      if (history[i] === word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // held data is stable for a receiving period pulses_before it is captured
  realtime config_changed = 0;
  realtime status_changed = 0;
  int config_landings = 0;
  int status_landings = 0;
  int flush_pulses = 0;

  logic [32:0]  config_last;
  logic [255:0] status_last;

  // held data moves only on its own clock's edge, looked at 1 ps later
  always @(posedge hclk) begin
    #0.001;
    if (config_data !== config_last) begin
      config_changed = $realtime - 0.001;
      config_last = config_data;
    end
  end

  always @(posedge sample_clk) begin
    #0.001;
    if (status_data !== status_last) begin
      status_changed = $realtime - 0.001;
      status_last = status_data;
    end
  end

  always @(posedge sample_clk) begin
    if (u_sample_regs.u_config_rx.load) begin
      if ($realtime - config_changed < SAMPLE_PERIOD - 0.05) begin
        fail("configuration captured within a period of its change");
      end
      if (!in_history(config_data[31:0])) begin
        fail($sformatf("configuration %h landed that the register file never held", config_data[31:0]));
      end
      config_landings++;
    end
    if (cfg_flush) begin
      flush_pulses++;
    end
    if (srst && $past(srst) && (cfg_valid || cfg_flush)) begin
      fail("configuration valid or flush in sample-domain reset");
    end
  end

  // status snapshots, one per sample cycle
  logic [255:0] snapshots[$];

  always @(posedge sample_clk) begin
    if (snapshots.size() == 0 || snapshots[snapshots.size() - 1] !== u_sample_regs.counts) begin
      snapshots.push_back(u_sample_regs.counts);
      if (snapshots.size() > 400) begin
        void'(snapshots.pop_front());
      end
    end
  end

  always @(posedge hclk) begin
    logic found;
    if (u_ahb_regs.u_status_rx.load) begin
      if ($realtime - status_changed < HCLK_PERIOD - 0.05) begin
        fail("status captured within a period of its change");
      end
      found = 1'b0;
      foreach (snapshots[i]) begin
        found = found || snapshots[i] === status_data;
      end
      if (!found) begin
        fail("status copy is not a snapshot of the counters");
      end
      status_landings++;
    end
  end

  // status pulses and a model of the counters
  int tile_percent = 30;
  logic [15:0] model_tiles[8];
  logic [7:0]  model_flushes[8];
  logic [3:0]  model_frame[8];
  logic [3:0]  model_image[8];
  int counter_checks = 0;

  always @(posedge sample_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (srst) begin
        model_tiles[i] = '0;
        model_flushes[i] = '0;
        model_frame[i] = '0;
        model_image[i] = '0;
      end else begin
        if (u_sample_regs.counts[32 * i +: 32] !== {model_image[i], model_frame[i], model_flushes[i], model_tiles[i]}) begin
          fail($sformatf("slice %0d counters %h expected %h", i, u_sample_regs.counts[32 * i +: 32],
                         {model_image[i], model_frame[i], model_flushes[i], model_tiles[i]}));
        end
        counter_checks++;
        model_tiles[i] += 16'(sts_tile_out[i]);
        model_flushes[i] += 8'(sts_flush_done[i]);
        if (sts_frame_err[i] && model_frame[i] != 4'hF) begin
          model_frame[i] += 4'd1;
        end
        if (sts_image_err[i] && model_image[i] != 4'hF) begin
          model_image[i] += 4'd1;
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      sts_tile_out[i] <= $urandom_range(99) < 32'(tile_percent + 8 * i);
      sts_flush_done[i] <= $urandom_range(99) < 32'(10 + 4 * i);
      sts_frame_err[i] <= $urandom_range(999) < 32'(2 + i);
      sts_image_err[i] <= $urandom_range(999) < 32'(1 + i);
    end
  end

  // AHB-Lite master, one transfer at a time
  // inputs change 100 ps after the edge
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = address;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    data = hrdata;
  endtask

  // transfer phase seen by each reset: tx req, tx ack_sync, rx req_sync, rx ack
  int phase_seen[3][16];

  function automatic int transfer_phase();
    return {28'h0, config_req, u_ahb_regs.u_config_tx.ack_sync, u_sample_regs.u_config_rx.req_sync, config_ack};
  endfunction

  // sample reset is asynchronous, hresetn is released on an hclk edge
  int sweep_kind = -1;

  task automatic sample_reset();
    if (sweep_kind == 0) begin
      phase_seen[0][transfer_phase()]++;
    end
    sample_rst_n = 1'b0;
    #(SAMPLE_RESET_CYCLES * SAMPLE_PERIOD);
    sample_rst_n = 1'b1;
  endtask

  // called 100 ps after an hclk edge
  task automatic hclk_reset();
    if (sweep_kind > 0) begin
      phase_seen[sweep_kind][transfer_phase()]++;
    end
    hresetn = 1'b0;
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  endtask

  task automatic both_reset();
    fork
      hclk_reset();
      begin
        #($urandom_range(1999) * 1ps);
        sample_reset();
      end
    join
  endtask

  // settled: no change pending, sample domain holds the register file's configuration
  task automatic settle(input string text);
    logic [31:0] control;
    for (int i = 0; i < 200; i++) begin
      ahb_read(12'h00C, control);
      if (control == 32'h4) begin
        repeat (6) @(posedge hclk);
        return;
      end
    end
    fail($sformatf("CONTROL reads %h, never settled %s", control, text));
  endtask

  logic [31:0] cfg_word;

  assign cfg_word = {cfg_vmin, cfg_k, cfg_shift, cfg_rank};

  task automatic check_config(input logic [31:0] expected, input string text);
    if (!cfg_valid || cfg_word !== expected) begin
      fail($sformatf("%s: sample domain holds %h valid %b, expected %h", text, cfg_word, cfg_valid, expected));
    end
  endtask

  logic [31:0] programmed = CONFIG_RESET_WORD;
  logic [31:0] data;

  // returns 100 ps into the data phase of the last write
  task automatic write_config(input int count);
    for (int i = 0; i < count; i++) begin
      if (i > 0) begin
        repeat ($urandom_range(3)) @(posedge hclk);
      end
      data = $urandom();
      if (i % 2 == 0) begin
        ahb_write(12'h004, data);
        programmed[15:0] = {data[23:16], data[10:8], data[4:0]};
      end else begin
        ahb_write(12'h008, data);
        programmed[31:16] = data[15:0];
      end
    end
  endtask

  logic [31:0] expected;
  int pulses_before;
  int landings_before;
  int sweeps = 0;

  initial begin
    $display("crossing bench");
    #0.1;
    fork
      sample_reset();
      hclk_reset();
    join
    settle("after power-up");
    check_config(CONFIG_RESET_WORD, "after power-up");

    // status refills after hresetn alone
    repeat (50) @(posedge hclk);
    #0.1;
    hclk_reset();
    for (int i = 0; i < 8; i++) begin
      ahb_read(12'h100 + 12'(4 * i), data);
      if (data != 0 && !u_ahb_regs.status_valid) begin
        fail("status not cleared by hresetn");
      end
    end
    repeat (40) @(posedge hclk);
    if (!u_ahb_regs.status_valid) begin
      fail("status copy not refilled after hresetn");
    end
    settle("after status check");

    // flushes: one pulse per request, merged when written twice
    pulses_before = flush_pulses;
    ahb_write(12'h00C, 32'h1);
    settle("after flush");
    ahb_write(12'h00C, 32'h1);
    ahb_write(12'h00C, 32'h1);
    settle("after merged flush");
    if (flush_pulses - pulses_before != 2) begin
      fail($sformatf("%0d flush pulses for two requests", flush_pulses - pulses_before));
    end

    // sweep each reset across every cycle of a transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int count = 1; count <= 4; count++) begin
        for (int offset = 0; offset < 30; offset++) begin
          write_config(count);
          if (kind == 0) begin
            repeat (offset) @(posedge sample_clk);
            #($urandom_range(1110) * 1ps);
          end else begin
            repeat (offset) begin
              @(posedge hclk);
              #0.1;
            end
          end
          sweep_kind = kind;
          if (kind != 0) begin
            programmed = CONFIG_RESET_WORD;
          end
          expected = programmed;
          case (kind)
            0: sample_reset();
            1: hclk_reset();
            default: both_reset();
          endcase
          landings_before = config_landings;
          settle($sformatf("kind %0d count %0d offset %0d", kind, count, offset));
          if (config_landings == landings_before) begin
            fail("no configuration transfer after a reset");
          end
          check_config(expected, $sformatf("reset kind %0d after %0d writes, offset %0d", kind, count, offset));
          if (register_word !== expected) begin
            fail("register file does not hold the expected configuration");
          end
          sweep_kind = -1;
          sweeps++;
        end
      end
    end

    // counters wrap and saturate
    tile_percent = 100;
    repeat (70000) @(posedge sample_clk);
    tile_percent = 30;
    settle("after wrap");
    for (int i = 0; i < 8; i++) begin
      ahb_read(12'h100 + 12'(4 * i), data);
      if (data[31:28] != 4'hF || data[27:24] != 4'hF) begin
        fail($sformatf("slice %0d error counts %h not saturated", i, data));
      end
    end

    for (int kind = 0; kind < 3; kind++) begin
      string line;
      int covered;
      covered = 0;
      line = "";
      for (int phase = 0; phase < 16; phase++) begin
        covered += int'(phase_seen[kind][phase] != 0);
        if (phase_seen[kind][phase] != 0) begin
          line = {line, $sformatf(" %4b:%0d", phase, phase_seen[kind][phase])};
        end
      end
      $display("reset kind %0d hit %0d handshake states:%s", kind, covered, line);
      if (covered < 8) begin
        fail("sweep missed handshake states");
      end
    end
    $display("sweeps %0d, configuration landings %0d, status landings %0d, counter checks %0d",
             sweeps, config_landings, status_landings, counter_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("watchdog expired at %t", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
