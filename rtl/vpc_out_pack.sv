// Setup output packing and counters

module vpc_out_pack #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [LANES-1:0]        lane_valid,
  input  logic [LANES-1:0]        lane_survivor,
  input  logic [LANES-1:0]        lane_culled,
  input  logic [LANES-1:0]        lane_clip,
  input  logic [LANES-1:0]        lane_reject,
  input  logic [LANES-1:0][351:0] lane_setup,
  output logic [1:0]              setup_valid,
  output logic [703:0]            setup_prim,
  input  logic [1:0]              setup_credit,
  output logic [2:0]              credit_return,
  output logic [31:0]             prim_count,
  output logic [31:0]             setup_count,
  output logic [31:0]             clip_count,
  output logic [31:0]             reject_count,
  output logic [31:0]             cull_count
);

  logic [LANES-1:0] survivor;
  logic [LANES-1:0] culled;
  logic [LANES-1:0] clip;
  logic [LANES-1:0] reject;

  logic [1:0]       pack_valid_next;
  logic [351:0]     first_prim;
  logic [351:0]     second_prim;
  logic [1:0]       pack_valid;
  logic [703:0]     pack_prim;
  logic             pack_clk;
  logic             port_clk;

  logic [1:0]       credit_port;
  logic [2:0]       entries;
  logic [2:0]       survivors;
  logic [2:0]       culls;
  logic [2:0]       clips;
  logic [2:0]       rejects;
  logic [2:0]       prims_left;
  logic [2:0]       setups_left;
  logic [2:0]       clips_left;
  logic [2:0]       rejects_left;
  logic [2:0]       culls_left;
  logic [4:0][2:0]  events;
  logic [4:0][31:0] counts;

  // Qualify the lane outputs
  assign survivor = lane_valid & lane_survivor;
  assign culled   = lane_valid & lane_culled;
  assign clip     = lane_valid & lane_clip;
  assign reject   = lane_valid & lane_reject;

  // Pick the older survivor for slot 0 and the next for slot 1
  always_comb begin
    logic [1:0] found;
    found           = 2'd0;
    first_prim      = lane_setup[0];
    second_prim     = lane_setup[LANES-1];
    pack_valid_next = 2'b00;
    for (int lane = 0; lane < LANES; lane++) begin
      if (survivor[lane]) begin
        if (found == 2'd0) begin
          first_prim         = lane_setup[lane];
          pack_valid_next[0] = 1'b1;
        end else begin
          second_prim        = lane_setup[lane];
          pack_valid_next[1] = 1'b1;
        end
        found = found + 2'd1;
      end
    end
  end

  // Register the packed pair
  vpc_clock_gate u_pack_gate (
    .clk     (clk),
    .en      (pack_valid_next[0]),
    .scan_en (scan_en),
    .gclk    (pack_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_valid <= 2'b00;
    end else begin
      pack_valid <= pack_valid_next;
    end
  end

  always_ff @(posedge pack_clk) begin
    pack_prim <= {second_prim, first_prim};
  end

  // Drive the east port from its own register
  vpc_clock_gate u_port_gate (
    .clk     (clk),
    .en      (pack_valid[0]),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_valid <= 2'b00;
    end else begin
      setup_valid <= pack_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    setup_prim <= pack_prim;
  end

  // Count the kinds that leave the lanes
  always_comb begin
    entries   = 3'd0;
    survivors = 3'd0;
    culls     = 3'd0;
    clips     = 3'd0;
    rejects   = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      entries   = entries + {2'd0, survivor[lane] | culled[lane] | clip[lane] | reject[lane]};
      survivors = survivors + {2'd0, survivor[lane]};
      culls     = culls + {2'd0, culled[lane]};
      clips     = clips + {2'd0, clip[lane]};
      rejects   = rejects + {2'd0, reject[lane]};
    end
  end

  // Register the increments to shorten the counter paths, since a read has no order against traffic
  always_ff @(posedge clk) begin
    if (rst) begin
      prims_left   <= 3'd0;
      setups_left  <= 3'd0;
      clips_left   <= 3'd0;
      rejects_left <= 3'd0;
      culls_left   <= 3'd0;
    end else begin
      prims_left   <= entries;
      setups_left  <= survivors;
      clips_left   <= clips;
      rejects_left <= rejects;
      culls_left   <= culls;
    end
  end

  // Clock each counter only when it counts or resets
  assign events = {culls_left, rejects_left, clips_left, setups_left, prims_left};

  for (genvar counter = 0; counter < 5; counter++) begin : g_count
    logic count_clk;

    vpc_clock_gate u_gate (
      .clk     (clk),
      .en      (rst || (events[counter] != 3'd0)),
      .scan_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        counts[counter] <= 32'd0;
      end else begin
        counts[counter] <= counts[counter] + {29'd0, events[counter]};
      end
    end
  end

  assign {cull_count, reject_count, clip_count, setup_count, prim_count} = counts;

  // Register the credit port
  always_ff @(posedge clk) begin
    credit_port <= setup_credit;
  end

  // Return setup credits and the credits of culled primitives
  assign credit_return = {2'd0, credit_port[0]} + {2'd0, credit_port[1]} + culls_left;

endmodule
