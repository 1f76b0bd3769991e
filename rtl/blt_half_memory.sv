module blt_half_memory #(
  parameter bit HALF = 1'b0
) (
  input  logic             clk,
  input  logic             filling,

  input  logic             sequencer_ce,
  input  logic             sequencer_we,
  input  logic             sequencer_half,
  input  logic [7:0]       sequencer_addr,
  input  logic [191:0]     sequencer_wdata,
  input  logic [2:0]       swapper_window_ce,
  input  logic [2:0]       swapper_window_we,
  input  logic [2:0][7:0]  swapper_window_addr,
  input  logic [2:0][63:0] swapper_window_wdata,
  output logic [2:0][63:0] window_rdata,

  input  logic             fetch_ren,
  input  logic             fetch_half,
  input  logic [6:0]       fetch_addr,
  input  logic             swapper_state_ren,
  input  logic [6:0]       swapper_state_raddr,
  output logic [127:0]     state_rdata,

  input  logic             baseline_wen,
  input  logic [6:0]       baseline_addr,
  input  logic [11:0]      baseline_value,
  input  logic             writeback_wen,
  input  logic             writeback_half,
  input  logic [6:0]       writeback_addr,
  input  logic [127:0]     writeback_wdata,
  input  logic             swapper_state_wen,
  input  logic [6:0]       swapper_state_waddr,
  input  logic [127:0]     swapper_state_wdata
);

  // a filling half belongs to the swapper, any other to the pipeline
  wire sequencer_here = sequencer_ce && sequencer_half == HALF;
  wire fetch_here = fetch_ren && fetch_half == HALF;
  wire writeback_here = writeback_wen && writeback_half == HALF;

  // window macros
  for (genvar j = 0; j < 3; j++) begin : g_window
    blt_ram_window u_window (
      .clk   (clk),
      .ce    (filling ? swapper_window_ce[j] : sequencer_here),
      .we    (filling ? swapper_window_we[j] : sequencer_we),
      .addr  (filling ? swapper_window_addr[j] : sequencer_addr),
      .wdata (filling ? swapper_window_wdata[j] : sequencer_wdata[64 * j +: 64]),
      .rdata (window_rdata[j])
    );
  end

  // state macros: the baseline write masks all but bits 11:0, the
  // write-back only those
  logic [6:0]  read_addr;
  logic [6:0]  low_waddr;
  logic [63:0] low_wdata;
  logic [63:0] low_wmask;
  logic [6:0]  high_waddr;
  logic [63:0] high_wdata;

  assign read_addr = filling ? swapper_state_raddr : fetch_addr;
  assign low_waddr = filling ? swapper_state_waddr : (baseline_wen ? baseline_addr : writeback_addr);
  assign low_wdata = filling ? swapper_state_wdata[63:0] : (baseline_wen ? {52'd0, baseline_value} : writeback_wdata[63:0]);
  assign low_wmask = {{52{filling || !baseline_wen}}, {12{filling || baseline_wen}}};
  assign high_waddr = filling ? swapper_state_waddr : writeback_addr;
  assign high_wdata = filling ? swapper_state_wdata[127:64] : writeback_wdata[127:64];

  blt_ram_state u_state_low (
    .clk   (clk),
    .ren   (filling ? swapper_state_ren : fetch_here),
    .raddr (read_addr),
    .rdata (state_rdata[63:0]),
    .wen   (filling ? swapper_state_wen : (baseline_wen || writeback_here)),
    .waddr (low_waddr),
    .wdata (low_wdata),
    .wmask (low_wmask)
  );

  blt_ram_state u_state_high (
    .clk   (clk),
    .ren   (filling ? swapper_state_ren : fetch_here),
    .raddr (read_addr),
    .rdata (state_rdata[127:64]),
    .wen   (filling ? swapper_state_wen : writeback_here),
    .waddr (high_waddr),
    .wdata (high_wdata),
    .wmask ({64{1'b1}})
  );

endmodule
