module blt_slice_tb;

  parameter int RANK_COMPARATORS = 96;

  // clock and ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic         smp_first = 1'b0;
  logic [23:0]  smp_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [31:0]  res_data;
  logic         sti_valid = 1'b0;
  logic         sti_ready;
  logic         sti_last = 1'b0;
  logic [127:0] sti_data = '0;
  logic         sto_valid;
  logic         sto_ready = 1'b0;
  logic         sto_last;
  logic [127:0] sto_data;
  logic         cfg_valid = 1'b0;
  logic [4:0]   cfg_rank = '0;
  logic [2:0]   cfg_shift = '0;
  logic [7:0]   cfg_k = '0;
  logic [15:0]  cfg_vmin = '0;
  logic         cfg_flush = 1'b0;
  logic         sts_tile_out;
  logic         sts_flush_done;
  logic         sts_frame_err;
  logic         sts_image_err;
  logic [3:0]   scan_out;

  always #0.5555 clk = !clk;

  blt_slice #(
    .RANK_COMPARATORS (RANK_COMPARATORS)
  ) dut (
    .sample_clk     (clk),
    .sample_rst_n   (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_first      (smp_first),
    .smp_data       (smp_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .sti_valid      (sti_valid),
    .sti_ready      (sti_ready),
    .sti_last       (sti_last),
    .sti_data       (sti_data),
    .sto_valid      (sto_valid),
    .sto_ready      (sto_ready),
    .sto_last       (sto_last),
    .sto_data       (sto_data),
    .cfg_valid      (cfg_valid),
    .cfg_rank       (cfg_rank),
    .cfg_shift      (cfg_shift),
    .cfg_k          (cfg_k),
    .cfg_vmin       (cfg_vmin),
    .cfg_flush      (cfg_flush),
    .sts_tile_out   (sts_tile_out),
    .sts_flush_done (sts_flush_done),
    .sts_frame_err  (sts_frame_err),
    .sts_image_err  (sts_image_err)
  );

  // stimulus and expected output from the reference model
  typedef enum int {SAMPLE, CONFIG, FLUSH, IDLE, RESET, BEAT} kind_t;

  typedef struct {
    kind_t        kind;
    logic         flag;
    logic [127:0] data;
  } event_t;

  event_t       sample_events[$];
  event_t       beat_events[$];
  logic [31:0]  expected_results[$];
  logic [127:0] expected_beats[$];
  int           expected_tiles;
  int           expected_flushes;
  int           expected_frame_errors;
  int           expected_image_errors;

  int errors = 0;
  int seed = 1;
  int smp_gap = 0;
  int sti_gap = 0;
  int res_stall = 0;
  int sto_stall = 0;
  int last_reset = -1;
  longint cycle = 0;

  function automatic longint number(string token);
    if (token.len() > 2 && token.substr(0, 1) == "0x") begin
      return longint'(token.substr(2, token.len() - 1).atohex());
    end
    return longint'(token.atoi());
  endfunction

  function automatic logic [127:0] wide_hex(string token);
    logic [127:0] value;
    value = '0;
    for (int i = 2; i < token.len(); i++) begin
      byte character;
      logic [3:0] digit;
      character = token[i];
      if (character >= "0" && character <= "9") begin
        digit = 4'(int'(character) - 48);
      end else begin
        digit = 4'(int'(character) - 87);
      end
      value = {value[123:0], digit};
    end
    return value;
  endfunction

  task automatic read_stimulus(string path);
    int handle;
    string line;
    string words[8];
    int count;
    event_t item;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(line, handle) != 0) begin
      words[0] = "";
      words[1] = "";
      count = $sscanf(line, "%s %s %s %s %s", words[0], words[1], words[2], words[3], words[4]);
      if (count == 0 || words[0].len() == 0) begin
        continue;
      end
      item.flag = 1'b0;
      item.data = '0;
      if (words[0] == "sample") begin
        item.kind = SAMPLE;
        item.flag = 1'(number(words[1]));
        item.data[11:0] = 12'(number(words[2]));
        item.data[23:12] = 12'(number(words[3]));
        sample_events.push_back(item);
      end else if (words[0] == "config") begin
        item.kind = CONFIG;
        item.data[4:0] = 5'(number(words[1]));
        item.data[10:8] = 3'(number(words[2]));
        item.data[23:16] = 8'(number(words[3]));
        item.data[47:32] = 16'(number(words[4]));
        sample_events.push_back(item);
      end else if (words[0] == "flush") begin
        item.kind = FLUSH;
        item.data[31:0] = words[1].len() > 0 ? 32'(number(words[1])) : 32'd1;
        sample_events.push_back(item);
      end else if (words[0] == "idle") begin
        item.kind = IDLE;
        item.data[31:0] = 32'(number(words[1]));
        item.data[63:32] = 32'(number(words[2]));
        sample_events.push_back(item);
      end else if (words[0] == "reset") begin
        item.kind = RESET;
        sample_events.push_back(item);
        beat_events.push_back(item);
      end else if (words[0] == "beat") begin
        item.kind = BEAT;
        item.flag = 1'(number(words[1]));
        item.data = wide_hex(words[2]);
        beat_events.push_back(item);
      end else begin
        $display("FAIL unknown stimulus %s", line);
        errors++;
      end
    end
    $fclose(handle);
  endtask

  task automatic read_expected(string path);
    int handle;
    string line;
    string words[12];
    int count;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(line, handle) != 0) begin
      words[0] = "";
      count = $sscanf(line, "%s %s %s %s %s %s %s %s %s %s", words[0], words[1], words[2], words[3], words[4],
                      words[5], words[6], words[7], words[8], words[9]);
      if (count == 0 || words[0].len() == 0) begin
        continue;
      end
      if (words[0] == "result") begin
        expected_results.push_back(32'(number(words[3])));
      end else if (words[0] == "image") begin
        expected_beats.push_back(wide_hex(words[4]));
      end else if (words[0] == "count") begin
        expected_tiles = int'(number(words[3]));
        expected_flushes = int'(number(words[5]));
        expected_frame_errors = int'(number(words[7]));
        expected_image_errors = int'(number(words[9]));
      end
    end
    $fclose(handle);
  endtask

  // randomness
  function automatic bit chance(int percent);
    return percent > 0 && ($urandom % 100) < percent;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // output readiness, all driving on the falling edge; with +last_reset a
  // beat 511 on offer is never taken
  always @(negedge clk) begin
    res_ready = !chance(res_stall);
    sto_ready = !(last_reset >= 0 && sto_valid && sto_last) && !chance(sto_stall);
  end

  // sto_last is low while sto_valid is low
  always @(negedge clk) begin
    if (sto_valid !== 1'b1 && sto_last !== 1'b0) begin
      $display("FAIL cycle %0d: sto_last %0b while sto_valid %0b", cycle, sto_last, sto_valid);
      errors++;
    end
  end

  // handshakes seen on the rising edge
  int     samples_accepted = 0;
  int     beats_accepted = 0;
  int     results_seen = 0;
  int     beats_seen = 0;
  longint accept_cycles[$];
  longint first_sample_cycle = -1;
  longint last_sample_cycle = -1;

  always @(posedge clk) begin
    if (smp_valid && smp_ready) begin
      if (first_sample_cycle < 0) begin
        first_sample_cycle = cycle;
      end
      last_sample_cycle = cycle;
      accept_cycles.push_back(cycle);
      samples_accepted++;
    end
    if (sti_valid && sti_ready) begin
      beats_accepted++;
    end
  end

  // reset barrier between the two drivers
  int barrier = 0;
  bit in_reset = 1'b0;

  // sample driver
  bit sample_done = 1'b0;

  task automatic sample_driver();
    event_t item;
    int target;
    int waited;
    @(negedge clk);
    while (sample_events.size() > 0) begin
      item = sample_events.pop_front();
      case (item.kind)
        SAMPLE: begin
          while (chance(smp_gap)) begin
            @(negedge clk);
          end
          smp_valid = 1'b1;
          smp_first = item.flag;
          smp_data = item.data[23:0];
          target = samples_accepted + 1;
          do begin
            @(negedge clk);
          end while (samples_accepted < target);
          smp_valid = 1'b0;
        end
        CONFIG: begin
          cfg_rank = item.data[4:0];
          cfg_shift = item.data[10:8];
          cfg_k = item.data[23:16];
          cfg_vmin = item.data[47:32];
          cfg_valid = 1'b1;
        end
        // requests in consecutive cycles merge, so a flush event ends with a
        // quiet cycle to keep the next one apart
        FLUSH: begin
          cfg_flush = 1'b1;
          repeat (int'(item.data[31:0])) @(negedge clk);
          cfg_flush = 1'b0;
          @(negedge clk);
        end
        IDLE: begin
          waited = 0;
          while ((results_seen < int'(item.data[31:0]) || beats_seen < 512 * int'(item.data[63:32])) && waited < 100000) begin
            @(negedge clk);
            waited++;
          end
          if (waited == 100000) begin
            $display("FAIL idle: %0d of %0d results and %0d of %0d image beats after %0d cycles", results_seen,
                     item.data[31:0], beats_seen, 512 * item.data[63:32], waited);
            errors++;
          end
          // a pending flush completes two cycles after the last beat
          repeat (16) @(negedge clk);
        end
        default: begin
          barrier++;
          wait (barrier == 0);
          @(negedge clk);
        end
      endcase
    end
    sample_done = 1'b1;
  endtask

  // state-in driver
  bit beat_done = 1'b0;

  task automatic beat_driver();
    event_t item;
    int target;
    @(negedge clk);
    while (beat_events.size() > 0) begin
      item = beat_events.pop_front();
      if (item.kind == RESET) begin
        barrier++;
        wait (barrier == 0);
        @(negedge clk);
        continue;
      end
      while (chance(sti_gap)) begin
        @(negedge clk);
      end
      sti_valid = 1'b1;
      sti_last = item.flag;
      sti_data = item.data;
      target = beats_accepted + 1;
      do begin
        @(negedge clk);
      end while (beats_accepted < target);
      sti_valid = 1'b0;
    end
    beat_done = 1'b1;
  endtask

  // monitors
  int     tiles_seen = 0;
  int     flushes_seen = 0;
  int     frame_errors_seen = 0;
  int     image_errors_seen = 0;
  longint result_cycles[$];
  longint last_activity = 0;

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      if (results_seen >= expected_results.size()) begin
        $display("FAIL result %0d unexpected: %08x", results_seen, res_data);
        errors++;
      end else if (res_data !== expected_results[results_seen]) begin
        if (errors < 20) begin
          $display("FAIL result %0d: got %08x expected %08x", results_seen, res_data, expected_results[results_seen]);
        end
        errors++;
      end
      result_cycles.push_back(cycle);
      results_seen++;
      last_activity = cycle;
    end
    if (sto_valid && sto_ready) begin
      if (beats_seen >= expected_beats.size()) begin
        $display("FAIL image beat %0d unexpected", beats_seen);
        errors++;
      end else if (sto_data !== expected_beats[beats_seen]) begin
        if (errors < 20) begin
          $display("FAIL image %0d beat %0d: got %032x expected %032x", beats_seen / 512, beats_seen % 512, sto_data,
                   expected_beats[beats_seen]);
        end
        errors++;
      end
      if (sto_last !== (beats_seen % 512 == 511)) begin
        $display("FAIL image %0d beat %0d: sto_last %0b", beats_seen / 512, beats_seen % 512, sto_last);
        errors++;
      end
      beats_seen++;
      last_activity = cycle;
    end
    if (!in_reset) begin
      tiles_seen += int'(sts_tile_out);
      flushes_seen += int'(sts_flush_done);
      frame_errors_seen += int'(sts_frame_err);
      image_errors_seen += int'(sts_image_err);
    end
    if ((smp_valid && smp_ready) || (sti_valid && sti_ready)) begin
      last_activity = cycle;
    end
  end

  // drain and swap lengths of the halves
  logic [1:0][1:0] half_state_seen;
  longint          half_since[2];
  longint          drain_longest = 0;
  longint          swap_longest = 0;

  always @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst_n && dut.u_swapper.half_state[h] != half_state_seen[h]) begin
        if (half_state_seen[h] == 2'd3 && cycle - half_since[h] > drain_longest) begin
          drain_longest = cycle - half_since[h];
        end
        if (half_state_seen[h] == 2'd0 && dut.u_swapper.holds_tile[h] == 1'b0 && half_since[h] > 0
            && cycle - half_since[h] > swap_longest) begin
          swap_longest = cycle - half_since[h];
        end
        half_since[h] = cycle;
      end
    end
    half_state_seen <= dut.u_swapper.half_state;
  end

  // internal checks of the memory schedule
  always @(posedge clk) begin
    if (rst_n) begin
      for (int h = 0; h < 2; h++) begin
        if (dut.half_filling[h]) begin
          if (dut.sequencer_ce && dut.sequencer_half == 1'(h)) begin
            $display("FAIL cycle %0d: sequencer uses filling half %0d", cycle, h);
            errors++;
          end
          if (dut.fetch_ren && dut.fetch_half == 1'(h)) begin
            $display("FAIL cycle %0d: prefetch reads filling half %0d", cycle, h);
            errors++;
          end
          if (dut.baseline_wen[h]) begin
            $display("FAIL cycle %0d: baseline write to filling half %0d", cycle, h);
            errors++;
          end
          if (dut.writeback_wen && dut.writeback_half == 1'(h)) begin
            $display("FAIL cycle %0d: write-back to filling half %0d", cycle, h);
            errors++;
          end
        end else begin
          if (|dut.swapper_ce[h] || dut.swapper_ren[h] || dut.swapper_wen[h]) begin
            $display("FAIL cycle %0d: swapper uses half %0d outside filling", cycle, h);
            errors++;
          end
        end
      end
      if (dut.writeback_wen && dut.baseline_wen[dut.writeback_half]) begin
        $display("FAIL cycle %0d: baseline write and write-back meet", cycle);
        errors++;
      end
      if (dut.u_quantile_sequencer.block_valid) begin
        for (int s = 0; s < 8; s++) begin
          if (dut.u_quantile_sequencer.slot_valid[s] && dut.u_quantile_sequencer.block_well == 2'(s / 2)
              && !(dut.u_quantile_sequencer.start && dut.u_quantile_sequencer.pointer == 3'(s))) begin
            $display("FAIL cycle %0d: block slot %0d overwritten", cycle, s);
            errors++;
          end
        end
      end
      if (dut.s4_valid && dut.s4_quad_last && dut.u_working_set.bank_state[!dut.s4_bank] == 2'd3) begin
        $display("FAIL cycle %0d: two banks in write-back", cycle);
        errors++;
      end
      if (dut.quad_start && (dut.u_working_set.bank_half[dut.u_working_set.spare] != dut.quad_half
          || dut.u_working_set.bank_quad[dut.u_working_set.spare] != dut.quad_index)) begin
        $display("FAIL cycle %0d: prefetched bank holds the wrong quad", cycle);
        errors++;
      end
    end
  end

  // reset when both drivers reach a barrier and the outputs are quiet
  task automatic reset_slice();
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    cfg_valid = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    in_reset = 1'b0;
  endtask

  // sample_rst_n falls in mid-cycle while beat 511 waits with sto_ready low,
  // and the ports are sampled before the next rising edge
  task automatic reset_at_last();
    int offered = 0;
    bit seen[2];
    while (!(sto_valid && sto_last)) begin
      @(negedge clk);
      if (cycle > 100000) begin
        $display("FAIL last_reset: beat 511 never offered");
        errors++;
        return;
      end
    end
    repeat (last_reset) @(negedge clk);
    @(posedge clk);
    #0.3;
    if (!(sto_valid && sto_last && !sto_ready)) begin
      $display("FAIL last_reset: beat 511 not on offer when sample_rst_n falls");
      errors++;
    end
    rst_n = 1'b0;
    in_reset = 1'b1;
    #0.01;
    seen[0] = sto_last;
    if (sto_valid !== 1'b0 || sto_last !== 1'b0) begin
      $display("FAIL last_reset: 10 ps after sample_rst_n fell sto_valid %0b sto_last %0b", sto_valid, sto_last);
      errors++;
    end
    #0.78;
    seen[1] = sto_last;
    if (sto_valid !== 1'b0 || sto_last !== 1'b0) begin
      $display("FAIL last_reset: just before the next edge sto_valid %0b sto_last %0b", sto_valid, sto_last);
      errors++;
    end
    $display("- last_reset: %0d cycles held, sto_last %0b and %0b after sample_rst_n fell", last_reset, seen[0], seen[1]);
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    string stimulus_path;
    string expected_path;
    longint wait_start;
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $display("FAIL no +stimulus");
      $finish;
    end
    if (!$value$plusargs("expected=%s", expected_path)) begin
      $display("FAIL no +expected");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("smp_gap=%d", smp_gap));
    void'($value$plusargs("sti_gap=%d", sti_gap));
    void'($value$plusargs("res_stall=%d", res_stall));
    void'($value$plusargs("sto_stall=%d", sto_stall));
    void'($value$plusargs("last_reset=%d", last_reset));
    void'($urandom(seed));
    read_stimulus(stimulus_path);
    read_expected(expected_path);

    reset_slice();
    fork
      sample_driver();
      beat_driver();
      begin
        forever begin
          wait (barrier == 2);
          while (cycle - last_activity < 3000) begin
            @(posedge clk);
          end
          tiles_seen = 0;
          flushes_seen = 0;
          frame_errors_seen = 0;
          image_errors_seen = 0;
          reset_slice();
          barrier = 0;
        end
      end
    join_none

    // the image in flight is lost with the reset, so the run ends with it
    if (last_reset >= 0) begin
      reset_at_last();
      $display("- samples %0d, results %0d, image beats in %0d, out %0d", samples_accepted, results_seen, beats_accepted,
               beats_seen);
      if (beats_seen != 511) begin
        $display("FAIL last_reset: %0d image beats taken before the reset, not 511", beats_seen);
        errors++;
      end
      $display(errors == 0 ? "BENCH PASS" : $sformatf("BENCH FAIL (%0d errors)", errors));
      $finish;
    end

    wait (sample_done && beat_done);
    wait_start = cycle;
    while ((results_seen < expected_results.size() || beats_seen < expected_beats.size()) && cycle - wait_start < 200000) begin
      @(posedge clk);
    end
    repeat (3000) @(posedge clk);

    if (results_seen != expected_results.size()) begin
      $display("FAIL results: %0d of %0d", results_seen, expected_results.size());
      errors++;
    end
    if (beats_seen != expected_beats.size()) begin
      $display("FAIL image beats: %0d of %0d", beats_seen, expected_beats.size());
      errors++;
    end
    if (tiles_seen != expected_tiles || flushes_seen != expected_flushes || frame_errors_seen != expected_frame_errors
        || image_errors_seen != expected_image_errors) begin
      $display("FAIL counts: tiles %0d/%0d flushes %0d/%0d frame errors %0d/%0d image errors %0d/%0d", tiles_seen,
               expected_tiles, flushes_seen, expected_flushes, frame_errors_seen, expected_frame_errors,
               image_errors_seen, expected_image_errors);
      errors++;
    end

    $display("- samples %0d, results %0d, image beats in %0d, out %0d", samples_accepted, results_seen, beats_accepted, beats_seen);
    $display("- tiles %0d, flushes %0d, frame errors %0d, image errors %0d", tiles_seen, flushes_seen, frame_errors_seen,
             image_errors_seen);
    if (last_sample_cycle > first_sample_cycle) begin
      real rate;
      real min_rate;
      rate = real'(samples_accepted) / real'(last_sample_cycle - first_sample_cycle + 1);
      $display("- bench_well_frames_per_cycle %0.4f", rate);
      // a full-rate case asks for one well-frame per cycle across its tile boundaries
      if ($value$plusargs("min_rate=%f", min_rate) && rate < min_rate) begin
        $display("FAIL well-frames per cycle %0.4f below %0.4f", rate, min_rate);
        errors++;
      end
    end
    $display("- longest drain %0d cycles, longest filling %0d cycles", drain_longest, swap_longest);
    if (accept_cycles.size() == result_cycles.size() && result_cycles.size() > 0) begin
      longint worst;
      worst = 0;
      for (int i = 0; i < result_cycles.size(); i++) begin
        if (result_cycles[i] - accept_cycles[i] > worst) begin
          worst = result_cycles[i] - accept_cycles[i];
        end
      end
      $display("- bench_latency_cycles %0d", worst);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
