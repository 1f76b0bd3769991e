package zouk_ref_pkg;

  localparam int CHANNELS = 128;
  localparam int BEATS = 512;
  localparam int TILE_FRAMES = 1024;
  localparam int WINDOW = 32;
  localparam int TAIL = 7;

  typedef bit [127:0] beat_t;

  typedef struct {
    int unsigned rank;
    int unsigned shift;
    int unsigned k;
    int unsigned vmin;
  } zouk_config_t;

  typedef struct {
    bit first;
    bit [23:0] data;
    zouk_config_t setting;
    longint cycle;
    int id;
  } zouk_sample_t;

  typedef struct {
    bit [31:0] word;
    longint cycle;
    int id;
    int serial;
    int position;
  } zouk_result_t;

  function automatic zouk_config_t config_of(bit [31:0] config_word, bit [31:0] vmin_word);
    zouk_config_t setting;
    setting.rank = config_word[4:0];
    setting.shift = config_word[10:8];
    setting.k = config_word[23:16];
    setting.vmin = vmin_word[15:0];
    return setting;
  endfunction

  function automatic string config_text(zouk_config_t setting);
    return $sformatf("R=%0d S=%0d K=0x%02h VMIN=0x%04h", setting.rank, setting.shift, setting.k, setting.vmin);
  endfunction

  // one well-channel state word and window
  class zouk_channel;
    int baseline;
    int variance;
    int block_sum;
    int tail[TAIL];
    int window[WINDOW];

    function void unpack(beat_t state, beat_t window0, beat_t window1, beat_t window2);
      bit [383:0] packed_window;
      baseline = state[11:0];
      variance = state[27:12];
      block_sum = state[43:28];
      for (int j = 0; j < TAIL; j++)
        tail[j] = state[44 + 12 * j +: 12];
      packed_window = {window2, window1, window0};
      for (int i = 0; i < WINDOW; i++)
        window[i] = packed_window[12 * i +: 12];
    endfunction

    function beat_t state_beat();
      beat_t state;
      state = '0;
      state[11:0] = baseline[11:0];
      state[27:12] = variance[15:0];
      state[43:28] = block_sum[15:0];
      for (int j = 0; j < TAIL; j++)
        state[44 + 12 * j +: 12] = tail[j][11:0];
      return state;
    endfunction

    function beat_t window_beat(int k);
      bit [383:0] packed_window;
      for (int i = 0; i < WINDOW; i++)
        packed_window[12 * i +: 12] = window[i][11:0];
      return packed_window[128 * k +: 128];
    endfunction
  endclass

  class zouk_image;
    beat_t beat[BEATS];
    int serial;

    function zouk_image copy();
      zouk_image other = new();
      other.beat = beat;
      other.serial = serial;
      return other;
    endfunction

    function int baseline_of(int n);
      beat_t state = beat[4 * n];
      return int'(state[11:0]);
    endfunction
  endclass

  class zouk_ref_slice;
    int index;

    bit searching;
    bit in_tile;
    bit search_after_tile;
    int position;
    bit [15:0] lfsr;
    zouk_config_t tile_setting;
    int tile_serial;

    zouk_sample_t samples[$];
    zouk_image images[$];
    beat_t incoming[BEATS];
    int incoming_count;
    int incoming_serial;

    int baseline[CHANNELS];
    int variance[CHANNELS];
    int block_sum[CHANNELS];
    int tail[CHANNELS][TAIL];
    int window[CHANNELS][WINDOW];
    int next_baseline[CHANNELS];

    zouk_result_t results[$];
    zouk_image out_images[$];
    zouk_image completions[$];

    int frame_errors;
    int image_errors;
    int tiles_started;
    int tiles_completed;
    int discarded;
    int completed_serial;

    function new(int index);
      this.index = index;
      completed_serial = 0;
      reset();
    endfunction

    // everything of the sample domain, but not the serial that the state-port memory follows
    function void reset();
      searching = 1;
      in_tile = 0;
      search_after_tile = 0;
      position = 0;
      lfsr = 16'hACE1;
      samples.delete();
      images.delete();
      incoming_count = 0;
      results.delete();
      out_images.delete();
      frame_errors = 0;
      image_errors = 0;
      tiles_started = 0;
      tiles_completed = 0;
      discarded = 0;
    endfunction

    function void accept_beat(beat_t data, bit last, int serial);
      if (incoming_count == 0)
        incoming_serial = serial;
      if (last != (incoming_count == BEATS - 1))
        image_errors++;
      incoming[incoming_count] = data;
      incoming_count++;
      if (incoming_count == BEATS) begin
        zouk_image image = new();
        image.beat = incoming;
        image.serial = incoming_serial;
        images.push_back(image);
        incoming_count = 0;
        advance();
      end
    endfunction

    function void accept_sample(bit first, bit [23:0] data, zouk_config_t setting, longint cycle, int id);
      zouk_sample_t sample;
      sample.first = first;
      sample.data = data;
      sample.setting = setting;
      sample.cycle = cycle;
      sample.id = id;
      samples.push_back(sample);
      advance();
    endfunction

    // framing rules, then processing at the counted position
    function void advance();
      while (samples.size() > 0) begin
        zouk_sample_t sample = samples[0];
        if (!in_tile) begin
          if (searching && !sample.first) begin
            void'(samples.pop_front());
            discarded++;
            continue;
          end
          if (!searching && !sample.first) begin
            void'(samples.pop_front());
            frame_errors++;
            searching = 1;
            continue;
          end
          if (images.size() == 0)
            break;
          start_tile(images.pop_front(), sample.setting);
        end else if (sample.first) begin
          frame_errors++;
          search_after_tile = 1;
        end
        void'(samples.pop_front());
        process(sample);
      end
    endfunction

    function void start_tile(zouk_image image, zouk_config_t setting);
      zouk_channel channel = new();
      for (int n = 0; n < CHANNELS; n++) begin
        channel.unpack(image.beat[4 * n], image.beat[4 * n + 1], image.beat[4 * n + 2], image.beat[4 * n + 3]);
        baseline[n] = channel.baseline;
        variance[n] = channel.variance;
        block_sum[n] = channel.block_sum;
        tail[n] = channel.tail;
        window[n] = channel.window;
        next_baseline[n] = channel.baseline;
      end
      tile_setting = setting;
      tile_serial = image.serial;
      in_tile = 1;
      searching = 0;
      position = 0;
      tiles_started++;
    endfunction

    function void process(zouk_sample_t sample);
      int quad = position / 64;
      int frame = (position % 64) / 4;
      int well = position % 4;
      int shift = (tile_setting.shift == 0) ? 1 : int'(tile_setting.shift);
      int mask = (1 << shift) - 1;
      int dither[2];
      int deviation[2];
      bit pulse[2];
      zouk_result_t result;

      dither[0] = int'(lfsr) & mask;
      dither[1] = int'(lfsr >> 8) & mask;
      for (int c = 0; c < 2; c++) begin
        int n = 2 * (4 * quad + well) + c;
        int x = (c == 0) ? int'(sample.data[11:0]) : int'(sample.data[23:12]);
        channel_step(n, x, frame, dither[c], shift, deviation[c], pulse[c]);
      end
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};

      result.word = '0;
      result.word[12:0] = deviation[0][12:0];
      result.word[13] = pulse[0];
      result.word[26:14] = deviation[1][12:0];
      result.word[27] = pulse[1];
      result.word[29:28] = well[1:0];
      result.word[30] = (frame == 0);
      result.word[31] = (position == 0);
      result.cycle = sample.cycle;
      result.id = sample.id;
      result.serial = tile_serial;
      result.position = position;
      results.push_back(result);

      position++;
      if (position == TILE_FRAMES)
        finish_tile();
    endfunction

    function void channel_step(int n, int x, int frame, int dither, int shift, output int deviation, output bit pulse);
      longint square;
      int low;
      int high;
      int midrange;

      deviation = x - baseline[n];
      square = longint'(deviation) * longint'(deviation);
      pulse = (square * 256) > (longint'(tile_setting.k) * longint'(variance[n]));
      if (!pulse) begin
        longint difference = square * 16 - longint'(variance[n]);
        longint updated = longint'(variance[n]) + ((difference + longint'(dither)) >>> shift);
        if (updated < longint'(tile_setting.vmin))
          updated = longint'(tile_setting.vmin);
        if (updated > 65535)
          updated = 65535;
        variance[n] = int'(updated);
      end

      low = x;
      high = x;
      for (int j = 0; j < TAIL; j++) begin
        if (tail[n][j] < low)
          low = tail[n][j];
        if (tail[n][j] > high)
          high = tail[n][j];
      end
      midrange = (low + high + 1) >> 1;

      if (frame == 3) begin
        int block = ((block_sum[n] + midrange + 8) >> 4) & 12'hFFF;
        block_sum[n] = 0;
        for (int i = 0; i < WINDOW - 1; i++)
          window[n][i] = window[n][i + 1];
        window[n][WINDOW - 1] = block;
        next_baseline[n] = order_statistic(n, int'(tile_setting.rank));
      end else begin
        block_sum[n] = (block_sum[n] + midrange) & 16'hFFFF;
      end

      for (int j = 0; j < TAIL - 1; j++)
        tail[n][j] = tail[n][j + 1];
      tail[n][TAIL - 1] = x;
    endfunction

    function int order_statistic(int n, int rank);
      for (int i = 0; i < WINDOW; i++) begin
        int below = 0;
        for (int j = 0; j < WINDOW; j++)
          if (window[n][j] < window[n][i] || (window[n][j] == window[n][i] && j < i))
            below++;
        if (below == rank)
          return window[n][i];
      end
      return -1;
    endfunction

    function void finish_tile();
      zouk_image image = new();
      zouk_channel channel = new();
      for (int n = 0; n < CHANNELS; n++) begin
        channel.baseline = next_baseline[n];
        channel.variance = variance[n];
        channel.block_sum = block_sum[n];
        channel.tail = tail[n];
        channel.window = window[n];
        image.beat[4 * n] = channel.state_beat();
        for (int k = 0; k < 3; k++)
          image.beat[4 * n + 1 + k] = channel.window_beat(k);
      end
      image.serial = tile_serial;
      out_images.push_back(image);
      completions.push_back(image);
      in_tile = 0;
      position = 0;
      tiles_completed++;
      completed_serial = tile_serial + 1;
      if (search_after_tile) begin
        searching = 1;
        search_after_tile = 0;
      end
    endfunction
  endclass

endpackage
