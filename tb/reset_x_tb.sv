// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 0.888;
  localparam real CFG_PERIOD_NS = 3.333;
  localparam int UNKNOWN_CYCLES = 10;
  localparam int RESET_CFG_CYCLES = 8;
  localparam int SETTLE_CYCLES = 200;
  localparam int WATCH_CYCLES = 100;

  // Every input but the clocks and resets is known from time zero
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic         vtx_valid = 1'b0;
  logic [127:0] vtx_pos = '0;
  logic [6:0]   vtx_slot = '0;
  logic         idx_valid = 1'b0;
  logic [45:0]  idx_data = '0;
  logic [1:0]   setup_credit = '0;
  logic         clip_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;

  // Outputs
  logic         vtx_ready;
  logic         idx_ready;
  logic [15:0]  rel_credit;
  logic [1:0]   setup_valid;
  logic [703:0] setup_prim;
  logic         clip_valid;
  logic [31:0]  clip_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  vpc dut (.*);

  // The control outputs are the handshake and valid outputs, whose unknown value would be taken
  // as a transfer by a neighbour. The data outputs (setup_prim, clip_data, reg_rdata) are read only
  // under a valid or acknowledge, and scan_out is free while scan_en is low.
  localparam int CONTROL_COUNT = 6;
  logic [15:0] control [CONTROL_COUNT];
  string       control_name [CONTROL_COUNT] = '{"vtx_ready", "idx_ready", "rel_credit", "setup_valid",
                                                "clip_valid", "reg_ack"};

  always_comb begin
    control[0] = 16'(vtx_ready);
    control[1] = 16'(idx_ready);
    control[2] = rel_credit;
    control[3] = 16'(setup_valid);
    control[4] = 16'(clip_valid);
    control[5] = 16'(reg_ack);
  end

  // Start the clocks out of phase
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(CFG_PERIOD_NS / 3);
    forever #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  string skip_reset = "";
  int    unknown_now = 0;
  int    failures = 0;
  int    checks = 0;
  bit    watching = 1'b0;

  function automatic int count_unknown();
    int count;
    count = 0;
    for (int k = 0; k < CONTROL_COUNT; k++) begin
      if ($isunknown(control[k])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string control_text();
    string text;
    text = "";
    for (int k = 0; k < CONTROL_COUNT; k++) begin
      text = {text, $sformatf(" %s=%0h", control_name[k], control[k])};
    end
    return text;
  endfunction

  // Check the outputs in the middle of each cycle of either clock
  task automatic check_known(string edge_name);
    checks++;
    for (int k = 0; k < CONTROL_COUNT; k++) begin
      if ($isunknown(control[k])) begin
        failures++;
        if (failures <= 10) begin
          $display("[reset_x] ERROR %s is %b at %0.3f ns (%s)", control_name[k], control[k], $realtime, edge_name);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      check_known("clk");
    end
  end

  always @(negedge cfg_clk) begin
    if (watching) begin
      check_known("cfg_clk");
    end
  end

  initial begin
    if ($value$plusargs("skip_reset=%s", skip_reset)) begin
      $display("[reset_x] %s reset is left unasserted", skip_reset);
    end
    if (skip_reset != "" && skip_reset != "core" && skip_reset != "cfg") begin
      $display("[reset_x] unknown +skip_reset=%s, expected core or cfg", skip_reset);
      $display("Reset X: FAIL, bad plusarg");
      $fatal(1);
    end

    // Run with every flop unknown and the resets undriven
    repeat (UNKNOWN_CYCLES) @(negedge clk);
    unknown_now = count_unknown();
    $display("[reset_x] before reset, %0d of %0d control outputs unknown:%s", unknown_now, CONTROL_COUNT,
             control_text());

    // Assert both resets together, or leave one high for the bad run
    @(negedge cfg_clk);
    rst_n = skip_reset != "core" ? 1'b0 : 1'b1;
    cfg_rst_n = skip_reset != "cfg" ? 1'b0 : 1'b1;
    $display("[reset_x] rst_n=%b cfg_rst_n=%b at %0.3f ns", rst_n, cfg_rst_n, $realtime);
    repeat (RESET_CFG_CYCLES) @(negedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("[reset_x] both resets high at %0.3f ns", $realtime);

    // Wait for the synchronizers and the register set publish
    repeat (SETTLE_CYCLES) @(negedge clk);
    unknown_now = count_unknown();
    $display("[reset_x] %0d clk cycles after reset, %0d of %0d control outputs unknown:%s", SETTLE_CYCLES,
             unknown_now, CONTROL_COUNT, control_text());
    $display("[reset_x] scan_out=%h (free while scan_en is low)", scan_out);

    // Check that the outputs stay known
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(negedge clk);
    watching = 1'b0;
    $display("[reset_x] watched %0d clk cycles, %0d edge checks, %0d unknown values", WATCH_CYCLES, checks, failures);

    // Require both input ports open after the publish. Outputs that are assigned in every cycle
    // become known without a reset, so a configuration side left out of reset shows only as closed ports.
    if (vtx_ready !== 1'b1 || idx_ready !== 1'b1) begin
      failures++;
      $display("[reset_x] ERROR vtx_ready=%b idx_ready=%b, not ready %0d cycles after reset", vtx_ready, idx_ready,
               SETTLE_CYCLES + WATCH_CYCLES);
    end

    if (failures == 0) begin
      $display("Reset X: PASS, %0d control outputs known for %0d clk cycles after reset, vtx_ready and idx_ready high",
               CONTROL_COUNT, WATCH_CYCLES);
      $finish;
    end
    $display("Reset X: FAIL, %0d unknown or wrong control values after reset", failures);
    $fatal(1);
  end

endmodule
