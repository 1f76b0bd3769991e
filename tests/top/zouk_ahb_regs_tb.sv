`timescale 1ns / 1ps

module zouk_ahb_regs_tb;

  localparam logic [31:0] BLOCK_ID = 32'h5A42_4C54;
  localparam logic [31:0] CONFIG_RESET = 32'h0090_0408;
  localparam logic [31:0] VMIN_RESET = 32'h0000_0010;

  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = '0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         config_req;
  logic [32:0]  config_data;
  logic         config_ack = 1'b0;
  logic         config_held = 1'b0;
  logic         status_req = 1'b0;
  logic [255:0] status_data = '0;
  logic         status_ack;

  zouk_ahb_regs dut (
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
    .config_held (config_held),
    .status_req  (status_req),
    .status_data (status_data),
    .status_ack  (status_ack)
  );

  always #1.0 hclk = ~hclk;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // far side of the configuration transfer
  logic        far_enable = 1'b1;
  int          far_delay = 3;
  int          far_wait = 0;
  logic [32:0] landed[$];

  always @(posedge hclk) begin
    if (config_req && !config_ack) begin
      far_wait++;
      if (far_enable && far_wait > far_delay) begin
        landed.push_back(config_data);
        config_ack <= 1'b1;
        config_held <= 1'b1;
        far_wait = 0;
      end
    end else if (!config_req && config_ack && far_enable) begin
      config_ack <= 1'b0;
    end
  end

  // the held data must not move while a transfer is open
  logic [32:0] open_data;

  always @(posedge hclk) begin
    if (config_req || config_ack) begin
      if (config_req && !$past(config_req)) begin
        open_data = config_data;
      end else if (config_data !== open_data && hresetn) begin
        fail("held configuration changed during a transfer");
      end
    end
  end

  // far side of the status transfer
  task automatic send_status(input logic [255:0] pattern);
    #0.1;
    status_data = pattern;
    @(posedge hclk);
    #0.1;
    status_req = 1'b1;
    while (!status_ack) @(posedge hclk);
    #0.1;
    status_req = 1'b0;
    while (status_ack) @(posedge hclk);
  endtask

  // register model
  logic [31:0]  model_config;
  logic [31:0]  model_vmin;
  logic         model_status_valid;
  logic [255:0] model_status;

  task automatic model_reset();
    model_config = CONFIG_RESET;
    model_vmin = VMIN_RESET;
    model_status_valid = 1'b0;
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    if (word == 10'h000) begin
      return BLOCK_ID;
    end
    if (word == 10'h001) begin
      return model_config;
    end
    if (word == 10'h002) begin
      return model_vmin;
    end
    if (word >= 10'h040 && word <= 10'h047) begin
      return model_status_valid ? model_status[32 * (word - 10'h040) +: 32] : 32'h0;
    end
    return 32'h0;
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data);
    if (address[11:2] == 10'h001) begin
      model_config = data & 32'h00FF_071F;
    end
    if (address[11:2] == 10'h002) begin
      model_vmin = {16'h0, data[15:0]};
    end
  endtask

  // transfers: the driver puts one address phase on the bus each cycle
  typedef struct {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic        ready;
    logic        use_model;
    logic [31:0] mask;
    logic [31:0] value;
  } transfer_t;

  transfer_t queue[$];
  transfer_t address_phase;
  transfer_t data_phase;
  logic      data_taken = 1'b0;
  int        reset_request = 4;
  int        reads_done = 0;
  int        reads_checked = 0;
  int        writes_done = 0;
  logic [31:0] last_read;

  function automatic transfer_t idle_transfer();
    transfer_t t;
    t.sel = 1'b0;
    t.trans = 2'b00;
    t.write = 1'b0;
    t.size = 3'd2;
    t.addr = 12'h000;
    t.wdata = 32'h0;
    t.ready = 1'b1;
    t.use_model = 1'b1;
    t.mask = 32'hFFFF_FFFF;
    t.value = 32'h0;
    return t;
  endfunction

  initial begin
    address_phase = idle_transfer();
    data_phase = idle_transfer();
  end

  always @(posedge hclk) begin
    logic [31:0] expected;
    logic [31:0] mask;
    cycle++;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail("hreadyout or hresp wrong");
    end

    // end of the data phase
    if (data_taken && hresetn) begin
      if (!data_phase.write) begin
        expected = data_phase.use_model ? model_read(data_phase.addr) : data_phase.value;
        mask = data_phase.mask;
        if (data_phase.use_model && data_phase.addr[11:2] == 10'h003) begin
          mask = 32'hFFFF_FFF8;
        end
        if ((hrdata & mask) !== (expected & mask)) begin
          fail($sformatf("read %h size %0d: got %h expected %h mask %h", data_phase.addr, data_phase.size, hrdata, expected, mask));
        end
        last_read = hrdata;
        reads_done++;
        reads_checked++;
      end else begin
        if (data_phase.size == 3'd2) begin
          model_write(data_phase.addr, hwdata);
        end
        writes_done++;
      end
    end
    if (!hresetn) begin
      model_reset();
    end

    // address phase becomes the data phase
    data_taken = hresetn && hsel && hready && htrans[1];
    data_phase = address_phase;

    // reset cycles drive a write to CONFIG that must not be taken
    if (reset_request > 0) begin
      reset_request--;
      hresetn <= 1'b0;
      address_phase = idle_transfer();
      address_phase.sel = 1'b1;
      address_phase.trans = 2'b10;
      address_phase.write = 1'b1;
      address_phase.addr = 12'h004;
      address_phase.wdata = $urandom();
    end else begin
      hresetn <= 1'b1;
      if (queue.size() != 0) begin
        address_phase = queue.pop_front();
      end else begin
        address_phase = idle_transfer();
      end
      if (!hresetn) begin
        first_taken_check = address_phase.sel && address_phase.trans[1] && address_phase.ready
                            && (address_phase.addr[11:4] == 8'h00 || address_phase.addr[11:5] == 7'h08);
      end
    end
    if (data_taken) begin
      address_phase.ready = 1'b1;
    end
    hsel <= address_phase.sel;
    htrans <= address_phase.trans;
    hwrite <= address_phase.write;
    hsize <= address_phase.size;
    haddr <= address_phase.addr;
    hready <= address_phase.ready;
    hwdata <= data_taken && data_phase.write ? data_phase.wdata : $urandom();
  end

  // an address phase in the first cycle after reset is taken: the DUT's
  // data-phase select is seen one edge after that address phase
  logic first_taken_check = 1'b0;
  logic first_taken_stage = 1'b0;
  int   first_taken = 0;

  always @(posedge hclk) begin
    if (first_taken_stage) begin
      first_taken_stage = 1'b0;
      if (dut.select == 12'h000 && !dut.write) begin
        fail("access in the first cycle after reset not taken");
      end
      first_taken++;
    end
    if (first_taken_check && hresetn) begin
      first_taken_check = 1'b0;
      first_taken_stage = 1'b1;
    end
  end

  task automatic push_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    transfer_t t;
    t = idle_transfer();
    t.sel = 1'b1;
    t.trans = 2'b10;
    t.write = 1'b1;
    t.size = size;
    t.addr = address;
    t.wdata = data;
    queue.push_back(t);
  endtask

  task automatic push_read(input logic [11:0] address, input logic [2:0] size = 3'd2);
    transfer_t t;
    t = idle_transfer();
    t.sel = 1'b1;
    t.trans = 2'b10;
    t.size = size;
    t.addr = address;
    queue.push_back(t);
  endtask

  task automatic push_front_write(input logic [11:0] address, input logic [31:0] data);
    transfer_t t;
    t = idle_transfer();
    t.sel = 1'b1;
    t.trans = 2'b10;
    t.write = 1'b1;
    t.addr = address;
    t.wdata = data;
    queue.push_front(t);
  endtask

  task automatic push_front_read(input logic [11:0] address);
    transfer_t t;
    t = idle_transfer();
    t.sel = 1'b1;
    t.trans = 2'b10;
    t.addr = address;
    queue.push_front(t);
  endtask

  task automatic push_check(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF);
    transfer_t t;
    t = idle_transfer();
    t.sel = 1'b1;
    t.trans = 2'b10;
    t.addr = address;
    t.use_model = 1'b0;
    t.value = value;
    t.mask = mask;
    queue.push_back(t);
  endtask

  task automatic drain();
    while (queue.size() != 0) @(posedge hclk);
    repeat (3) @(posedge hclk);
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    int reads_before;
    reads_before = reads_done;
    push_read(address);
    while (reads_done == reads_before) @(posedge hclk);
    data = last_read;
  endtask

  task automatic wait_control(input logic [31:0] value, input logic [31:0] mask, input string text);
    logic [31:0] data;
    for (int i = 0; i < 100; i++) begin
      read_word(12'h00C, data);
      if ((data & mask) == (value & mask)) begin
        return;
      end
    end
    fail($sformatf("CONTROL never reached %h (mask %h) %s, reads %h", value, mask, text, data));
  endtask

  // reset released on an edge, with an access in the first cycle after it
  task automatic reset_pulse(input int length);
    reset_request = length;
    while (reset_request > 0) @(posedge hclk);
  endtask

  task automatic random_traffic(input int count);
    transfer_t t;
    logic [11:0] listed[12] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h100, 12'h104, 12'h108, 12'h10C,
                                12'h110, 12'h114, 12'h118, 12'h11C};
    logic [11:0] unlisted[10] = '{12'h010, 12'h014, 12'h0FC, 12'h080, 12'h120, 12'h124, 12'h200, 12'h500,
                                  12'h900, 12'hFFC};
    for (int i = 0; i < count; i++) begin
      t = idle_transfer();
      t.sel = $urandom_range(99) < 32'd90;
      t.trans = 2'($urandom_range(3));
      t.write = $urandom_range(1) == 1;
      t.size = $urandom_range(99) < 70 ? 3'd2 : 3'($urandom_range(7));
      case ($urandom_range(2))
        0: t.addr = listed[$urandom_range(11)] | 12'($urandom_range(3));
        1: t.addr = unlisted[$urandom_range(9)] | 12'($urandom_range(3));
        default: t.addr = 12'($urandom());
      endcase
      t.wdata = $urandom();
      t.ready = $urandom_range(99) < 32'd85;
      // no flush requests in the random mix, CONTROL is checked on its own
      if (t.write && t.addr[11:2] == 10'h003) begin
        t.wdata[0] = 1'b0;
      end
      queue.push_back(t);
    end
  endtask

  logic [31:0] data;
  int flushes;
  logic [255:0] pattern;

  initial begin
    model_reset();
    $display("AHB register file bench");

    // reset values, and a write then a read in the first cycles after reset
    far_enable = 1'b0;
    push_write(12'h004, 32'hFFFF_FFFF);
    push_read(12'h004);
    push_read(12'h000);
    push_read(12'h008);
    drain();
    if (writes_done != 1 || reads_checked != 3) begin
      fail("first accesses after reset not answered");
    end
    reset_request = 4;
    push_read(12'h004);
    push_read(12'h008);
    push_read(12'h000);
    push_check(12'h00C, 32'h0000_0002);
    for (int i = 0; i < 8; i++) begin
      push_read(12'h100 + 12'(4 * i));
    end
    drain();

    // word-only writes, byte lanes ignored, whole word read at any size
    for (int size = 0; size < 8; size++) begin
      push_write(12'h004, 32'h0012_0305 + 32'(size), 3'(size));
      push_write(12'h008 | 12'(size % 4), 32'h0000_4321 + 32'(size), 3'(size));
      push_read(12'h004, 3'(size));
      push_read(12'h008 | 12'(size % 4), 3'(size));
    end
    drain();

    // read right after a write, back to back
    for (int i = 0; i < 50; i++) begin
      push_write(12'h004, $urandom());
      push_read(12'h004);
      push_write(12'h008, $urandom());
      push_read(12'h00B, 3'd0);
      push_write(12'h000, $urandom());
      push_read(12'h000);
      push_write(12'h10C, $urandom());
      push_read(12'h10C);
      push_write(12'h010, $urandom());
      push_read(12'h010);
    end
    drain();

    // unlisted addresses read 0 and ignore writes
    for (int address = 0; address < 4096; address += 4) begin
      push_write(12'(address) | 12'($urandom_range(3)), $urandom());
      push_read(12'(address) | 12'($urandom_range(3)));
    end
    drain();

    // CONTROL: transfer pending while the far side is stalled
    reset_pulse(4);
    drain();
    push_check(12'h00C, 32'h0000_0002);
    push_write(12'h00C, 32'h0000_0001);
    push_check(12'h00C, 32'h0000_0003);
    push_write(12'h00C, 32'h0000_0001);
    push_check(12'h00C, 32'h0000_0003);
    drain();
    if (landed.size() != 0) begin
      fail("transfer landed while far side stalled");
    end
    far_enable = 1'b1;
    wait_control(32'h0000_0004, 32'h0000_0007, "after flush");
    flushes = 0;
    foreach (landed[i]) begin
      flushes += int'(landed[i][32]);
    end
    if (flushes != 1) begin
      fail($sformatf("%0d flushes for two merged requests", flushes));
    end
    if (landed.size() != 2 || landed[1][31:0] !== {model_vmin[15:0], model_config[23:16], model_config[10:8], model_config[4:0]}) begin
      fail("configuration after the flush is not the register file's");
    end

    // flush written again while the first is in flight
    landed.delete();
    far_delay = 30;
    push_write(12'h00C, 32'h0000_0001);
    repeat (12) @(posedge hclk);
    push_check(12'h00C, 32'h0000_0007);
    push_write(12'h00C, 32'h0000_0001);
    push_write(12'h004, 32'h0003_0201);
    drain();
    wait_control(32'h0000_0004, 32'h0000_0007, "after flush in flight");
    if (landed.size() != 2 || landed[0][32] !== 1'b1 || landed[1][32] !== 1'b0) begin
      fail($sformatf("flush in flight: %0d transfers", landed.size()));
    end
    if (landed[landed.size() - 1][31:0] !== {model_vmin[15:0], model_config[23:16], model_config[10:8], model_config[4:0]}) begin
      fail("configuration written during a transfer did not follow");
    end
    far_delay = 3;

    // a write in the cycle a transfer starts goes out with the next one
    for (int gap = 0; gap < 4; gap++) begin
      wait_control(32'h0000_0004, 32'h0000_0007, "before write pair");
      landed.delete();
      push_write(12'h004, $urandom());
      repeat (gap) queue.push_back(idle_transfer());
      push_write(12'h008, $urandom());
      drain();
      wait_control(32'h0000_0004, 32'h0000_0007, "after write pair");
      if (landed.size() == 0 || landed[landed.size() - 1][31:0] !== {model_vmin[15:0], model_config[23:16], model_config[10:8], model_config[4:0]}) begin
        fail($sformatf("write pair with gap %0d: last configuration sent differs", gap));
      end
    end

    // sample domain without a configuration asks again
    landed.delete();
    #0.1;
    config_held = 1'b0;
    wait_control(32'h0000_0004, 32'h0000_0007, "after held dropped");
    if (landed.size() == 0) begin
      fail("no transfer when the sample domain held no configuration");
    end

    // status copy
    push_check(12'h100, 32'h0);
    pattern = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    send_status(pattern);
    model_status = pattern;
    model_status_valid = 1'b1;
    for (int i = 0; i < 8; i++) begin
      push_read(12'h100 + 12'(4 * i));
      push_read(12'h100 + 12'(4 * i) + 12'(i % 4), 3'(i % 3));
    end
    drain();
    pattern = ~pattern;
    send_status(pattern);
    model_status = pattern;
    for (int i = 0; i < 8; i++) begin
      push_read(12'h11C - 12'(4 * i));
    end
    drain();
    reset_request = 4;
    for (int i = 0; i < 8; i++) begin
      push_read(12'h100 + 12'(4 * i));
    end
    drain();
    send_status(pattern);
    model_status_valid = 1'b1;

    // random traffic with resets in the middle
    for (int round = 0; round < 40; round++) begin
      random_traffic(500);
      if (round % 5 == 4) begin
        repeat ($urandom_range(300)) @(posedge hclk);
        queue.push_front(idle_transfer());
        queue.push_front(idle_transfer());
        push_front_read(12'h008);
        push_front_write(12'h008, $urandom());
        reset_request = $urandom_range(4, 8);
      end
      drain();
    end

    // last configuration sent is the register file's
    wait_control(32'h0000_0004, 32'h0000_0007, "at the end");
    if (landed[landed.size() - 1][31:0] !== {model_vmin[15:0], model_config[23:16], model_config[10:8], model_config[4:0]}) begin
      fail("final configuration differs");
    end

    if (first_taken < 3) begin
      fail($sformatf("only %0d accesses checked in the first cycle after reset", first_taken));
    end
    $display("reads checked %0d, writes %0d, first-cycle accesses %0d, configuration transfers %0d", reads_checked, writes_done, first_taken, landed.size());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
