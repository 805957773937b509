// Articulated-body forward-dynamics unit: banks, lanes, sweep control and stream ports.
module lecco_fdu #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [1:0]  in_type,
  input  logic        in_last,
  input  logic [95:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_last,
  output logic [47:0] out_data
);

  // The lane banks are instantiated by name for four lanes. With three lanes the fourth pair
  // stays idle, since this bank organization supports three or four lanes only.
  localparam int BANK_LANES = 4;

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // RESET TREE
  // Two synchronizer flops and two tree stages, so every register clears at the fifth edge.
  logic             rst_n_sync;
  logic             rst_root_q;
  logic [LANES-1:0] rst_lane_q;
  logic             rst_recip_q;
  logic             rst_seq_q;
  logic             rst_xbar_q;
  logic             rst_xform_q;
  logic             rst_ingress_q;
  logic             rst_egress_q;
  logic             rst_la_q;
  logic             rst_lx_q;
  logic             rst_v_q;
  logic             rst_stage_q;
  logic             rst_results_q;

  fdu_sync #(.STAGES(2)) u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    rst_root_q <= ~rst_n_sync;
    rst_lane_q <= {LANES{rst_root_q}};
    rst_recip_q <= rst_root_q;
    rst_seq_q <= rst_root_q;
    rst_xbar_q <= rst_root_q;
    rst_xform_q <= rst_root_q;
    rst_ingress_q <= rst_root_q;
    rst_egress_q <= rst_root_q;
    rst_la_q <= rst_root_q;
    rst_lx_q <= rst_root_q;
    rst_v_q <= rst_root_q;
    rst_stage_q <= rst_root_q;
    rst_results_q <= rst_root_q;
  end

  // INTERCONNECT
  logic [2:0]       joints_m1;
  logic [3:0]       knots_m1;

  logic             hz_start_valid;
  logic             hz_half;
  logic             hz_start_ready;
  logic             hz_valid;
  logic             hz_take;
  logic [1:0]       region_free;
  logic [1:0]       region_done;

  logic             build_done;
  logic             build_slot;
  logic [2:0]       build_joint;
  logic [7:0]       slot_ready [2];

  logic [1:0]       stage_write;
  logic [7:0]       stage_write_addr;
  logic [23:0]      stage_wdata;
  logic             stage_release;
  logic             stage_release_half;
  logic [1:0]       stage_read;
  logic [7:0]       stage_read_addr;
  logic [23:0]      stage_rdata [2];

  logic             ticket_push;
  logic [1:0]       ticket_kind;
  logic [31:0]      ticket_status;
  logic             answer_done;
  logic             answer_state;

  logic             results_read;
  logic [7:0]       results_read_addr;
  logic [23:0]      results_rdata;
  logic             results_write;
  logic [7:0]       results_write_addr;
  logic [23:0]      results_wdata;

  logic             sweep_sat_flag;
  logic             xform_sat_flag;
  logic             pivot_flag;

  // Configuration path of ingress
  logic [LANES-1:0] cfg_req_la;
  logic [LANES-1:0] cfg_req_lx;
  logic [1:0]       cfg_req_v;
  logic [LANES-1:0] cfg_grant_la;
  logic [LANES-1:0] cfg_grant_lx;
  logic [1:0]       cfg_grant_v;
  logic [7:0]       cfg_addr;
  logic [47:0]      cfg_wdata;
  logic [1:0]       cfg_half;

  // Transform builder bank ports
  logic [LANES-1:0] xform_lx_req;
  logic [7:0]       xform_lx_addr;
  logic [47:0]      xform_lx_wdata [LANES];
  logic [LANES-1:0] xform_lx_grant;
  logic [1:0]       xform_v_req;
  logic             xform_v_we;
  logic [7:0]       xform_v_addr;
  logic [47:0]      xform_v_wdata;
  logic [1:0]       xform_v_grant;

  // Sweep bank ports
  logic [LANES-1:0] la_read;
  logic [7:0]       la_read_addr [LANES];
  logic [LANES-1:0] lx_read;
  logic [7:0]       lx_read_addr [LANES];
  logic [1:0]       v_read;
  logic [7:0]       v_read_addr [2];
  logic             read_hold;
  logic [LANES-1:0] la_p_req;
  logic [LANES-1:0] la_p_we;
  logic [7:0]       la_p_addr [LANES];
  logic [47:0]      la_p_wdata [LANES];
  logic [1:0]       la_p_half [LANES];
  logic [LANES-1:0] lx_p_req;
  logic [LANES-1:0] lx_p_we;
  logic [7:0]       lx_p_addr [LANES];
  logic [47:0]      lx_p_wdata [LANES];
  logic [1:0]       lx_p_half [LANES];
  logic [1:0]       v_p_req;
  logic [1:0]       v_p_we;
  logic [7:0]       v_p_addr [2];
  logic [47:0]      v_p_wdata [2];
  logic [1:0]       v_p_half [2];
  logic [47:0]      la_rdata [LANES];
  logic [47:0]      lx_rdata [LANES];
  logic [47:0]      v_rdata [2];

  // Operand selects and lane controls
  logic [1:0]         sel_a_la;
  logic [1:0]         sel_a_lx;
  logic [LANES-1:0]   sel_a_one;
  logic [4*LANES+3:0] sel_a_bcast;
  logic [4*LANES+3:0] sel_b_bcast;
  logic               sel_b_one;
  logic               op_valid;
  logic               op_first;
  logic               op_last;
  logic [LANES-1:0]   op_active;
  logic [LANES-1:0]   op_negate;
  logic [LANES-1:0]   op_a_local;
  logic [11:0]        op_local_select [LANES];
  logic [1:0]         op_recip_select [LANES];
  logic [2:0]         op_k;
  logic               op_knot;
  logic               op_capt;
  logic [23:0]        op_a [LANES];
  logic [23:0]        op_b;

  logic               recip_valid;
  logic               recip_knot;
  logic               recip_flag_enable;
  logic [23:0]        recip_value;
  logic               recip_out_valid;
  logic [23:0]        recip_out_value;
  logic               recip_out_knot;

  logic               dest_la;
  logic [7:0]         dest_la_addr;
  logic               dest_la_half;
  logic [7:0]         dest_v_addr [2];
  logic [3:0]         dest_v_select [LANES];
  logic [1:0]         dest_v_half [2];
  logic               dest_res;
  logic [7:0]         dest_res_addr;

  logic [LANES-1:0]   wb_valid;
  logic [23:0]        wb_value [LANES];
  logic [LANES-1:0]   wb_sat;
  logic [LANES-1:0]   recip_loaded;

  // INGRESS
  fdu_ingress #(.LANES(LANES)) u_ingress (
    .clk                (clk),
    .rst                (rst_ingress_q),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_type            (in_type),
    .in_last            (in_last),
    .in_data            (in_data),
    .stage_write        (stage_write),
    .stage_addr         (stage_write_addr),
    .stage_wdata        (stage_wdata),
    .stage_release      (stage_release),
    .stage_release_half (stage_release_half),
    .joints_m1          (joints_m1),
    .knots_m1           (knots_m1),
    .hz_start_valid     (hz_start_valid),
    .hz_half            (hz_half),
    .hz_start_ready     (hz_start_ready),
    .hz_valid           (hz_valid),
    .hz_take            (hz_take),
    .cfg_req_la         (cfg_req_la),
    .cfg_req_lx         (cfg_req_lx),
    .cfg_req_v          (cfg_req_v),
    .cfg_grant_la       (cfg_grant_la),
    .cfg_grant_lx       (cfg_grant_lx),
    .cfg_grant_v        (cfg_grant_v),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_half           (cfg_half),
    .sat_flag_sweep     (sweep_sat_flag),
    .sat_flag_xform     (xform_sat_flag),
    .pivot_flag         (pivot_flag),
    .ticket_push        (ticket_push),
    .ticket_kind        (ticket_kind),
    .ticket_status      (ticket_status),
    .answer_done        (answer_done),
    .answer_state       (answer_state)
  );

  // STAGING
  fdu_bank_tp u_stage0 (
    .clk     (clk),
    .rst     (rst_stage_q),
    .scan_en (scan_en),
    .a_req   (stage_write[0]),
    .a_addr  (stage_write_addr),
    .a_wdata (stage_wdata),
    .b_req   (stage_read[0]),
    .b_addr  (stage_read_addr),
    .b_rdata (stage_rdata[0])
  );

  fdu_bank_tp u_stage1 (
    .clk     (clk),
    .rst     (rst_stage_q),
    .scan_en (scan_en),
    .a_req   (stage_write[1]),
    .a_addr  (stage_write_addr),
    .a_wdata (stage_wdata),
    .b_req   (stage_read[1]),
    .b_addr  (stage_read_addr),
    .b_rdata (stage_rdata[1])
  );

  // TRANSFORM BUILDER
  fdu_xform #(.LANES(LANES)) u_xform (
    .clk                (clk),
    .rst                (rst_xform_q),
    .scan_en            (scan_en),
    .hz_start_valid     (hz_start_valid),
    .hz_half            (hz_half),
    .joints_m1          (joints_m1),
    .knots_m1           (knots_m1),
    .hz_start_ready     (hz_start_ready),
    .stage_release      (stage_release),
    .stage_release_half (stage_release_half),
    .stage_req          (stage_read),
    .stage_addr         (stage_read_addr),
    .stage_rdata        (stage_rdata),
    .lx_req             (xform_lx_req),
    .lx_addr            (xform_lx_addr),
    .lx_wdata           (xform_lx_wdata),
    .lx_grant           (xform_lx_grant),
    .v_req              (xform_v_req),
    .v_we               (xform_v_we),
    .v_addr             (xform_v_addr),
    .v_wdata            (xform_v_wdata),
    .v_grant            (xform_v_grant),
    .v_rdata            (v_rdata),
    .slot_ready         (slot_ready),
    .build_done         (build_done),
    .build_slot         (build_slot),
    .build_joint        (build_joint),
    .sat_flag           (xform_sat_flag)
  );

  // SWEEP SEQUENCER
  fdu_seq #(.LANES(LANES)) u_seq (
    .clk               (clk),
    .rst               (rst_seq_q),
    .scan_en           (scan_en),
    .hz_valid          (hz_valid),
    .hz_joints_m1      (joints_m1),
    .hz_knots_m1       (knots_m1),
    .hz_take           (hz_take),
    .hz_region         (),
    .region_free       (region_free),
    .region_done       (region_done),
    .build_done        (build_done),
    .build_slot        (build_slot),
    .build_joint       (build_joint),
    .slot_ready        (slot_ready),
    .la_read           (la_read),
    .la_read_addr      (la_read_addr),
    .lx_read           (lx_read),
    .lx_read_addr      (lx_read_addr),
    .v_read            (v_read),
    .v_read_addr       (v_read_addr),
    .read_hold         (read_hold),
    .sel_a_la          (sel_a_la),
    .sel_a_lx          (sel_a_lx),
    .sel_a_one         (sel_a_one),
    .sel_a_bcast       (sel_a_bcast),
    .sel_b_bcast       (sel_b_bcast),
    .sel_b_one         (sel_b_one),
    .op_valid          (op_valid),
    .op_first          (op_first),
    .op_last           (op_last),
    .op_active         (op_active),
    .op_negate         (op_negate),
    .op_a_local        (op_a_local),
    .op_local_select   (op_local_select),
    .op_recip_select   (op_recip_select),
    .op_k              (op_k),
    .op_knot           (op_knot),
    .op_capt           (op_capt),
    .recip_valid       (recip_valid),
    .recip_knot        (recip_knot),
    .recip_flag_enable (recip_flag_enable),
    .dest_la           (dest_la),
    .dest_la_addr      (dest_la_addr),
    .dest_la_half      (dest_la_half),
    .dest_v_addr       (dest_v_addr),
    .dest_v_select     (dest_v_select),
    .dest_v_half       (dest_v_half),
    .dest_res          (dest_res),
    .dest_res_addr     (dest_res_addr),
    .recip_loaded      (recip_loaded),
    .recip_load_knot   (recip_out_knot)
  );

  // OPERAND CROSSBAR
  fdu_xbar #(.LANES(LANES)) u_xbar (
    .clk           (clk),
    .rst           (rst_xbar_q),
    .la_read       (la_read),
    .la_read_addr  (la_read_addr),
    .lx_read       (lx_read),
    .lx_read_addr  (lx_read_addr),
    .v_read        (v_read),
    .v_read_addr   (v_read_addr),
    .read_hold     (read_hold),
    .sel_a_la      (sel_a_la),
    .sel_a_lx      (sel_a_lx),
    .sel_a_one     (sel_a_one),
    .sel_a_bcast   (sel_a_bcast),
    .sel_b_bcast   (sel_b_bcast),
    .sel_b_one     (sel_b_one),
    .la_rdata      (la_rdata),
    .lx_rdata      (lx_rdata),
    .v_rdata       (v_rdata),
    .op_a          (op_a),
    .op_b          (op_b),
    .recip_value   (recip_value),
    .wb_valid      (wb_valid),
    .wb_value      (wb_value),
    .wb_sat        (wb_sat),
    .dest_la       (dest_la),
    .dest_la_addr  (dest_la_addr),
    .dest_la_half  (dest_la_half),
    .dest_v_addr   (dest_v_addr),
    .dest_v_select (dest_v_select),
    .dest_v_half   (dest_v_half),
    .dest_res      (dest_res),
    .dest_res_addr (dest_res_addr),
    .sat_flag      (sweep_sat_flag),
    .la_p_req      (la_p_req),
    .la_p_we       (la_p_we),
    .la_p_addr     (la_p_addr),
    .la_p_wdata    (la_p_wdata),
    .la_p_half     (la_p_half),
    .lx_p_req      (lx_p_req),
    .lx_p_we       (lx_p_we),
    .lx_p_addr     (lx_p_addr),
    .lx_p_wdata    (lx_p_wdata),
    .lx_p_half     (lx_p_half),
    .v_p_req       (v_p_req),
    .v_p_we        (v_p_we),
    .v_p_addr      (v_p_addr),
    .v_p_wdata     (v_p_wdata),
    .v_p_half      (v_p_half),
    .res_a_req     (results_write),
    .res_a_addr    (results_write_addr),
    .res_a_wdata   (results_wdata)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fdu_mac_lane #(.LANE_INDEX(lane), .LANES(LANES)) u_lane (
      .clk             (clk),
      .rst             (rst_lane_q[lane]),
      .scan_en         (scan_en),
      .op_valid        (op_valid),
      .op_first        (op_first),
      .op_last         (op_last),
      .op_active       (op_active[lane]),
      .op_negate       (op_negate[lane]),
      .op_a_local      (op_a_local[lane]),
      .op_local_select (op_local_select[lane]),
      .op_recip_select (op_recip_select[lane]),
      .op_k            (op_k),
      .op_knot         (op_knot),
      .op_capt         (op_capt),
      .op_a            (op_a[lane]),
      .op_b            (op_b),
      .recip_load      (recip_out_valid),
      .recip_knot      (recip_out_knot),
      .recip_value     (recip_out_value),
      .wb_valid        (wb_valid[lane]),
      .wb_value        (wb_value[lane]),
      .wb_sat          (wb_sat[lane]),
      .recip_loaded    (recip_loaded[lane]),
      .recip_reg_value ()
    );
  end

  // PIVOT RECIPROCAL
  fdu_recip u_recip (
    .clk            (clk),
    .rst            (rst_recip_q),
    .scan_en        (scan_en),
    .in_valid       (recip_valid),
    .in_value       (recip_value),
    .in_knot        (recip_knot),
    .in_flag_enable (recip_flag_enable),
    .out_valid      (recip_out_valid),
    .out_value      (recip_out_value),
    .out_knot       (recip_out_knot),
    .pivot_flag     (pivot_flag)
  );

  // SECONDARY PORTS
  // Configuration and the transform builder never request together, because configuration
  // runs only with no horizon in flight. Configuration takes the port when it asks.
  logic [BANK_LANES-1:0] la_s_req;
  logic [BANK_LANES-1:0] la_s_grant;
  logic [BANK_LANES-1:0] lx_s_req;
  logic [BANK_LANES-1:0] lx_s_grant;
  logic [47:0]           lx_s_wdata [BANK_LANES];
  logic [1:0]            v_s_req;
  logic [1:0]            v_s_grant;
  logic [47:0]           v_s_wdata;
  logic [7:0]            v_s_addr;
  logic [1:0]            v_s_half;
  logic                  v_s_we;

  // Bank-side bundles padded to four lanes
  logic [BANK_LANES-1:0] la_bank_p_req;
  logic [BANK_LANES-1:0] la_bank_p_we;
  logic [7:0]            la_bank_p_addr [BANK_LANES];
  logic [47:0]           la_bank_p_wdata [BANK_LANES];
  logic [1:0]            la_bank_p_half [BANK_LANES];
  logic [47:0]           la_bank_rdata [BANK_LANES];
  logic [BANK_LANES-1:0] lx_bank_p_req;
  logic [BANK_LANES-1:0] lx_bank_p_we;
  logic [7:0]            lx_bank_p_addr [BANK_LANES];
  logic [47:0]           lx_bank_p_wdata [BANK_LANES];
  logic [1:0]            lx_bank_p_half [BANK_LANES];
  logic [47:0]           lx_bank_rdata [BANK_LANES];

  for (genvar bank = 0; bank < BANK_LANES; bank++) begin : g_bank_side
    if (bank < LANES) begin : g_used
      assign la_bank_p_req[bank] = la_p_req[bank];
      assign la_bank_p_we[bank] = la_p_we[bank];
      assign la_bank_p_addr[bank] = la_p_addr[bank];
      assign la_bank_p_wdata[bank] = la_p_wdata[bank];
      assign la_bank_p_half[bank] = la_p_half[bank];
      assign la_rdata[bank] = la_bank_rdata[bank];
      assign la_s_req[bank] = cfg_req_la[bank];
      assign cfg_grant_la[bank] = la_s_grant[bank];

      assign lx_bank_p_req[bank] = lx_p_req[bank];
      assign lx_bank_p_we[bank] = lx_p_we[bank];
      assign lx_bank_p_addr[bank] = lx_p_addr[bank];
      assign lx_bank_p_wdata[bank] = lx_p_wdata[bank];
      assign lx_bank_p_half[bank] = lx_p_half[bank];
      assign lx_rdata[bank] = lx_bank_rdata[bank];
      assign lx_s_req[bank] = cfg_req_lx[bank] | xform_lx_req[bank];
      assign lx_s_wdata[bank] = cfg_req_lx[bank] ? cfg_wdata : xform_lx_wdata[bank];
      assign cfg_grant_lx[bank] = lx_s_grant[bank] & cfg_req_lx[bank];
      assign xform_lx_grant[bank] = lx_s_grant[bank] & xform_lx_req[bank];
    end else begin : g_idle
      assign la_bank_p_req[bank] = 1'b0;
      assign la_bank_p_we[bank] = 1'b0;
      assign la_bank_p_addr[bank] = 8'd0;
      assign la_bank_p_wdata[bank] = 48'd0;
      assign la_bank_p_half[bank] = 2'b00;
      assign la_s_req[bank] = 1'b0;
      assign lx_bank_p_req[bank] = 1'b0;
      assign lx_bank_p_we[bank] = 1'b0;
      assign lx_bank_p_addr[bank] = 8'd0;
      assign lx_bank_p_wdata[bank] = 48'd0;
      assign lx_bank_p_half[bank] = 2'b00;
      assign lx_s_req[bank] = 1'b0;
      assign lx_s_wdata[bank] = 48'd0;
    end
  end

  logic       lx_s_from_cfg;
  logic [7:0] lx_s_addr;
  logic [1:0] lx_s_half;

  assign lx_s_from_cfg = |cfg_req_lx;
  assign lx_s_addr = lx_s_from_cfg ? cfg_addr : xform_lx_addr;
  assign lx_s_half = lx_s_from_cfg ? cfg_half : 2'b11;

  assign v_s_req = cfg_req_v | xform_v_req;
  assign v_s_we = (|cfg_req_v) | xform_v_we;
  assign v_s_addr = (|cfg_req_v) ? cfg_addr : xform_v_addr;
  assign v_s_wdata = (|cfg_req_v) ? cfg_wdata : xform_v_wdata;
  assign v_s_half = (|cfg_req_v) ? cfg_half : 2'b11;
  assign cfg_grant_v = v_s_grant & cfg_req_v;
  assign xform_v_grant = v_s_grant & xform_v_req;

  // LANE MATRIX BANKS
  fdu_bank_sp u_bank_la0 (
    .clk     (clk),
    .rst     (rst_la_q),
    .scan_en (scan_en),
    .p_req   (la_bank_p_req[0]),
    .p_we    (la_bank_p_we[0]),
    .p_addr  (la_bank_p_addr[0]),
    .p_wdata (la_bank_p_wdata[0]),
    .p_half  (la_bank_p_half[0]),
    .s_req   (la_s_req[0]),
    .s_we    (1'b1),
    .s_addr  (cfg_addr),
    .s_wdata (cfg_wdata),
    .s_half  (cfg_half),
    .s_grant (la_s_grant[0]),
    .rdata   (la_bank_rdata[0])
  );

  fdu_bank_sp u_bank_la1 (
    .clk     (clk),
    .rst     (rst_la_q),
    .scan_en (scan_en),
    .p_req   (la_bank_p_req[1]),
    .p_we    (la_bank_p_we[1]),
    .p_addr  (la_bank_p_addr[1]),
    .p_wdata (la_bank_p_wdata[1]),
    .p_half  (la_bank_p_half[1]),
    .s_req   (la_s_req[1]),
    .s_we    (1'b1),
    .s_addr  (cfg_addr),
    .s_wdata (cfg_wdata),
    .s_half  (cfg_half),
    .s_grant (la_s_grant[1]),
    .rdata   (la_bank_rdata[1])
  );

  fdu_bank_sp u_bank_la2 (
    .clk     (clk),
    .rst     (rst_la_q),
    .scan_en (scan_en),
    .p_req   (la_bank_p_req[2]),
    .p_we    (la_bank_p_we[2]),
    .p_addr  (la_bank_p_addr[2]),
    .p_wdata (la_bank_p_wdata[2]),
    .p_half  (la_bank_p_half[2]),
    .s_req   (la_s_req[2]),
    .s_we    (1'b1),
    .s_addr  (cfg_addr),
    .s_wdata (cfg_wdata),
    .s_half  (cfg_half),
    .s_grant (la_s_grant[2]),
    .rdata   (la_bank_rdata[2])
  );

  fdu_bank_sp u_bank_la3 (
    .clk     (clk),
    .rst     (rst_la_q),
    .scan_en (scan_en),
    .p_req   (la_bank_p_req[3]),
    .p_we    (la_bank_p_we[3]),
    .p_addr  (la_bank_p_addr[3]),
    .p_wdata (la_bank_p_wdata[3]),
    .p_half  (la_bank_p_half[3]),
    .s_req   (la_s_req[3]),
    .s_we    (1'b1),
    .s_addr  (cfg_addr),
    .s_wdata (cfg_wdata),
    .s_half  (cfg_half),
    .s_grant (la_s_grant[3]),
    .rdata   (la_bank_rdata[3])
  );

  // LANE TRANSFORM BANKS
  fdu_bank_sp u_bank_lx0 (
    .clk     (clk),
    .rst     (rst_lx_q),
    .scan_en (scan_en),
    .p_req   (lx_bank_p_req[0]),
    .p_we    (lx_bank_p_we[0]),
    .p_addr  (lx_bank_p_addr[0]),
    .p_wdata (lx_bank_p_wdata[0]),
    .p_half  (lx_bank_p_half[0]),
    .s_req   (lx_s_req[0]),
    .s_we    (1'b1),
    .s_addr  (lx_s_addr),
    .s_wdata (lx_s_wdata[0]),
    .s_half  (lx_s_half),
    .s_grant (lx_s_grant[0]),
    .rdata   (lx_bank_rdata[0])
  );

  fdu_bank_sp u_bank_lx1 (
    .clk     (clk),
    .rst     (rst_lx_q),
    .scan_en (scan_en),
    .p_req   (lx_bank_p_req[1]),
    .p_we    (lx_bank_p_we[1]),
    .p_addr  (lx_bank_p_addr[1]),
    .p_wdata (lx_bank_p_wdata[1]),
    .p_half  (lx_bank_p_half[1]),
    .s_req   (lx_s_req[1]),
    .s_we    (1'b1),
    .s_addr  (lx_s_addr),
    .s_wdata (lx_s_wdata[1]),
    .s_half  (lx_s_half),
    .s_grant (lx_s_grant[1]),
    .rdata   (lx_bank_rdata[1])
  );

  fdu_bank_sp u_bank_lx2 (
    .clk     (clk),
    .rst     (rst_lx_q),
    .scan_en (scan_en),
    .p_req   (lx_bank_p_req[2]),
    .p_we    (lx_bank_p_we[2]),
    .p_addr  (lx_bank_p_addr[2]),
    .p_wdata (lx_bank_p_wdata[2]),
    .p_half  (lx_bank_p_half[2]),
    .s_req   (lx_s_req[2]),
    .s_we    (1'b1),
    .s_addr  (lx_s_addr),
    .s_wdata (lx_s_wdata[2]),
    .s_half  (lx_s_half),
    .s_grant (lx_s_grant[2]),
    .rdata   (lx_bank_rdata[2])
  );

  fdu_bank_sp u_bank_lx3 (
    .clk     (clk),
    .rst     (rst_lx_q),
    .scan_en (scan_en),
    .p_req   (lx_bank_p_req[3]),
    .p_we    (lx_bank_p_we[3]),
    .p_addr  (lx_bank_p_addr[3]),
    .p_wdata (lx_bank_p_wdata[3]),
    .p_half  (lx_bank_p_half[3]),
    .s_req   (lx_s_req[3]),
    .s_we    (1'b1),
    .s_addr  (lx_s_addr),
    .s_wdata (lx_s_wdata[3]),
    .s_half  (lx_s_half),
    .s_grant (lx_s_grant[3]),
    .rdata   (lx_bank_rdata[3])
  );

  // VECTOR STORE
  fdu_bank_sp u_bank_v0 (
    .clk     (clk),
    .rst     (rst_v_q),
    .scan_en (scan_en),
    .p_req   (v_p_req[0]),
    .p_we    (v_p_we[0]),
    .p_addr  (v_p_addr[0]),
    .p_wdata (v_p_wdata[0]),
    .p_half  (v_p_half[0]),
    .s_req   (v_s_req[0]),
    .s_we    (v_s_we),
    .s_addr  (v_s_addr),
    .s_wdata (v_s_wdata),
    .s_half  (v_s_half),
    .s_grant (v_s_grant[0]),
    .rdata   (v_rdata[0])
  );

  fdu_bank_sp u_bank_v1 (
    .clk     (clk),
    .rst     (rst_v_q),
    .scan_en (scan_en),
    .p_req   (v_p_req[1]),
    .p_we    (v_p_we[1]),
    .p_addr  (v_p_addr[1]),
    .p_wdata (v_p_wdata[1]),
    .p_half  (v_p_half[1]),
    .s_req   (v_s_req[1]),
    .s_we    (v_s_we),
    .s_addr  (v_s_addr),
    .s_wdata (v_s_wdata),
    .s_half  (v_s_half),
    .s_grant (v_s_grant[1]),
    .rdata   (v_rdata[1])
  );

  // RESULTS AND EGRESS
  fdu_bank_tp u_results (
    .clk     (clk),
    .rst     (rst_results_q),
    .scan_en (scan_en),
    .a_req   (results_write),
    .a_addr  (results_write_addr),
    .a_wdata (results_wdata),
    .b_req   (results_read),
    .b_addr  (results_read_addr),
    .b_rdata (results_rdata)
  );

  fdu_egress u_egress (
    .clk           (clk),
    .rst           (rst_egress_q),
    .scan_en       (scan_en),
    .ticket_push   (ticket_push),
    .ticket_kind   (ticket_kind),
    .ticket_status (ticket_status),
    .answer_done   (answer_done),
    .answer_state  (answer_state),
    .joints_m1     (joints_m1),
    .knots_m1      (knots_m1),
    .region_done   (region_done),
    .region_free   (region_free),
    .res_req       (results_read),
    .res_addr      (results_read_addr),
    .res_rdata     (results_rdata),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_last      (out_last),
    .out_data      (out_data)
  );

  // Configuration and the transform builder never meet on a secondary port.
  secondary_exclusive: assert property (@(posedge clk) disable iff (rst_root_q)
    !((|{cfg_req_la, cfg_req_lx, cfg_req_v}) && (|{xform_lx_req, xform_v_req})));

endmodule
