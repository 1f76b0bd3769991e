module blt_reg_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             srst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // the output register drives the bus; the skid register catches the beat
  // that arrives in the cycle in which out_ready falls, so in_ready can be
  // a register and still lose nothing
  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             skid_valid_next;
  logic             out_valid_next;

  wire in_take = in_valid && in_ready;
  wire out_load = out_ready || !out_valid;

  always_comb begin
    if (out_load) begin
      out_valid_next = skid_valid || in_take;
      skid_valid_next = 1'b0;
    end else begin
      out_valid_next = 1'b1;
      skid_valid_next = skid_valid || in_take;
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // data registers load only with a new beat
  logic out_clk;
  logic skid_clk;

  blt_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load && (skid_valid || in_take)),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  blt_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (in_take && !out_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
