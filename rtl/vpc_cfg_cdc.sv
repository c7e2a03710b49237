// Configuration crossing

module vpc_cfg_cdc (
  input  logic         cfg_clk,
  input  logic         cfg_rst,
  input  logic [31:0]  cfg_scale_x,
  input  logic [31:0]  cfg_scale_y,
  input  logic [23:0]  cfg_offset_x,
  input  logic [23:0]  cfg_offset_y,
  input  logic [31:0]  cfg_gb_x,
  input  logic [31:0]  cfg_gb_y,
  input  logic [4:0]   cfg_cull_ctrl,
  input  logic         publish,
  output logic         publish_done,
  input  logic         fetch,
  output logic         fetch_done,
  output logic         core_in_reset,
  output logic [191:0] core_status_hold,
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         core_idle,
  output logic         hold_vertices,
  output logic         copy_valid,
  output logic [31:0]  scale_x,
  output logic [31:0]  scale_y,
  output logic [23:0]  offset_x,
  output logic [23:0]  offset_y,
  output logic [31:0]  gb_x,
  output logic [31:0]  gb_y,
  output logic [4:0]   cull_ctrl,
  input  logic [191:0] core_status
);

  localparam int SET_WIDTH = 181;

  // A configuration reset can drop req or status_req while the core is still
  // acting on it, and the core may then take a copy and raise its ack for a few
  // core cycles. The first handshake of either kind after the reset therefore
  // starts no earlier than this many cycles after it, which covers a core clock
  // period of up to 1.25 configuration clock periods.
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  logic                 req;
  logic                 busy;
  logic                 carry;
  logic                 pending;
  logic                 reset_publish;
  logic [2:0]           settle_count;
  logic                 ack_sync;
  logic                 copy_valid_sync;
  logic                 request;
  logic                 start;
  logic [SET_WIDTH-1:0] holding_set;
  logic                 req_sync;
  logic                 ack;
  logic                 in_reset;
  logic                 take;
  logic                 status_req;
  logic                 status_ack;
  logic                 status_req_sync;
  logic                 status_ack_sync;
  logic                 fetch_pending;
  logic                 fetch_start;

  // Synchronize the core levels
  vpc_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  vpc_sync u_copy_valid_sync (
    .clk (cfg_clk),
    .d   (copy_valid),
    .q   (copy_valid_sync)
  );

  vpc_sync u_in_reset_sync (
    .clk (cfg_clk),
    .d   (in_reset),
    .q   (core_in_reset)
  );

  vpc_sync u_status_ack_sync (
    .clk (cfg_clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // Decide when a handshake starts
  assign request = pending || publish;
  assign start = !busy && !ack_sync && (settle_count == '0) && (request || reset_publish || !copy_valid_sync);

  // Run the configuration side of the handshake
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      req           <= 1'b0;
      busy          <= 1'b0;
      carry         <= 1'b0;
      pending       <= 1'b0;
      publish_done  <= 1'b0;
      reset_publish <= 1'b1;
      settle_count  <= SETTLE_CYCLES;
    end else begin
      publish_done <= 1'b0;
      if (settle_count != '0) begin
        settle_count <= settle_count - 3'd1;
      end
      if (publish) begin
        pending <= 1'b1;
      end
      if (start) begin
        req           <= 1'b1;
        busy          <= 1'b1;
        carry         <= request;
        pending       <= 1'b0;
        reset_publish <= 1'b0;
      end else if (req && ack_sync) begin
        req <= 1'b0;
      end else if (busy && !req && !ack_sync) begin
        busy         <= 1'b0;
        publish_done <= carry;
      end
    end
  end

  // Load the holding register
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      holding_set <= {cfg_cull_ctrl, cfg_gb_y, cfg_gb_x, cfg_offset_y, cfg_offset_x, cfg_scale_y, cfg_scale_x};
    end
  end

  // Synchronize the request
  vpc_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Take the set once the core is empty
  assign take = req_sync && !ack && core_idle && !rst;
  assign hold_vertices = req_sync && !ack && !rst;

  // Drop ack only after req
  // A core reset does not clear ack. Clearing it could end the handshake before
  // the core has seen req fall, and the core could then take a second copy on the
  // old req level and raise an ack that the next handshake would take as its own.
  always_ff @(posedge clk) begin
    if (!req_sync) begin
      ack <= 1'b0;
    end else if (take) begin
      ack <= 1'b1;
    end
  end

  // Mark the copy valid
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= 1'b0;
    end else if (take) begin
      copy_valid <= 1'b1;
    end
  end

  // Register the reset level for the crossing
  always_ff @(posedge clk) begin
    in_reset <= rst;
  end

  // Copy the set, clocked only on a take
  logic set_clk;

  vpc_clock_gate u_set_gate (
    .clk     (clk),
    .en      (take),
    .scan_en (scan_en),
    .gclk    (set_clk)
  );

  always_ff @(posedge set_clk) begin
    {cull_ctrl, gb_y, gb_x, offset_y, offset_x, scale_y, scale_x} <= holding_set;
  end

  // Run the configuration side of the status fetch
  // The fetch has its own request and acknowledge, so it never waits for the set
  // handshake and never holds vertices. fetch_done rises as status_req falls, and
  // the next fetch waits for status_ack_sync to fall first.
  assign fetch_start = !status_req && !status_ack_sync && (settle_count == '0) && (fetch || fetch_pending);

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      status_req    <= 1'b0;
      fetch_pending <= 1'b0;
      fetch_done    <= 1'b0;
    end else begin
      fetch_done <= 1'b0;
      if (fetch) begin
        fetch_pending <= 1'b1;
      end
      if (fetch_start) begin
        status_req    <= 1'b1;
        fetch_pending <= 1'b0;
      end else if (status_req && status_ack_sync) begin
        status_req <= 1'b0;
        fetch_done <= 1'b1;
      end
    end
  end

  vpc_sync u_status_req_sync (
    .clk (clk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  // Copy the core status in the first cycle of a fetch
  // Neither status_ack nor the copy depends on the core reset, so a fetch always
  // completes, and a copy taken in reset is zero.
  always_ff @(posedge clk) begin
    status_ack <= status_req_sync;
  end

  logic status_clk;

  vpc_clock_gate u_status_gate (
    .clk     (clk),
    .en      (status_req_sync && !status_ack),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    core_status_hold <= rst ? '0 : core_status;
  end

endmodule
