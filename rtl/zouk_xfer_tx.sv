module zouk_xfer_tx #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             srst,
  input  logic             send,
  input  logic [WIDTH-1:0] data,
  output logic             start,
  output logic             req,
  output logic [WIDTH-1:0] held_data,
  input  logic             ack
);

  logic ack_sync;

  blt_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // the acknowledge synchroniser has no reset, so after a reset a transfer
  // still in flight is seen to finish before the next one loads held_data
  assign start = !srst && !req && !ack_sync && send;

  always_ff @(posedge clk) begin
    if (srst) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  // held data has no reset, so a reset on either side cannot change it under a transfer
  always_ff @(posedge clk) begin
    if (start) begin
      held_data <= data;
    end
  end

endmodule
