`timescale 1ns/1ps

module zouk_tb;
  import zouk_ref_pkg::*;
  import zouk_tb_pkg::*;

  localparam int SLICES = 8;
  localparam real DRIVE_NS = 0.1;
  localparam real EARLY_NS = 0.02;
  localparam int SWEEP_STEPS = 6;

  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CONFIG = 12'h004;
  localparam bit [11:0] VMIN = 12'h008;
  localparam bit [11:0] CONTROL = 12'h00C;
  localparam bit [11:0] STATUS = 12'h100;
  localparam bit [31:0] CONFIG_RESET = 32'h0090_0408;
  localparam bit [31:0] VMIN_RESET = 32'h0000_0010;

  // ports
  logic sample_clk = 0;
  logic hclk = 0;
  logic sample_rst_n = 1;
  logic hresetn;
  logic scan_en = 0;
  logic [33:0] scan_in = '0;
  logic [33:0] scan_out;
  logic [7:0] smp_valid = '0;
  logic [7:0] smp_ready;
  logic [7:0] smp_first = '0;
  logic [191:0] smp_data = '0;
  logic [7:0] res_valid;
  logic [7:0] res_ready = '0;
  logic [255:0] res_data;
  logic [7:0] sti_valid = '0;
  logic [7:0] sti_ready;
  logic [7:0] sti_last = '0;
  logic [1023:0] sti_data = '0;
  logic [7:0] sto_valid;
  logic [7:0] sto_ready = '0;
  logic [7:0] sto_last;
  logic [1023:0] sto_data;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  zouk_blt dut (
    .sample_clk   (sample_clk),
    .hclk         (hclk),
    .sample_rst_n (sample_rst_n),
    .hresetn      (hresetn),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_first    (smp_first),
    .smp_data     (smp_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .sti_valid    (sti_valid),
    .sti_ready    (sti_ready),
    .sti_last     (sti_last),
    .sti_data     (sti_data),
    .sto_valid    (sto_valid),
    .sto_ready    (sto_ready),
    .sto_last     (sto_last),
    .sto_data     (sto_data),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata)
  );

  zouk_ahb_master master (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  real period_ns = 1.111;
  int period_ps = 1111;
  int seed = 1;
  string test = "workload";
  longint edge_count = 0;
  bit gating_check = 0;
  bit measure_latency = 0;
  zouk_lane lanes[SLICES];
  zouk_random random;
  bit [31:0] config_register = CONFIG_RESET;
  bit [31:0] vmin_register = VMIN_RESET;
  zouk_config_t config_now;
  int flushes_expected[SLICES];
  int images_since_reset[SLICES];

  // hclk at 2.0 ns, offset so that no multiple of the sample period meets its edges
  initial begin
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    #0.25;
    forever begin
      sample_clk = 1;
      #(high_ps * 1ps);
      sample_clk = 0;
      #((period_ps - high_ps) * 1ps);
    end
  end

  initial begin
    #0.637;
    forever begin
      hclk = 1;
      #1.0;
      hclk = 0;
      #1.0;
    end
  end

  // drive the sample domain after each edge and take its transfers just before the next
  always begin
    @(posedge sample_clk);
    edge_count++;
    #(DRIVE_NS);
    for (int i = 0; i < SLICES; i++) begin
      lanes[i].drive();
      smp_valid[i] = lanes[i].smp_valid;
      smp_first[i] = lanes[i].smp_first;
      smp_data[24 * i +: 24] = lanes[i].smp_data;
      sti_valid[i] = lanes[i].sti_valid;
      sti_last[i] = lanes[i].sti_last;
      sti_data[128 * i +: 128] = lanes[i].sti_data;
      res_ready[i] = lanes[i].res_ready;
      sto_ready[i] = lanes[i].sto_ready;
    end
    #((period_ps * 1ps) - DRIVE_NS - EARLY_NS);
    check_gating("before a sample_clk edge");
    for (int i = 0; i < SLICES; i++) begin
      automatic int received = lanes[i].images_received;
      lanes[i].strobe(edge_count + 1, config_now, smp_ready[i], res_valid[i], res_data[32 * i +: 32],
                      sti_ready[i], sto_valid[i], sto_last[i], sto_data[128 * i +: 128], measure_latency);
      images_since_reset[i] += lanes[i].images_received - received;
    end
  end

  // no transfer completes while the sample domain is in reset
  function automatic void check_gating(string when);
    if (!gating_check || sample_rst_n)
      return;
    assert (smp_ready == '0 && res_valid == '0 && sti_ready == '0 && sto_valid == '0 && sto_last == '0)
    else fail($sformatf("sample_rst_n low %s at cycle %0d: smp_ready=%b res_valid=%b sti_ready=%b sto_valid=%b sto_last=%b",
                        when, edge_count, smp_ready, res_valid, sti_ready, sto_valid, sto_last));
  endfunction

  // a configuration can only reach a slice once hclk's side is out of reset after the slice's reset
  always @(posedge hclk) begin
    if (hresetn && sample_rst_n)
      for (int i = 0; i < SLICES; i++)
        lanes[i].need_config = 0;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge sample_clk);
  endtask

  task automatic stop(input string reason);
    fail(reason);
    $display("BENCH FAIL: %s", reason);
    $finish;
  endtask

  // watchdog, about twice the run's length
  initial begin
    string name = "workload";
    longint limit_ns;
    void'($value$plusargs("test=%s", name));
    case (name)
      "resets": limit_ns = 200000;
      "framing": limit_ns = 80000;
      default: limit_ns = 60000;
    endcase
    #(limit_ns * 1.0);
    $display("BENCH FAIL: watchdog after %0d ns in test %s, %0d errors before it", limit_ns, name, error_count);
    $finish;
  end

  // resets
  bit [7:0] last_on_offer;

  task automatic sample_reset(input int length);
    real phase = real'(random.between(150, period_ps - 60)) / 1000.0;
    @(posedge sample_clk);
    #(phase);
    last_on_offer = sto_valid & sto_last & ~sto_ready;
    sample_rst_n = 0;
    for (int i = 0; i < SLICES; i++) begin
      lanes[i].reset_asserted();
      flushes_expected[i] = 0;
      images_since_reset[i] = 0;
    end
    config_now = config_of(config_register, vmin_register);
    #0.001;
    check_gating("just after it fell");
    #((length * period_ps) * 1ps - 0.001);
    sample_rst_n = 1;
    $display("[%0t] sample_rst_n released after edge %0d, low for %0d edges", $realtime, edge_count, length);
    for (int i = 0; i < SLICES; i++)
      lanes[i].reset_released();
  endtask

  task automatic ahb_reset(input int length);
    master.start_reset(length);
    config_register = CONFIG_RESET;
    vmin_register = VMIN_RESET;
    master.wait_reset_done();
  endtask

  // tile starts are held while a configuration may land, so every tile has one known setting
  task automatic hold_tile_starts();
    int waited = 0;
    for (int i = 0; i < SLICES; i++)
      lanes[i].source_hold_first = 1;
    forever begin
      bit resolved = 1;
      for (int i = 0; i < SLICES; i++)
        if (!lanes[i].in_reset && !lanes[i].firsts_resolved())
          resolved = 0;
      if (resolved)
        break;
      @(posedge sample_clk);
      waited++;
      if (waited > 20000)
        stop("timeout: a tile start stayed in flight while holding tile starts");
    end
  endtask

  task automatic settle_config();
    bit [31:0] value;
    int polls = 0;
    do begin
      master.read(CONTROL, value);
      polls++;
      if (polls > 300)
        stop($sformatf("timeout: CONTROL.CFG_BUSY stays 1 (CONTROL=0x%08h)", value));
    end while (value[1]);
    cycles(16);
    config_now = config_of(config_register, vmin_register);
  endtask

  task automatic release_tile_starts();
    for (int i = 0; i < SLICES; i++)
      lanes[i].source_hold_first = 0;
  endtask

  // register writes that keep the bench's copy of the register file
  task automatic register_write(input bit [11:0] address, input bit [31:0] value);
    master.write(address, value);
    note_write(address, value);
  endtask

  function automatic void note_write(bit [11:0] address, bit [31:0] value);
    if (address[11:2] == CONFIG[11:2])
      config_register = value & 32'h00FF_071F;
    if (address[11:2] == VMIN[11:2])
      vmin_register = value & 32'h0000_FFFF;
  endfunction

  task automatic program_config(input bit [31:0] config_value, input bit [31:0] vmin_value);
    hold_tile_starts();
    register_write(CONFIG, config_value);
    register_write(VMIN, vmin_value);
    settle_config();
    release_tile_starts();
  endtask

  function automatic bit [31:0] config_word(int rank, int shift, int k);
    return 32'((k & 255) << 16 | (shift & 7) << 8 | (rank & 31));
  endfunction

  function automatic bit [31:0] random_config();
    return config_word(random.below(32), random.below(8), random.below(256));
  endfunction

  // waiting on the lanes
  task automatic wait_images(input int count, input int limit);
    int target[SLICES];
    int waited = 0;
    for (int i = 0; i < SLICES; i++)
      target[i] = lanes[i].images_received + count;
    forever begin
      bit done = 1;
      for (int i = 0; i < SLICES; i++)
        if (lanes[i].images_received < target[i])
          done = 0;
      if (done)
        break;
      @(posedge sample_clk);
      waited++;
      if (waited > limit)
        stop($sformatf("timeout: %0d more images did not leave within %0d cycles", count, limit));
    end
  endtask

  task automatic wait_position(input int lane, input int position, input int limit);
    int waited = 0;
    while (lanes[lane].source_position < position) begin
      @(posedge sample_clk);
      waited++;
      if (waited > limit)
        stop($sformatf("timeout: slice %0d source did not reach position %0d", lane, position));
    end
  endtask

  task automatic wait_mid_tile(input int low, input int high, input int limit);
    int waited = 0;
    forever begin
      bit between_limits = 1;
      for (int i = 0; i < SLICES; i++)
        if (lanes[i].source_position < low || lanes[i].source_position > high)
          between_limits = 0;
      if (between_limits)
        break;
      @(posedge sample_clk);
      waited++;
      if (waited > limit)
        stop($sformatf("timeout: the sources were not all between positions %0d and %0d", low, high));
    end
  endtask

  task automatic wait_sources_stopped(input int limit);
    int waited = 0;
    forever begin
      bit done = 1;
      for (int i = 0; i < SLICES; i++)
        if (lanes[i].smp_valid || (lanes[i].source_run && lanes[i].source_tiles_left != 0))
          done = 0;
      if (done)
        break;
      @(posedge sample_clk);
      waited++;
      if (waited > limit)
        stop($sformatf("timeout: the sources did not finish their tiles within %0d cycles", limit));
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    forever begin
      bit done = 1;
      for (int i = 0; i < SLICES; i++)
        if (!lanes[i].idle())
          done = 0;
      if (done)
        break;
      @(posedge sample_clk);
      waited++;
      if (waited > limit) begin
        for (int i = 0; i < SLICES; i++)
          if (!lanes[i].idle())
            fail($sformatf("slice %0d not idle: %0d samples unprocessed, %0d results and %0d images (beat %0d) not received",
                           i, lanes[i].model.samples.size(), lanes[i].model.results.size(),
                           lanes[i].model.out_images.size(), lanes[i].sto_beat));
        stop($sformatf("timeout: results and images still outstanding after %0d cycles", limit));
      end
    end
  endtask

  // status registers, which lag the counters by a few transfers
  task automatic check_status(input int lane, input int tiles, input int flushes, input int frame_errors, input int image_errors);
    bit [31:0] expected;
    bit [31:0] value;
    bit match;
    expected = {4'(image_errors > 15 ? 15 : image_errors), 4'(frame_errors > 15 ? 15 : frame_errors), 8'(flushes), 16'(tiles)};
    for (int attempt = 0; attempt < 60; attempt++) begin
      master.read(STATUS + 12'(4 * lane), value);
      match = value == expected;
      if (match)
        break;
    end
    if (match && lane == 0)
      $display("[%0t] STATUS[0] = 0x%08h as expected", $realtime, value);
    if (!match)
      fail($sformatf("slice %0d: STATUS expected TILES=%0d FLUSHES=%0d FRAME_ERR=%0d IMAGE_ERR=%0d, got TILES=%0d FLUSHES=%0d FRAME_ERR=%0d IMAGE_ERR=%0d",
                     lane, expected[15:0], expected[23:16], expected[27:24], expected[31:28],
                     value[15:0], value[23:16], value[27:24], value[31:28]));
  endtask

  task automatic check_all_status();
    for (int i = 0; i < SLICES; i++)
      check_status(i, images_since_reset[i], flushes_expected[i], lanes[i].model.frame_errors, lanes[i].model.image_errors);
  endtask

  task automatic expect_read(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    master.read(address, value);
    if (value !== expected)
      fail($sformatf("%s: read 0x%03h expected 0x%08h got 0x%08h", what, address, expected, value));
  endtask

  // streams
  function automatic void set_streams(int smp_gap, int sti_gap, int res_stall, int sto_stall);
    for (int i = 0; i < SLICES; i++) begin
      lanes[i].smp_gap_percent = smp_gap;
      lanes[i].sti_gap_percent = sti_gap;
      lanes[i].res_stall_percent = res_stall;
      lanes[i].sto_stall_percent = sto_stall;
    end
  endfunction

  function automatic void start_sources(int tiles);
    for (int i = 0; i < SLICES; i++) begin
      lanes[i].source_tiles_left = tiles;
      lanes[i].source_run = 1;
    end
  endfunction

  function automatic void start_images();
    for (int i = 0; i < SLICES; i++)
      lanes[i].sti_run = 1;
  endfunction

  // both resets at their minimum lengths from power-up, then the first configuration
  task automatic power_up();
    fork
      ahb_reset(4);
      sample_reset(16);
      begin
        wait (sample_rst_n == 0);
        cycles(2);
        gating_check = 1;
      end
    join
    settle_config();
  endtask

  task automatic finish_run();
    wait_sources_stopped(400000);
    wait_idle(40000);
    cycles(30);
    for (int i = 0; i < SLICES; i++)
      if (lanes[i].sto_beat != 0)
        fail($sformatf("slice %0d: state-out stopped after beat %0d of an image", i, lanes[i].sto_beat));
    check_all_status();
    for (int i = 0; i < SLICES; i++)
      $display("slice %0d: %0d results, %0d images out, %0d tiles since reset, %0d discarded, frame errors %0d, image errors %0d, flushes %0d",
               i, lanes[i].results_received, lanes[i].images_received, images_since_reset[i], lanes[i].model.discarded,
               lanes[i].model.frame_errors, lanes[i].model.image_errors, flushes_expected[i]);
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test);
    end else begin
      $display("test %s: %0d sample_clk cycles", test, edge_count);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // tests
  task automatic test_workload();
    localparam int TILES = 7;
    real rate = 1.0e9;
    for (int i = 0; i < SLICES; i++) begin
      lanes[i].make_profile(1);
      lanes[i].make_memory(2);
      lanes[i].full_rate_check = 1;
      // the image that follows the last tile into its half stops part-way, at a different beat in each
      // slice, and the last tile's image must leave all the same
      lanes[i].sti_stop_serial = TILES + 1;
      lanes[i].sti_stop_beat = 5 + i;
    end
    set_streams(0, 0, 0, 0);
    measure_latency = 1;
    power_up();
    start_images();
    start_sources(TILES);
    wait_sources_stopped(20000);
    wait_idle(4000);
    for (int i = 0; i < SLICES; i++) begin
      real lane_rate;
      if (lanes[i].tile_starts.size() < 6) begin
        fail($sformatf("slice %0d: only %0d tile starts", i, lanes[i].tile_starts.size()));
        rate = 0.0;
        continue;
      end
      lane_rate = 4.0 * TILE_FRAMES / real'(lanes[i].tile_starts[5] - lanes[i].tile_starts[1]);
      if (lane_rate < rate)
        rate = lane_rate;
    end
    for (int i = 0; i < SLICES; i++)
      check_status(i, images_since_reset[i], 0, 0, 0);
    begin
      int latency = 0;
      for (int i = 0; i < SLICES; i++)
        if (lanes[i].latency_max > latency)
          latency = lanes[i].latency_max;
      $display("FIGURE well_frames_per_cycle %0.4f", rate);
      $display("FIGURE latency_cycles %0d", latency);
      // throughput and latency limits
      if (rate < 1.0)
        fail($sformatf("%0.4f well-frames per cycle across tile boundaries, below one", rate));
      if (latency > 11)
        fail($sformatf("latency of %0d cycles from sample to result, above 11", latency));
    end
    finish_run();
  endtask

  task automatic test_stalls();
    for (int i = 0; i < SLICES; i++) begin
      lanes[i].make_profile(1);
      lanes[i].make_memory(2 + i % 2);
      lanes[i].smp_gap_percent = random.between(5, 40);
      lanes[i].sti_gap_percent = random.between(5, 50);
      lanes[i].res_stall_percent = random.between(5, 50);
      lanes[i].sto_stall_percent = random.between(5, 60);
    end
    power_up();
    program_config(random_config(), 32'(random.below(64)));
    start_images();
    start_sources(4);
    // bursts of stalls on top of the random ones
    for (int burst = 0; burst < 12; burst++) begin
      int lane = random.below(SLICES);
      cycles(random.between(200, 500));
      lanes[lane].sto_hold = 1;
      lanes[lane].res_stall_percent += 40;
      cycles(random.between(20, 120));
      lanes[lane].sto_hold = 0;
      lanes[lane].res_stall_percent -= 40;
    end
    finish_run();
  endtask

  bit status_read_first = 0;

  // hresetn for its minimum length, with a write and a read of CONFIG, or a read alone, in its first cycle
  // (every other read alone is of STATUS, and CONFIG follows it)
  task automatic ahb_reset_with_access(input bit write_first);
    bit [31:0] value;
    int ignored;
    int first;
    int second;
    master.start_reset(4);
    config_register = CONFIG_RESET;
    vmin_register = VMIN_RESET;
    ignored = master.post_in_reset(1, VMIN, 32'h0000_0BAD);
    if (write_first) begin
      bit [31:0] written = random_config();
      first = master.post(1, CONFIG, written);
      second = master.post(0, CONFIG, 0);
      master.collect(first, value);
      master.collect(second, value);
      note_write(CONFIG, written);
      if (value !== config_register)
        fail($sformatf("CONFIG written in the first cycle after hresetn and read in the next: expected 0x%08h got 0x%08h",
                       config_register, value));
    end else if (status_read_first) begin
      // the copy is cleared, and no status transfer can cross in one cycle
      int lane = random.below(SLICES);
      first = master.post(0, STATUS + 12'(4 * lane), 0);
      second = master.post(0, CONFIG, 0);
      master.collect(first, value);
      if (value !== 32'h0)
        fail($sformatf("STATUS[%0d] read in the first cycle after hresetn: expected 0 got 0x%08h", lane, value));
      master.collect(second, value);
      if (value !== CONFIG_RESET)
        fail($sformatf("CONFIG read in the second cycle after hresetn: expected 0x%08h got 0x%08h", CONFIG_RESET, value));
    end else begin
      first = master.post(0, CONFIG, 0);
      master.collect(first, value);
      if (value !== CONFIG_RESET)
        fail($sformatf("CONFIG read in the first cycle after hresetn: expected 0x%08h got 0x%08h", CONFIG_RESET, value));
    end
    if (!write_first)
      status_read_first = !status_read_first;
    master.collect(ignored, value);
    expect_read(VMIN, VMIN_RESET, "VMIN after hresetn and a write in its last cycle");
  endtask

  // an odd or even number of configuration transfers, each one settled before the next
  task automatic counted_writes(input int count);
    for (int w = 0; w < count; w++) begin
      if (w % 2 == 0)
        register_write(CONFIG, random_config());
      else
        register_write(VMIN, 32'(random.below(48)));
      settle_config();
    end
  endtask

  // after each case the tiles must run with the setting that the specification names, which the results show
  task automatic reset_scenario(input int kind, input int offset);
    int images = 2;
    hold_tile_starts();
    case (kind)
      // sample_rst_n alone after an odd (0) or even (1) number of writes keeps the programmed setting
      0, 1: begin
        counted_writes((kind == 0) ? 1 + 2 * random.below(2) : 2 + 2 * random.below(2));
        release_tile_starts();
        cycles(random.between(50, 900));
        sample_reset(16);
        images = 1;
      end
      // hresetn alone after an odd (2) or even (3) number of writes brings back the reset values, or the
      // value written in its first cycle
      2, 3: begin
        counted_writes((kind == 2) ? 1 + 2 * random.below(2) : 2 + 2 * random.below(2));
        release_tile_starts();
        cycles(random.between(50, 600));
        hold_tile_starts();
        ahb_reset_with_access((kind == 2) == (seed % 2 == 0));
      end
      // both together at their minimum lengths
      4: begin
        counted_writes(1);
        release_tile_starts();
        cycles(random.between(50, 900));
        hold_tile_starts();
        fork
          ahb_reset_with_access(random.below(2) == 0);
          begin
            #(real'(random.below(4000)) / 1000.0);
            sample_reset(16);
          end
        join
        images = 1;
      end
      // both, with hresetn held past the image, so no sample may enter before a configuration crosses
      5: begin
        counted_writes(1);
        release_tile_starts();
        cycles(random.between(50, 900));
        hold_tile_starts();
        master.start_reset(420);
        config_register = CONFIG_RESET;
        vmin_register = VMIN_RESET;
        master.idle(2);
        sample_reset(16);
        master.wait_reset_done();
        images = 1;
      end
      // sample_rst_n at a swept point of the transfer that a write starts
      6: begin
        register_write(CONFIG, random_config());
        cycles(offset);
        sample_reset(16);
        images = 1;
      end
      // sample_rst_n in mid-cycle while beat 511 of an image waits with sto_ready low for 0 to 5 cycles
      8: begin
        int lane = random.below(SLICES);
        int waited = 0;
        release_tile_starts();
        do begin
          @(posedge sample_clk);
          waited++;
          if (waited > 20000)
            stop($sformatf("timeout: slice %0d offered no beat 511 within 20000 cycles", lane));
        end while (lanes[lane].sto_beat != BEATS - 1);
        lanes[lane].sto_hold = 1;
        do
          @(posedge sample_clk);
        while (!(sto_valid[lane] && sto_last[lane]));
        cycles(random.below(6));
        sample_reset(16);
        lanes[lane].sto_hold = 0;
        if (!last_on_offer[lane])
          fail($sformatf("slice %0d: beat 511 was not on offer when sample_rst_n fell", lane));
        images = 1;
      end
      // hresetn at a swept point of that transfer
      7: begin
        register_write(CONFIG, random_config());
        master.idle(offset);
        ahb_reset_with_access(random.below(2) == 0);
      end
      default: ;
    endcase
    settle_config();
    release_tile_starts();
    $display("[%0t] reset case %0d offset %0d: tiles now run with %s", $time, kind, offset, config_text(config_now));
    wait_images(images, 12000);
  endtask

  task automatic test_resets();
    int kinds[$] = '{0, 1, 2, 3, 4, 5, 8};
    for (int i = 0; i < SLICES; i++) begin
      lanes[i].make_profile(0);
      lanes[i].make_memory(2);
      lanes[i].smp_gap_percent = (i % 4 == 1) ? 20 : 0;
      lanes[i].sti_gap_percent = (i % 4 == 2) ? 30 : 0;
      lanes[i].res_stall_percent = (i % 4 == 3) ? 30 : 0;
      lanes[i].sto_stall_percent = (i % 4 == 3) ? 30 : 0;
    end
    power_up();
    start_images();
    start_sources(-1);
    wait_images(1, 8000);
    for (int k = kinds.size() - 1; k > 0; k--) begin
      int other = random.below(k + 1);
      int kind = kinds[k];
      kinds[k] = kinds[other];
      kinds[other] = kind;
    end
    foreach (kinds[k])
      reset_scenario(kinds[k], 0);
    // the seeds share the sweep over a transfer's cycles
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      reset_scenario(6, (seed - 1) + 3 * step);
      reset_scenario(7, (seed - 1) + 2 * step);
    end
    hold_tile_starts();
    for (int i = 0; i < SLICES; i++)
      lanes[i].source_tiles_left = 1;
    release_tile_starts();
    finish_run();
  endtask

  // back-to-back transfers, with the reads checked once all have completed
  typedef struct {
    int id;
    bit check;
    bit [31:0] expected;
    string what;
  } access_t;

  access_t accesses[$];

  function automatic void post_write(bit [11:0] address, bit [31:0] value, bit [2:0] size = 3'd2, bit [1:0] trans = 2'b10,
                                     bit select = 1, bit ready = 1);
    access_t access;
    access.id = master.post(1, address, value, size, trans, select, ready);
    access.check = 0;
    accesses.push_back(access);
    if (size == 3'd2 && trans[1] && select && ready)
      note_write(address, value);
  endfunction

  function automatic void post_read(bit [11:0] address, bit [31:0] expected, string what, bit [2:0] size = 3'd2);
    access_t access;
    access.id = master.post(0, address, 0, size);
    access.check = 1;
    access.expected = expected;
    access.what = what;
    accesses.push_back(access);
  endfunction

  task automatic complete_accesses();
    bit [31:0] value;
    while (accesses.size() > 0) begin
      access_t access = accesses.pop_front();
      master.collect(access.id, value);
      if (access.check && value !== access.expected)
        fail($sformatf("%s: expected 0x%08h got 0x%08h", access.what, access.expected, value));
    end
  endtask

  task automatic test_config();
    bit [31:0] value;
    for (int i = 0; i < SLICES; i++) begin
      lanes[i].make_profile(1);
      lanes[i].make_memory(2);
    end
    power_up();

    // register file
    post_read(ID, 32'h5A42_4C54, "ID");
    post_read(CONFIG, CONFIG_RESET, "CONFIG reset value");
    post_read(VMIN, VMIN_RESET, "VMIN reset value");
    post_read(12'h010, 0, "unlisted address 0x010");
    post_read(12'h0FC, 0, "unlisted address 0x0FC");
    post_read(12'h120, 0, "unlisted address 0x120");
    post_read(12'hFFC, 0, "unlisted address 0xFFC");
    post_read(12'h003, 32'h5A42_4C54, "ID at haddr 0x003");
    complete_accesses();
    for (int attempt = 0; attempt < 40; attempt++) begin
      master.read(CONTROL, value);
      if (value == 32'h4)
        break;
    end
    if (value != 32'h4)
      fail($sformatf("CONTROL expected CFG_HELD=1 and nothing pending (0x4), got 0x%08h", value));

    post_write(CONFIG, 32'hFFFF_FFFF);
    post_read(CONFIG, 32'h00FF_071F, "CONFIG right after writing all ones");
    post_write(VMIN, 32'hFFFF_FFFF);
    post_read(VMIN, 32'h0000_FFFF, "VMIN right after writing all ones");
    post_write(CONFIG, 32'h0012_0305);
    post_read(CONFIG, 32'h0012_0305, "CONFIG right after its write");
    post_write(VMIN, 32'h0000_1234, 3'd0);
    post_write(VMIN, 32'h0000_2345, 3'd1);
    post_read(VMIN, 32'h0000_FFFF, "VMIN after byte and halfword writes, read as a byte", 3'd0);
    post_write(VMIN, 32'h0000_3456, 3'd2, 2'b00);
    post_write(VMIN, 32'h0000_4567, 3'd2, 2'b01);
    post_read(VMIN, 32'h0000_FFFF, "VMIN after IDLE and BUSY writes");
    post_write(VMIN, 32'h0000_5678, 3'd2, 2'b10, 0);
    post_write(VMIN, 32'h0000_6789, 3'd2, 2'b10, 1, 0);
    post_read(VMIN, 32'h0000_FFFF, "VMIN after writes with hsel or hready low", 3'd1);
    post_write(VMIN + 12'h2, 32'h0000_0042, 3'd2, 2'b11);
    post_read(VMIN + 12'h1, 32'h0000_0042, "VMIN after a SEQ write at haddr[1:0]=2");
    post_write(ID, 32'h1234_5678);
    post_write(STATUS, 32'h1234_5678);
    post_write(12'h040, 32'h1234_5678);
    post_read(ID, 32'h5A42_4C54, "ID after a write");
    post_read(STATUS, 32'h0000_0000, "STATUS[0] after a write");
    post_read(12'h040, 32'h0000_0000, "unlisted address after a write");
    post_write(VMIN, 32'h0000_0010);
    post_read(CONTROL, 32'h0000_0006, "CONTROL right after a write: CFG_BUSY and CFG_HELD");
    complete_accesses();
    begin
      longint written = master.cycle;
      do
        master.read(CONTROL, value);
      while (value[1] && master.cycle < written + 200);
      $display("[%0t] CFG_BUSY fell within %0d hclk cycles of the read after a write", $realtime, master.cycle - written);
    end
    settle_config();
    program_config(CONFIG_RESET, VMIN_RESET);

    // each tile with its own setting, changed at a boundary or during a tile
    start_images();
    start_sources(7);
    wait_images(1, 6000);
    program_config(config_word(0, 1, 8'h20), 32'h0000);
    wait_images(1, 6000);
    wait_position(0, 300, 2000);
    program_config(config_word(31, 7, 8'hFF), 32'h0100);
    wait_images(1, 6000);
    program_config(config_word(15, 0, 8'h00), 32'hFFFF);
    wait_images(1, 6000);
    wait_position(0, 500, 2000);
    // only the last of several writes within one transfer is sure to arrive
    hold_tile_starts();
    post_write(CONFIG, config_word(20, 2, 8'h40));
    post_write(VMIN, 32'h0000_0008);
    post_write(CONFIG, config_word(3, 3, 8'h48));
    complete_accesses();
    settle_config();
    release_tile_starts();
    wait_images(1, 6000);
    program_config(config_word(8, 6, 8'h60), 32'h0020);
    finish_run();
  endtask

  task automatic test_framing();
    for (int i = 0; i < SLICES; i++) begin
      lanes[i].make_profile(0);
      lanes[i].make_memory(2);
      lanes[i].res_stall_percent = (i % 2) ? 10 : 0;
    end
    power_up();
    start_images();
    start_sources(-1);

    // smp_first = 0 where a tile must start discards one sample, and the next tile is found
    for (int i = 0; i < SLICES; i++)
      lanes[i].extra_zero_next = 1;
    lanes[1].image_error_plan = '{0, 1, 2};
    lanes[2].image_error_plan = '{2, 0, 1};
    lanes[6].image_error_plan = '{3};
    wait_images(2, 8000);

    // smp_first = 1 inside a tile, alone (up to saturation) or as a restart of the sensor's tile
    for (int i = 0; i < SLICES; i++) begin
      int count = (i < 4) ? 17 : 1 + i % 3;
      for (int s = 0; s < count; s++)
        lanes[i].plan_spurious.push_back(200 + 37 * s + i);
    end
    wait_images(3, 8000);
    for (int i = 0; i < SLICES; i++)
      lanes[i].plan_restart = 300 + 50 * i;
    wait_images(3, 8000);
    wait_idle_status();

    // a reset in mid-tile with the sensor going on, so samples are discarded up to the next smp_first
    wait_position(0, 400, 3000);
    lanes[3].image_error_plan = '{1};
    sample_reset(16);
    for (int i = 0; i < SLICES; i++)
      lanes[i].extra_zero_next = (i % 2 == 0);
    wait_images(1, 10000);

    // and the counts start again from zero
    for (int i = 0; i < SLICES; i++) begin
      lanes[i].plan_spurious.push_back(500 + 13 * i);
      lanes[i].extra_zero_next = (i % 2 == 1);
    end
    lanes[5].image_error_plan = '{2, 1};
    wait_images(3, 8000);
    for (int i = 0; i < SLICES; i++)
      lanes[i].source_tiles_left = 1;
    finish_run();
  endtask

  // tiles stop at a boundary so that the status check sees quiet streams
  task automatic wait_idle_status();
    for (int i = 0; i < SLICES; i++)
      lanes[i].source_hold_first = 1;
    wait_idle(20000);
    cycles(30);
    check_all_status();
    for (int i = 0; i < SLICES; i++)
      lanes[i].source_hold_first = 0;
  endtask

  task automatic flush_and_wait(input string what);
    bit [31:0] value;
    int polls = 0;
    int id[2];
    id[0] = master.post(1, CONTROL, 32'h1);
    id[1] = master.post(0, CONTROL, 0);
    master.collect(id[0], value);
    master.collect(id[1], value);
    if (value[0] !== 1'b1 || value[1] !== 1'b1)
      fail($sformatf("%s: CONTROL right after writing FLUSH expected FLUSH=1 and CFG_BUSY=1, got 0x%08h", what, value));
    do begin
      master.read(CONTROL, value);
      polls++;
      if (polls > 300)
        stop($sformatf("%s: timeout: CONTROL.FLUSH stays 1", what));
    end while (value[0]);
  endtask

  task automatic test_flush();
    bit [31:0] value;
    for (int i = 0; i < SLICES; i++) begin
      lanes[i].make_profile(0);
      lanes[i].make_memory(3);
    end
    power_up();
    start_images();

    // an acquisition of two tiles ends with slice 0's last image held back on state-out
    start_sources(2);
    wait_images(1, 6000);
    wait_position(0, 900, 2000);
    lanes[0].sto_hold = 1;
    wait_sources_stopped(4000);
    cycles(100);
    flush_and_wait("flush after an acquisition");
    for (int i = 0; i < SLICES; i++) begin
      flushes_expected[i]++;
      lanes[i].watch_flush_image();
    end
    // the next acquisition starts on the kept images, but not on slice 0 before its image has left
    start_sources(3);
    cycles(300);
    lanes[0].sto_hold = 0;
    wait_images(1, 6000);
    check_flush_watch("flush after an acquisition");

    // a flush during a tile acts at its end, holds the next tile back and sends exactly that image;
    // FLUSH written again once the first request has reached the slices joins their pending flushes
    wait_mid_tile(100, 900, 4000);
    flush_and_wait("flush during a tile");
    flush_and_wait("second flush during a tile");
    for (int i = 0; i < SLICES; i++) begin
      flushes_expected[i]++;
      lanes[i].flush_watch = 1;
    end
    wait_images(1, 6000);
    wait_sources_stopped(6000);
    wait_idle(4000);
    check_flush_watch("flush during a tile");
    for (int i = 0; i < SLICES; i++)
      check_status(i, images_since_reset[i], flushes_expected[i], 0, 0);

    // with the last image gone a flush completes at once and sends nothing; FLUSH written in
    // the next cycle, while the first request still reads pending, merges into it
    flush_and_wait("flush after the last image left");
    begin
      int id[3];
      id[0] = master.post(1, CONTROL, 32'h1);
      id[1] = master.post(1, CONTROL, 32'h1);
      id[2] = master.post(0, CONTROL, 0);
      foreach (id[i])
        master.collect(id[i], value);
      if (value[0] !== 1'b1)
        fail($sformatf("flush written twice: CONTROL expected FLUSH=1 after the second write, got 0x%08h", value));
    end
    for (int i = 0; i < SLICES; i++) begin
      flushes_expected[i] += 2;
      check_status(i, images_since_reset[i], flushes_expected[i], 0, 0);
    end

    // the acquisition after that ends with a flush during its last tile
    start_sources(1);
    wait_position(0, 600, 3000);
    flush_and_wait("flush in the last tile");
    for (int i = 0; i < SLICES; i++)
      flushes_expected[i]++;
    finish_run();
  endtask

  task automatic check_flush_watch(input string what);
    $write("%s: samples taken while the flushed image left:", what);
    for (int i = 0; i < SLICES; i++)
      $write(" %0d", lanes[i].flush_watch_samples);
    $write("\n");
    for (int i = 0; i < SLICES; i++) begin
      if (lanes[i].flush_watch != 3)
        fail($sformatf("slice %0d, %s: the tile's image did not leave", i, what));
      else if (lanes[i].flush_watch_samples > 4)
        fail($sformatf("slice %0d, %s: %0d samples accepted before the flushed tile's image had left (at most 4 fit the port registers)",
                       i, what, lanes[i].flush_watch_samples));
      lanes[i].flush_watch = 0;
    end
  endtask

  task automatic test_quiet();
    localparam int VISITS = 6;
    for (int i = 0; i < SLICES; i++) begin
      lanes[i].make_profile(6);
      lanes[i].make_memory(2);
      lanes[i].quiet_follow = 1;
    end
    power_up();
    start_images();
    start_sources(2 * VISITS);
    finish_run_quiet(VISITS);
  endtask

  task automatic finish_run_quiet(input int visits);
    wait_sources_stopped(400000);
    wait_idle(40000);
    for (int i = 0; i < SLICES; i++) begin
      for (int kind = 1; kind <= 2; kind++) begin
        real noise = 16.0 * lanes[i].quiet_noise_sum[kind] / real'(lanes[i].quiet_noise_count[kind]);
        real flagged = real'(lanes[i].quiet_flagged[kind]) / real'(lanes[i].quiet_frames[kind]);
        for (int serial = 4; serial < 2 * visits; serial++) begin
          real mean;
          int key = 3 * serial + kind;
          if (!lanes[i].quiet_variance_sum.exists(key)) begin
            fail($sformatf("slice %0d: no image of tile image %0d for the quiet wells", i, serial));
            continue;
          end
          mean = lanes[i].quiet_variance_sum[key] / real'(lanes[i].quiet_variance_count[key]);
          if (mean < 0.75 * noise || mean > 1.25 * noise)
            fail($sformatf("slice %0d: quiet wells of %0d LSB, visit %0d: mean variance %0.1f against noise variance %0.1f (12.4)",
                           i, kind, serial / 2 + 1, mean, noise));
          if (i == 0)
            $display("slice 0 quiet wells of %0d LSB, visit %0d: mean variance %0.1f, noise variance %0.1f (12.4)",
                     kind, serial / 2 + 1, mean, noise);
        end
        if (flagged > 0.02)
          fail($sformatf("slice %0d: %0.2f%% of frames flagged on quiet wells of %0d LSB", i, 100.0 * flagged, kind));
        if (i == 0)
          $display("slice 0 quiet wells of %0d LSB: %0d of %0d frames flagged", kind, lanes[i].quiet_flagged[kind], lanes[i].quiet_frames[kind]);
      end
    end
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors_shown=%d", errors_shown_max));
    random = new(64'(seed) * 64'd2654435761 + 64'd99);
    for (int i = 0; i < SLICES; i++) begin
      lanes[i] = new(i, 64'(seed));
      flushes_expected[i] = 0;
      images_since_reset[i] = 0;
    end
    config_now = config_of(CONFIG_RESET, VMIN_RESET);
    $timeformat(-9, 3, " ns", 0);
    $display("test %s seed %0d sample_clk %0.3f ns", test, seed, period_ns);
    #(real'(random.between(50, 900)) / 1000.0);
    case (test)
      "workload": test_workload();
      "stalls": test_stalls();
      "resets": test_resets();
      "config": test_config();
      "framing": test_framing();
      "flush": test_flush();
      "quiet": test_quiet();
      default: stop($sformatf("unknown test %s", test));
    endcase
  end
endmodule
