// Blackfish-VPC top-level testbench

module vpc_tb;

  // Case capacity
  localparam int MAX_VERTICES = 16384;
  localparam int MAX_TRANSFERS = 16384;
  localparam int MAX_PRIMS = 2 * MAX_TRANSFERS;
  localparam int MAX_REQUESTS = 8192;

  // Figures from the specification
  localparam int LATENCY_LIMIT = 28;
  localparam int SETUP_CREDITS = 32;
  localparam int SETTLE_CYCLES = 8;
  localparam real CFG_PERIOD_NS = 3.333;

  // Bench limits
  localparam int STALL_CYCLES = 3000;
  localparam int QUIET_CYCLES = 64;
  localparam int MAX_ERRORS = 20;
  localparam int REGISTER_TIMEOUT = 600;
  localparam int CREDIT_HOLD_CYCLES = 100;
  localparam int BURST_DELAY = 24;
  localparam int QUIET_ACK_LIMIT = 6;
  // A core-register read is acknowledged in its eighth cfg_clk cycle, or two later after a slow synchronizer
  localparam int CORE_READ_ACK_LIMIT = 9;
  localparam int QUIET_WATCH = 16;
  localparam int CLEAR_MARGIN = 8;

  // Index entries that can wait ahead of issue: port register, 32-word queue, its read register and the
  // issue stage, two entries each
  localparam int ENTRIES_BEFORE_ISSUE = 70;
  localparam int ARITH_SETS = 6;

  // Bounds of a counter copy from the ports. A primitive counted as it leaves its lane shows at the setup port
  // after the pack register and the east port register. The copy follows the reg_req port register and the
  // two-stage request synchronizer, and the holding register is at least two cfg_clk periods old when reg_rdata
  // is loaded, one period before the edge that samples reg_ack.
  localparam int LANE_TO_PORT = 2;
  localparam int REQUEST_SYNC_EDGES = 2;
  localparam real COPY_AGE_CFG_PERIODS = 3.0;
  localparam int POLL_GAPS = 3;
  localparam int POLL_READS_MIN = 12;
  localparam int POLL_OPEN_MIN = 8;
  localparam int WORKLOAD_ROUNDS = 2;

  // Register addresses
  localparam logic [15:0] ADDR_VP_SCALE_X = 16'h0000;
  localparam logic [15:0] ADDR_VP_SCALE_Y = 16'h0004;
  localparam logic [15:0] ADDR_VP_OFFSET_X = 16'h0008;
  localparam logic [15:0] ADDR_CULL_CTRL = 16'h0018;
  localparam logic [15:0] ADDR_SAMPLE_POS = 16'h001C;
  localparam logic [15:0] ADDR_STATUS = 16'h0020;
  localparam logic [15:0] ADDR_PRIM_COUNT = 16'h0024;

  // Stimulus modes
  localparam int CREDIT_PROMPT = 0;
  localparam int CREDIT_BURST = 1;
  localparam int CLIP_HIGH = 0;
  localparam int CLIP_RANDOM = 1;
  localparam int CLIP_TOGGLE = 2;

  // Ports
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;
  logic         vtx_valid = 1'b0;
  logic         vtx_ready;
  logic [127:0] vtx_pos = '0;
  logic [6:0]   vtx_slot = '0;
  logic         idx_valid = 1'b0;
  logic         idx_ready;
  logic [45:0]  idx_data = '0;
  logic [15:0]  rel_credit;
  logic [1:0]   setup_valid;
  logic [703:0] setup_prim;
  logic [1:0]   setup_credit = 2'b00;
  logic         clip_valid;
  logic         clip_ready = 1'b1;
  logic [31:0]  clip_data;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  vpc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .vtx_valid    (vtx_valid),
    .vtx_ready    (vtx_ready),
    .vtx_pos      (vtx_pos),
    .vtx_slot     (vtx_slot),
    .idx_valid    (idx_valid),
    .idx_ready    (idx_ready),
    .idx_data     (idx_data),
    .rel_credit   (rel_credit),
    .setup_valid  (setup_valid),
    .setup_prim   (setup_prim),
    .setup_credit (setup_credit),
    .clip_valid   (clip_valid),
    .clip_ready   (clip_ready),
    .clip_data    (clip_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // Run identity and error count
  string  test_name = "";
  string  case_root = "tests/cases";
  string  pass_name = "start";
  int     error_count = 0;
  longint cycle = 0;
  int unsigned random_state = 32'h2545_f491;

  // Case files
  logic [135:0] vertex_mem [MAX_VERTICES];
  logic [255:0] vertex_out_mem [MAX_VERTICES];
  logic [63:0]  index_mem [MAX_TRANSFERS];
  logic [351:0] setup_mem [MAX_PRIMS];
  logic [63:0]  clip_mem [MAX_PRIMS];
  logic [31:0]  sizes_mem [4];
  logic [31:0]  settings_mem [14];
  logic [31:0]  counts_mem [5];

  // Case tables derived at load
  string  case_name = "";
  int     vertex_total = 0;
  int     transfer_total = 0;
  int     setup_total = 0;
  int     clip_total = 0;
  int     prim_total = 0;
  int     vertex_use [MAX_VERTICES];
  int     position_of [int];
  int     gate [MAX_TRANSFERS];
  int     need_count [MAX_TRANSFERS];
  int     need_slot [MAX_TRANSFERS][6];
  int     need_use [MAX_TRANSFERS][6];
  int     release_use [MAX_TRANSFERS][2];
  int     tag_transfer [MAX_PRIMS];
  int     tag_entry [MAX_PRIMS];
  int     tag_slot [MAX_PRIMS][3];
  int     tag_use [MAX_PRIMS][3];
  int     tag_position [MAX_PRIMS][3];
  bit     tag_is_clip [MAX_PRIMS];
  bit     tag_release [MAX_PRIMS];

  // Case progress
  longint vertex_cycle [MAX_VERTICES];
  longint index_cycle [MAX_TRANSFERS];
  longint setup_cycle [MAX_PRIMS];
  logic [351:0] observed_setup [MAX_PRIMS];
  logic [61:0]  observed_clip [MAX_PRIMS];
  int     vertices_sent = 0;
  int     transfers_sent = 0;
  int     prims_sent = 0;
  int     setup_received = 0;
  int     clip_received = 0;
  int     releases_done = 0;
  longint case_start_cycle = 0;
  longint last_activity = 0;
  longint last_setup_cycle = 0;
  longint last_clip_done = -1;
  bit     case_aborted = 1'b0;
  logic [15:0] tag_offset = 16'h0000;
  int     count_base [5];
  int     epoch_counts [5];

  // Slot ownership, relative to the case
  int     release_count [128];
  int     slot_vertices [128];
  int     release_pending [128];
  int     clip_names [128];
  longint last_release_cycle [128];

  // Release order, for slots whose time of entry into the pending mask the bench can infer
  localparam int KNOWN_NONE = 0;
  localparam int KNOWN_SETUP = 1;
  localparam int KNOWN_CLIP = 2;
  int     known_kind [128];
  longint known_key [128];
  longint known_left [128];
  longint clip_clear_cycle [128];
  int     left_frontier = 0;
  int     order_checks = 0;
  int     clips_taken = 0;
  int     clip_outstanding_max = 0;

  // Latency of the current case
  int     setup_latency_max = 0;
  longint setup_latency_sum = 0;
  int     setup_latency_count = 0;
  int     clip_latency_max = 0;
  int     clip_latency_count = 0;
  int     clip_queued_max = 0;
  int     run_latency_max = 0;
  int     latency_over_count = 0;
  int     latency_worst = 0;
  string  latency_worst_text = "";
  int     clip_before [MAX_PRIMS];

  // Stimulus settings of the current pass
  bit     traffic_on = 1'b0;
  int     vertex_gap_percent = 0;
  int     index_gap_percent = 0;
  int     credit_mode = CREDIT_PROMPT;
  bit     credit_hold = 1'b0;
  bit     credit_burst = 1'b0;
  int     clip_mode = CLIP_HIGH;
  int     clip_ready_percent = 50;
  bit     clip_hold_after_first = 1'b0;
  bit     early_index = 1'b0;
  bit     pause_vertices = 1'b0;
  bit     check_latency = 1'b0;
  bit     switch_check = 1'b0;
  int     switch_min = 0;
  int     switch_max = 0;
  bit     expect_first_transfer = 1'b0;
  bit     first_vertex_ready_seen = 1'b0;
  bit     first_index_ready_seen = 1'b0;
  bit     manual_vertex_request = 1'b0;
  logic [127:0] manual_pos = '0;
  logic [6:0]   manual_slot = '0;
  bit     offer_manual = 1'b0;
  longint owed_credits [$];

  // Core reset as the block sees it
  logic [3:0] reset_history = 4'h0;
  int     reset_samples = 0;
  bit     core_window = 1'b0;
  bit     core_window_prev = 1'b0;
  int     core_window_age = 0;
  bit     core_has_reset = 1'b0;
  int     core_resets = 0;
  bit     rst_low_prev = 1'b0;
  bit     reset_pending = 1'b0;
  logic [4:0] reset_flags = '0;

  // vtx_ready history
  bit     vtx_ready_prev = 1'b0;
  int     vtx_ready_falls = 0;
  bit     core_ready_seen = 1'b0;

  // Settle wait after a configuration reset
  bit     settle_active = 1'b0;
  realtime settle_deadline = 0.0;
  realtime settle_release_time = 0.0;
  int     settle_edges = 0;
  longint settle_release_cycle = 0;
  bit     settle_watch = 1'b0;

  // Clip port state
  bit     clip_partial = 1'b0;
  logic [30:0] clip_low_beat = '0;
  longint clip_first_cycle = 0;
  bit     clip_presenting = 1'b0;
  longint clip_present_cycle = 0;
  bit     clip_waiting = 1'b0;
  logic [31:0] clip_waiting_data = '0;

  // Register master
  bit          request_write [MAX_REQUESTS];
  logic [15:0] request_addr [MAX_REQUESTS];
  logic [31:0] request_data [MAX_REQUESTS];
  bit          request_early [MAX_REQUESTS];
  bit          request_done [MAX_REQUESTS];
  bit          request_abandoned [MAX_REQUESTS];
  logic [31:0] request_rdata [MAX_REQUESTS];
  int          request_start_vertices [MAX_REQUESTS];
  int          request_ack_vertices [MAX_REQUESTS];
  bit          request_started_in_reset [MAX_REQUESTS];
  longint      request_offer_cfg [MAX_REQUESTS];
  longint      request_ack_cfg [MAX_REQUESTS];
  longint      request_offer_cycle [MAX_REQUESTS];
  longint      request_ack_cycle [MAX_REQUESTS];
  longint      cfg_cycle = 0;
  int          requests_posted = 0;
  int          request_next = 0;
  int          request_current = -1;
  logic [3:0]  cfg_history = 4'h0;
  int          cfg_samples = 0;
  bit          cfg_window = 1'b0;
  bit          cfg_has_reset = 1'b0;
  bit          cfg_low_prev = 1'b0;
  bit          reg_ack_prev = 1'b0;
  bit          cfg_window_flagged = 1'b0;

  // Messages
  function automatic void error(string text);
    error_count++;
    $display("ERROR [%s] %s, cycle %0d (%0.1f ns): %s", test_name, pass_name, cycle, $realtime, text);
    if (error_count >= MAX_ERRORS) begin
      $display("[%s] stopping after %0d errors", test_name, error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void progress(string text);
    $display("[%s] %s, cycle %0d: %s", test_name, pass_name, cycle, text);
  endfunction

  // Draw from a fixed-seed generator so that every netlist sees the same stimulus
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  // Register names
  function automatic string settings_name(int index);
    case (index)
      0: return "VP_SCALE_X";
      1: return "VP_SCALE_Y";
      2: return "VP_OFFSET_X";
      3: return "VP_OFFSET_Y";
      4: return "GB_X";
      5: return "GB_Y";
      default: return "CULL_CTRL";
    endcase
  endfunction

  function automatic string core_name(int index);
    case (index)
      0: return "STATUS";
      1: return "PRIM_COUNT";
      2: return "SETUP_COUNT";
      3: return "CLIP_COUNT";
      4: return "REJECT_COUNT";
      default: return "CULL_COUNT";
    endcase
  endfunction

  function automatic logic [31:0] settings_reset_value(int index);
    if (index == 2 || index == 3 || index == 6) begin
      return 32'h0000_0000;
    end
    return 32'h3F80_0000;
  endfunction

  function automatic logic [31:0] settings_value(int set, int index);
    return settings_mem[7 * set + index];
  endfunction

  // Field views
  function automatic string vertex_text(logic [111:0] v);
    return $sformatf("x %06h y %06h depth %08h 1/w %08h", v[23:0], v[47:24], v[79:48], v[111:80]);
  endfunction

  function automatic string setup_difference(logic [351:0] got, logic [351:0] expected);
    string text;
    text = $sformatf("tag got %04h expected %04h", got[351:336], expected[351:336]);
    for (int k = 0; k < 3; k++) begin
      if (got[112*k +: 112] != expected[112*k +: 112]) begin
        text = {text, $sformatf("; v%0d got %s, expected %s", k, vertex_text(got[112*k +: 112]),
                                vertex_text(expected[112*k +: 112]))};
      end
    end
    return text;
  endfunction

  function automatic string clip_text(logic [61:0] record);
    return $sformatf("tag %04h slots %0d %0d %0d outcodes %02h %02h %02h top %03h", record[15:0],
                     record[22:16], record[29:23], record[36:30], record[41:37], record[46:42],
                     record[51:47], record[61:52]);
  endfunction

  // Map a vertex result of vertex_out.hex to the setup vertex layout
  function automatic logic [111:0] setup_vertex(logic [127:0] result);
    return {result[31:0], result[63:32], result[111:88], result[87:64]};
  endfunction

  function automatic logic [4:0] result_outcode(logic [127:0] result);
    return result[116:112];
  endfunction

  // Apply the lane cull test to three setup vertices
  function automatic bit lane_culls(logic [111:0] v0, logic [111:0] v1, logic [111:0] v2,
                                    logic [31:0] cull_ctrl);
    longint x0;
    longint y0;
    longint x1;
    longint y1;
    longint x2;
    longint y2;
    longint area;
    longint low;
    longint high;
    bit front;
    bit back;
    bit columns;
    bit rows;

    x0 = longint'($signed(v0[23:0]));
    y0 = longint'($signed(v0[47:24]));
    x1 = longint'($signed(v1[23:0]));
    y1 = longint'($signed(v1[47:24]));
    x2 = longint'($signed(v2[23:0]));
    y2 = longint'($signed(v2[47:24]));
    area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0);
    front = cull_ctrl[2] ? (area < 0) : (area > 0);
    back = (area != 0) && !front;

    // Find a pixel center inside the bounding box
    low = (x0 < x1 ? x0 : x1);
    low = (low < x2 ? low : x2) - 128;
    high = (x0 > x1 ? x0 : x1);
    high = (high > x2 ? high : x2) - 128;
    columns = (high >>> 8) >= ((low + 255) >>> 8);
    low = (y0 < y1 ? y0 : y1);
    low = (low < y2 ? low : y2) - 128;
    high = (y0 > y1 ? y0 : y1);
    high = (high > y2 ? high : y2) - 128;
    rows = (high >>> 8) >= ((low + 255) >>> 8);

    return (cull_ctrl[0] && back) || (cull_ctrl[1] && front) || (cull_ctrl[3] && area == 0) ||
           (cull_ctrl[4] && !(columns && rows));
  endfunction

  // Run clk at the period given by +period_ns
  real clk_period_ns = 0.888;

  initial begin
    real half_ns;
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      $display("[bench] clk period %0.3f ns", clk_period_ns);
    end
    half_ns = clk_period_ns / 2.0;
    forever begin
      #(half_ns) clk = ~clk;
    end
  end

  // Run cfg_clk at 3.333 ns, started at an unrelated phase
  initial begin
    #(1.237);
    forever begin
      #(1.6665) cfg_clk = ~cfg_clk;
    end
  end

  // Clear what is known of the release order
  function automatic void forget_release_order();
    for (int s = 0; s < 128; s++) begin
      known_kind[s] = KNOWN_NONE;
      known_key[s] = -1;
      known_left[s] = -1;
      clip_clear_cycle[s] = -1;
    end
    left_frontier = 0;
    clips_taken = 0;
  endfunction

  // Reset the bench's own units with the core
  function automatic void enter_core_reset();
    core_has_reset = 1'b1;
    reset_pending = 1'b0;
    core_resets++;
    for (int s = 0; s < 128; s++) begin
      release_count[s] = 0;
      slot_vertices[s] = 0;
      release_pending[s] = 0;
      clip_names[s] = 0;
      last_release_cycle[s] = -1;
    end
    owed_credits.delete();
    credit_burst = 1'b0;
    clip_partial = 1'b0;
    clip_presenting = 1'b0;
    clip_waiting = 1'b0;
    vertices_sent = 0;
    transfers_sent = 0;
    prims_sent = 0;
    setup_received = 0;
    clip_received = 0;
    releases_done = 0;
    last_clip_done = -1;
    tag_offset = 16'h0000;
    for (int k = 0; k < 5; k++) begin
      epoch_counts[k] = 0;
    end
    reset_flags = '0;
    first_vertex_ready_seen = 1'b0;
    first_index_ready_seen = 1'b0;
    core_ready_seen = 1'b0;
    forget_release_order();
  endfunction

  function automatic void check_idle_in_reset();
    logic [4:0] seen;
    seen = {vtx_ready, idx_ready, setup_valid != 2'b00, clip_valid, rel_credit[7] | rel_credit[15]};
    for (int k = 0; k < 5; k++) begin
      if (seen[k] && !reset_flags[k]) begin
        reset_flags[k] = 1'b1;
        case (k)
          4: error("vtx_ready is high while the core is in reset");
          3: error("idx_ready is high while the core is in reset");
          2: error($sformatf("setup_valid is %b while the core is in reset", setup_valid));
          1: error("clip_valid is high while the core is in reset");
          default: error($sformatf("rel_credit %04h returns a slot while the core is in reset", rel_credit));
        endcase
      end
    end
  endfunction

  // Find the start of a primitive, the later of its index transfer and its last vertex
  function automatic longint prim_start(int tag);
    longint start;
    int position;
    start = index_cycle[tag_transfer[tag]];
    for (int k = 0; k < 3; k++) begin
      position = tag_position[tag][k];
      if (vertex_cycle[position] < 0) begin
        error($sformatf("primitive tag %0d came out before its vertex %0d (slot %0d) was sent", tag, position,
                        tag_slot[tag][k]));
        return -1;
      end
      if (vertex_cycle[position] > start) begin
        start = vertex_cycle[position];
      end
    end
    return start;
  endfunction

  function automatic int prim_of_tag(logic [15:0] tag);
    return int'(16'(tag - tag_offset));
  endfunction

  // Vertex port
  function automatic void watch_vertex(bit taken);
    int position;
    if (expect_first_transfer && !first_vertex_ready_seen && vtx_ready) begin
      first_vertex_ready_seen = 1'b1;
      if (vtx_valid) begin
        progress("a vertex is taken in the first cycle vtx_ready is high");
      end else begin
        error("vtx_ready rose after the reset with no vertex offered, so the first-cycle transfer was not exercised");
      end
    end
    if (!taken) begin
      return;
    end
    last_activity = cycle;
    slot_vertices[vtx_slot]++;
    if (offer_manual) begin
      return;
    end
    position = vertices_sent;
    vertex_cycle[position] = cycle;
    vertices_sent++;
  endfunction

  // Index port
  function automatic void watch_index(bit taken);
    int transfer;
    int tag;
    int slot;
    logic [22:0] entry;
    if (expect_first_transfer && !first_index_ready_seen && idx_ready) begin
      first_index_ready_seen = 1'b1;
      if (idx_valid) begin
        progress("an index transfer is taken in the first cycle idx_ready is high");
      end else begin
        error("idx_ready rose after the reset with no index transfer offered, so the first-cycle transfer was not exercised");
      end
    end
    if (!taken) begin
      return;
    end
    last_activity = cycle;
    transfer = transfers_sent;
    index_cycle[transfer] = cycle;
    for (int e = 0; e < 2; e++) begin
      entry = idx_data[23*e +: 23];
      if (entry[22]) begin
        tag = prims_sent;
        for (int k = 0; k < 3; k++) begin
          slot = tag_slot[tag][k];
          if (release_count[slot] != tag_use[tag][k]) begin
            error($sformatf("index transfer %0d names slot %0d for use %0d, but the slot has been returned %0d times",
                            transfer, slot, tag_use[tag][k], release_count[slot]));
          end
          if (tag_is_clip[tag]) begin
            clip_names[slot]++;
          end
        end
        if (tag_is_clip[tag]) begin
          clips_taken++;
        end
        prims_sent++;
      end
      if (entry[21]) begin
        slot = int'(entry[6:0]);
        if (!entry[22] && release_count[slot] != release_use[transfer][e]) begin
          error($sformatf("release-only entry of index transfer %0d names slot %0d for use %0d, but the slot has been returned %0d times",
                          transfer, slot, release_use[transfer][e], release_count[slot]));
        end
        release_pending[slot]++;
      end
    end
    transfers_sent++;

    // Entries beyond the index queue and the issue stage have issued, so their clip requests are outstanding
    if (clips_taken - clip_received - ENTRIES_BEFORE_ISSUE > clip_outstanding_max) begin
      clip_outstanding_max = clips_taken - clip_received - ENTRIES_BEFORE_ISSUE;
    end
  endfunction

  // Entries up to an observed output have left their lanes and marked their releases
  function automatic void advance_frontier(int entry_limit);
    int transfer;
    int slot;
    logic [22:0] entry;
    while (left_frontier < entry_limit && left_frontier < 2 * transfer_total) begin
      transfer = left_frontier / 2;
      entry = index_mem[transfer][23 * (left_frontier % 2) +: 23];
      slot = int'(entry[6:0]);
      if (entry[21] && release_count[slot] == release_use[transfer][left_frontier % 2]) begin
        known_left[slot] = cycle;
      end
      left_frontier++;
    end
  endfunction

  // Check that no known slot was passed over for a slot that became releasable no earlier
  function automatic void check_release_order(int slot, bit valid0, int slot0, bit valid1, int slot1);
    string source;
    if (known_kind[slot] == KNOWN_NONE) begin
      return;
    end
    source = "releasing primitives on setup";
    if (known_kind[slot] == KNOWN_CLIP) begin
      source = "last clip requests done";
    end
    order_checks++;
    for (int other = 0; other < 128; other++) begin
      if ((valid0 && other == slot0) || (valid1 && other == slot1)) begin
        continue;
      end
      if (known_kind[other] != known_kind[slot] || known_key[other] > known_key[slot]) begin
        continue;
      end
      if (!(valid0 && valid1 && slot0 < other && slot1 < other)) begin
        error($sformatf("rel_credit returns slot %0d but not slot %0d, which could go no later (%s at cycle %0d and %0d); credit 0 %s, credit 1 %s",
                        slot, other, source, known_key[other], known_key[slot], valid0 ? $sformatf("slot %0d", slot0) : "idle",
                        valid1 ? $sformatf("slot %0d", slot1) : "idle"));
        known_kind[other] = KNOWN_NONE;
      end
    end
  endfunction

  // Slot release
  function automatic void watch_credits();
    int slot;
    bit valid0;
    bit valid1;
    int slot0;
    int slot1;

    // Check that a single credit is on credit 0 and that credit 0 carries the lower slot
    valid0 = rel_credit[7];
    valid1 = rel_credit[15];
    slot0 = int'(rel_credit[6:0]);
    slot1 = int'(rel_credit[14:8]);
    if (valid1 && !valid0) begin
      error($sformatf("rel_credit returns slot %0d alone on credit 1", slot1));
    end else if (valid1 && slot0 >= slot1) begin
      error($sformatf("rel_credit returns slot %0d on credit 0 and slot %0d on credit 1", slot0, slot1));
    end
    if (valid0) begin
      check_release_order(slot0, valid0, slot0, valid1, slot1);
    end
    if (valid1) begin
      check_release_order(slot1, valid0, slot0, valid1, slot1);
    end

    for (int c = 0; c < 2; c++) begin
      if (rel_credit[8*c + 7]) begin
        slot = int'(rel_credit[8*c +: 7]);
        last_activity = cycle;
        if (release_pending[slot] == 0) begin
          error($sformatf("rel_credit %0d returns slot %0d, but no entry that releases its current use has been sent",
                          c, slot));
          continue;
        end
        if (slot_vertices[slot] <= release_count[slot]) begin
          error($sformatf("rel_credit %0d returns slot %0d before its vertex was sent", c, slot));
        end
        if (clip_names[slot] > 0) begin
          error($sformatf("rel_credit %0d returns slot %0d while %0d clip request(s) that name it have not sent their second beat",
                          c, slot, clip_names[slot]));
        end
        release_pending[slot]--;
        release_count[slot]++;
        last_release_cycle[slot] = cycle;
        releases_done++;
        known_kind[slot] = KNOWN_NONE;
        known_left[slot] = -1;
      end
    end
  endfunction

  // Hold vtx_ready through the settle wait after a configuration reset
  function automatic void watch_ready();
    bit fall;
    bit rise;
    real delay;
    fall = vtx_ready_prev && !vtx_ready;
    rise = !vtx_ready_prev && vtx_ready;
    delay = ($realtime - settle_release_time) / CFG_PERIOD_NS;
    if (fall) begin
      vtx_ready_falls++;
    end
    if (settle_active && fall) begin
      error($sformatf("vtx_ready fell %0.1f cfg_clk cycles after cfg_rst_n was sampled high, so a settings update reached the core before the %0d-cycle settle wait ended",
                      delay, SETTLE_CYCLES));
    end else if (settle_active && rise && !core_ready_seen) begin
      error($sformatf("vtx_ready rose %0.1f cfg_clk cycles after cfg_rst_n was sampled high, so the core took a register set before the %0d-cycle settle wait ended",
                      delay, SETTLE_CYCLES));
    end else if (settle_watch && (fall || (rise && !core_ready_seen))) begin
      settle_watch = 1'b0;
      progress($sformatf("vtx_ready %s %0d cycles (%0.1f cfg_clk cycles) after cfg_rst_n was sampled high", fall ? "fell" : "rose",
                         cycle - settle_release_cycle, delay));
    end
    if (vtx_ready) begin
      core_ready_seen = 1'b1;
    end
  endfunction

  // Report the first latency over the limit at once and the rest at the end of the case
  function automatic void latency_over(int latency, string text);
    latency_over_count++;
    if (latency_over_count == 1) begin
      error(text);
    end
    if (latency > latency_worst) begin
      latency_worst = latency;
      latency_worst_text = text;
    end
  endfunction

  // Setup port
  function automatic void take_setup(logic [351:0] data);
    int index;
    int tag;
    int slot;
    int latency;
    longint start;
    logic [351:0] expected;
    index = setup_received;
    last_activity = cycle;
    last_setup_cycle = cycle;
    if (index >= MAX_PRIMS) begin
      error("more setup slots than the bench can hold");
      return;
    end
    setup_cycle[index] = cycle;
    observed_setup[index] = data;
    setup_received++;
    if (!reset_pending) begin
      owed_credits.push_back(cycle);
    end
    if (credit_hold && owed_credits.size() > SETUP_CREDITS) begin
      error($sformatf("setup primitive tag %04h came out with %0d already outstanding and every credit held",
                      data[351:336], SETUP_CREDITS));
    end

    // Compare with the expected stream
    if (!switch_check) begin
      if (index >= setup_total) begin
        error($sformatf("setup slot %0d (tag %04h) is beyond the %0d expected", index, data[351:336], setup_total));
        return;
      end
      expected = setup_mem[index];
      expected[351:336] = expected[351:336] + tag_offset;
      if (data != expected) begin
        error($sformatf("setup slot %0d: %s", index, setup_difference(data, expected)));
      end
    end

    // Measure the latency
    tag = prim_of_tag(data[351:336]);
    if (tag < 0 || tag >= prims_sent) begin
      error($sformatf("setup primitive tag %04h has not been sent on the index port", data[351:336]));
      return;
    end

    // A setup primitive marks its release when it leaves its lane, a fixed number of cycles before setup
    advance_frontier(tag_entry[tag] + 1);
    slot = tag_slot[tag][0];
    if (tag_release[tag] && release_count[slot] == tag_use[tag][0] && clip_names[slot] == 0 &&
        clip_clear_cycle[slot] + longint'(CLEAR_MARGIN) <= cycle) begin
      known_kind[slot] = KNOWN_SETUP;
      known_key[slot] = cycle;
    end

    start = prim_start(tag);
    if (start < 0) begin
      return;
    end
    latency = int'(cycle - start);
    setup_latency_sum += longint'(latency);
    setup_latency_count++;
    if (latency > setup_latency_max) begin
      setup_latency_max = latency;
    end
    if (check_latency && latency > LATENCY_LIMIT) begin
      latency_over(latency, $sformatf("setup primitive tag %04h took %0d cycles from its last input at cycle %0d (index transfer %0d), over %0d, with %0d older clip requests not yet sent",
                                      data[351:336], latency, start, tag_transfer[tag], LATENCY_LIMIT,
                                      switch_check ? 0 : clip_before[tag] - clip_received));
    end
  endfunction

  function automatic void watch_setup();
    if (setup_valid == 2'b10) begin
      error("setup_valid is 2'b10");
    end
    if (setup_valid[0]) begin
      take_setup(setup_prim[351:0]);
    end
    if (setup_valid[1]) begin
      take_setup(setup_prim[703:352]);
    end
  endfunction

  // Clip port
  function automatic void take_clip(logic [61:0] record, longint first_cycle);
    int index;
    int tag;
    int slot;
    int latency;
    longint start;
    logic [61:0] expected;
    index = clip_received;
    last_activity = cycle;
    if (index >= MAX_PRIMS) begin
      error("more clip records than the bench can hold");
      return;
    end
    observed_clip[index] = record;
    clip_received++;

    // Compare with the expected stream
    if (!switch_check) begin
      if (index >= clip_total) begin
        error($sformatf("clip record %0d (%s) is beyond the %0d expected", index, clip_text(record), clip_total));
      end else begin
        expected = clip_mem[index][61:0];
        expected[15:0] = expected[15:0] + tag_offset;
        if (record != expected) begin
          error($sformatf("clip record %0d: got %s, expected %s", index, clip_text(record), clip_text(expected)));
        end
      end
    end

    // Check that no slot of the request was returned before this beat
    tag = prim_of_tag(record[15:0]);
    if (tag < 0 || tag >= prims_sent) begin
      error($sformatf("clip request tag %04h has not been sent on the index port", record[15:0]));
      last_clip_done = cycle;
      return;
    end
    for (int k = 0; k < 3; k++) begin
      slot = tag_slot[tag][k];
      if (release_count[slot] > tag_use[tag][k]) begin
        error($sformatf("slot %0d was returned at cycle %0d, before the second beat of clip request tag %04h",
                        slot, last_release_cycle[slot], record[15:0]));
      end
      if (tag_is_clip[tag] && clip_names[slot] > 0) begin
        clip_names[slot]--;
        if (clip_names[slot] == 0) begin
          clip_clear_cycle[slot] = cycle;
          if (known_left[slot] >= 0 && known_left[slot] + longint'(CLEAR_MARGIN) <= cycle) begin
            known_kind[slot] = KNOWN_CLIP;
            known_key[slot] = cycle;
          end
        end
      end
    end
    advance_frontier(tag_entry[tag] + 1);

    // Measure the latency to the first beat of a lone request
    start = prim_start(tag);
    if (start >= 0) begin
      latency = int'(first_cycle - start);
      if (last_clip_done <= start) begin
        clip_latency_count++;
        if (latency > clip_latency_max) begin
          clip_latency_max = latency;
        end
        if (check_latency && latency > LATENCY_LIMIT) begin
          latency_over(latency, $sformatf("lone clip request tag %04h showed its first beat %0d cycles after its last input at cycle %0d, over %0d",
                                          record[15:0], latency, start, LATENCY_LIMIT));
        end
      end else if (latency > clip_queued_max) begin
        clip_queued_max = latency;
      end
    end
    last_clip_done = cycle;
  endfunction

  function automatic void watch_clip();
    if (clip_waiting) begin
      if (!clip_valid) begin
        error($sformatf("clip_valid fell before its beat %08h was taken", clip_waiting_data));
      end else if (clip_data != clip_waiting_data) begin
        error($sformatf("clip_data changed from %08h to %08h while clip_ready was low", clip_waiting_data, clip_data));
      end
    end
    if (clip_valid && !clip_presenting) begin
      clip_presenting = 1'b1;
      clip_present_cycle = cycle;
    end
    if (clip_valid && clip_ready) begin
      clip_presenting = 1'b0;
      last_activity = cycle;
      if (clip_data[31]) begin
        if (clip_partial) begin
          error($sformatf("clip first beat %08h follows a first beat %08h with no reset between", clip_data,
                          {1'b1, clip_low_beat}));
        end
        clip_partial = 1'b1;
        clip_low_beat = clip_data[30:0];
        clip_first_cycle = clip_present_cycle;
      end else if (!clip_partial) begin
        error($sformatf("clip second beat %08h arrived with no first beat", clip_data));
      end else begin
        clip_partial = 1'b0;
        take_clip({clip_data[30:0], clip_low_beat}, clip_first_cycle);
      end
    end
    clip_waiting = clip_valid && !clip_ready;
    clip_waiting_data = clip_data;
  endfunction

  // Stimulus for the next cycle
  logic         next_vtx_valid;
  logic [127:0] next_vtx_pos;
  logic [6:0]   next_vtx_slot;
  logic         next_idx_valid;
  logic [45:0]  next_idx_data;
  logic [1:0]   next_setup_credit;
  logic         next_clip_ready;

  function automatic bit gate_met(int transfer);
    if (!early_index) begin
      return vertices_sent >= gate[transfer];
    end
    for (int k = 0; k < need_count[transfer]; k++) begin
      if (release_count[need_slot[transfer][k]] < need_use[transfer][k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void plan_vertex(bit taken);
    int slot;
    next_vtx_pos = vtx_pos;
    next_vtx_slot = vtx_slot;
    if (!rst_n || !traffic_on) begin
      next_vtx_valid = 1'b0;
      offer_manual = 1'b0;
      return;
    end

    // Hold an offered vertex until it is taken
    if (vtx_valid && !taken) begin
      next_vtx_valid = 1'b1;
      return;
    end
    if (manual_vertex_request) begin
      manual_vertex_request = 1'b0;
      offer_manual = 1'b1;
      next_vtx_valid = 1'b1;
      next_vtx_pos = manual_pos;
      next_vtx_slot = manual_slot;
      return;
    end
    offer_manual = 1'b0;
    next_vtx_valid = 1'b0;
    if (vertices_sent >= vertex_total || pause_vertices) begin
      return;
    end

    // Offer the next vertex once its slot is free
    slot = int'(vertex_mem[vertices_sent][134:128]);
    if (release_count[slot] < vertex_use[vertices_sent]) begin
      return;
    end
    if (chance(vertex_gap_percent)) begin
      return;
    end
    next_vtx_valid = 1'b1;
    next_vtx_pos = vertex_mem[vertices_sent][127:0];
    next_vtx_slot = 7'(slot);
  endfunction

  function automatic void plan_index(bit taken);
    next_idx_data = idx_data;
    if (!rst_n || !traffic_on) begin
      next_idx_valid = 1'b0;
      return;
    end
    if (idx_valid && !taken) begin
      next_idx_valid = 1'b1;
      return;
    end
    next_idx_valid = 1'b0;
    if (transfers_sent >= transfer_total || !gate_met(transfers_sent) || chance(index_gap_percent)) begin
      return;
    end
    next_idx_valid = 1'b1;
    next_idx_data = index_mem[transfers_sent][45:0];
  endfunction

  function automatic void plan_setup_credit();
    int count;
    int eligible;
    next_setup_credit = 2'b00;
    if (!rst_n || reset_pending || core_window || credit_hold) begin
      return;
    end
    if (credit_mode == CREDIT_PROMPT) begin
      count = owed_credits.size() > 2 ? 2 : owed_credits.size();
    end else begin
      // Return credits late, and in bursts
      eligible = 0;
      for (int k = 0; k < 2; k++) begin
        if (owed_credits.size() > k && owed_credits[k] + longint'(BURST_DELAY) <= cycle) begin
          eligible++;
        end
      end
      if (!credit_burst && eligible > 0 && chance(8)) begin
        credit_burst = 1'b1;
      end
      count = credit_burst ? eligible : 0;
      if (credit_burst && (eligible == 0 || chance(12))) begin
        credit_burst = 1'b0;
      end
    end
    for (int k = 0; k < count; k++) begin
      void'(owed_credits.pop_front());
    end
    if (count == 2) begin
      next_setup_credit = 2'b11;
    end else if (count == 1) begin
      next_setup_credit = chance(50) ? 2'b10 : 2'b01;
    end
  endfunction

  function automatic void plan_clip_ready();
    if (clip_hold_after_first && clip_partial) begin
      next_clip_ready = 1'b0;
    end else if (clip_mode == CLIP_RANDOM) begin
      next_clip_ready = chance(clip_ready_percent);
    end else if (clip_mode == CLIP_TOGGLE) begin
      next_clip_ready = !clip_ready;
    end else begin
      next_clip_ready = 1'b1;
    end
  endfunction

  // Core-side units: crossbar, distributor, setup and clipper
  always @(posedge clk) begin
    bit vertex_taken;
    bit index_taken;
    bit rst_low;
    cycle = cycle + 1;

    // Follow the core reset as the outputs show it, from the third edge after rst_n is sampled low
    // to the second edge after it is sampled high
    reset_history = {reset_history[2:0], rst_n};
    if (reset_samples < 4) begin
      reset_samples++;
    end
    core_window = (reset_samples >= 4) && !reset_history[3];
    rst_low = !rst_n;
    if (rst_low && !rst_low_prev) begin
      reset_pending = 1'b1;
      traffic_on = 1'b0;
      owed_credits.delete();
      credit_burst = 1'b0;
    end
    rst_low_prev = rst_low;

    // Count edges past the end of the settle wait; the core's request synchronizer and the vtx_ready
    // register take three of them
    if (settle_active && $realtime > settle_deadline) begin
      settle_edges++;
      if (settle_edges > 3) begin
        settle_active = 1'b0;
        settle_watch = 1'b1;
      end
    end

    vertex_taken = vtx_valid && vtx_ready;
    index_taken = idx_valid && idx_ready;
    if (core_window) begin
      if (!core_window_prev) begin
        enter_core_reset();
      end
      core_window_age++;
      check_idle_in_reset();
    end else begin
      core_window_age = 0;
      if (core_has_reset) begin
        watch_vertex(vertex_taken);
        watch_index(index_taken);
        watch_setup();
        watch_clip();
        watch_credits();
        watch_ready();
      end
    end
    core_window_prev = core_window;
    vtx_ready_prev = vtx_ready;

    // Drive the next cycle
    plan_vertex(vertex_taken);
    plan_index(index_taken);
    plan_setup_credit();
    plan_clip_ready();
    vtx_valid <= next_vtx_valid;
    vtx_pos <= next_vtx_pos;
    vtx_slot <= next_vtx_slot;
    idx_valid <= next_idx_valid;
    idx_data <= next_idx_data;
    setup_credit <= next_setup_credit;
    clip_ready <= next_clip_ready;
  end

  // Register master on cfg_clk
  always @(posedge cfg_clk) begin
    bit cfg_low;
    int id;
    cfg_cycle++;
    cfg_history = {cfg_history[2:0], cfg_rst_n};

    // Start the settle check on the first edge that samples cfg_rst_n high. The configuration side
    // leaves reset two edges later and waits eight cycles, so its request rises at the tenth edge.
    // The check allows it from the ninth, one cycle of margin for how the wait is counted.
    if (cfg_history[0] && !cfg_history[1]) begin
      settle_active = 1'b1;
      settle_watch = 1'b0;
      settle_edges = 0;
      settle_release_time = $realtime;
      settle_release_cycle = cycle;
      settle_deadline = $realtime + real'(SETTLE_CYCLES + 1) * CFG_PERIOD_NS;
    end
    if (cfg_samples < 4) begin
      cfg_samples++;
    end
    cfg_window = (cfg_samples >= 4) && !cfg_history[3];
    if (cfg_window) begin
      cfg_has_reset = 1'b1;
    end else begin
      cfg_window_flagged = 1'b0;
    end
    cfg_low = !cfg_rst_n;

    // Check the acknowledge
    if (cfg_has_reset) begin
      if (cfg_window && reg_ack) begin
        if (!cfg_window_flagged) begin
          error("reg_ack is high while the configuration side is in reset");
        end
        cfg_window_flagged = 1'b1;
      end else if (reg_ack && !reg_req) begin
        error("reg_ack is high with no request");
      end
      if (reg_ack && reg_ack_prev) begin
        error("reg_ack is high for two cycles in a row");
      end
      reg_ack_prev = reg_ack;
    end

    // Complete or abandon the current request
    if (request_current >= 0) begin
      id = request_current;
      if (request_abandoned[id]) begin
        request_current = -1;
      end else if (cfg_low && !cfg_low_prev) begin
        request_abandoned[id] = 1'b1;
        request_current = -1;
      end else if (cfg_has_reset && reg_req && reg_ack && !cfg_window) begin
        request_done[id] = 1'b1;
        request_rdata[id] = reg_rdata;
        request_ack_cfg[id] = cfg_cycle;
        request_ack_vertices[id] = vertices_sent;
        request_ack_cycle[id] = cycle;
        request_current = -1;
        if (request_write[id] && request_started_in_reset[id] && core_window) begin
          error($sformatf("write of %04h made while the core was in reset was acknowledged before the core left reset",
                          request_addr[id]));
        end
        if (!request_write[id] && request_addr[id][15:2] >= ADDR_STATUS[15:2] &&
            request_addr[id][15:2] <= 14'h000D && request_started_in_reset[id] && core_window &&
            reg_rdata != 32'h0) begin
          error($sformatf("read of core register %04h during a core reset returned %08h, not zero",
                          request_addr[id], reg_rdata));
        end
      end
    end
    cfg_low_prev = cfg_low;

    // Offer the next request in the following cycle
    if (request_current < 0 && request_next < requests_posted && (!cfg_low || request_early[request_next])) begin
      id = request_next;
      request_next++;
      request_current = id;
      request_start_vertices[id] = vertices_sent;
      request_offer_cfg[id] = cfg_cycle;
      request_offer_cycle[id] = cycle;
      request_started_in_reset[id] = core_window && core_window_age >= 4;
      reg_req <= 1'b1;
      reg_write <= request_write[id];
      reg_addr <= request_addr[id];
      reg_wdata <= request_data[id];
    end else if (request_current < 0) begin
      reg_req <= 1'b0;
    end
  end

  // Counter reads during traffic
  int  poll_last [5];
  int  poll_reads = 0;
  bit  poll_running = 1'b0;

  // Status polls under the workload, with counts of setup, clip, reject and cull entries older than each tag
  int  kind_before [4][MAX_PRIMS + 1];
  bit  status_polling = 1'b0;
  bit  status_poll_active = 1'b0;
  int  status_reads = 0;
  int  status_reads_streaming = 0;
  int  status_reads_open = 0;
  int  status_latency_max = 0;
  int  status_last [6];
  int  status_margin_low [6];
  int  status_margin_high [6];
  int  setup_history [$];
  int  clip_history [$];
  int  sent_history [$];
  longint history_base = 0;
  bit  stall_watch = 1'b0;
  int  stall_cycles = 0;
  int  ready_low_cycles = 0;
  int  ready_falls = 0;

  // Keep the test sequences in a class, because the simulator would otherwise inline every task at each
  // call and the build would take minutes
  class TestSequences;

    // Register access
    function int reg_post(bit write, logic [15:0] addr, logic [31:0] data, bit early);
      int id;
      id = requests_posted;
      if (id >= MAX_REQUESTS) begin
        error("too many register requests for the bench");
        $display("BENCH FAIL");
        $finish;
      end
      request_write[id] = write;
      request_addr[id] = addr;
      request_data[id] = data;
      request_early[id] = early;
      request_done[id] = 1'b0;
      request_abandoned[id] = 1'b0;
      request_rdata[id] = '0;
      requests_posted++;
      return id;
    endfunction

    function string access_name(bit write);
      string name;
      name = write ? "write" : "read";
      return name;
    endfunction

    task reg_wait(int id);
      int waited;
      waited = 0;
      while (!request_done[id] && !request_abandoned[id]) begin
        @(negedge cfg_clk);
        waited++;
        if (waited > REGISTER_TIMEOUT) begin
          error($sformatf("register %s of %04h was not acknowledged within %0d cfg_clk cycles",
                          access_name(request_write[id]), request_addr[id], REGISTER_TIMEOUT));
          request_abandoned[id] = 1'b1;
          return;
        end
      end
    endtask

    task reg_write_wait(logic [15:0] addr, logic [31:0] data);
      int id;
      id = reg_post(1'b1, addr, data, 1'b0);
      reg_wait(id);
    endtask

    task reg_read_wait(logic [15:0] addr, output logic [31:0] data);
      int id;
      id = reg_post(1'b0, addr, 32'h0, 1'b0);
      reg_wait(id);
      data = request_rdata[id];
    endtask

    task reg_expect(logic [15:0] addr, logic [31:0] expected, string what);
      logic [31:0] data;
      reg_read_wait(addr, data);
      if (data !== expected) begin
        error($sformatf("read of %04h (%s) returned %08h, expected %08h", addr, what, data, expected));
      end
    endtask

    task write_settings(int set);
      for (int r = 0; r < 7; r++) begin
        reg_write_wait(16'(4 * r), settings_value(set, r));
      end
    endtask

    // Load a case folder into the tables
    function bit file_exists(string path);
      int fd;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        return 1'b0;
      end
      $fclose(fd);
      return 1'b1;
    endfunction

    function void load_settings(string name);
      string path;
      path = {case_root, "/", name, "/settings.hex"};
      if (!file_exists(path)) begin
        error($sformatf("case file %s is missing", path));
        $display("BENCH FAIL");
        $finish;
      end
      $readmemh(path, settings_mem);
    endfunction

    function void load_case(string name, bit keep_epoch);
      string folder;
      string files [8];
      int seen [128];
      int per_slot [128];
      int scan;
      int tag;
      int slot;
      int use_index;
      logic [22:0] entry;

      folder = {case_root, "/", name};
      files = '{"sizes.hex", "settings.hex", "vertex.hex", "vertex_out.hex", "index.hex", "expect_setup.hex",
                "expect_clip.hex", "expect_counts.hex"};
      foreach (files[f]) begin
        if (!file_exists({folder, "/", files[f]})) begin
          error($sformatf("case file %s/%s is missing", folder, files[f]));
          $display("BENCH FAIL");
          $finish;
        end
      end
      $readmemh({folder, "/sizes.hex"}, sizes_mem);
      $readmemh({folder, "/settings.hex"}, settings_mem);
      $readmemh({folder, "/expect_counts.hex"}, counts_mem);
      vertex_total = int'(sizes_mem[0]);
      transfer_total = int'(sizes_mem[1]);
      setup_total = int'(sizes_mem[2]);
      clip_total = int'(sizes_mem[3]);
      if (vertex_total > MAX_VERTICES || transfer_total > MAX_TRANSFERS || setup_total > MAX_PRIMS ||
          clip_total > MAX_PRIMS) begin
        error($sformatf("case %s is larger than the bench tables", name));
        $display("BENCH FAIL");
        $finish;
      end
      $readmemh({folder, "/vertex.hex"}, vertex_mem);
      $readmemh({folder, "/vertex_out.hex"}, vertex_out_mem);
      $readmemh({folder, "/index.hex"}, index_mem);
      $readmemh({folder, "/expect_setup.hex"}, setup_mem);
      $readmemh({folder, "/expect_clip.hex"}, clip_mem);
      case_name = name;

      // Number the uses of each slot
      for (int s = 0; s < 128; s++) begin
        per_slot[s] = 0;
        seen[s] = 0;
      end
      position_of.delete();
      for (int p = 0; p < vertex_total; p++) begin
        slot = int'(vertex_mem[p][134:128]);
        vertex_use[p] = per_slot[slot];
        position_of[128 * per_slot[slot] + slot] = p;
        per_slot[slot]++;
        vertex_cycle[p] = -1;
      end

      // Find the vertex that each entry names, the latest of its slot before the gate
      scan = 0;
      tag = 0;
      for (int j = 0; j < transfer_total; j++) begin
        gate[j] = int'(index_mem[j][63:48]);
        index_cycle[j] = -1;
        need_count[j] = 0;
        if (gate[j] > vertex_total || (j > 0 && gate[j] < gate[j-1])) begin
          error($sformatf("case %s: index transfer %0d has gate %0d out of order or beyond the vertices", name, j,
                          gate[j]));
        end
        while (scan < gate[j] && scan < vertex_total) begin
          seen[vertex_mem[scan][134:128]]++;
          scan++;
        end
        for (int e = 0; e < 2; e++) begin
          entry = index_mem[j][23*e +: 23];
          release_use[j][e] = 0;
          for (int k = 0; k < 3; k++) begin
            if (!entry[22] && !(entry[21] && k == 0)) begin
              continue;
            end
            slot = int'(entry[7*k +: 7]);
            use_index = seen[slot] > 0 ? seen[slot] - 1 : 0;
            if (use_index >= per_slot[slot]) begin
              error($sformatf("case %s: index transfer %0d names slot %0d, which has no vertex", name, j, slot));
              use_index = 0;
            end
            need_slot[j][need_count[j]] = slot;
            need_use[j][need_count[j]] = use_index;
            need_count[j]++;
            if (k == 0) begin
              release_use[j][e] = use_index;
            end
            if (entry[22]) begin
              tag_slot[tag][k] = slot;
              tag_use[tag][k] = use_index;
              tag_position[tag][k] = position_of.exists(128 * use_index + slot) ? position_of[128 * use_index + slot] : 0;
            end
          end
          if (entry[22]) begin
            tag_transfer[tag] = j;
            tag_entry[tag] = 2 * j + e;
            tag_release[tag] = entry[21];
            tag_is_clip[tag] = 1'b0;
            tag++;
          end
        end
      end
      prim_total = tag;
      for (int i = 0; i < clip_total; i++) begin
        if (int'(clip_mem[i][15:0]) < prim_total) begin
          tag_is_clip[int'(clip_mem[i][15:0])] = 1'b1;
        end
      end
      for (int t = 0; t < prim_total; t++) begin
        clip_before[t] = t > 0 ? clip_before[t-1] + int'(tag_is_clip[t-1]) : 0;
      end
      if (int'(counts_mem[0]) != prim_total) begin
        error($sformatf("case %s: PRIM count %0d differs from the %0d primitive entries in index.hex", name,
                        counts_mem[0], prim_total));
      end

      // Restart the case progress, keeping the block's tag and counters across a case without reset
      if (keep_epoch) begin
        for (int s = 0; s < 128; s++) begin
          if (slot_vertices[s] != release_count[s] || release_pending[s] != 0) begin
            error($sformatf("slot %0d is still held when case %s starts", s, name));
          end
          slot_vertices[s] = 0;
          release_count[s] = 0;
          release_pending[s] = 0;
          clip_names[s] = 0;
        end
        tag_offset = 16'(epoch_counts[0]);
      end else begin
        tag_offset = 16'h0000;
      end
      for (int k = 0; k < 5; k++) begin
        count_base[k] = epoch_counts[k];
      end
      vertices_sent = 0;
      transfers_sent = 0;
      prims_sent = 0;
      setup_received = 0;
      clip_received = 0;
      releases_done = 0;
      last_clip_done = -1;
      case_aborted = 1'b0;
      forget_release_order();
      order_checks = 0;
      clip_outstanding_max = 0;
      setup_latency_max = 0;
      setup_latency_sum = 0;
      setup_latency_count = 0;
      clip_latency_max = 0;
      clip_latency_count = 0;
      clip_queued_max = 0;
      latency_over_count = 0;
      latency_worst = 0;
      latency_worst_text = "";
      progress($sformatf("case %s: %0d vertices, %0d index transfers, %0d primitives, %0d setup slots, %0d clip records",
                         name, vertex_total, transfer_total, prim_total, setup_total, clip_total));
    endfunction

    // Restore the default stimulus for a pass
    task set_pass(string name);
      pass_name = name;
      vertex_gap_percent = 0;
      index_gap_percent = 0;
      credit_mode = CREDIT_PROMPT;
      credit_hold = 1'b0;
      clip_mode = CLIP_HIGH;
      clip_hold_after_first = 1'b0;
      early_index = 1'b0;
      pause_vertices = 1'b0;
      check_latency = 1'b1;
      switch_check = 1'b0;
      expect_first_transfer = 1'b0;
    endtask

    task wait_clk(int count);
      repeat (count) @(negedge clk);
    endtask

    // Reset the core alone, for the given number of clk cycles
    task core_reset(int low_cycles);
      int resets_before;
      resets_before = core_resets;
      @(negedge clk);
      rst_n = 1'b0;
      repeat (low_cycles) @(negedge clk);
      rst_n = 1'b1;
      while (core_resets == resets_before) begin
        @(negedge clk);
      end
    endtask

    task start_traffic();
      case_start_cycle = cycle;
      last_activity = cycle;
      last_setup_cycle = cycle;
      traffic_on = 1'b1;
    endtask

    function bit case_complete();
      if (case_aborted) begin
        return 1'b1;
      end
      if (vertices_sent < vertex_total || transfers_sent < transfer_total || releases_done < vertex_total) begin
        return 1'b0;
      end
      if (clip_partial || credit_hold) begin
        return 1'b0;
      end
      if (!switch_check && (setup_received < setup_total || clip_received < clip_total)) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function logic [15:0] next_setup_tag();
      return setup_received < setup_total ? setup_mem[setup_received][351:336] + tag_offset : 16'hFFFF;
    endfunction

    function logic [15:0] next_clip_tag();
      return clip_received < clip_total ? clip_mem[clip_received][15:0] + tag_offset : 16'hFFFF;
    endfunction

    function void report_stall();
      string held;
      int listed;
      held = "";
      listed = 0;
      for (int s = 0; s < 128 && listed < 8; s++) begin
        if (slot_vertices[s] > release_count[s]) begin
          held = {held, $sformatf(" %0d(pending %0d)", s, release_pending[s])};
          listed++;
        end
      end
      error($sformatf("no progress for %0d cycles: vertices %0d/%0d, index transfers %0d/%0d, setup slots %0d/%0d (next tag %04h), clip records %0d/%0d (next tag %04h), releases %0d/%0d, vtx_ready %b, idx_ready %b, held slots:%s",
                      STALL_CYCLES, vertices_sent, vertex_total, transfers_sent, transfer_total, setup_received,
                      setup_total, next_setup_tag(), clip_received, clip_total, next_clip_tag(), releases_done,
                      vertex_total, vtx_ready, idx_ready, held));
    endfunction

    // Hold every setup credit until the block stops at its credit count
    longint full_cycle;

    task credit_hold_step();
      int outstanding;
      outstanding = owed_credits.size();
      if (outstanding >= SETUP_CREDITS) begin
        if (full_cycle < 0) begin
          full_cycle = cycle;
        end else if (cycle - full_cycle >= longint'(CREDIT_HOLD_CYCLES)) begin
          progress($sformatf("credit check: %0d setup primitives outstanding, none more in %0d cycles", outstanding,
                             CREDIT_HOLD_CYCLES));
          credit_hold = 1'b0;
        end
      end else if (cycle - last_setup_cycle > 4 * CREDIT_HOLD_CYCLES) begin
        if (!switch_check && setup_received >= setup_total) begin
          error($sformatf("credit check not possible: case %s has only %0d setup primitives", case_name,
                          setup_total));
        end else begin
          error($sformatf("only %0d setup primitives came out with every credit held, expected %0d", outstanding,
                          SETUP_CREDITS));
        end
        credit_hold = 1'b0;
      end
    endtask

    task wait_case_done();
      longint next_report;
      next_report = cycle + 4000;
      full_cycle = -1;
      while (!case_complete()) begin
        @(negedge clk);
        if (credit_hold) begin
          credit_hold_step();
        end
        if (cycle - last_activity > longint'(STALL_CYCLES)) begin
          report_stall();
          case_aborted = 1'b1;
        end
        if (cycle >= next_report) begin
          next_report = cycle + 4000;
          progress($sformatf("vertices %0d/%0d, setup slots %0d, clip records %0d, releases %0d", vertices_sent,
                             vertex_total, setup_received, clip_received, releases_done));
        end
      end

      // Let anything extra show up
      wait_clk(QUIET_CYCLES);
      traffic_on = 1'b0;
    endtask

    // Find a switch from set A to set B that explains both output streams
    function void check_switch(output int counts [5]);
      int best_reach;
      int best_switch;
      string best_text;
      logic [127:0] result [3];
      logic [4:0] outcode [3];
      logic [111:0] vertex [3];
      logic [351:0] slot_expected;
      logic [61:0] record;
      logic [31:0] cull_a;
      logic [31:0] cull_b;
      bit culled_a;
      bit culled_b;
      bit culled;
      bit control_b;
      bit bad;
      int setup_index;
      int clip_index;
      int rejected;
      int culled_count;
      int reach;
      string text;

      best_reach = -1;
      best_switch = switch_min;
      best_text = "";
      cull_a = settings_value(0, 6);
      cull_b = settings_value(1, 6);
      for (int point = switch_min; point <= switch_max; point++) begin
        setup_index = 0;
        clip_index = 0;
        rejected = 0;
        culled_count = 0;
        control_b = 1'b0;
        bad = 1'b0;
        reach = 0;
        text = "";
        for (int t = 0; t < prim_total && !bad; t++) begin
          for (int k = 0; k < 3; k++) begin
            result[k] = tag_position[t][k] < point ? vertex_out_mem[tag_position[t][k]][127:0]
                                                  : vertex_out_mem[tag_position[t][k]][255:128];
            outcode[k] = result_outcode(result[k]);
            vertex[k] = setup_vertex(result[k]);
          end
          if ((outcode[0] & outcode[1] & outcode[2]) != 5'b0) begin
            rejected++;
          end else if ((outcode[0] | outcode[1] | outcode[2]) != 5'b0) begin
            record = {10'b0, outcode[2], outcode[1], outcode[0], 7'(tag_slot[t][2]), 7'(tag_slot[t][1]),
                      7'(tag_slot[t][0]), 16'(t)};
            if (clip_index >= clip_received) begin
              bad = 1'b1;
              text = $sformatf("clip record %0d (%s) is missing", clip_index, clip_text(record));
            end else if (observed_clip[clip_index] != record) begin
              bad = 1'b1;
              text = $sformatf("clip record %0d: got %s, expected %s", clip_index, clip_text(observed_clip[clip_index]),
                               clip_text(record));
            end
            clip_index++;
          end else begin
            // CULL_CTRL travels with the entry, so it switches once, in tag order
            slot_expected = {16'(t), vertex[2], vertex[1], vertex[0]};
            culled_a = lane_culls(vertex[0], vertex[1], vertex[2], cull_a);
            culled_b = lane_culls(vertex[0], vertex[1], vertex[2], cull_b);
            if (culled_a == culled_b || control_b) begin
              culled = control_b ? culled_b : culled_a;
            end else begin
              culled = !(setup_index < setup_received && observed_setup[setup_index] == slot_expected);
              if (culled == culled_b) begin
                control_b = 1'b1;
              end
            end
            if (culled) begin
              culled_count++;
            end else begin
              if (setup_index >= setup_received) begin
                bad = 1'b1;
                text = $sformatf("setup slot %0d (tag %04h) is missing", setup_index, t);
              end else if (observed_setup[setup_index] != slot_expected) begin
                bad = 1'b1;
                text = $sformatf("setup slot %0d: %s", setup_index,
                                 setup_difference(observed_setup[setup_index], slot_expected));
              end
              setup_index++;
            end
          end
          if (!bad) begin
            reach = t + 1;
          end
        end
        if (!bad && setup_index != setup_received) begin
          bad = 1'b1;
          text = $sformatf("%0d setup slots came out, %0d expected", setup_received, setup_index);
        end
        if (!bad && clip_index != clip_received) begin
          bad = 1'b1;
          text = $sformatf("%0d clip records came out, %0d expected", clip_received, clip_index);
        end
        if (!bad) begin
          progress($sformatf("outputs match set A before vertex %0d and set B from it (allowed %0d to %0d)", point,
                             switch_min, switch_max));
          counts = '{prim_total, setup_index, clip_index, rejected, culled_count};
          return;
        end
        if (reach > best_reach) begin
          best_reach = reach;
          best_switch = point;
          best_text = text;
        end
      end
      error($sformatf("no switch from set A to set B between vertex %0d and %0d explains the outputs; with the switch at vertex %0d the first difference is at tag %0d: %s",
                      switch_min, switch_max, best_switch, best_reach, best_text));
      counts = '{prim_total, 0, 0, 0, 0};
    endfunction

    // Check the counters and STATUS at the end of a case
    task check_counters(int expected [5], logic [31:0] status);
      logic [31:0] data;
      reg_read_wait(ADDR_STATUS, data);
      if (data !== status) begin
        error($sformatf("STATUS reads %08h, expected %08h", data, status));
      end
      for (int k = 0; k < 5; k++) begin
        reg_read_wait(16'(ADDR_PRIM_COUNT + 4 * k), data);
        if (data !== 32'(expected[k])) begin
          error($sformatf("%s reads %0d, expected %0d", core_name(k + 1), data, expected[k]));
        end
      end
    endtask

    task finish_case();
      int expected [5];
      if (case_aborted) begin
        return;
      end
      if (switch_check) begin
        check_switch(expected);
      end else begin
        for (int k = 0; k < 5; k++) begin
          expected[k] = int'(counts_mem[k]);
        end
      end
      for (int k = 0; k < 5; k++) begin
        expected[k] += count_base[k];
        epoch_counts[k] = expected[k];
      end
      if (latency_over_count > 1) begin
        error($sformatf("%0d primitives of case %s were over %0d cycles; the worst: %s", latency_over_count, case_name,
                        LATENCY_LIMIT, latency_worst_text));
      end
      check_counters(expected, 32'h0);
      progress($sformatf("case %s done in %0d cycles: %0d setup slots, %0d clip records, setup latency max %0d mean %0.2f, lone clip latency max %0d over %0d, queued clip max %0d, %0d slot returns checked for order",
                         case_name, cycle - case_start_cycle, setup_received, clip_received, setup_latency_max,
                         setup_latency_count > 0 ? real'(setup_latency_sum) / real'(setup_latency_count) : 0.0,
                         clip_latency_max, clip_latency_count, clip_queued_max, order_checks));
      if (check_latency) begin
        if (setup_latency_max > run_latency_max) begin
          run_latency_max = setup_latency_max;
        end
        if (clip_latency_max > run_latency_max) begin
          run_latency_max = clip_latency_max;
        end
      end
    endtask

    // Reset the core, load a case, write its settings and run it to the end
    task run_case(string name);
      core_reset(8);
      load_case(name, 1'b0);
      write_settings(0);
      start_traffic();
      wait_case_done();
      finish_case();
    endtask

    // Power-up with the configuration side released first
    task power_up();
      pass_name = "power-up";
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      wait_clk(12);
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      wait_clk(24);
      rst_n = 1'b1;
      wait_ready("power-up");
    endtask

    task wait_ready(string what);
      int waited;
      waited = 0;
      while (!vtx_ready || !idx_ready) begin
        @(negedge clk);
        waited++;
        if (waited > 1000) begin
          error($sformatf("vtx_ready and idx_ready did not rise within 1000 cycles of the %s", what));
          return;
        end
      end
      progress($sformatf("vtx_ready and idx_ready rose %0d cycles after the %s", waited, what));
    endtask

    // Sustained workload
    task test_workload();
      int first;
      int last;
      int count;
      real rate;
      set_pass("workload");
      load_case("workload", 1'b0);
      write_settings(0);
      start_traffic();
      wait_case_done();
      finish_case();

      // Measure the steady rate between the first 200 and the last 100 primitives
      first = 200;
      last = setup_received - 101;
      if (last <= first) begin
        error($sformatf("workload gave %0d setup primitives, too few for the steady window", setup_received));
        return;
      end
      count = 0;
      for (int i = first + 1; i <= last; i++) begin
        if (setup_cycle[i] > setup_cycle[first]) begin
          count++;
        end
      end
      rate = real'(count) / real'(setup_cycle[last] - setup_cycle[first]);
      progress($sformatf("steady window cycles %0d to %0d, %0d setup primitives", setup_cycle[first],
                         setup_cycle[last], count));
      $display("FIGURE prims_per_cycle %0.3f", rate);
      $display("FIGURE latency_max_cycles %0d", run_latency_max);
      if (run_latency_max > LATENCY_LIMIT) begin
        error($sformatf("latency %0d is over %0d", run_latency_max, LATENCY_LIMIT));
      end
    endtask

    // Mixed cases with random valid gaps
    task test_mix();
      set_pass("mix");
      vertex_gap_percent = 30;
      index_gap_percent = 30;
      load_case("mix", 1'b0);
      write_settings(0);
      start_traffic();
      wait_case_done();
      finish_case();

      // Write the next settings while idle, then reset the core
      set_pass("mix_front");
      vertex_gap_percent = 30;
      index_gap_percent = 30;
      load_settings("mix_front");
      write_settings(0);
      core_reset(8);
      load_case("mix_front", 1'b0);
      start_traffic();
      wait_case_done();
      finish_case();

      // Write the next settings while the core is in reset, so that each write waits
      set_pass("mix_nocull");
      vertex_gap_percent = 30;
      index_gap_percent = 30;
      settings_during_reset("mix_nocull");
      start_traffic();
      wait_case_done();
      finish_case();
    endtask

    task settings_during_reset(string name);
      int ids [7];
      int resets_before;
      load_settings(name);
      resets_before = core_resets;
      @(negedge clk);
      rst_n = 1'b0;
      while (core_resets == resets_before || core_window_age < 8) begin
        @(negedge clk);
      end
      for (int r = 0; r < 7; r++) begin
        ids[r] = reg_post(1'b1, 16'(4 * r), settings_value(0, r), 1'b0);
      end
      wait_clk(60);
      if (request_done[ids[0]]) begin
        error("a settings write was acknowledged while the core was held in reset");
      end
      rst_n = 1'b1;
      for (int r = 0; r < 7; r++) begin
        reg_wait(ids[r]);
      end
      load_case(name, 1'b0);
    endtask

    // Backpressure, then the setup credit count after it
    task test_backpressure();
      set_pass("mix under backpressure");
      credit_mode = CREDIT_BURST;
      clip_mode = CLIP_RANDOM;
      clip_ready_percent = 40;
      check_latency = 1'b0;
      load_case("mix", 1'b0);
      write_settings(0);
      start_traffic();
      wait_case_done();
      finish_case();
      while (owed_credits.size() > 0) begin
        @(negedge clk);
      end

      // Continue without a reset, so that the count left by the backpressure is the one checked
      set_pass("credits");
      load_case("credits", 1'b1);
      write_settings(0);
      credit_hold = 1'b1;
      check_latency = 1'b0;
      start_traffic();
      wait_case_done();
      finish_case();
    endtask

    // Strip crossing the near plane
    task test_clip_strip();
      set_pass("clip_strip, clip_ready high");
      run_case("clip_strip");
      if (clip_latency_count == 0) begin
        error("clip_strip gave no lone clip request to time");
      end

      // Queue more clip requests than half the request numbering
      set_pass("clip_burst, clip_ready high");
      run_case("clip_burst");
      progress($sformatf("at least %0d clip requests were outstanding at once (index port count less %0d entries ahead of issue)",
                         clip_outstanding_max, ENTRIES_BEFORE_ISSUE));
      if (clip_outstanding_max <= 128) begin
        error("clip_burst did not show more than 128 clip requests outstanding at once");
      end
      set_pass("clip_strip, clip_ready toggling");
      clip_mode = CLIP_TOGGLE;
      check_latency = 1'b0;
      run_case("clip_strip");
    endtask

    // Releases against clip traffic
    task test_release();
      set_pass("release");
      run_case("release");
      set_pass("release, clip_ready mostly low");
      clip_mode = CLIP_RANDOM;
      clip_ready_percent = 25;
      check_latency = 1'b0;
      run_case("release");
    endtask

    // Core reset alone in mid-traffic
    task interrupt_reset_pre(int low_cycles, bit between_beats);
      int waited;
      set_pass($sformatf("reset_pre, reset of %0d cycles", low_cycles));
      check_latency = 1'b0;
      clip_hold_after_first = between_beats;
      run_case_start("reset_pre");

      // Wait for mid-traffic, a clip request cut after its first beat, and a vertex at the port
      waited = 0;
      while (between_beats ? !(clip_partial && (vtx_valid || vertices_sent == vertex_total))
                           : (vertices_sent < vertex_total * 2 / 5 || !vtx_valid)) begin
        @(negedge clk);
        waited++;
        if (waited > STALL_CYCLES) begin
          error($sformatf("reset_pre did not reach the reset point (vertices %0d, clip beat held %b, vertex offered %b)",
                          vertices_sent, clip_partial, vtx_valid));
          break;
        end
      end
      progress($sformatf("rst_n low for %0d cycles after %0d vertices, %0d setup slots and %0d clip records, vertex waiting %b, clip beat held %b",
                         low_cycles, vertices_sent, setup_received, clip_received, vtx_valid, clip_partial));
      core_reset(low_cycles);
    endtask

    task run_case_start(string name);
      core_reset(8);
      load_case(name, 1'b0);
      write_settings(0);
      start_traffic();
    endtask

    task run_reset_post();
      set_pass("reset_post");
      check_latency = 1'b0;
      early_index = 1'b1;
      expect_first_transfer = 1'b1;
      credit_hold = 1'b1;
      load_case("reset_post", 1'b0);
      start_traffic();
      wait_case_done();
      finish_case();
    endtask

    task test_core_reset();
      logic [31:0] pre_settings [7];
      load_settings("reset_pre");
      for (int r = 0; r < 7; r++) begin
        pre_settings[r] = settings_value(0, r);
      end
      load_settings("reset_post");
      for (int r = 0; r < 7; r++) begin
        if (settings_value(0, r) != pre_settings[r]) begin
          error($sformatf("reset_pre and reset_post differ in %s, so reset_post cannot start in the first ready cycle",
                          settings_name(r)));
        end
      end

      interrupt_reset_pre(6, 1'b1);
      run_reset_post();
      interrupt_reset_pre(1, 1'b0);
      run_reset_post();
      interrupt_reset_pre(2, 1'b0);
      run_reset_post();
    endtask

    // Configuration reset alone in mid-traffic
    task cfg_reset_pass(bit even);
      int writes;
      int id_flight;
      int id_first;
      longint release_cycle;
      int low_run;
      bit taken;
      set_pass(even ? "cfg_reset after an even number of writes" : "cfg_reset after an odd number of writes");
      core_reset(8);
      load_case("cfg_reset", 1'b0);
      for (int r = 0; r < 7; r++) begin
        if (settings_value(1, r) != settings_reset_value(r)) begin
          error($sformatf("case cfg_reset: set B %s is %08h, not the reset value %08h", settings_name(r),
                          settings_value(1, r), settings_reset_value(r)));
        end
      end

      // Write set A, then one more write for an even count
      cfg_reset_before();
      write_settings(0);
      writes = 7;
      if (even) begin
        reg_write_wait(ADDR_CULL_CTRL, settings_value(0, 6));
        writes++;
      end
      switch_check = 1'b1;
      start_traffic();

      // Reset the configuration side with a write in flight
      while (vertices_sent < vertex_total * 2 / 5) begin
        @(negedge clk);
      end
      id_flight = reg_post(1'b1, ADDR_VP_SCALE_X, settings_value(0, 0), 1'b0);
      while (request_current != id_flight) begin
        @(negedge cfg_clk);
      end
      @(negedge cfg_clk);
      if (request_done[id_flight]) begin
        error("the write meant to be in flight at the configuration reset was acknowledged at once");
      end
      cfg_rst_n = 1'b0;
      switch_min = vertices_sent;
      progress($sformatf("cfg_rst_n low after %0d writes with a write in flight, after %0d vertices", writes,
                         vertices_sent));
      repeat (5) @(negedge cfg_clk);

      // Offer a request so that it is already waiting in the first cycle after the reset
      id_first = reg_post(1'b0, ADDR_VP_SCALE_X, 32'h0, 1'b1);
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      release_cycle = cycle;

      // Bound the switch by the register update that follows the reset
      low_run = 0;
      taken = 1'b0;
      while (!taken && cycle < release_cycle + 300 && vertices_sent < vertex_total) begin
        @(negedge clk);
        if (!vtx_ready) begin
          low_run++;
        end else begin
          taken = low_run >= 8;
          low_run = 0;
        end
      end
      switch_max = vertices_sent;
      if (taken) begin
        progress($sformatf("register update seen %0d cycles after the configuration reset, with %0d vertices sent",
                           cycle - release_cycle, vertices_sent));
      end else begin
        progress($sformatf("no register update seen within %0d cycles of the configuration reset, with %0d vertices sent",
                           cycle - release_cycle, vertices_sent));
      end
      reg_wait(id_first);
      if (request_done[id_flight]) begin
        error("the write in flight at the configuration reset was acknowledged");
      end
      if (request_rdata[id_first] != settings_reset_value(0)) begin
        error($sformatf("VP_SCALE_X read in the first cycle after the configuration reset returned %08h, expected %08h",
                        request_rdata[id_first], settings_reset_value(0)));
      end

      wait_case_done();
      finish_case();
      for (int r = 0; r < 7; r++) begin
        reg_expect(16'(4 * r), settings_reset_value(r), settings_name(r));
      end
    endtask

    // Reset the configuration side before a pass, so that the write count starts at zero
    task cfg_reset_before();
      @(negedge cfg_clk);
      cfg_rst_n = 1'b0;
      repeat (4) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      wait_ready("configuration reset");
    endtask

    task test_cfg_reset();
      cfg_reset_pass(1'b0);
      cfg_reset_pass(1'b1);
    endtask

    // Settings change and register reads during traffic
    task poll_counters();
      int which;
      logic [31:0] data;
      which = 0;
      for (int k = 0; k < 5; k++) begin
        poll_last[k] = 0;
      end
      while (poll_running) begin
        wait_clk(30);
        if (!poll_running) begin
          break;
        end
        reg_read_wait(16'(ADDR_PRIM_COUNT + 4 * which), data);
        if (int'(data) < poll_last[which]) begin
          error($sformatf("%s went down from %0d to %0d during traffic", core_name(which + 1), poll_last[which], data));
        end
        poll_last[which] = int'(data);
        poll_reads++;
        reg_expect(ADDR_SAMPLE_POS, 32'h0, "SAMPLE_POS during traffic");
        which = (which + 1) % 5;
      end
    endtask

    task idle_register_checks();
      logic [31:0] data;
      reg_expect(ADDR_SAMPLE_POS, 32'h0, "SAMPLE_POS");
      reg_write_wait(ADDR_SAMPLE_POS, 32'hFFFF_FFFF);
      reg_expect(ADDR_SAMPLE_POS, 32'h0, "SAMPLE_POS after a write");
      reg_write_wait(16'h0040, 32'hDEAD_BEEF);
      reg_expect(16'h0040, 32'h0, "unmapped 0040 after a write");
      reg_write_wait(16'hFFFC, 32'h1234_5678);
      reg_expect(16'hFFFC, 32'h0, "unmapped FFFC after a write");
      reg_expect(16'h0100, 32'h0, "unmapped 0100");
      reg_write_wait(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
      reg_write_wait(ADDR_PRIM_COUNT, 32'h0000_0055);
      reg_expect(ADDR_PRIM_COUNT, 32'h0, "PRIM_COUNT after a write");

      // Check that the upper bits of VP_OFFSET_X and CULL_CTRL read zero
      reg_write_wait(ADDR_VP_OFFSET_X, settings_value(0, 2) | 32'hA500_0000);
      reg_expect(ADDR_VP_OFFSET_X, settings_value(0, 2) & 32'h00FF_FFFF, "VP_OFFSET_X with its upper byte written");
      reg_write_wait(ADDR_CULL_CTRL, settings_value(0, 6) | 32'hFFFF_FFE0);
      reg_expect(ADDR_CULL_CTRL, settings_value(0, 6) & 32'h0000_001F, "CULL_CTRL with its upper bits written");

      // Check that address bits 1:0 are ignored
      reg_read_wait(ADDR_VP_SCALE_Y | 16'h0003, data);
      if (data != settings_value(0, 1)) begin
        error($sformatf("read of 0007 returned %08h, expected VP_SCALE_Y %08h", data, settings_value(0, 1)));
      end
    endtask

    task test_config();
      int changed [$];
      int first_id;
      int id;
      set_pass("config_change");
      core_reset(8);
      load_case("config_change", 1'b0);
      write_settings(0);
      idle_register_checks();
      switch_check = 1'b1;
      start_traffic();
      poll_running = 1'b1;
      fork
        poll_counters();
      join_none

      // Write set B in mid-traffic
      while (vertices_sent < vertex_total * 2 / 5) begin
        @(negedge clk);
      end
      for (int r = 0; r < 7; r++) begin
        if (settings_value(1, r) != settings_value(0, r)) begin
          changed.push_back(r);
        end
      end
      if (changed.size() == 0) begin
        error("case config_change has the same settings in set A and set B");
      end

      // Stop the vertices while several registers change, because no vertex may see part of set B
      if (changed.size() > 1) begin
        pause_vertices = 1'b1;
        while (vtx_valid) begin
          @(negedge clk);
        end
      end
      first_id = -1;
      id = -1;
      foreach (changed[i]) begin
        id = reg_post(1'b1, 16'(4 * changed[i]), settings_value(1, changed[i]), 1'b0);
        if (first_id < 0) begin
          first_id = id;
        end
        reg_wait(id);
      end
      pause_vertices = 1'b0;
      if (id >= 0) begin
        switch_min = request_start_vertices[first_id];
        switch_max = request_ack_vertices[id];
        progress($sformatf("set B written (%0d registers) between vertex %0d and %0d", changed.size(), switch_min,
                           switch_max));
      end
      wait_case_done();
      poll_running = 1'b0;
      wait_clk(400);
      progress($sformatf("%0d counter reads and as many SAMPLE_POS reads during traffic", poll_reads));
      finish_case();
      for (int k = 0; k < 5; k++) begin
        if (poll_last[k] > epoch_counts[k]) begin
          error($sformatf("%s read %0d during traffic, above its final %0d", core_name(k + 1), poll_last[k],
                          epoch_counts[k]));
        end
      end
      for (int r = 0; r < 7; r++) begin
        reg_expect(16'(4 * r), settings_value(1, r), settings_name(r));
      end
    endtask

    // Accesses that start no handshake
    int quiet_count = 0;
    int quiet_in_traffic = 0;
    int quiet_latency_max = 0;

    task wait_vertex_ready();
      int waited;
      waited = 0;
      while (!vtx_ready) begin
        @(negedge clk);
        waited++;
        if (waited > 1000) begin
          error("vtx_ready stayed low for 1000 cycles before a register access");
          return;
        end
      end
    endtask

    task quiet_access(bit write, logic [15:0] addr, logic [31:0] data, logic [31:0] expected);
      int id;
      int falls;
      int latency;
      bit traffic;
      string during;
      wait_vertex_ready();
      falls = vtx_ready_falls;
      traffic = traffic_on && vertices_sent > 0 && vertices_sent < vertex_total;
      during = "";
      if (traffic) begin
        during = " in traffic";
      end
      id = reg_post(write, addr, data, 1'b0);
      reg_wait(id);
      if (!request_done[id]) begin
        return;
      end
      wait_clk(QUIET_WATCH);

      // Check the answer time, vtx_ready and the read data
      latency = int'(request_ack_cfg[id] - request_offer_cfg[id]);
      if (latency > quiet_latency_max) begin
        quiet_latency_max = latency;
      end
      if (latency > QUIET_ACK_LIMIT) begin
        error($sformatf("%s of %04h took %0d cfg_clk cycles, over %0d for an access that starts no handshake",
                        access_name(write), addr, latency, QUIET_ACK_LIMIT));
      end
      if (vtx_ready_falls != falls) begin
        error($sformatf("vtx_ready fell during a %s of %04h%s, which must start no handshake", access_name(write), addr,
                        during));
      end
      if (!write && request_rdata[id] !== expected) begin
        error($sformatf("read of %04h returned %08h, expected %08h", addr, request_rdata[id], expected));
      end
      quiet_count++;
      if (traffic) begin
        quiet_in_traffic++;
      end
    endtask

    task core_read_in_traffic(logic [15:0] addr);
      int id;
      int falls;
      int latency;
      wait_vertex_ready();
      falls = vtx_ready_falls;
      id = reg_post(1'b0, addr, 32'h0, 1'b0);
      reg_wait(id);
      wait_clk(4);
      if (!request_done[id]) begin
        return;
      end
      latency = int'(request_ack_cfg[id] - request_offer_cfg[id]);
      if (vtx_ready_falls != falls) begin
        error($sformatf("vtx_ready fell during a read of core register %04h in traffic, which must take no register set",
                        addr));
      end
      if (latency > CORE_READ_ACK_LIMIT) begin
        error($sformatf("read of core register %04h took %0d cfg_clk cycles, over %0d", addr, latency,
                        CORE_READ_ACK_LIMIT));
      end
    endtask

    // Write to read-only and unmapped addresses while idle
    task idle_writes();
      quiet_access(1'b1, 16'h0038, 32'hFFFF_FFFF, 32'h0);
      quiet_access(1'b1, 16'h003C, 32'h5A5A_5A5A, 32'h0);
      quiet_access(1'b1, 16'h0040, 32'h0000_0001, 32'h0);
      quiet_access(1'b1, 16'hFFFC, 32'h8000_0000, 32'h0);
      quiet_access(1'b1, ADDR_SAMPLE_POS, 32'h1234_5678, 32'h0);
    endtask

    // Access each address that starts no handshake, a share of them in each case; a core register only by
    // a write, because a read of one starts the status fetch, which core_read_in_traffic checks
    task traffic_accesses(int share);
      logic [15:0] addresses [$];
      int item;
      quiet_access(1'b0, 16'h0038, 32'h0, 32'h0);
      quiet_access(1'b0, 16'h003C, 32'h0, 32'h0);
      addresses = '{16'h0038, 16'h003C, 16'h003B, 16'h0040, 16'h0044, 16'h007C, 16'h0080, 16'h00FC, 16'h0100,
                    16'h0420, 16'h1000, 16'h4020, 16'h8024, 16'hFFE0, 16'hFFFC, ADDR_SAMPLE_POS, ADDR_STATUS,
                    16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0034};
      for (item = share - 1; item < addresses.size(); item += ARITH_SETS) begin
        if (addresses[item][15:2] < ADDR_STATUS[15:2] || addresses[item][15:2] > 14'h000D) begin
          quiet_access(1'b0, addresses[item], 32'h0, 32'h0);
        end
        quiet_access(1'b1, addresses[item], 32'hFFFF_FFFF, 32'h0);
      end
      for (int r = 0; r < 7; r++) begin
        if (r % ARITH_SETS == share - 1 || r == 6) begin
          quiet_access(1'b0, 16'(4 * r), 32'h0, settings_value(0, r));
        end
      end
      core_read_in_traffic(16'(ADDR_STATUS + 4 * (share % 6)));
    endtask

    // Settings sweep, written set by set while idle
    task test_arith();
      for (int k = 1; k <= ARITH_SETS; k++) begin
        set_pass($sformatf("arith_%0d", k));
        load_case($sformatf("arith_%0d", k), 1'b1);
        idle_writes();
        write_settings(0);
        start_traffic();
        traffic_accesses(k);
        wait_case_done();
        finish_case();
      end
      progress($sformatf("%0d accesses that start no handshake, %0d of them in traffic, answered in at most %0d cfg_clk cycles",
                         quiet_count, quiet_in_traffic, quiet_latency_max));
    endtask

    // Power-up in each order, a protocol error and case small
    task test_powerup();
      int id;
      int expected [5];

      // Release the configuration side first and read core registers while the core is still in reset
      set_pass("power-up, configuration first");
      wait_clk(12);
      id = reg_post(1'b0, ADDR_VP_SCALE_X, 32'h0, 1'b1);
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      reg_wait(id);
      if (request_rdata[id] != settings_reset_value(0)) begin
        error($sformatf("VP_SCALE_X read after power-up returned %08h", request_rdata[id]));
      end
      reg_expect(ADDR_PRIM_COUNT, 32'h0, "PRIM_COUNT while the core is in reset");
      reg_expect(ADDR_STATUS, 32'h0, "STATUS while the core is in reset");
      load_case("small", 1'b0);
      write_settings_in_reset();
      start_traffic();
      wait_case_done();
      finish_case();

      // Send a vertex for a slot that is still ready
      set_pass("protocol error");
      manual_slot = 7'd5;
      manual_pos = vertex_mem[0][127:0];
      traffic_on = 1'b1;
      manual_vertex_request = 1'b1;
      wait_clk(60);
      manual_vertex_request = 1'b1;
      wait_clk(60);
      traffic_on = 1'b0;
      for (int k = 0; k < 5; k++) begin
        expected[k] = epoch_counts[k];
      end
      check_counters(expected, 32'h1);
      core_reset(8);
      wait_ready("core reset");
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after a core reset");

      // Assert both resets, then release the core first
      set_pass("power-up, core first");
      @(negedge clk);
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      wait_clk(10);
      rst_n = 1'b1;
      for (int i = 0; i < 150; i++) begin
        @(negedge clk);
        if (vtx_ready || idx_ready) begin
          error("vtx_ready or idx_ready rose while the configuration side was still in reset");
          break;
        end
      end
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      wait_ready("configuration reset");
      load_case("small", 1'b0);
      write_settings(0);
      start_traffic();
      wait_case_done();
      finish_case();
    endtask

    task write_settings_in_reset();
      int ids [7];
      for (int r = 0; r < 7; r++) begin
        ids[r] = reg_post(1'b1, 16'(4 * r), settings_value(0, r), 1'b0);
      end
      wait_clk(40);
      rst_n = 1'b1;
      for (int r = 0; r < 7; r++) begin
        reg_wait(ids[r]);
      end
    endtask

    // Sort the primitives of the case by the counter each one adds to: setup, clip, reject or cull
    function void classify_prims();
      int next_setup;
      int kind;
      logic [4:0] outcode [3];
      next_setup = 0;
      for (int k = 0; k < 4; k++) begin
        kind_before[k][0] = 0;
      end
      for (int t = 0; t < prim_total; t++) begin
        for (int k = 0; k < 3; k++) begin
          outcode[k] = result_outcode(vertex_out_mem[tag_position[t][k]][127:0]);
        end
        if (next_setup < setup_total && int'(setup_mem[next_setup][351:336]) == t) begin
          kind = 0;
          next_setup++;
        end else if (tag_is_clip[t]) begin
          kind = 1;
        end else if ((outcode[0] & outcode[1] & outcode[2]) != 5'b0) begin
          kind = 2;
        end else begin
          kind = 3;
        end
        for (int k = 0; k < 4; k++) begin
          kind_before[k][t + 1] = kind_before[k][t] + (k == kind ? 1 : 0);
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (kind_before[k][prim_total] != int'(counts_mem[k + 1])) begin
          error($sformatf("case %s has %0d primitives for %s, but expect_counts.hex gives %0d", case_name,
                          kind_before[k][prim_total], core_name(k + 2), counts_mem[k + 1]));
        end
      end
    endfunction

    function longint count_before(int register, int tag_limit);
      if (register == 1) begin
        return longint'(tag_limit);
      end
      return longint'(kind_before[register - 2][tag_limit]);
    endfunction

    // Find the tags that have all left their lanes, those below the newest primitive out at a port
    function int tags_left(int setup_seen, int clip_seen);
      int limit;
      int tag;
      limit = 0;
      if (setup_seen > 0 && setup_seen <= setup_total) begin
        limit = int'(setup_mem[setup_seen - 1][351:336]) + 1;
      end
      if (clip_seen > 0 && clip_seen <= clip_total) begin
        tag = int'(clip_mem[clip_seen - 1][15:0]);
        if (tag + 1 > limit) begin
          limit = tag + 1;
        end
      end
      return limit;
    endfunction

    // Find the first tag not yet counted: lanes leave in tag order, so no entry from the next survivor missing
    // at the setup port on has been counted, nor any entry not yet taken on the index port
    function int tags_counted_limit(int setup_seen, int sent);
      int limit;
      limit = prim_total;
      if (setup_seen < setup_total) begin
        limit = int'(setup_mem[setup_seen][351:336]);
      end
      return limit < sent ? limit : sent;
    endfunction

    // Give the fewest clk edges in any span of the given length
    function longint edges_within(real span_ns);
      return longint'($floor(span_ns / clk_period_ns));
    endfunction

    function int history_index(longint clock_edge);
      if (clock_edge < history_base) begin
        return 0;
      end
      return int'(clock_edge - history_base);
    endfunction

    // Record the port counts of each core cycle while polls run
    task record_ports();
      @(negedge clk);
      history_base = cycle;
      setup_history.delete();
      clip_history.delete();
      sent_history.delete();
      while (status_poll_active) begin
        setup_history.push_back(setup_received);
        clip_history.push_back(clip_received);
        sent_history.push_back(prims_sent);
        @(negedge clk);
      end
    endtask

    function void check_status_read(int id, int register, int low, int high);
      longint value;
      longint lower;
      longint upper;
      int latency;
      value = longint'(request_rdata[id]);
      latency = int'(request_ack_cfg[id] - request_offer_cfg[id]);
      if (latency > status_latency_max) begin
        status_latency_max = latency;
      end
      if (register == 0) begin
        progress($sformatf("STATUS reads %08h, acknowledged after %0d cfg_clk cycles", value, latency));
        if (value != 0) begin
          error($sformatf("STATUS reads %08h under a conforming stream, expected 0", value));
        end
        return;
      end
      lower = longint'(count_base[register - 1]) + count_before(register, low);
      upper = longint'(count_base[register - 1]) + count_before(register, high);
      progress($sformatf("%s reads %0d, port bounds %0d to %0d, acknowledged after %0d cfg_clk cycles",
                         core_name(register), value, lower, upper, latency));
      if (value < longint'(status_last[register])) begin
        error($sformatf("%s went down from %0d to %0d between reads", core_name(register), status_last[register],
                        value));
      end
      status_last[register] = int'(value);
      if (value < lower || value > upper) begin
        error($sformatf("%s reads %0d, outside %0d to %0d from the ports (every tag below %0d out, none from %0d counted)",
                        core_name(register), value, lower, upper, low, high));
        return;
      end

      // Take margins only where the ports leave a range open
      if (upper == lower) begin
        return;
      end
      status_reads_open++;
      if (int'(value - lower) < status_margin_low[register]) begin
        status_margin_low[register] = int'(value - lower);
      end
      if (int'(upper - value) < status_margin_high[register]) begin
        status_margin_high[register] = int'(upper - value);
      end
    endfunction

    // Read STATUS and the counters in turn, each request a few cfg_clk cycles after the last acknowledge
    task status_poll_reads();
      int which;
      int id;
      int low;
      int high;
      longint first_edge;
      longint last_edge;
      which = 0;
      while (status_polling) begin
        id = reg_post(1'b0, 16'(ADDR_STATUS + 4 * which), 32'h0, 1'b0);
        reg_wait(id);
        if (!request_done[id]) begin
          break;
        end

        // Look up the ports at the first edge the copy can follow and two edges past the last one it can be on
        first_edge = request_offer_cycle[id] + edges_within(CFG_PERIOD_NS) + longint'(REQUEST_SYNC_EDGES);
        last_edge = request_ack_cycle[id] - edges_within(COPY_AGE_CFG_PERIODS * CFG_PERIOD_NS) +
                    longint'(LANE_TO_PORT);
        while (cycle <= first_edge || cycle <= last_edge) begin
          @(negedge clk);
        end
        low = tags_left(setup_history[history_index(first_edge)], clip_history[history_index(first_edge)]);
        high = tags_counted_limit(setup_history[history_index(last_edge)], sent_history[history_index(last_edge)]);
        check_status_read(id, which, low, high);
        status_reads++;
        if (request_start_vertices[id] > 0 && request_ack_vertices[id] < vertex_total) begin
          status_reads_streaming++;
        end
        which = (which + 1) % 6;
        repeat (status_reads % POLL_GAPS) @(negedge cfg_clk);
      end
      status_poll_active = 1'b0;
    endtask

    // Count the vertex port's stalls while vertices remain
    task watch_vertex_stalls();
      bit ready_before;
      ready_before = vtx_ready;
      while (stall_watch) begin
        @(negedge clk);
        if (traffic_on && vertices_sent < vertex_total) begin
          if (vtx_valid && !vtx_ready) begin
            stall_cycles++;
          end
          if (!vtx_ready) begin
            ready_low_cycles++;
          end
          if (ready_before && !vtx_ready) begin
            ready_falls++;
          end
        end
        ready_before = vtx_ready;
      end
    endtask

    // Run the workload case back to back without a reset, so that the counters carry on
    task workload_pass(bit poll);
      core_reset(8);
      stall_cycles = 0;
      ready_low_cycles = 0;
      ready_falls = 0;
      if (poll) begin
        status_reads = 0;
        status_reads_streaming = 0;
        status_reads_open = 0;
        status_latency_max = 0;
        for (int r = 0; r < 6; r++) begin
          status_last[r] = 0;
          status_margin_low[r] = 32'h7FFF_FFFF;
          status_margin_high[r] = 32'h7FFF_FFFF;
        end
      end
      for (int round = 0; round < WORKLOAD_ROUNDS; round++) begin
        load_case("workload", round > 0);
        write_settings(0);
        classify_prims();
        stall_watch = 1'b1;
        fork
          watch_vertex_stalls();
        join_none
        if (poll) begin
          status_polling = 1'b1;
          status_poll_active = 1'b1;
          fork
            record_ports();
            status_poll_reads();
          join_none
        end
        start_traffic();
        wait_case_done();
        stall_watch = 1'b0;
        status_polling = 1'b0;
        while (status_poll_active) begin
          @(negedge cfg_clk);
        end
        finish_case();
      end
      progress($sformatf("vtx_valid && !vtx_ready for %0d cycles, vtx_ready low for %0d cycles while vertices remained, %0d falls of vtx_ready",
                         stall_cycles, ready_low_cycles, ready_falls));
    endtask

    // Core register reads under the sustained workload
    task test_status_poll();
      int quiet_stalls;
      int low_worst;
      int high_worst;
      string margins;

      set_pass("workload without polls");
      workload_pass(1'b0);
      quiet_stalls = stall_cycles;

      set_pass("workload with status polls");
      workload_pass(1'b1);
      progress($sformatf("%0d core register reads, %0d of them while vertices streamed, %0d counter reads with a range open at the ports, acknowledged after at most %0d cfg_clk cycles",
                         status_reads, status_reads_streaming, status_reads_open, status_latency_max));
      margins = "";
      low_worst = 32'h7FFF_FFFF;
      high_worst = 32'h7FFF_FFFF;
      for (int r = 1; r < 6; r++) begin
        if (status_margin_low[r] == 32'h7FFF_FFFF) begin
          margins = {margins, $sformatf(" %s none", core_name(r))};
          continue;
        end
        margins = {margins, $sformatf(" %s %0d/%0d", core_name(r), status_margin_low[r], status_margin_high[r])};
        if (status_margin_low[r] < low_worst) begin
          low_worst = status_margin_low[r];
        end
        if (status_margin_high[r] < high_worst) begin
          high_worst = status_margin_high[r];
        end
      end
      progress($sformatf("least margin above the lower and below the upper port bound:%s; worst %0d and %0d",
                         margins, low_worst, high_worst));
      if (status_reads_streaming < POLL_READS_MIN) begin
        error($sformatf("only %0d core register reads while the vertices streamed, fewer than %0d",
                        status_reads_streaming, POLL_READS_MIN));
      end
      if (status_reads_open < POLL_OPEN_MIN) begin
        error($sformatf("only %0d counter reads while the ports left a range open, fewer than %0d", status_reads_open,
                        POLL_OPEN_MIN));
      end

      // Require the same stall count as without polls, because a core register read takes no register set
      // and nothing else in the vertex path sees the register port
      progress($sformatf("vtx_valid && !vtx_ready for %0d cycles with polls, %0d without", stall_cycles,
                         quiet_stalls));
      if (stall_cycles != quiet_stalls) begin
        error($sformatf("status polls cost the vertex port %0d cycles (%0d against %0d without polls), %0.1f cycles a read over %0d reads while vertices streamed",
                        stall_cycles - quiet_stalls, stall_cycles, quiet_stalls,
                        status_reads_streaming > 0 ? real'(stall_cycles - quiet_stalls) / real'(status_reads_streaming) : 0.0,
                        status_reads_streaming));
      end
    endtask

  endclass

  // Watchdog over the whole run
  initial begin
    longint limit;
    limit = 150000;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    while (cycle < limit) begin
      #(1000.0);
    end
    error($sformatf("watchdog: the run did not end within %0d cycles", limit));
    $display("BENCH FAIL");
    $finish;
  end

  // Test sequence
  initial begin
    int seed;
    TestSequences tests;
    tests = new;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) | 32'h1;
    end
    $display("[%s] start", test_name);
    for (int k = 0; k < 5; k++) begin
      epoch_counts[k] = 0;
      count_base[k] = 0;
    end

    if (test_name == "powerup") begin
      tests.test_powerup();
    end else begin
      tests.power_up();
      case (test_name)
        "workload": tests.test_workload();
        "mix": tests.test_mix();
        "backpressure": tests.test_backpressure();
        "clip_strip": tests.test_clip_strip();
        "release": tests.test_release();
        "core_reset": tests.test_core_reset();
        "cfg_reset": tests.test_cfg_reset();
        "config": tests.test_config();
        "arith": tests.test_arith();
        "status_poll": tests.test_status_poll();
        default: error($sformatf("unknown test %s", test_name));
      endcase
    end

    tests.wait_clk(20);
    $display("[%s] %0d cycles, %0d errors", test_name, cycle, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
