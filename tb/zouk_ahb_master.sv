module zouk_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);
  import zouk_tb_pkg::*;

  localparam real PERIOD_NS = 2.0;
  localparam real DRIVE_NS = 0.1;
  localparam real EARLY_NS = 0.02;

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [2:0] size;
    bit [1:0] trans;
    bit select;
    bit ready;
    int id;
  } transfer_t;

  transfer_t waiting[$];
  transfer_t in_reset[$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit address_phase_valid = 0;
  bit data_phase_valid = 0;
  bit [31:0] read_data[int];
  bit finished[int];
  int next_id = 0;
  int reset_cycles = 0;
  bit checking = 0;
  longint cycle = 0;

  initial begin
    hresetn = 1;
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
    hready = 1;
  end

  // drive after each edge, sample just before the next
  always begin
    @(posedge hclk);
    cycle++;
    #(DRIVE_NS);
    drive();
    #(PERIOD_NS - DRIVE_NS - EARLY_NS);
    strobe();
  end

  function automatic void drive();
    data_phase_valid = address_phase_valid;
    data_phase = address_phase;
    address_phase_valid = 0;
    if (reset_cycles > 0) begin
      reset_cycles--;
      hresetn = 0;
      if (data_phase_valid) begin
        finished[data_phase.id] = 1;
        data_phase_valid = 0;
      end
      if (reset_cycles == 0 && in_reset.size() > 0) begin
        address_phase = in_reset.pop_front();
        address_phase_valid = 1;
      end
    end else begin
      hresetn = 1;
      if (waiting.size() > 0) begin
        address_phase = waiting.pop_front();
        address_phase_valid = 1;
      end
    end
    if (address_phase_valid) begin
      hsel = address_phase.select;
      haddr = address_phase.address;
      htrans = address_phase.trans;
      hwrite = address_phase.write;
      hsize = address_phase.size;
      hready = address_phase.ready;
    end else begin
      hsel = 0;
      htrans = 2'b00;
      hwrite = 0;
      hready = 1;
    end
    if (data_phase_valid && data_phase.write)
      hwdata = data_phase.data;
  endfunction

  function automatic void strobe();
    if (checking) begin
      assert (hreadyout === 1'b1)
      else fail($sformatf("hreadyout is %b at hclk cycle %0d (hresetn %b)", hreadyout, cycle, hresetn));
      assert (hresp === 1'b0)
      else fail($sformatf("hresp is %b at hclk cycle %0d", hresp, cycle));
    end
    if (!hresetn)
      checking = 1;
    if (data_phase_valid) begin
      if (!data_phase.write)
        read_data[data_phase.id] = hrdata;
      finished[data_phase.id] = 1;
      data_phase_valid = 0;
    end
  endfunction

  function automatic int post(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2,
                              bit [1:0] trans = 2'b10, bit select = 1, bit ready = 1);
    transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.size = size;
    transfer.trans = trans;
    transfer.select = select;
    transfer.ready = ready;
    transfer.id = next_id;
    next_id++;
    waiting.push_back(transfer);
    return transfer.id;
  endfunction

  // a transfer whose address phase is the last cycle of hresetn, which the register file must ignore
  function automatic int post_in_reset(bit write, bit [11:0] address, bit [31:0] data);
    transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.size = 3'd2;
    transfer.trans = 2'b10;
    transfer.select = 1;
    transfer.ready = 1;
    transfer.id = next_id;
    next_id++;
    in_reset.push_back(transfer);
    return transfer.id;
  endfunction

  task automatic collect(input int id, output bit [31:0] data);
    while (!finished.exists(id))
      @(posedge hclk);
    data = read_data.exists(id) ? read_data[id] : 32'h0;
    finished.delete(id);
    if (read_data.exists(id))
      read_data.delete(id);
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    collect(post(1, address, data), unused);
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data);
    collect(post(0, address, 32'h0), data);
  endtask

  // hresetn low for the given number of edges, with posted transfers starting in the first cycle after it rises
  function automatic void start_reset(int cycles);
    reset_cycles = cycles;
  endfunction

  task automatic wait_reset_done();
    while (reset_cycles > 0 || !hresetn)
      @(posedge hclk);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask
endmodule
