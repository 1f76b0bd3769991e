module zouk_xfer_rx #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             srst,
  input  logic             req,
  input  logic [WIDTH-1:0] held_data,
  output logic             ack,
  output logic             strobe,
  output logic [WIDTH-1:0] data
);

  logic req_sync;
  logic load;

  blt_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  assign load = !srst && req_sync && !ack;

  always_ff @(posedge clk) begin
    if (srst) begin
      ack <= 1'b0;
      strobe <= 1'b0;
    end else begin
      ack <= req_sync;
      strobe <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      data <= held_data;
    end
  end

endmodule
