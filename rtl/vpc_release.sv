// Slot release

module vpc_release #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [LANES-1:0]        lane_release,
  input  logic [LANES-1:0][6:0]   lane_slot0,
  input  logic [LANES-1:0]        issue_clip,
  input  logic [LANES-1:0][20:0]  issue_slots,
  input  logic                    done_valid,
  output logic [15:0]             rel_credit,
  output logic [127:0]            ready_clear
);

  logic [127:0]      pending;
  logic [127:0]      marked;
  logic [127:0]      named;
  logic [7:0]        named_request [128];
  logic [127:0]      held;
  // Packed, so that synthesis keeps one flip-flop per slot and bit under the RTL's
  // names: as an unpacked array it was widened into a two-row memory whose flip-flop
  // names (newest[1][0] for row 1, bit 0) fell on other bits of the RTL.
  logic [127:0][7:0] newest;
  logic [7:0]        issued_requests;
  logic [7:0]        done_requests;
  logic [1:0]        clip_issued;
  logic [127:0]      eligible;

  logic [127:0]      below_one;
  logic [127:0]      below_two;

  logic [127:0]      first;
  logic [127:0]      second;
  logic [6:0]        first_slot;
  logic [6:0]        second_slot;
  logic [127:0]      chosen;
  logic [1:0]        chosen_valid;
  logic [1:0][6:0]   chosen_slot;

  // Mark slot0 of every entry that leaves its lane with a release
  always_comb begin
    marked = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_release[lane]) begin
        marked[lane_slot0[lane]] = 1'b1;
      end
    end
  end

  // Number clip requests in issue order and count completions, which come in the same order.
  // Use eight bits, because the 66 clip-queue words hold up to 132 requests and the port two more.
  always_comb begin
    clip_issued = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      clip_issued = clip_issued + {1'b0, issue_clip[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_requests <= 8'd0;
      done_requests   <= 8'd0;
    end else begin
      issued_requests <= issued_requests + {6'd0, clip_issued};
      done_requests   <= done_requests + {7'd0, done_valid};
    end
  end

  // Find the newest request that names each slot in this cycle
  always_comb begin
    logic [7:0]  request;
    logic [20:0] slots;
    request = issued_requests;
    named   = '0;
    for (int slot = 0; slot < 128; slot++) begin
      named_request[slot] = issued_requests;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      slots = issue_slots[lane];
      if (issue_clip[lane]) begin
        for (int k = 0; k < 3; k++) begin
          named[slots[7*k +: 7]]         = 1'b1;
          named_request[slots[7*k +: 7]] = request;
        end
        request = request + 8'd1;
      end
    end
  end

  // Hold a slot until the newest queued request that names it has completed. Each group
  // of 16 slots is clocked only on a reset, a completion or a request that names one of them.
  for (genvar group = 0; group < 8; group++) begin : g_held
    logic group_clk;

    vpc_clock_gate u_gate (
      .clk     (clk),
      .en      (rst || done_valid || (|named[16*group +: 16])),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int slot = 16 * group; slot < 16 * group + 16; slot++) begin
        if (rst) begin
          held[slot] <= 1'b0;
        end else if (named[slot]) begin
          held[slot] <= 1'b1;
        end else if (done_valid && (newest[slot] == done_requests)) begin
          held[slot] <= 1'b0;
        end
      end
    end
  end

  // Clock each slot's request number only when a clip-bound primitive names the slot
  for (genvar slot = 0; slot < 128; slot++) begin : g_newest
    logic slot_clk;

    vpc_clock_gate u_gate (
      .clk     (clk),
      .en      (named[slot]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      newest[slot] <= named_request[slot];
    end
  end

  // Skip the slots chosen in the previous cycle, which leave the mask at this edge
  assign eligible = pending & ~held & ~chosen;

  // Count the eligible slots below each slot, saturating at two, with a parallel prefix
  always_comb begin
    logic [127:0] one;
    logic [127:0] two;
    logic [127:0] one_next;
    logic [127:0] two_next;
    int           span;
    one = eligible;
    two = '0;
    for (int level = 0; level < 7; level++) begin
      span = 1 << level;
      for (int slot = 0; slot < 128; slot++) begin
        if ((slot / span) % 2 == 1) begin
          one_next[slot] = one[slot] | one[(slot / span) * span - 1];
          two_next[slot] = two[slot] | two[(slot / span) * span - 1] | (one[slot] & one[(slot / span) * span - 1]);
        end else begin
          one_next[slot] = one[slot];
          two_next[slot] = two[slot];
        end
      end
      one = one_next;
      two = two_next;
    end
    below_one = {one[126:0], 1'b0};
    below_two = {two[126:0], 1'b0};
  end

  // Take the lowest eligible slot and the one after it
  assign first  = eligible & ~below_one;
  assign second = eligible & below_one & ~below_two;

  // Number the chosen slots
  always_comb begin
    first_slot  = 7'd0;
    second_slot = 7'd0;
    for (int slot = 0; slot < 128; slot++) begin
      if (first[slot]) begin
        first_slot = first_slot | 7'(slot);
      end
      if (second[slot]) begin
        second_slot = second_slot | 7'(slot);
      end
    end
  end

  // Register the choice, then drive it as credits and clear the slots in the mask and in the scoreboard
  always_ff @(posedge clk) begin
    if (rst) begin
      chosen       <= '0;
      chosen_valid <= 2'b00;
    end else begin
      chosen       <= first | second;
      chosen_valid <= {|second, |first};
    end
  end

  always_ff @(posedge clk) begin
    chosen_slot[0] <= first_slot;
    chosen_slot[1] <= second_slot;
  end

  assign ready_clear = chosen;

  // Keep the pending mask, each group of 16 slots clocked only when one of its bits changes
  for (genvar group = 0; group < 8; group++) begin : g_pending
    logic group_clk;

    vpc_clock_gate u_gate (
      .clk     (clk),
      .en      (rst || (|chosen[16*group +: 16]) || (|marked[16*group +: 16])),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst) begin
        pending[16*group +: 16] <= '0;
      end else begin
        pending[16*group +: 16] <= (pending[16*group +: 16] & ~chosen[16*group +: 16]) | marked[16*group +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_credit <= 16'd0;
    end else begin
      rel_credit <= {chosen_valid[1], chosen_slot[1], chosen_valid[0], chosen_slot[0]};
    end
  end

endmodule
