// Scoreboard and in-order issue

module vpc_assembly #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    idx_valid,
  input  logic [45:0]             idx_data,
  output logic                    idx_take,
  input  logic                    set_valid,
  input  logic [6:0]              set_slot,
  input  logic [4:0]              set_outcode,
  input  logic [127:0]            ready_clear,
  input  logic [2:0]              credit_return,
  input  logic                    word_free,
  input  logic [2:0][6:0]         lookup_slots,
  output logic [2:0][4:0]         lookup_outcode,
  input  logic [4:0]              cull_ctrl,
  output logic                    vtx_error,
  output logic [LANES-1:0]        issue_valid,
  output logic [LANES-1:0]        issue_setup,
  output logic [LANES-1:0]        issue_clip,
  output logic [LANES-1:0]        issue_reject,
  output logic [LANES-1:0]        issue_release,
  output logic [LANES-1:0][20:0]  issue_slots,
  output logic [LANES-1:0][15:0]  issue_tag,
  output logic [4:0]              issue_cull_ctrl
);

  // Keep two entries beyond the lanes so that a held entry never starves the next lane
  localparam int WINDOW = LANES + 2;

  // Reserve setup credits and clip-queue words, the only two resources behind issue that can fill.
  // The clip queue holds 66 words: 64 in the SRAM, one in its read register and one being serialized.
  localparam int SETUP_CREDITS = 32;
  localparam int CLIP_WORDS    = 66;

  // Lay out a waiting entry
  localparam int OUTCODE_AT  = 0;
  localparam int READY_AT    = 15;
  localparam int SLOT_AT     = 18;
  localparam int RELEASE_AT  = 39;
  localparam int PRIM_AT     = 40;
  localparam int ENTRY_BITS  = 41;

  logic [127:0]                      ready;
  logic [127:0][4:0]                 outcode;
  logic [127:0]                      set_hit;

  logic [1:0][ENTRY_BITS-1:0]        fetched;
  logic [1:0]                        fetched_present;
  logic [1:0][ENTRY_BITS-1:0]        look;
  logic [1:0]                        look_count;
  logic [1:0][ENTRY_BITS-1:0]        look_seen;
  logic                              append;

  logic [WINDOW-1:0][ENTRY_BITS-1:0] window;
  logic [2:0]                        window_count;
  logic [WINDOW-1:0][ENTRY_BITS-1:0] window_seen;
  logic [WINDOW-1:0][ENTRY_BITS-1:0] window_next;

  logic [LANES-1:0]                  is_setup;
  logic [LANES-1:0]                  is_clip;
  logic [LANES-1:0]                  is_reject;
  logic [LANES-1:0]                  go;
  logic [LANES-1:0]                  window_release;
  logic [LANES-1:0][20:0]            window_slots;
  logic [LANES-1:0][15:0]            lane_tag;
  logic [2:0]                        issue_count;
  logic [2:0]                        setup_issued;
  logic                              word_issued;
  logic [2:0]                        prim_issued;

  logic [15:0]                       tag;
  logic [5:0]                        credits;
  logic [6:0]                        words_used;
  logic                              issue_clk;

  // Mark a slot announced in this cycle in one waiting entry
  function automatic logic [ENTRY_BITS-1:0] snoop(
    input logic [ENTRY_BITS-1:0] entry,
    input logic                  hit_valid,
    input logic [6:0]            hit_slot,
    input logic [4:0]            hit_outcode
  );
    logic [ENTRY_BITS-1:0] result;
    result = entry;
    for (int k = 0; k < 3; k++) begin
      if (hit_valid && (entry[SLOT_AT+7*k +: 7] == hit_slot)) begin
        result[READY_AT+k]          = 1'b1;
        result[OUTCODE_AT+5*k +: 5] = hit_outcode;
      end
    end
    return result;
  endfunction

  // Decode the announced slot
  always_comb begin
    set_hit = '0;
    if (set_valid) begin
      set_hit[set_slot] = 1'b1;
    end
  end

  // Set and clear ready bits, each group of 16 slots clocked only when one of its bits changes
  for (genvar group = 0; group < 8; group++) begin : g_ready
    logic group_clk;

    vpc_clock_gate u_gate (
      .clk     (clk),
      .en      (rst || (set_valid && (set_slot[6:4] == 3'(group))) || (|ready_clear[16*group +: 16])),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst) begin
        ready[16*group +: 16] <= '0;
      end else begin
        ready[16*group +: 16] <= set_hit[16*group +: 16] | (ready[16*group +: 16] & ~ready_clear[16*group +: 16]);
      end
    end
  end

  // Keep the outcode of each slot, clocked only when its vertex is set
  for (genvar slot = 0; slot < 128; slot++) begin : g_outcode
    logic slot_clk;

    vpc_clock_gate u_gate (
      .clk     (clk),
      .en      (set_valid && (set_slot == 7'(slot))),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      outcode[slot] <= set_outcode;
    end
  end

  // Read the outcodes of a queued clip request. A slot that a queued request names is not
  // returned, so its outcode cannot change before the request has gone.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      lookup_outcode[k] <= outcode[lookup_slots[k]];
    end
  end

  // Flag a vertex written over a ready slot
  always_ff @(posedge clk) begin
    if (rst) begin
      vtx_error <= 1'b0;
    end else if (set_valid & ready[set_slot]) begin
      vtx_error <= 1'b1;
    end
  end

  // Look up the slots of an arriving transfer
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [ENTRY_BITS-1:0] entry;
      logic [6:0]            slot;
      entry[PRIM_AT]    = idx_data[23*e+22];
      entry[RELEASE_AT] = idx_data[23*e+21];
      for (int k = 0; k < 3; k++) begin
        slot                    = idx_data[23*e+7*k +: 7];
        entry[SLOT_AT+7*k +: 7] = slot;
        if (set_valid && (set_slot == slot)) begin
          entry[READY_AT+k]          = 1'b1;
          entry[OUTCODE_AT+5*k +: 5] = set_outcode;
        end else begin
          entry[READY_AT+k]          = ready[slot];
          entry[OUTCODE_AT+5*k +: 5] = outcode[slot];
        end
      end
      fetched[e]         = entry;
      fetched_present[e] = entry[PRIM_AT] | entry[RELEASE_AT];
    end
  end

  // Follow announced slots in every waiting entry
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      look_seen[m] = snoop(look[m], set_valid, set_slot, set_outcode);
    end
    for (int p = 0; p < WINDOW; p++) begin
      window_seen[p] = snoop(window[p], set_valid, set_slot, set_outcode);
    end
  end

  // Classify the oldest entries and find how many can go
  always_comb begin
    logic [ENTRY_BITS-1:0] entry;
    logic [4:0]            shared;
    logic [4:0]            crossing;
    logic                  all_ready;
    logic                  fits;
    logic [2:0]            setups;
    logic [2:0]            clips;
    logic [2:0]            prims;

    setups = 3'd0;
    clips  = 3'd0;
    prims  = 3'd0;
    for (int j = 0; j < LANES; j++) begin
      entry    = window[j];
      shared   = entry[OUTCODE_AT +: 5] & entry[OUTCODE_AT+5 +: 5] & entry[OUTCODE_AT+10 +: 5];
      crossing = entry[OUTCODE_AT +: 5] | entry[OUTCODE_AT+5 +: 5] | entry[OUTCODE_AT+10 +: 5];

      is_reject[j] = entry[PRIM_AT] & (shared != 5'd0);
      is_clip[j]   = entry[PRIM_AT] & (shared == 5'd0) & (crossing != 5'd0);
      is_setup[j]  = entry[PRIM_AT] & (crossing == 5'd0);

      if (entry[PRIM_AT]) begin
        all_ready = &entry[READY_AT +: 3];
      end else begin
        all_ready = entry[READY_AT];
      end

      setups = setups + {2'd0, is_setup[j]};
      clips  = clips + {2'd0, is_clip[j]};

      lane_tag[j] = tag + {13'd0, prims};
      prims       = prims + {2'd0, entry[PRIM_AT]};

      fits = 1'b1;
      if (is_setup[j] && ((setups > 3'd2) || ({3'd0, setups} > credits))) begin
        fits = 1'b0;
      end
      if (is_clip[j] && ((clips > 3'd2) || (words_used == 7'(CLIP_WORDS)))) begin
        fits = 1'b0;
      end

      go[j] = (3'(j) < window_count) & all_ready & fits;
      if (j > 0) begin
        go[j] = go[j] & go[j-1];
      end
    end
  end

  // Count what issues
  always_comb begin
    issue_count  = 3'd0;
    setup_issued = 3'd0;
    word_issued  = 1'b0;
    prim_issued  = 3'd0;
    for (int j = 0; j < LANES; j++) begin
      logic [ENTRY_BITS-1:0] entry;
      entry        = window[j];
      issue_count  = issue_count + {2'd0, go[j]};
      setup_issued = setup_issued + {2'd0, go[j] & is_setup[j]};
      word_issued  = word_issued | (go[j] & is_clip[j]);
      prim_issued  = prim_issued + {2'd0, go[j] & entry[PRIM_AT]};
    end
  end

  // Append the looked-up transfer once the window has room for it
  assign append   = (look_count != 2'd0) & (window_count <= 3'(LANES));
  assign idx_take = idx_valid & ((look_count == 2'd0) | append);

  // Shift out the issued entries and append behind the rest
  always_comb begin
    for (int p = 0; p < WINDOW; p++) begin
      window_next[p] = '0;
      for (int i = 0; i <= LANES; i++) begin
        if (3'(i) == issue_count) begin
          if ((p + i < WINDOW) && (3'(p + i) < window_count)) begin
            window_next[p] = window_seen[(p + i) % WINDOW];
          end
          for (int m = 0; m < 2; m++) begin
            if (append && (3'(p + i) == window_count + 3'(m)) && (2'(m) < look_count)) begin
              window_next[p] = look_seen[m];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_count <= 3'd0;
    end else if (append) begin
      window_count <= window_count - issue_count + {1'b0, look_count};
    end else begin
      window_count <= window_count - issue_count;
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
  end

  // Hold the looked-up transfer, dropping empty entries
  always_ff @(posedge clk) begin
    if (rst) begin
      look_count <= 2'd0;
    end else if (idx_take) begin
      look_count <= {1'b0, fetched_present[0]} + {1'b0, fetched_present[1]};
    end else if (append) begin
      look_count <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (idx_take) begin
      if (fetched_present[0]) begin
        look <= fetched;
      end else begin
        look[0] <= fetched[1];
      end
    end else begin
      look <= look_seen;
    end
  end

  // Register the issued entries for the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= go;
    end
  end

  // Pick the fields that travel down the lanes
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [ENTRY_BITS-1:0] entry;
      entry             = window[j];
      window_release[j] = entry[RELEASE_AT];
      window_slots[j]   = entry[SLOT_AT +: 21];
    end
  end

  always_ff @(posedge clk) begin
    issue_setup   <= is_setup;
    issue_clip    <= is_clip;
    issue_reject  <= is_reject;
    issue_release <= window_release;
  end

  vpc_clock_gate u_issue_gate (
    .clk     (clk),
    .en      (go[0]),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_slots     <= window_slots;
    issue_tag       <= lane_tag;
    issue_cull_ctrl <= cull_ctrl;
  end

  // Count tags and reservations
  always_ff @(posedge clk) begin
    if (rst) begin
      tag        <= 16'd0;
      credits    <= 6'(SETUP_CREDITS);
      words_used <= 7'd0;
    end else begin
      tag        <= tag + {13'd0, prim_issued};
      credits    <= credits - {3'd0, setup_issued} + {3'd0, credit_return};
      words_used <= words_used + {6'd0, word_issued} - {6'd0, word_free};
    end
  end

endmodule
