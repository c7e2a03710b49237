// Vertex input queue

module vpc_vtx_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [127:0] vtx_pos,
  input  logic [6:0]   vtx_slot,
  input  logic         copy_valid,
  input  logic         hold_vertices,
  input  logic         xform_busy,
  output logic         core_idle,
  output logic         out_valid,
  output logic [127:0] out_pos,
  output logic [6:0]   out_slot
);

  localparam int DEPTH = 128;

  // Leave room for the port register and two transfers still on their way
  localparam int READY_LIMIT = DEPTH - 3;

  logic         port_offered;
  logic         port_ready;
  logic         port_valid;
  logic [127:0] port_pos;
  logic [6:0]   port_slot;
  logic         port_clk;

  logic [7:0]   count;
  logic [6:0]   write_addr;
  logic [6:0]   read_addr;
  logic         read_valid;
  logic         bypass;
  logic         push;
  logic         pop;
  logic [DEPTH-1:0][6:0] slot_store;
  logic [6:0]   read_slot;
  logic [63:0]  read_low;
  logic [63:0]  read_high;

  logic         load_out;
  logic         out_clk;

  // Register the port
  vpc_clock_gate u_port_gate (
    .clk     (clk),
    .en      (vtx_ready),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge clk) begin
    port_offered <= vtx_valid;
  end

  always_ff @(posedge port_clk) begin
    port_pos  <= vtx_pos;
    port_slot <= vtx_slot;
  end

  // Qualify the offer with the ready that was on the pin
  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= vtx_ready;
    end
  end

  assign port_valid = port_offered & port_ready;

  // Bypass the SRAMs while they are empty
  assign bypass = port_valid & (count == 8'd0) & !read_valid;
  assign push   = port_valid & !bypass;

  // Read whenever the SRAMs hold a vertex, since the transform never stalls
  assign pop = (count != 8'd0);

  // Track the SRAM contents
  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= 8'd0;
      write_addr <= 7'd0;
      read_addr  <= 7'd0;
      read_valid <= 1'b0;
    end else begin
      count      <= count + {7'd0, push} - {7'd0, pop};
      write_addr <= write_addr + {6'd0, push};
      read_addr  <= read_addr + {6'd0, pop};
      read_valid <= pop;
    end
  end

  // Store x and y, z and w
  vpc_rf_128x64 u_low (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (push),
    .wr_addr (write_addr),
    .wr_data (port_pos[63:0]),
    .rd_en   (pop),
    .rd_addr (read_addr),
    .rd_data (read_low)
  );

  vpc_rf_128x64 u_high (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (push),
    .wr_addr (write_addr),
    .wr_data (port_pos[127:64]),
    .rd_en   (pop),
    .rd_addr (read_addr),
    .rd_data (read_high)
  );

  // Store slot numbers beside the SRAMs, each entry clocked only by its own push
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_slot
    logic entry_clk;

    vpc_clock_gate u_gate (
      .clk     (clk),
      .en      (push && (write_addr == 7'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot_store[entry] <= port_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      read_slot <= slot_store[read_addr];
    end
  end

  // Load the transform input register
  assign load_out = read_valid | bypass;

  vpc_clock_gate u_out_gate (
    .clk     (clk),
    .en      (load_out),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load_out;
    end
  end

  always_ff @(posedge out_clk) begin
    if (read_valid) begin
      out_pos  <= {read_high, read_low};
      out_slot <= read_slot;
    end else begin
      out_pos  <= port_pos;
      out_slot <= port_slot;
    end
  end

  // Drive the port ready
  always_ff @(posedge clk) begin
    if (rst) begin
      vtx_ready <= 1'b0;
    end else begin
      vtx_ready <= copy_valid & !hold_vertices & (count <= 8'(READY_LIMIT));
    end
  end

  // Report an empty front end to the configuration crossing
  assign core_idle = !port_valid & (count == 8'd0) & !read_valid & !out_valid & !xform_busy;

endmodule
