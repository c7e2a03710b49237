// Index input queue

module vpc_idx_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        idx_valid,
  output logic        idx_ready,
  input  logic [45:0] idx_data,
  input  logic        copy_valid,
  output logic        out_valid,
  output logic [45:0] out_data,
  input  logic        out_take
);

  localparam int DEPTH = 32;

  // Leave room for the port register and two transfers still on their way
  localparam int READY_LIMIT = DEPTH - 3;

  logic        port_offered;
  logic        port_ready;
  logic        port_valid;
  logic [45:0] port_data;
  logic        port_clk;

  logic [5:0]  count;
  logic [4:0]  write_addr;
  logic [4:0]  read_addr;
  logic        read_valid;
  logic [45:0] read_data;
  logic        out_free;
  logic        read_move;
  logic        bypass;
  logic        push;
  logic        pop;

  logic        load_out;
  logic        out_clk;

  // Register the port
  vpc_clock_gate u_port_gate (
    .clk     (clk),
    .en      (idx_ready),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge clk) begin
    port_offered <= idx_valid;
  end

  always_ff @(posedge port_clk) begin
    port_data <= idx_data;
  end

  // Qualify the offer with the ready that was on the pin
  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= idx_ready;
    end
  end

  assign port_valid = port_offered & port_ready;

  // Decide the moves of this cycle
  assign out_free  = !out_valid | out_take;
  assign read_move = read_valid & out_free;
  assign bypass    = port_valid & (count == 6'd0) & !read_valid & out_free;
  assign push      = port_valid & !bypass;
  assign pop       = (count != 6'd0) & (!read_valid | read_move);

  // Track the SRAM contents
  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= 6'd0;
      write_addr <= 5'd0;
      read_addr  <= 5'd0;
      read_valid <= 1'b0;
    end else begin
      count      <= count + {5'd0, push} - {5'd0, pop};
      write_addr <= write_addr + {4'd0, push};
      read_addr  <= read_addr + {4'd0, pop};
      read_valid <= pop | (read_valid & !read_move);
    end
  end

  // Store the transfers
  vpc_rf_32x46 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (push),
    .wr_addr (write_addr),
    .wr_data (port_data),
    .rd_en   (pop),
    .rd_addr (read_addr),
    .rd_data (read_data)
  );

  // Load the output register
  assign load_out = read_move | bypass;

  vpc_clock_gate u_out_gate (
    .clk     (clk),
    .en      (load_out),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= load_out;
    end
  end

  always_ff @(posedge out_clk) begin
    if (read_valid) begin
      out_data <= read_data;
    end else begin
      out_data <= port_data;
    end
  end

  // Drive the port ready
  always_ff @(posedge clk) begin
    if (rst) begin
      idx_ready <= 1'b0;
    end else begin
      idx_ready <= copy_valid & (count <= 6'(READY_LIMIT));
    end
  end

endmodule
