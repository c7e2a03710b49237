// Blackfish-VPC top

module vpc #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [127:0] vtx_pos,
  input  logic [6:0]   vtx_slot,
  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [45:0]  idx_data,
  output logic [15:0]  rel_credit,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic [1:0]   setup_valid,
  output logic [703:0] setup_prim,
  input  logic [1:0]   setup_credit,
  output logic         clip_valid,
  input  logic         clip_ready,
  output logic [31:0]  clip_data
);

  logic                          rst_n_sync;
  logic                          rst;
  logic                          cfg_rst_n_sync;
  logic                          cfg_rst;

  logic [31:0]                   cfg_scale_x;
  logic [31:0]                   cfg_scale_y;
  logic [23:0]                   cfg_offset_x;
  logic [23:0]                   cfg_offset_y;
  logic [31:0]                   cfg_gb_x;
  logic [31:0]                   cfg_gb_y;
  logic [4:0]                    cfg_cull_ctrl;
  logic                          publish;
  logic                          publish_done;
  logic                          fetch;
  logic                          fetch_done;
  logic                          core_in_reset;
  logic [191:0]                  core_status_hold;

  logic                          core_idle;
  logic                          hold_vertices;
  logic                          copy_valid;
  logic [31:0]                   scale_x;
  logic [31:0]                   scale_y;
  logic [23:0]                   offset_x;
  logic [23:0]                   offset_y;
  logic [31:0]                   gb_x;
  logic [31:0]                   gb_y;
  logic [4:0]                    cull_ctrl;
  logic [191:0]                  core_status;

  logic                          xform_in_valid;
  logic [127:0]                  xform_in_pos;
  logic [6:0]                    xform_in_slot;
  logic                          xform_out_valid;
  logic [6:0]                    xform_out_slot;
  logic [4:0]                    xform_out_outcode;
  logic [23:0]                   xform_out_x;
  logic [23:0]                   xform_out_y;
  logic [31:0]                   xform_out_depth;
  logic [31:0]                   xform_out_rw;
  logic                          xform_busy;

  logic                          set_valid;
  logic [6:0]                    set_slot;
  logic [4:0]                    set_outcode;
  logic [LANES-1:0]              pos_rd_en;
  logic [LANES-1:0][2:0][6:0]    pos_rd_addr;
  logic [LANES-1:0][2:0][63:0]   pos_rd_data;
  logic [LANES-1:0]              depth_rd_en;
  logic [LANES-1:0][2:0][6:0]    depth_rd_addr;
  logic [LANES-1:0][2:0][63:0]   depth_rd_data;

  logic                          entry_valid;
  logic [45:0]                   entry_data;
  logic                          entry_take;
  logic [127:0]                  ready_clear;
  logic [2:0]                    credit_return;
  logic                          word_free;
  logic [2:0][6:0]               lookup_slots;
  logic [2:0][4:0]               lookup_outcode;
  logic                          vtx_error;
  logic [LANES-1:0]              issue_valid;
  logic [LANES-1:0]              issue_setup;
  logic [LANES-1:0]              issue_clip;
  logic [LANES-1:0]              issue_reject;
  logic [LANES-1:0]              issue_release;
  logic [LANES-1:0][20:0]        issue_slots;
  logic [LANES-1:0][15:0]        issue_tag;
  logic [4:0]                    issue_cull_ctrl;

  logic [LANES-1:0]              lane_valid;
  logic [LANES-1:0]              lane_survivor;
  logic [LANES-1:0]              lane_culled;
  logic [LANES-1:0]              lane_clip;
  logic [LANES-1:0]              lane_reject;
  logic [LANES-1:0]              lane_release;
  logic [LANES-1:0][6:0]         lane_slot0;
  logic [LANES-1:0][351:0]       lane_setup;
  logic [LANES-1:0][36:0]        lane_record;

  logic                          done_valid;
  logic [31:0]                   prim_count;
  logic [31:0]                   setup_count;
  logic [31:0]                   clip_count;
  logic [31:0]                   reject_count;
  logic [31:0]                   cull_count;

  // Tie off scan until the chains are stitched in layout
  assign scan_out = 8'd0;

  // Synchronize each reset in its own clock
  vpc_sync #(
    .WIDTH (1)
  ) u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = !rst_n_sync;

  vpc_sync #(
    .WIDTH (1)
  ) u_cfg_rst_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  assign cfg_rst = !cfg_rst_n_sync;

  // Hold the configuration and cross it to the core
  vpc_regs u_regs (
    .cfg_clk          (cfg_clk),
    .cfg_rst          (cfg_rst),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .cfg_scale_x      (cfg_scale_x),
    .cfg_scale_y      (cfg_scale_y),
    .cfg_offset_x     (cfg_offset_x),
    .cfg_offset_y     (cfg_offset_y),
    .cfg_gb_x         (cfg_gb_x),
    .cfg_gb_y         (cfg_gb_y),
    .cfg_cull_ctrl    (cfg_cull_ctrl),
    .publish          (publish),
    .publish_done     (publish_done),
    .fetch            (fetch),
    .fetch_done       (fetch_done),
    .core_in_reset    (core_in_reset),
    .core_status_hold (core_status_hold)
  );

  vpc_cfg_cdc u_cfg_cdc (
    .cfg_clk          (cfg_clk),
    .cfg_rst          (cfg_rst),
    .cfg_scale_x      (cfg_scale_x),
    .cfg_scale_y      (cfg_scale_y),
    .cfg_offset_x     (cfg_offset_x),
    .cfg_offset_y     (cfg_offset_y),
    .cfg_gb_x         (cfg_gb_x),
    .cfg_gb_y         (cfg_gb_y),
    .cfg_cull_ctrl    (cfg_cull_ctrl),
    .publish          (publish),
    .publish_done     (publish_done),
    .fetch            (fetch),
    .fetch_done       (fetch_done),
    .core_in_reset    (core_in_reset),
    .core_status_hold (core_status_hold),
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .core_idle        (core_idle),
    .hold_vertices    (hold_vertices),
    .copy_valid       (copy_valid),
    .scale_x          (scale_x),
    .scale_y          (scale_y),
    .offset_x         (offset_x),
    .offset_y         (offset_y),
    .gb_x             (gb_x),
    .gb_y             (gb_y),
    .cull_ctrl        (cull_ctrl),
    .core_status      (core_status)
  );

  // Pack the status words for register reads
  assign core_status = {cull_count, reject_count, clip_count, setup_count, prim_count, 31'd0, vtx_error};

  // Queue, transform and buffer the vertices
  vpc_vtx_queue u_vtx_queue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .vtx_valid     (vtx_valid),
    .vtx_ready     (vtx_ready),
    .vtx_pos       (vtx_pos),
    .vtx_slot      (vtx_slot),
    .copy_valid    (copy_valid),
    .hold_vertices (hold_vertices),
    .xform_busy    (xform_busy),
    .core_idle     (core_idle),
    .out_valid     (xform_in_valid),
    .out_pos       (xform_in_pos),
    .out_slot      (xform_in_slot)
  );

  vpc_xform u_xform (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (xform_in_valid),
    .in_pos      (xform_in_pos),
    .in_slot     (xform_in_slot),
    .scale_x     (scale_x),
    .scale_y     (scale_y),
    .offset_x    (offset_x),
    .offset_y    (offset_y),
    .gb_x        (gb_x),
    .gb_y        (gb_y),
    .out_valid   (xform_out_valid),
    .out_slot    (xform_out_slot),
    .out_outcode (xform_out_outcode),
    .out_x       (xform_out_x),
    .out_y       (xform_out_y),
    .out_depth   (xform_out_depth),
    .out_rw      (xform_out_rw),
    .busy        (xform_busy)
  );

  vpc_vbuf #(
    .LANES (LANES)
  ) u_vbuf (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (xform_out_valid),
    .in_slot       (xform_out_slot),
    .in_outcode    (xform_out_outcode),
    .in_x          (xform_out_x),
    .in_y          (xform_out_y),
    .in_depth      (xform_out_depth),
    .in_rw         (xform_out_rw),
    .set_valid     (set_valid),
    .set_slot      (set_slot),
    .set_outcode   (set_outcode),
    .pos_rd_en     (pos_rd_en),
    .pos_rd_addr   (pos_rd_addr),
    .pos_rd_data   (pos_rd_data),
    .depth_rd_en   (depth_rd_en),
    .depth_rd_addr (depth_rd_addr),
    .depth_rd_data (depth_rd_data)
  );

  // Queue the index transfers and issue primitives
  vpc_idx_queue u_idx_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .idx_valid  (idx_valid),
    .idx_ready  (idx_ready),
    .idx_data   (idx_data),
    .copy_valid (copy_valid),
    .out_valid  (entry_valid),
    .out_data   (entry_data),
    .out_take   (entry_take)
  );

  vpc_assembly #(
    .LANES (LANES)
  ) u_assembly (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .idx_valid       (entry_valid),
    .idx_data        (entry_data),
    .idx_take        (entry_take),
    .set_valid       (set_valid),
    .set_slot        (set_slot),
    .set_outcode     (set_outcode),
    .ready_clear     (ready_clear),
    .credit_return   (credit_return),
    .word_free       (word_free),
    .lookup_slots    (lookup_slots),
    .lookup_outcode  (lookup_outcode),
    .cull_ctrl       (cull_ctrl),
    .vtx_error       (vtx_error),
    .issue_valid     (issue_valid),
    .issue_setup     (issue_setup),
    .issue_clip      (issue_clip),
    .issue_reject    (issue_reject),
    .issue_release   (issue_release),
    .issue_slots     (issue_slots),
    .issue_tag       (issue_tag),
    .issue_cull_ctrl (issue_cull_ctrl)
  );

  // Cull in each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vpc_cull_lane u_lane (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .issue_valid     (issue_valid[lane]),
      .issue_setup     (issue_setup[lane]),
      .issue_clip      (issue_clip[lane]),
      .issue_reject    (issue_reject[lane]),
      .issue_release   (issue_release[lane]),
      .issue_slots     (issue_slots[lane]),
      .issue_tag       (issue_tag[lane]),
      .issue_cull_ctrl (issue_cull_ctrl),
      .pos_rd_en       (pos_rd_en[lane]),
      .pos_rd_addr     (pos_rd_addr[lane]),
      .pos_rd_data     (pos_rd_data[lane]),
      .depth_rd_en     (depth_rd_en[lane]),
      .depth_rd_addr   (depth_rd_addr[lane]),
      .depth_rd_data   (depth_rd_data[lane]),
      .out_valid       (lane_valid[lane]),
      .out_survivor    (lane_survivor[lane]),
      .out_culled      (lane_culled[lane]),
      .out_clip        (lane_clip[lane]),
      .out_reject      (lane_reject[lane]),
      .out_release     (lane_release[lane]),
      .out_slot0       (lane_slot0[lane]),
      .out_setup       (lane_setup[lane]),
      .out_clip_record (lane_record[lane])
    );
  end

  // Drive setup, the clipper and the slot credits
  vpc_out_pack #(
    .LANES (LANES)
  ) u_out_pack (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_survivor (lane_survivor),
    .lane_culled   (lane_culled),
    .lane_clip     (lane_clip),
    .lane_reject   (lane_reject),
    .lane_setup    (lane_setup),
    .setup_valid   (setup_valid),
    .setup_prim    (setup_prim),
    .setup_credit  (setup_credit),
    .credit_return (credit_return),
    .prim_count    (prim_count),
    .setup_count   (setup_count),
    .clip_count    (clip_count),
    .reject_count  (reject_count),
    .cull_count    (cull_count)
  );

  vpc_clip_queue #(
    .LANES (LANES)
  ) u_clip_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lane_clip      (lane_valid & lane_clip),
    .lane_record    (lane_record),
    .word_free      (word_free),
    .lookup_slots   (lookup_slots),
    .lookup_outcode (lookup_outcode),
    .done_valid     (done_valid),
    .clip_valid     (clip_valid),
    .clip_ready     (clip_ready),
    .clip_data      (clip_data)
  );

  vpc_release #(
    .LANES (LANES)
  ) u_release (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lane_release (lane_valid & lane_release),
    .lane_slot0   (lane_slot0),
    .issue_clip   (issue_valid & issue_clip),
    .issue_slots  (issue_slots),
    .done_valid   (done_valid),
    .rel_credit   (rel_credit),
    .ready_clear  (ready_clear)
  );

endmodule
