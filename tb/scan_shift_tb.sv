// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  // Read the chain count, lengths, clocks and flop checks
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int ALTERNATING = 64;
  localparam int EXTRA = 192;
  localparam int PEEK_CYCLES = 16;
  localparam int TOTAL = ALTERNATING + MAX_LENGTH + EXTRA;
  localparam int REPORTED = 4;
  localparam int LISTED = 8;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit stream [CHAINS][TOTAL];
  string wrong_flop [CHAINS][MAX_LENGTH + 1];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong_position [CHAINS];
  string first_wrong_flop [CHAINS];

  vpc dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .vtx_valid(1'b0),
    .vtx_pos('0),
    .vtx_slot('0),
    .vtx_ready(),
    .idx_valid(1'b0),
    .idx_data('0),
    .idx_ready(),
    .rel_credit(),
    .setup_valid(),
    .setup_prim(),
    .setup_credit('0),
    .clip_valid(),
    .clip_data(),
    .clip_ready(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata()
  );

  // Compare one flop's output with the bit shifted into its position
  task automatic check_flop(input int chain, input int position, input string name, input logic value, input int cycle);
    logic expected;
    expected = stream[chain][cycle - position] ^ position[0];
    if (value !== expected) begin
      wrong_flop[chain][position] = name;
      if (first_wrong_position[chain] == 0 || position < first_wrong_position[chain]) begin
        first_wrong_position[chain] = position;
        first_wrong_flop[chain] = name;
      end
    end
  endtask

  initial begin
    int unsigned state;
    int cycle;
    int length;
    int failed_chains;
    int wrong_flops;
    int chain_wrong_flops;
    int total_compared;
    int total_wrong;
    int listed;
    logic expected;

    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles of %0.1f ns, both resets held for the first %0d",
             CHAINS, MAX_LENGTH, TOTAL, PERIOD, RESET_CYCLES);
    $fflush();

    // Fill each chain's stream with alternating bits, then xorshift bits from its own seed
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int index = 0; index < TOTAL; index++) begin
        if (index < ALTERNATING) begin
          stream[chain][index] = index[0];
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          stream[chain][index] = state[31];
        end
      end
    end

    // Shift with scan_en held high from the start. The resets are asserted for the
    // first cycles, so the bits shifted in under reset are checked too when they
    // reach scan_out.
    for (cycle = 0; cycle < TOTAL; cycle++) begin
      rst_n = (cycle >= RESET_CYCLES);
      cfg_rst_n = (cycle >= RESET_CYCLES);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #(PERIOD * 0.4);

      // Compare each output with the input bit from its chain length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = chain_length(chain);
        if (cycle >= length) begin
          expected = stream[chain][cycle - length] ^ length[0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= REPORTED) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end

      // Look inside the chains in the last cycles
      if (cycle >= TOTAL - PEEK_CYCLES) begin
        check_flops(cycle);
      end

      #(PERIOD * 0.1);
      clk = 1'b1;
      cfg_clk = 1'b1;
      #(PERIOD * 0.5);
      clk = 1'b0;
      cfg_clk = 1'b0;
      if (cycle % 256 == 255) begin
        $display("scan shift: cycle %0d of %0d", cycle + 1, TOTAL);
        $fflush();
      end
    end

    // Report each chain
    failed_chains = 0;
    wrong_flops = 0;
    total_compared = 0;
    total_wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_wrong_flops = 0;
      for (int position = 1; position <= chain_length(chain); position++) begin
        chain_wrong_flops += (wrong_flop[chain][position] != "");
      end
      wrong_flops += chain_wrong_flops;
      total_compared += compared[chain];
      total_wrong += wrong[chain];
      if (wrong[chain] > 0 || chain_wrong_flops > 0) begin
        failed_chains++;
      end
      if (chain_wrong_flops > 0) begin
        $display("scan shift: chain %0d on %s: %0d flops, %0d of %0d output bits wrong, %0d flops wrong, first wrong flop at position %0d (%s)",
                 chain, chain_clock(chain), chain_length(chain), wrong[chain], compared[chain], chain_wrong_flops,
                 first_wrong_position[chain], first_wrong_flop[chain]);
        listed = 0;
        for (int position = 1; position <= chain_length(chain) && listed < LISTED; position++) begin
          if (wrong_flop[chain][position] != "") begin
            $display("scan shift:   wrong at position %0d: %s", position, wrong_flop[chain][position]);
            listed++;
          end
        end
      end else begin
        $display("scan shift: chain %0d on %s: %0d flops, %0d of %0d output bits wrong, every flop in its listed position",
                 chain, chain_clock(chain), chain_length(chain), wrong[chain], compared[chain]);
      end
    end
    $display("scan shift: totals: %0d of %0d chains wrong, %0d of %0d flops wrong, %0d of %0d output bits wrong",
             failed_chains, CHAINS, wrong_flops, FLOPS, total_wrong, total_compared);
    if (failed_chains == 0 && total_compared > 0) begin
      $display("scan shift: passed");
    end else begin
      $display("scan shift: FAILED");
    end
    $finish;
  end

endmodule
