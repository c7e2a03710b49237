// Register file, 64x64

module vpc_rf_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic write_clk;
  logic read_clk;

  // Clock each port only in the cycles that access it
  vpc_clock_gate u_write_gate (
    .clk     (clk),
    .en      (wr_en),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  vpc_clock_gate u_read_gate (
    .clk     (clk),
    .en      (rd_en),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  fakeregfile_64x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
