`timescale 1ns/1ps

module quantile_tb #(
  parameter int RANK_COMPARATORS = 96
);

  localparam int PHASES = (496 + RANK_COMPARATORS - 1) / RANK_COMPARATORS;
  localparam int LATENCY = PHASES + 3;
  localparam int KINDS = 10;
  localparam longint WATCHDOG_CYCLES = 200000;

  logic         clk = 1'b0;
  logic         srst = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [383:0] in_window = '0;
  logic [4:0]   in_rank = '0;
  logic [7:0]   in_tag = '0;
  logic         out_valid;
  logic [11:0]  out_value;
  logic [7:0]   out_tag;

  blt_quantile #(
    .RANK_COMPARATORS(RANK_COMPARATORS)
  ) dut (
    .clk(clk),
    .srst(srst),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_window(in_window),
    .in_rank(in_rank),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_value(out_value),
    .out_tag(out_tag)
  );

  always #0.5555 clk = !clk;

  // reference

  function automatic logic [11:0] element(logic [383:0] window, int index);
    return window[index*12 +: 12];
  endfunction

  function automatic logic [11:0] reference(logic [383:0] window, logic [4:0] rank);
    int count;
    for (int i = 0; i < 32; i++) begin
      count = 0;
      for (int j = 0; j < 32; j++) begin
        if (element(window, j) < element(window, i) || (element(window, j) == element(window, i) && j < i)) begin
          count++;
        end
      end
      if (count == int'(rank)) begin
        return element(window, i);
      end
    end
    return 12'hFFF;
  endfunction

  // stimulus

  function automatic logic [383:0] sorted(logic [383:0] window, bit descending);
    logic [11:0] values [32];
    logic [11:0] swap;
    logic [383:0] result;
    for (int i = 0; i < 32; i++) begin
      values[i] = element(window, i);
    end
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 31 - i; j++) begin
        if (descending ? values[j] < values[j+1] : values[j] > values[j+1]) begin
          swap = values[j];
          values[j] = values[j+1];
          values[j+1] = swap;
        end
      end
    end
    for (int i = 0; i < 32; i++) begin
      result[i*12 +: 12] = values[i];
    end
    return result;
  endfunction

  function automatic logic [383:0] make_window(int kind);
    logic [383:0] window;
    logic [11:0] choices [4];
    logic [11:0] base;
    int distinct;
    distinct = 2 + int'($urandom_range(2));
    for (int c = 0; c < 4; c++) begin
      choices[c] = 12'($urandom);
    end
    base = 12'($urandom);
    if ($urandom_range(3) == 0) begin
      base = $urandom_range(1) ? 12'hFFF : 12'h000;
    end
    for (int i = 0; i < 32; i++) begin
      case (kind)
        0: window[i*12 +: 12] = 12'($urandom);
        1: window[i*12 +: 12] = choices[$urandom_range(distinct - 1)];
        2: window[i*12 +: 12] = base;
        3: window[i*12 +: 12] = 12'($urandom);
        4: window[i*12 +: 12] = 12'($urandom);
        5: window[i*12 +: 12] = 12'($urandom_range(3));
        6: window[i*12 +: 12] = $urandom_range(2) == 0 ? 12'h000 : ($urandom_range(1) ? 12'hFFF : 12'h800);
        7: window[i*12 +: 12] = base;
        8: window[i*12 +: 12] = 12'($urandom_range(7) * 585);
        default: window[i*12 +: 12] = base + 12'($urandom_range(1));
      endcase
    end
    if (kind == 3 || kind == 8) begin
      window = sorted(window, 1'b0);
    end
    if (kind == 4) begin
      window = sorted(window, 1'b1);
    end
    if (kind == 7) begin
      window[$urandom_range(31)*12 +: 12] = base ^ 12'h001;
    end
    return window;
  endfunction

  // scoreboard and checks

  longint      cycle = 0;
  int          errors = 0;
  int          accepted = 0;
  int          checked = 0;
  int          full_rate_accepts = 0;
  logic [11:0] expected_value [$];
  logic [7:0]  expected_tag [$];
  longint      accept_cycle [$];
  longint      last_accept = -1000;
  longint      offer_start = 0;
  longint      ready_after_reset = 0;
  logic        in_valid_seen = 1'b0;
  logic        accept_seen = 1'b0;
  logic        srst_seen = 1'b1;
  logic        out_valid_seen = 1'b0;
  longint      earliest;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("watchdog expired after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end

    if (srst) begin
      if (srst_seen && (in_ready || out_valid)) begin
        fail("in_ready or out_valid high during reset");
      end
      expected_value.delete();
      expected_tag.delete();
      accept_cycle.delete();
      last_accept = -1000;
      ready_after_reset <= cycle + 2;
    end else begin
      if (in_valid && (!in_valid_seen || accept_seen)) begin
        offer_start = cycle;
      end
      if (in_valid && in_ready) begin
        earliest = offer_start;
        if (last_accept + PHASES > earliest) begin
          earliest = last_accept + PHASES;
        end
        if (ready_after_reset > earliest) begin
          earliest = ready_after_reset;
        end
        if (cycle != earliest) begin
          fail($sformatf("window accepted in cycle %0d, expected %0d", cycle, earliest));
        end
        if (cycle == last_accept + PHASES) begin
          full_rate_accepts++;
        end
        last_accept = cycle;
        accepted++;
        expected_value.push_back(reference(in_window, in_rank));
        expected_tag.push_back(in_tag);
        accept_cycle.push_back(cycle);
      end
      if (out_valid) begin
        if (out_valid_seen) begin
          fail("out_valid high for two cycles");
        end
        if (expected_value.size() == 0) begin
          fail("unexpected out_valid");
        end else begin
          if (out_value != expected_value[0] || out_tag != expected_tag[0]) begin
            fail($sformatf("value %03h tag %02h, expected %03h tag %02h", out_value, out_tag, expected_value[0], expected_tag[0]));
          end
          if (cycle - accept_cycle[0] != LATENCY) begin
            fail($sformatf("latency %0d, expected %0d", cycle - accept_cycle[0], LATENCY));
          end
          void'(expected_value.pop_front());
          void'(expected_tag.pop_front());
          void'(accept_cycle.pop_front());
          checked++;
        end
      end
    end
    in_valid_seen <= in_valid;
    accept_seen <= in_valid && in_ready && !srst;
    srst_seen <= srst;
    out_valid_seen <= out_valid && !srst;
  end

  // driver

  logic [7:0] next_tag = 8'd0;

  task automatic scramble();
    in_window = {12{32'($urandom)}};
    in_rank = 5'($urandom);
    in_tag = 8'($urandom);
  endtask

  task automatic offer(logic [383:0] window, logic [4:0] rank);
    logic taken;
    @(negedge clk);
    in_valid = 1'b1;
    in_window = window;
    in_rank = rank;
    in_tag = next_tag;
    next_tag = next_tag + 8'd1;
    forever begin
      taken = in_ready && !srst;
      @(posedge clk);
      if (taken) begin
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic pause(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      in_valid = 1'b0;
      scramble();
    end
  endtask

  task automatic drain();
    pause(LATENCY + PHASES + 2);
    if (expected_value.size() != 0) begin
      fail($sformatf("%0d results missing", expected_value.size()));
    end
  endtask

  int seed = 1;
  int reset_phase;
  logic [383:0] window;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    scramble();
    repeat (4) @(negedge clk);
    srst = 1'b0;
    pause(3);

    // every rank of special windows, back to back
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int copy = 0; copy < 4; copy++) begin
        window = make_window(kind);
        for (int rank = 0; rank < 32; rank++) begin
          offer(window, 5'(rank));
        end
      end
    end
    drain();

    // random windows, back to back
    for (int count = 0; count < 1500; count++) begin
      offer(make_window(int'($urandom_range(KINDS - 1))), 5'($urandom));
    end
    drain();

    // random gaps between windows
    for (int count = 0; count < 1500; count++) begin
      if ($urandom_range(1) == 0) begin
        pause(int'($urandom_range(2 * PHASES)));
      end
      offer(make_window(int'($urandom_range(KINDS - 1))), 5'($urandom));
    end
    drain();

    // reset in every cycle of a window's ranking
    for (reset_phase = 0; reset_phase < LATENCY + PHASES; reset_phase++) begin
      for (int count = 0; count < 3; count++) begin
        offer(make_window(int'($urandom_range(KINDS - 1))), 5'($urandom));
      end
      pause(reset_phase);
      srst = 1'b1;
      repeat (1 + int'($urandom_range(3))) @(negedge clk);
      srst = 1'b0;
      for (int count = 0; count < 20; count++) begin
        if ($urandom_range(3) == 0) begin
          pause(int'($urandom_range(PHASES)));
        end
        offer(make_window(int'($urandom_range(KINDS - 1))), 5'($urandom));
      end
      drain();
    end

    pause(2);
    $display("RANK_COMPARATORS %0d: phases %0d, latency %0d, accepted %0d, checked %0d, full-rate accepts %0d, errors %0d",
             RANK_COMPARATORS, PHASES, LATENCY, accepted, checked, full_rate_accepts, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
