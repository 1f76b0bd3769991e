package zouk_tb_pkg;
  import zouk_ref_pkg::*;

  int error_count = 0;
  int errors_shown = 0;
  int errors_shown_max = 40;

  function automatic void fail(string text);
    error_count++;
    if (errors_shown < errors_shown_max) begin
      errors_shown++;
      $display("[%0t] error: %s", $realtime, text);
    end
  endfunction

  // splitmix64, so that a run repeats exactly from its seed on every simulator
  class zouk_random;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed;
      void'(next());
    endfunction

    function bit [63:0] next();
      bit [63:0] z;
      state = state + 64'h9E3779B97F4A7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      return z ^ (z >> 31);
    endfunction

    function int below(int limit);
      bit [63:0] value = next();
      return int'(value % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    // sum of twelve uniforms, with zero mean and unit variance
    function real gaussian();
      real sum = 0.0;
      for (int i = 0; i < 12; i++) begin
        bit [63:0] value = next();
        sum += real'(value >> 11) / 9007199254740992.0;
      end
      return sum - 6.0;
    endfunction
  endclass

  function automatic int round_real(real value);
    return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
  endfunction

  function automatic int clamp12(int value);
    return (value < 0) ? 0 : (value > 4095) ? 4095 : value;
  endfunction

  function automatic string result_text(bit [31:0] word);
    return $sformatf("dev0=%0d p0=%0d dev1=%0d p1=%0d w=%0d f0=%0d t0=%0d",
                     $signed(word[12:0]), word[13], $signed(word[26:14]), word[27], word[29:28], word[30], word[31]);
  endfunction

  function automatic string state_text(beat_t state);
    string text;
    text = $sformatf("B=%0d V=0x%04h P=%0d T=", state[11:0], state[27:12], state[43:28]);
    for (int j = 0; j < TAIL; j++)
      text = {text, $sformatf("%0d%s", state[44 + 12 * j +: 12], (j < TAIL - 1) ? "," : "")};
    return text;
  endfunction

  class zouk_lane;
    int index;
    zouk_random random;
    zouk_ref_slice model;

    // stream settings
    int smp_gap_percent;
    int sti_gap_percent;
    int res_stall_percent;
    int sto_stall_percent;
    bit sto_hold;

    // source
    bit source_run;
    int source_tiles_left;
    bit source_hold_first;
    int source_tile;
    int source_position;
    bit extra_zero_next;
    int restart_position;
    int spurious_first[$];
    int plan_spurious[$];
    int plan_restart;
    bit smp_valid;
    bit smp_first;
    bit [23:0] smp_data;
    bit smp_taken;
    bit smp_regular;

    // signal profile of each well-channel
    int level[CHANNELS];
    real sigma[CHANNELS];
    int pulse_permille[CHANNELS];
    int quiet[CHANNELS];
    int pulse_left[CHANNELS];
    int pulse_height[CHANNELS];
    bit quiet_follow;

    // state-port memory, a loop of tiles
    int loop_tiles;
    zouk_image memory[];
    bit sti_run;
    int sti_serial;
    int sti_beat;
    zouk_image sti_image;
    bit sti_valid;
    bit sti_last;
    beat_t sti_data;
    bit sti_taken;
    int image_error_plan[$];
    int spurious_last_beat;
    int spurious_last_count;
    bit missing_last;
    int sti_stop_serial;
    int sti_stop_beat;

    // sink
    bit res_ready;
    bit sto_ready;
    int sto_beat;
    int images_received;
    int results_received;
    bit res_valid_seen;
    longint res_valid_since;
    int latency_max;
    longint latency_from;

    // output beats offered and not yet taken must stay as they are
    bit res_held;
    bit [31:0] res_held_data;
    bit sto_held;
    bit sto_held_last;
    beat_t sto_held_data;
    bit full_rate_check;

    // bookkeeping
    int beats_in;
    int beats_out;
    int samples_accepted;
    int last_first_id;
    int last_result_id;
    bit need_image;
    bit need_config;
    longint tile_starts[$];
    int flush_watch;
    int flush_watch_samples;
    int flush_image_target;
    bit in_reset;

    // quiet wells
    real quiet_noise_sum[3];
    int quiet_noise_count[3];
    int quiet_flagged[3];
    int quiet_frames[3];
    real quiet_variance_sum[int];
    int quiet_variance_count[int];

    function new(int index, longint unsigned seed);
      this.index = index;
      random = new(seed * 64'd1000003 + 64'(index) * 64'd7919 + 64'd17);
      model = new(index);
      smp_gap_percent = 0;
      sti_gap_percent = 0;
      res_stall_percent = 0;
      sto_stall_percent = 0;
      sto_hold = 0;
      source_run = 0;
      source_tiles_left = -1;
      source_hold_first = 0;
      source_tile = 0;
      source_position = 0;
      extra_zero_next = 0;
      restart_position = -1;
      plan_restart = -1;
      smp_valid = 0;
      smp_first = 0;
      smp_data = '0;
      smp_taken = 0;
      smp_regular = 0;
      quiet_follow = 0;
      loop_tiles = 2;
      sti_run = 0;
      sti_serial = 0;
      sti_beat = 0;
      sti_valid = 0;
      sti_last = 0;
      sti_data = '0;
      sti_taken = 0;
      spurious_last_beat = -1;
      spurious_last_count = 1;
      missing_last = 0;
      sti_stop_serial = -1;
      sti_stop_beat = 0;
      full_rate_check = 0;
      res_ready = 0;
      sto_ready = 0;
      sto_beat = 0;
      images_received = 0;
      results_received = 0;
      res_valid_seen = 0;
      res_valid_since = 0;
      latency_max = 0;
      latency_from = 0;
      res_held = 0;
      res_held_data = '0;
      sto_held = 0;
      sto_held_last = 0;
      sto_held_data = '0;
      beats_in = 0;
      beats_out = 0;
      samples_accepted = 0;
      last_first_id = -1;
      last_result_id = -1;
      need_image = 1;
      need_config = 1;
      flush_watch = 0;
      flush_watch_samples = 0;
      flush_image_target = 0;
      in_reset = 1;
      for (int s = 0; s < 3; s++) begin
        quiet_noise_sum[s] = 0.0;
        quiet_noise_count[s] = 0;
        quiet_flagged[s] = 0;
        quiet_frames[s] = 0;
      end
      for (int n = 0; n < CHANNELS; n++) begin
        pulse_left[n] = 0;
        pulse_height[n] = 0;
        quiet[n] = 0;
      end
    endfunction

    // wells and images
    function void make_profile(int quiet_quads);
      for (int n = 0; n < CHANNELS; n++) begin
        int quad = n / 8;
        level[n] = random.between(300, 3700);
        sigma[n] = real'(random.between(1, 24)) / 2.0;
        pulse_permille[n] = random.between(0, 40);
        quiet[n] = 0;
        if (quad < quiet_quads) begin
          quiet[n] = 1 + (quad % 2);
          pulse_permille[n] = 0;
        end else begin
          case (n % 32)
            5: level[n] = 4070;
            6: level[n] = 20;
            13: sigma[n] = 300.0;
            default: ;
          endcase
        end
      end
    endfunction

    function zouk_image make_image(int tile);
      zouk_image image = new();
      zouk_channel channel = new();
      for (int n = 0; n < CHANNELS; n++) begin
        int center = level[n];
        int spread = (sigma[n] < 1.0) ? 1 : $rtoi(sigma[n]);
        int sum = 0;
        channel.baseline = clamp12(center - random.between(0, spread));
        if (quiet[n] != 0) begin
          int target = 16 * quiet[n] * quiet[n];
          channel.baseline = center;
          channel.variance = ((n + tile) % 2 == 0) ? (target * 3) / 2 : (target * 3) / 5;
          for (int j = 0; j < TAIL; j++)
            channel.tail[j] = clamp12(center + random.between(-quiet[n], quiet[n]));
          for (int i = 0; i < WINDOW; i++)
            channel.window[i] = center;
          channel.block_sum = 12 * center;
        end else begin
          channel.variance = 16 * spread * spread + random.between(0, 64);
          case (random.below(16))
            0: channel.variance = random.between(0, 65535);
            1: channel.variance = 65535;
            2: channel.variance = 0;
            3: channel.baseline = random.between(0, 4095);
            4: sum = random.between(49141, 65535);
            default: ;
          endcase
          for (int j = 0; j < TAIL; j++)
            channel.tail[j] = clamp12(center + random.between(-2 * spread, 2 * spread));
          for (int i = 0; i < WINDOW; i++)
            channel.window[i] = clamp12(center + random.between(-spread, spread));
          if (sum == 0)
            for (int j = 0; j < 12; j++)
              sum += clamp12(center + random.between(-spread, spread));
          channel.block_sum = sum;
        end
        if (n % 32 == 5 && quiet[n] == 0)
          channel.baseline = 0;
        if (n % 32 == 6 && quiet[n] == 0)
          channel.baseline = 4095;
        image.beat[4 * n] = channel.state_beat();
        for (int k = 0; k < 3; k++)
          image.beat[4 * n + 1 + k] = channel.window_beat(k);
      end
      image.serial = tile;
      return image;
    endfunction

    function void make_memory(int tiles);
      loop_tiles = tiles;
      memory = new[tiles];
      for (int t = 0; t < tiles; t++)
        memory[t] = make_image(t);
    endfunction

    function int channel_sample(int n, int serial);
      int x;
      if (quiet[n] != 0) begin
        int center = quiet_follow ? memory[serial % loop_tiles].baseline_of(n) : level[n];
        int noise = round_real(real'(quiet[n]) * random.gaussian());
        quiet_noise_sum[quiet[n]] += real'(noise * noise);
        quiet_noise_count[quiet[n]]++;
        return clamp12(center + noise);
      end
      x = level[n] + round_real(sigma[n] * random.gaussian());
      if (pulse_left[n] == 0 && random.below(1000) < pulse_permille[n]) begin
        pulse_left[n] = random.between(1, 4);
        pulse_height[n] = random.between(40, 1500);
      end
      if (pulse_left[n] > 0) begin
        x += pulse_height[n];
        pulse_left[n]--;
      end
      return clamp12(x);
    endfunction

    function bit [23:0] well_frame(int tile, int position);
      int quad = position / 64;
      int well = position % 4;
      int n = 2 * (4 * quad + well);
      bit [11:0] channel0 = 12'(channel_sample(n, tile));
      bit [11:0] channel1 = 12'(channel_sample(n + 1, tile));
      return {channel1, channel0};
    endfunction

    // the source presents its next sample only when the last one was taken
    function void drive_source();
      if (smp_valid && !smp_taken)
        return;
      smp_valid = 0;
      smp_regular = 0;
      if (!source_run)
        return;
      if (source_position == 0 && source_tiles_left == 0)
        return;
      if (random.chance(smp_gap_percent))
        return;
      if (source_position == 0 && extra_zero_next) begin
        smp_valid = 1;
        smp_first = 0;
        smp_data = well_frame(source_tile, 0);
        return;
      end
      if (source_position == restart_position) begin
        if (source_hold_first)
          return;
        smp_valid = 1;
        smp_first = 1;
        smp_data = well_frame(source_tile + 1, 0);
        return;
      end
      smp_first = (source_position == 0);
      foreach (spurious_first[i])
        if (spurious_first[i] == source_position)
          smp_first = 1;
      if (smp_first && source_hold_first)
        return;
      smp_valid = 1;
      smp_regular = 1;
      smp_data = well_frame(source_tile, source_position);
    endfunction

    function void source_taken();
      if (source_position == 0 && extra_zero_next && !smp_first) begin
        extra_zero_next = 0;
        return;
      end
      if (source_position == restart_position) begin
        restart_position = -1;
        source_tile++;
        source_position = 1;
        return;
      end
      source_position++;
      if (source_position == TILE_FRAMES) begin
        source_position = 0;
        source_tile++;
        spurious_first = plan_spurious;
        plan_spurious.delete();
        restart_position = plan_restart;
        plan_restart = -1;
        if (source_tiles_left > 0)
          source_tiles_left--;
      end
    endfunction

    // whole images in tile order, each once its tile's previous visit has finished
    function void take_completions();
      while (model.completions.size() > 0) begin
        zouk_image image = model.completions.pop_front();
        memory[image.serial % loop_tiles] = image.copy();
      end
    endfunction

    function void drive_state_in();
      take_completions();
      if (sti_valid && !sti_taken)
        return;
      sti_valid = 0;
      if (!sti_run || in_reset)
        return;
      if (sti_serial == sti_stop_serial && sti_beat == sti_stop_beat)
        return;
      if (sti_beat == 0) begin
        if (sti_serial >= model.completed_serial + loop_tiles)
          return;
        if (random.chance(sti_gap_percent))
          return;
        sti_image = memory[sti_serial % loop_tiles].copy();
        spurious_last_beat = -1;
        spurious_last_count = 1;
        missing_last = 0;
        if (image_error_plan.size() > 0) begin
          int plan = image_error_plan.pop_front();
          if (plan == 1)
            spurious_last_beat = random.between(0, BEATS - 2);
          if (plan == 2)
            missing_last = 1;
          if (plan == 3) begin
            spurious_last_beat = random.between(0, BEATS - 20);
            spurious_last_count = 17;
          end
        end
      end else if (random.chance(sti_gap_percent)) begin
        return;
      end
      sti_valid = 1;
      sti_data = sti_image.beat[sti_beat];
      sti_last = (sti_beat == BEATS - 1) ? !missing_last
                 : (sti_beat >= spurious_last_beat && sti_beat < spurious_last_beat + spurious_last_count);
    endfunction

    // two halves of 512 beats, plus the port registers of both streams at both levels and the swapper's read
    localparam int HELD_BEATS_MAX = 2 * BEATS + 16;

    function void state_in_taken(longint cycle);
      model.accept_beat(sti_data, sti_last, sti_serial);
      beats_in++;
      if (beats_in - beats_out > HELD_BEATS_MAX)
        fail($sformatf("slice %0d: %0d state-in beats taken at cycle %0d while only %0d have left on state-out since reset",
                       index, beats_in, cycle, beats_out));
      sti_beat++;
      if (sti_beat == BEATS) begin
        sti_beat = 0;
        sti_serial++;
        if (need_image)
          latency_from = cycle;
        need_image = 0;
      end
    endfunction

    function void drive_sink();
      res_ready = !random.chance(res_stall_percent);
      sto_ready = !sto_hold && !random.chance(sto_stall_percent);
    endfunction

    function void drive();
      drive_source();
      drive_state_in();
      drive_sink();
      smp_taken = 0;
      sti_taken = 0;
    endfunction

    // the transfers that complete on one edge, in the order the reference needs them
    function void strobe(longint cycle, zouk_config_t setting, bit smp_ready_in, bit res_valid_in, bit [31:0] res_data_in,
                         bit sti_ready_in, bit sto_valid_in, bit sto_last_in, beat_t sto_data_in, bit measure_latency);
      if (in_reset)
        return;

      // with both streams held at full rate, an image that has begun to leave goes on in every cycle, and
      // the image for its half enters at the same rate, since the window macros serve both streams at once
      if (full_rate_check && sto_beat != 0 && sto_ready && !sto_valid_in)
        fail($sformatf("slice %0d: state-out paused at cycle %0d before beat %0d of an image with sto_ready high",
                       index, cycle, sto_beat));
      if (full_rate_check && sto_valid_in && sto_ready && sti_valid && !sti_ready_in)
        fail($sformatf("slice %0d: state-in beat %0d of an image refused at cycle %0d while state-out moved at full rate",
                       index, sti_beat, cycle));

      if (sti_valid && sti_ready_in) begin
        sti_taken = 1;
        state_in_taken(cycle);
      end

      if (smp_valid && smp_ready_in) begin
        smp_taken = 1;
        if (need_image)
          fail($sformatf("slice %0d: sample accepted at cycle %0d before an image was loaded after reset", index, cycle));
        if (need_config)
          fail($sformatf("slice %0d: sample accepted at cycle %0d before a configuration could cross after reset", index, cycle));
        if (smp_regular && smp_first && source_position == 0)
          tile_starts.push_back(cycle);
        if (flush_watch == 2)
          flush_watch_samples++;
        model.accept_sample(smp_first, smp_data, setting, cycle, samples_accepted);
        if (smp_first)
          last_first_id = samples_accepted;
        samples_accepted++;
        source_taken();
        if (flush_watch == 1 && smp_regular && source_position == 0)
          watch_flush_image();
      end

      if (res_held && (!res_valid_in || res_data_in !== res_held_data))
        fail($sformatf("slice %0d: result offered at cycle %0d changed before it was taken (res_valid=%0d, 0x%08h then 0x%08h)",
                       index, cycle, res_valid_in, res_held_data, res_data_in));
      res_held = res_valid_in && !res_ready;
      res_held_data = res_data_in;
      if (sto_held && (!sto_valid_in || sto_data_in !== sto_held_data || sto_last_in !== sto_held_last))
        fail($sformatf("slice %0d: state-out beat offered at cycle %0d changed before it was taken (sto_valid=%0d)",
                       index, cycle, sto_valid_in));
      sto_held = sto_valid_in && !sto_ready;
      sto_held_data = sto_data_in;
      sto_held_last = sto_last_in;

      if (res_valid_in && !res_valid_seen) begin
        res_valid_seen = 1;
        res_valid_since = cycle - 1;
      end
      if (res_valid_in && res_ready)
        result_taken(cycle, res_data_in, measure_latency);

      if (sto_valid_in && sto_ready)
        state_out_taken(cycle, sto_last_in, sto_data_in);
    endfunction

    function void result_taken(longint cycle, bit [31:0] word, bit measure_latency);
      zouk_result_t expected;
      res_valid_seen = 0;
      if (model.results.size() == 0) begin
        fail($sformatf("slice %0d: result 0x%08h (%s) at cycle %0d with none expected", index, word, result_text(word), cycle));
        return;
      end
      expected = model.results.pop_front();
      results_received++;
      last_result_id = expected.id;
      if (word !== expected.word)
        fail($sformatf("slice %0d: result mismatch at cycle %0d, tile image %0d position %0d (quad %0d frame %0d well %0d), sample accepted at cycle %0d: expected 0x%08h (%s) got 0x%08h (%s)",
                       index, cycle, expected.serial, expected.position, expected.position / 64, (expected.position % 64) / 4,
                       expected.position % 4, expected.cycle, expected.word, result_text(expected.word), word, result_text(word)));
      if (measure_latency && expected.cycle > latency_from && res_valid_since - expected.cycle > latency_max)
        latency_max = int'(res_valid_since - expected.cycle);
      quiet_count(expected, word);
    endfunction

    function void quiet_count(zouk_result_t expected, bit [31:0] word);
      int well = 4 * (expected.position / 64) + expected.position % 4;
      for (int c = 0; c < 2; c++) begin
        int n = 2 * well + c;
        if (quiet[n] != 0) begin
          quiet_frames[quiet[n]]++;
          if (word[13 + 14 * c])
            quiet_flagged[quiet[n]]++;
        end
      end
    endfunction

    function void state_out_taken(longint cycle, bit last, beat_t data);
      zouk_image expected;
      if (model.out_images.size() == 0) begin
        fail($sformatf("slice %0d: state-out beat at cycle %0d with no image expected (beat %0d, data 0x%032h)", index, cycle, sto_beat, data));
        return;
      end
      expected = model.out_images[0];
      if (data !== expected.beat[sto_beat]) begin
        int n = sto_beat / 4;
        int part = sto_beat % 4;
        if (part == 0)
          fail($sformatf("slice %0d: state-out mismatch at cycle %0d, image of tile image %0d, beat %0d (well-channel %0d state word): expected %s got %s",
                         index, cycle, expected.serial, sto_beat, n, state_text(expected.beat[sto_beat]), state_text(data)));
        else
          fail($sformatf("slice %0d: state-out mismatch at cycle %0d, image of tile image %0d, beat %0d (well-channel %0d window beat %0d): expected 0x%032h got 0x%032h",
                         index, cycle, expected.serial, sto_beat, n, part - 1, expected.beat[sto_beat], data));
      end
      if (last != (sto_beat == BEATS - 1))
        fail($sformatf("slice %0d: sto_last=%0d on beat %0d of an image at cycle %0d", index, last, sto_beat, cycle));
      if (sto_beat % 4 == 0)
        quiet_variance(expected.serial, sto_beat / 4, data);
      beats_out++;
      sto_beat++;
      if (sto_beat == BEATS) begin
        void'(model.out_images.pop_front());
        sto_beat = 0;
        images_received++;
        if (flush_watch == 2 && images_received >= flush_image_target)
          flush_watch = 3;
      end
    endfunction

    // from a tile boundary at which a flush acts, count the samples taken until that tile's image has left
    function void watch_flush_image();
      flush_watch_samples = 0;
      flush_image_target = images_received + model.out_images.size();
      flush_watch = (model.out_images.size() == 0) ? 3 : 2;
    endfunction

    // mean variance of the quiet wells in each image, by noise level
    function void quiet_variance(int serial, int n, beat_t state);
      int key = 3 * serial + quiet[n];
      if (quiet[n] == 0)
        return;
      if (!quiet_variance_sum.exists(key)) begin
        quiet_variance_sum[key] = 0.0;
        quiet_variance_count[key] = 0;
      end
      quiet_variance_sum[key] += real'(state[27:12]);
      quiet_variance_count[key]++;
    endfunction

    // a sample-domain reset loses the slice's images, state, results in flight and counters
    function void reset_asserted();
      in_reset = 1;
      model.reset();
      smp_taken = 0;
      sti_valid = 0;
      sti_taken = 0;
      sti_beat = 0;
      sti_serial = model.completed_serial;
      sto_beat = 0;
      res_valid_seen = 0;
      res_held = 0;
      sto_held = 0;
      beats_in = 0;
      beats_out = 0;
      samples_accepted = 0;
      last_first_id = -1;
      last_result_id = -1;
      need_image = 1;
      need_config = 1;
    endfunction

    function void reset_released();
      in_reset = 0;
    endfunction

    // every sample with smp_first = 1 has produced its result, so no tile start is in flight
    function bit firsts_resolved();
      if (smp_valid && smp_first)
        return 0;
      return last_first_id < 0 || last_result_id >= last_first_id;
    endfunction

    function bit idle();
      return !smp_valid && model.samples.size() == 0 && model.results.size() == 0 && model.out_images.size() == 0;
    endfunction
  endclass

endpackage
