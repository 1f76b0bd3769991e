module zouk_status (
  input  logic        clk,
  input  logic        srst,
  input  logic        tile_out,
  input  logic        flush_done,
  input  logic        frame_err,
  input  logic        image_err,
  output logic [31:0] count
);

  logic [15:0] tiles;
  logic [7:0]  flushes;
  logic [3:0]  frame_errors;
  logic [3:0]  image_errors;

  // tiles and flushes wrap, the error counts stop at 15
  always_ff @(posedge clk) begin
    if (srst) begin
      tiles <= '0;
      flushes <= '0;
      frame_errors <= '0;
      image_errors <= '0;
    end else begin
      if (tile_out) begin
        tiles <= tiles + 16'd1;
      end
      if (flush_done) begin
        flushes <= flushes + 8'd1;
      end
      if (frame_err && frame_errors != 4'hF) begin
        frame_errors <= frame_errors + 4'd1;
      end
      if (image_err && image_errors != 4'hF) begin
        image_errors <= image_errors + 4'd1;
      end
    end
  end

  assign count = {image_errors, frame_errors, flushes, tiles};

endmodule
