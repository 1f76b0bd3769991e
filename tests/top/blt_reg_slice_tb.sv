`timescale 1ns / 1ps

module blt_reg_slice_tb;

  localparam int WIDTH = 16;
  localparam int CYCLES = 200000;

  logic             clk = 1'b0;
  logic             srst = 1'b1;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  blt_reg_slice #(
    .WIDTH (WIDTH)
  ) dut (
    .clk       (clk),
    .srst      (srst),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  int sent = 0;
  int received = 0;
  logic [WIDTH-1:0] expected[$];
  logic [WIDTH-1:0] next_value = '0;

  // traffic modes: 0 random, 1 full rate, 2 bursty ready
  int mode = 0;
  int valid_percent = 50;
  int ready_percent = 50;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // sink and source work on the edge, all checks use the values before it
  logic             last_out_valid = 1'b0;
  logic             last_out_ready = 1'b0;
  logic [WIDTH-1:0] last_out_data = '0;
  int full_rate_cycles = 0;
  int full_rate_beats_in = 0;
  int full_rate_beats_out = 0;

  int reset_cycles = 0;

  always @(posedge clk) begin
    cycle++;
    reset_cycles = srst ? reset_cycles + 1 : 0;
    if (srst) begin
      expected.delete();
      if (reset_cycles > 1 && (in_ready || out_valid)) begin
        fail("in_ready or out_valid high in reset");
      end
    end else begin
      // output rules
      if (last_out_valid && !last_out_ready) begin
        if (!out_valid) begin
          fail("out_valid fell without a handshake");
        end else if (out_data !== last_out_data) begin
          fail("out_data changed while stalled");
        end
      end
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("beat %h out of nothing", out_data));
        end else begin
          if (out_data !== expected[0]) begin
            fail($sformatf("got %h expected %h", out_data, expected[0]));
          end
          void'(expected.pop_front());
        end
        received++;
      end
      if (in_valid && in_ready) begin
        expected.push_back(in_data);
        sent++;
      end
      if (mode == 1) begin
        full_rate_cycles++;
        full_rate_beats_in += int'(in_valid && in_ready);
        full_rate_beats_out += int'(out_valid && out_ready);
      end
    end
    last_out_valid = out_valid;
    last_out_ready = out_ready;
    last_out_data = out_data;

    // occupancy never exceeds two
    if (expected.size() > 2) begin
      fail($sformatf("%0d beats held", expected.size()));
    end

    // drive for the next cycle, source holds its beat until it is taken
    if (!in_valid || in_ready) begin
      if (in_valid && in_ready) begin
        next_value = next_value + 1'b1;
      end
      in_valid <= ($urandom_range(99) < valid_percent);
      in_data <= next_value;
    end
    out_ready <= ($urandom_range(99) < ready_percent);
  end

  initial begin
    $display("reg slice bench, %0d cycles", CYCLES);
    repeat (4) @(posedge clk);
    #0.1;
    srst = 1'b0;
    for (int phase = 0; phase < 40; phase++) begin
      #0.1;
      mode = phase % 4 == 1 ? 1 : 0;
      case (phase % 4)
        0: begin
          valid_percent = $urandom_range(10, 100);
          ready_percent = $urandom_range(10, 100);
        end
        1: begin
          valid_percent = 100;
          ready_percent = 100;
        end
        2: begin
          valid_percent = 100;
          ready_percent = $urandom_range(30, 90);
        end
        default: begin
          valid_percent = $urandom_range(30, 90);
          ready_percent = 100;
        end
      endcase
      repeat (CYCLES / 40) @(posedge clk);

      // reset in mid-traffic every tenth phase
      if (phase % 10 == 9) begin
        #0.1;
        srst = 1'b1;
        repeat (3) @(posedge clk);
        #0.1;
        srst = 1'b0;
      end
    end
    #0.1;
    mode = 0;
    valid_percent = 0;
    ready_percent = 100;
    repeat (10) @(posedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d beats never came out", expected.size()));
    end

    // the first cycles of each full-rate phase fill the pipe
    if (full_rate_beats_out < full_rate_cycles - 10 * 4 || full_rate_beats_in < full_rate_cycles - 10 * 4) begin
      fail($sformatf("full rate: %0d in and %0d out in %0d cycles", full_rate_beats_in, full_rate_beats_out, full_rate_cycles));
    end
    $display("beats in %0d out %0d, full rate %0d in %0d out in %0d cycles", sent, received, full_rate_beats_in, full_rate_beats_out, full_rate_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(CYCLES * 2.0);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
