// Vertex buffers

module vpc_vbuf #(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic [6:0]                   in_slot,
  input  logic [4:0]                   in_outcode,
  input  logic [23:0]                  in_x,
  input  logic [23:0]                  in_y,
  input  logic [31:0]                  in_depth,
  input  logic [31:0]                  in_rw,
  output logic                         set_valid,
  output logic [6:0]                   set_slot,
  output logic [4:0]                   set_outcode,
  input  logic [LANES-1:0]             pos_rd_en,
  input  logic [LANES-1:0][2:0][6:0]   pos_rd_addr,
  output logic [LANES-1:0][2:0][63:0]  pos_rd_data,
  input  logic [LANES-1:0]             depth_rd_en,
  input  logic [LANES-1:0][2:0][6:0]   depth_rd_addr,
  output logic [LANES-1:0][2:0][63:0]  depth_rd_data
);

  logic        write_valid;
  logic [6:0]  write_slot;
  logic [63:0] write_position;
  logic [63:0] write_depth;
  logic        write_clk;
  logic        set_clk;

  // Register the write beside the buffers
  vpc_clock_gate u_write_gate (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= in_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    write_slot     <= in_slot;
    write_position <= {11'd0, in_outcode, in_y, in_x};
    write_depth    <= {in_rw, in_depth};
  end

  // Announce the slot one cycle after the write
  vpc_clock_gate u_set_gate (
    .clk     (clk),
    .en      (write_valid),
    .scan_en (scan_en),
    .gclk    (set_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= write_valid;
    end
  end

  always_ff @(posedge set_clk) begin
    set_slot    <= write_slot;
    set_outcode <= write_position[52:48];
  end

  // Place three position and three depth copies per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar copy = 0; copy < 3; copy++) begin : g_copy
      vpc_rf_128x64 u_position (
        .clk     (clk),
        .scan_en (scan_en),
        .wr_en   (write_valid),
        .wr_addr (write_slot),
        .wr_data (write_position),
        .rd_en   (pos_rd_en[lane]),
        .rd_addr (pos_rd_addr[lane][copy]),
        .rd_data (pos_rd_data[lane][copy])
      );

      vpc_rf_128x64 u_depth (
        .clk     (clk),
        .scan_en (scan_en),
        .wr_en   (write_valid),
        .wr_addr (write_slot),
        .wr_data (write_depth),
        .rd_en   (depth_rd_en[lane]),
        .rd_addr (depth_rd_addr[lane][copy]),
        .rd_data (depth_rd_data[lane][copy])
      );
    end
  end

endmodule
