module blt_result_stage (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,

  input  logic        take_credit,
  output logic        credit_ok,
  input  logic        write_valid,
  input  logic [31:0] write_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data
);

  // a well-frame enters S1 only with a credit, so the FIFO never overflows
  // and the pipeline never stalls
  logic [15:0][31:0] entry;
  logic [3:0]  write_pointer;
  logic [15:0] read_select;
  logic [31:0] head;
  logic [4:0]  count;
  logic [4:0]  credits;
  logic        slice_ready;
  logic        slice_valid;

  wire head_valid = count != 5'd0;
  wire pop = head_valid && slice_ready;

  assign credit_ok = credits != 5'd0;

  always_ff @(posedge clk) begin
    if (srst) begin
      write_pointer <= 4'd0;
      read_select <= 16'd1;
      count <= 5'd0;
      credits <= 5'd16;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_select <= {read_select[14:0], read_select[15]};
      end
      count <= count + 5'(write_valid) - 5'(pop);
      credits <= credits - 5'(take_credit) + 5'(pop);
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_q;

    blt_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_valid && write_pointer == i),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign entry[i] = entry_q;
  end

  // head of the FIFO through a one-hot read select
  always_comb begin
    head = '0;
    for (int i = 0; i < 16; i++) begin
      head = head | (entry[i] & {32{read_select[i]}});
    end
  end

  blt_reg_slice #(
    .WIDTH (32)
  ) u_out_slice (
    .clk       (clk),
    .srst      (srst),
    .scan_en   (scan_en),
    .in_valid  (head_valid),
    .in_ready  (slice_ready),
    .in_data   (head),
    .out_valid (slice_valid),
    .out_ready (res_ready),
    .out_data  (res_data)
  );

  assign res_valid = slice_valid && !srst;

endmodule
