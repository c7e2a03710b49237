// Configuration registers

module vpc_regs (
  input  logic         cfg_clk,
  input  logic         cfg_rst,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic [31:0]  cfg_scale_x,
  output logic [31:0]  cfg_scale_y,
  output logic [23:0]  cfg_offset_x,
  output logic [23:0]  cfg_offset_y,
  output logic [31:0]  cfg_gb_x,
  output logic [31:0]  cfg_gb_y,
  output logic [4:0]   cfg_cull_ctrl,
  output logic         publish,
  input  logic         publish_done,
  output logic         fetch,
  input  logic         fetch_done,
  input  logic         core_in_reset,
  input  logic [191:0] core_status_hold
);

  localparam logic [31:0] FP32_ONE = 32'h3F80_0000;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    FETCH,
    ACK,
    GAP
  } state_t;

  logic        req_q;
  logic        write_q;
  logic [13:0] word_q;
  logic [31:0] wdata_q;
  state_t      state;
  logic        settings_hit;
  logic        core_hit;
  logic        needs_publish;
  logic        needs_fetch;
  logic        write_settings;
  logic [31:0] settings_word;
  logic [31:0] core_word;

  // Register the port inputs
  always_ff @(posedge cfg_clk) begin
    req_q   <= reg_req;
    write_q <= reg_write;
    word_q  <= reg_addr[15:2];
    wdata_q <= reg_wdata;
  end

  // Decode the word address
  assign settings_hit = (word_q[13:3] == '0) && (word_q[2:0] != 3'd7);
  assign core_hit = (word_q[13:4] == '0) && word_q[3] && (word_q[2:0] <= 3'd5);

  // Find the requests that need a handshake
  assign needs_publish = write_q && settings_hit;
  assign needs_fetch = !write_q && core_hit && !core_in_reset;
  assign write_settings = (state == IDLE) && req_q && write_q && settings_hit;

  // Select a settings word
  always_comb begin
    case (word_q[2:0])
      3'd0: settings_word = cfg_scale_x;
      3'd1: settings_word = cfg_scale_y;
      3'd2: settings_word = {8'd0, cfg_offset_x};
      3'd3: settings_word = {8'd0, cfg_offset_y};
      3'd4: settings_word = cfg_gb_x;
      3'd5: settings_word = cfg_gb_y;
      3'd6: settings_word = {27'd0, cfg_cull_ctrl};
      default: settings_word = '0;
    endcase
  end

  // Select a core word
  always_comb begin
    case (word_q[2:0])
      3'd0: core_word = core_status_hold[31:0];
      3'd1: core_word = core_status_hold[63:32];
      3'd2: core_word = core_status_hold[95:64];
      3'd3: core_word = core_status_hold[127:96];
      3'd4: core_word = core_status_hold[159:128];
      3'd5: core_word = core_status_hold[191:160];
      default: core_word = '0;
    endcase
  end

  // Sequence each request
  // A completed request is still in req_q for two cycles, during ACK and GAP, so
  // the port is looked at again only from the cycle after GAP. The reset also
  // leaves the FSM in GAP, because a request acknowledged in the cycle before
  // the reset is still in req_q.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state   <= GAP;
      reg_ack <= 1'b0;
      publish <= 1'b0;
      fetch   <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      publish <= 1'b0;
      fetch   <= 1'b0;
      case (state)
        IDLE: begin
          if (req_q && needs_publish) begin
            publish <= 1'b1;
            state   <= WAIT;
          end else if (req_q && needs_fetch) begin
            fetch <= 1'b1;
            state <= FETCH;
          end else if (req_q) begin
            reg_ack <= 1'b1;
            state   <= ACK;
          end
        end
        WAIT: begin
          if (publish_done) begin
            reg_ack <= 1'b1;
            state   <= ACK;
          end
        end
        FETCH: begin
          if (fetch_done) begin
            reg_ack <= 1'b1;
            state   <= ACK;
          end
        end
        ACK: begin
          state <= GAP;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the read data
  // The core word is captured only on the edge that ends fetch_done. The core
  // wrote core_status_hold on the edge that raised the acknowledge behind
  // fetch_done, and writes it again only after the next fetch starts, so the
  // hold register is steady here.
  always_ff @(posedge cfg_clk) begin
    if (state == IDLE) begin
      reg_rdata <= settings_hit ? settings_word : '0;
    end else if (state == FETCH && fetch_done) begin
      reg_rdata <= core_word;
    end
  end

  // Update the settings registers
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_scale_x   <= FP32_ONE;
      cfg_scale_y   <= FP32_ONE;
      cfg_offset_x  <= '0;
      cfg_offset_y  <= '0;
      cfg_gb_x      <= FP32_ONE;
      cfg_gb_y      <= FP32_ONE;
      cfg_cull_ctrl <= '0;
    end else if (write_settings) begin
      case (word_q[2:0])
        3'd0: cfg_scale_x <= wdata_q;
        3'd1: cfg_scale_y <= wdata_q;
        3'd2: cfg_offset_x <= wdata_q[23:0];
        3'd3: cfg_offset_y <= wdata_q[23:0];
        3'd4: cfg_gb_x <= wdata_q;
        3'd5: cfg_gb_y <= wdata_q;
        default: cfg_cull_ctrl <= wdata_q[4:0];
      endcase
    end
  end

endmodule
