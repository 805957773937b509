// Articulated-body forward-dynamics unit: banks, lanes, sweep control and stream ports.
module lecco_fdu
  import fdu_pkg::*;
#(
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
  logic             rst_model_q;
  logic             rst_transform_q;
  logic             rst_inertia_q;
  logic             rst_vector_q;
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
    rst_model_q <= rst_root_q;
    rst_transform_q <= rst_root_q;
    rst_inertia_q <= rst_root_q;
    rst_vector_q <= rst_root_q;
    rst_stage_q <= rst_root_q;
    rst_results_q <= rst_root_q;
  end

  // INTERCONNECT
  logic [2:0]        joints_m1;
  logic [3:0]        knots_m1;

  logic              hz_start_valid;
  logic              hz_half;
  logic              hz_start_ready;
  logic              hz_valid;
  logic              hz_take;
  logic [1:0]        region_free;
  logic [1:0]        region_done;

  logic              build_done;
  logic              build_slot;
  logic [2:0]        build_joint;
  logic [7:0]        slot_ready [2];

  logic [1:0]        stage_write;
  logic [7:0]        stage_write_addr;
  logic [23:0]       stage_wdata;
  logic              stage_release;
  logic              stage_release_half;
  logic [1:0]        stage_read;
  logic [7:0]        stage_read_addr;
  logic [23:0]       stage_rdata [2];

  logic              ticket_push;
  logic [1:0]        ticket_kind;
  logic [31:0]       ticket_status;
  logic              answer_done;
  logic              answer_state;

  logic              results_read;
  logic [7:0]        results_read_addr;
  logic [23:0]       results_rdata;
  logic [1:0]        results_req;
  logic [7:0]        results_addr [2];
  logic [23:0]       results_wdata [2];

  logic              sweep_sat_flag;
  logic              xform_sat_flag;
  logic              pivot_flag;

  // Configuration and builder access to the single-port banks
  logic [CONFIG_BANKS-1:0] cfg_req;
  logic [CONFIG_BANKS-1:0] cfg_grant;
  logic [7:0]        cfg_addr;
  logic [47:0]       cfg_wdata;
  logic [1:0]        cfg_half;
  logic [CONFIG_BANKS-1:0] build_write_req;
  logic [CONFIG_BANKS-1:0] build_write_grant;
  logic [7:0]        build_write_addr;
  logic [47:0]       build_write_data;
  logic [1:0]        build_write_mask;
  logic              model_req;
  logic [7:0]        model_addr;

  logic [CONFIG_BANKS-1:0] s_req;
  logic [CONFIG_BANKS-1:0] s_we;
  logic [7:0]        s_addr [CONFIG_BANKS];
  logic [47:0]       s_wdata;
  logic [1:0]        s_mask;
  logic [CONFIG_BANKS-1:0] s_grant;
  logic [47:0]       bank_rdata [CONFIG_BANKS];

  // Sweep reads and lane writes
  logic [SWEEP_BANKS-1:0] read_req;
  logic [7:0]        read_addr [SWEEP_BANKS];
  logic [47:0]       sweep_rdata [SWEEP_BANKS];
  logic [LANE_BANKS-1:0] lane_req;
  logic [7:0]        lane_addr [LANE_BANKS];
  logic [47:0]       lane_wdata [LANE_BANKS];
  logic [1:0]        lane_mask [LANE_BANKS];

  // Lanes
  logic [SWEEP_BANKS-1:0] sel_a [LANES];
  logic [5:0]        sel_b [LANES];
  logic [LANES-1:0]  op_valid;
  logic [LANES-1:0]  op_first;
  logic [LANES-1:0]  op_last;
  logic [LANES-1:0]  op_negate;
  logic [LANES-1:0]  op_write;
  logic [3:0]        op_bank [LANES];
  logic [7:0]        op_word [LANES];
  logic [23:0]       op_a [LANES];
  logic [23:0]       op_b [LANES];
  logic [LANES-1:0]  wb_valid;
  logic [23:0]       wb_value [LANES];
  logic [LANES-1:0]  wb_sat;
  logic [3:0]        wb_bank [LANES];
  logic [7:0]        wb_word [LANES];
  logic [23:0]       recip_reg [LANES];
  logic [LANES-1:0]  recip_loaded;

  logic              recip_valid;
  logic              recip_knot;
  logic              recip_flag_enable;
  logic              recip_out_valid;
  logic [23:0]       recip_out_value;
  logic              recip_out_knot;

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
    .cfg_req            (cfg_req),
    .cfg_grant          (cfg_grant),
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
  logic [7:0]  stage_write_addrs [2];
  logic [23:0] stage_wdatas [2];

  assign stage_write_addrs[0] = stage_write_addr;
  assign stage_write_addrs[1] = 8'd0;
  assign stage_wdatas[0] = stage_wdata;
  assign stage_wdatas[1] = 24'd0;

  fdu_bank_tp u_stage0 (
    .clk     (clk),
    .rst     (rst_stage_q),
    .scan_en (scan_en),
    .a_req   ({1'b0, stage_write[0]}),
    .a_addr  (stage_write_addrs),
    .a_wdata (stage_wdatas),
    .b_req   (stage_read[0]),
    .b_addr  (stage_read_addr),
    .b_rdata (stage_rdata[0])
  );

  fdu_bank_tp u_stage1 (
    .clk     (clk),
    .rst     (rst_stage_q),
    .scan_en (scan_en),
    .a_req   ({1'b0, stage_write[1]}),
    .a_addr  (stage_write_addrs),
    .a_wdata (stage_wdatas),
    .b_req   (stage_read[1]),
    .b_addr  (stage_read_addr),
    .b_rdata (stage_rdata[1])
  );

  // TRANSFORM BUILDER
  fdu_xform u_xform (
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
    .model_req          (model_req),
    .model_addr         (model_addr),
    .model_rdata        (bank_rdata[BANK_M]),
    .write_req          (build_write_req),
    .write_addr         (build_write_addr),
    .write_data         (build_write_data),
    .write_mask         (build_write_mask),
    .write_grant        (build_write_grant),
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
    .region_free       (region_free),
    .region_done       (region_done),
    .build_done        (build_done),
    .build_slot        (build_slot),
    .build_joint       (build_joint),
    .slot_ready        (slot_ready),
    .read_req          (read_req),
    .read_addr         (read_addr),
    .sel_a             (sel_a),
    .sel_b             (sel_b),
    .op_valid          (op_valid),
    .op_first          (op_first),
    .op_last           (op_last),
    .op_negate         (op_negate),
    .op_write          (op_write),
    .op_bank           (op_bank),
    .op_word           (op_word),
    .recip_valid       (recip_valid),
    .recip_knot        (recip_knot),
    .recip_flag_enable (recip_flag_enable),
    .recip_loaded      (recip_loaded)
  );

  // OPERAND CROSSBAR
  for (genvar bank = 0; bank < SWEEP_BANKS; bank++) begin : g_sweep_rdata
    assign sweep_rdata[bank] = bank_rdata[bank + 1];
  end

  fdu_xbar #(.LANES(LANES)) u_xbar (
    .clk           (clk),
    .rst           (rst_xbar_q),
    .sel_a         (sel_a),
    .sel_b         (sel_b),
    .bank_rdata    (sweep_rdata),
    .recip_reg     (recip_reg),
    .op_a          (op_a),
    .op_b          (op_b),
    .wb_valid      (wb_valid),
    .wb_value      (wb_value),
    .wb_sat        (wb_sat),
    .wb_bank       (wb_bank),
    .wb_word       (wb_word),
    .sat_flag      (sweep_sat_flag),
    .lane_req      (lane_req),
    .lane_addr     (lane_addr),
    .lane_wdata    (lane_wdata),
    .lane_mask     (lane_mask),
    .results_req   (results_req),
    .results_addr  (results_addr),
    .results_wdata (results_wdata)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fdu_mac_lane #(.LANE(lane)) u_lane (
      .clk          (clk),
      .rst          (rst_lane_q[lane]),
      .scan_en      (scan_en),
      .term_valid   (op_valid[lane]),
      .op_first     (op_first[lane]),
      .op_last      (op_last[lane]),
      .op_negate    (op_negate[lane]),
      .op_write     (op_write[lane]),
      .op_bank      (op_bank[lane]),
      .op_word      (op_word[lane]),
      .op_a         (op_a[lane]),
      .op_b         (op_b[lane]),
      .recip_valid  (recip_out_valid),
      .recip_knot   (recip_out_knot),
      .recip_value  (recip_out_value),
      .wb_valid     (wb_valid[lane]),
      .wb_value     (wb_value[lane]),
      .wb_sat       (wb_sat[lane]),
      .wb_bank      (wb_bank[lane]),
      .wb_word      (wb_word[lane]),
      .recip_reg    (recip_reg[lane]),
      .recip_loaded (recip_loaded[lane])
    );
  end

  // PIVOT RECIPROCAL
  fdu_recip u_recip (
    .clk               (clk),
    .rst               (rst_recip_q),
    .scan_en           (scan_en),
    .pivot_load        (recip_valid),
    .pivot_value       (bank_rdata[BANK_N0]),
    .pivot_knot        (recip_knot),
    .pivot_flag_enable (recip_flag_enable),
    .out_valid         (recip_out_valid),
    .out_value         (recip_out_value),
    .out_knot          (recip_out_knot),
    .pivot_flag        (pivot_flag)
  );

  // SECONDARY PORTS
  // Configuration runs only with no horizon in flight, so it never meets the builder on a bank.
  // The builder reads the model store and writes the other banks.
  logic cfg_active;

  assign cfg_active = cfg_req != '0;
  assign s_req = cfg_req | build_write_req | {{(CONFIG_BANKS - 1){1'b0}}, model_req};
  assign s_we = cfg_active ? cfg_req : {{(CONFIG_BANKS - 1){1'b1}}, 1'b0};
  assign s_wdata = cfg_active ? cfg_wdata : build_write_data;
  assign s_mask = cfg_active ? cfg_half : build_write_mask;
  assign cfg_grant = s_grant & cfg_req;
  assign build_write_grant = s_grant & build_write_req;

  always_comb begin
    for (int bank = 0; bank < CONFIG_BANKS; bank++) begin
      if (cfg_active) begin
        s_addr[bank] = cfg_addr;
      end else if (bank == 0) begin
        s_addr[bank] = model_addr;
      end else begin
        s_addr[bank] = build_write_addr;
      end
    end
  end

  // MODEL STORE
  fdu_bank_sp #(.SWEEP_READ(1'b0), .LANE_WRITE(1'b0)) u_bank_m (
    .clk        (clk),
    .rst        (rst_model_q),
    .scan_en    (scan_en),
    .read_req   (1'b0),
    .read_addr  (8'd0),
    .lane_req   (1'b0),
    .lane_addr  (8'd0),
    .lane_wdata (48'd0),
    .lane_mask  (2'b00),
    .s_req      (s_req[BANK_M]),
    .s_we       (s_we[BANK_M]),
    .s_addr     (s_addr[BANK_M]),
    .s_wdata    (s_wdata),
    .s_mask     (s_mask),
    .s_grant    (s_grant[BANK_M]),
    .rdata      (bank_rdata[BANK_M])
  );

  // JOINT TRANSFORMS
  fdu_bank_sp #(.LANE_WRITE(1'b0)) u_bank_t0 (
    .clk        (clk),
    .rst        (rst_transform_q),
    .scan_en    (scan_en),
    .read_req   (read_req[BANK_T0 - 1]),
    .read_addr  (read_addr[BANK_T0 - 1]),
    .lane_req   (1'b0),
    .lane_addr  (8'd0),
    .lane_wdata (48'd0),
    .lane_mask  (2'b00),
    .s_req      (s_req[BANK_T0]),
    .s_we       (s_we[BANK_T0]),
    .s_addr     (s_addr[BANK_T0]),
    .s_wdata    (s_wdata),
    .s_mask     (s_mask),
    .s_grant    (s_grant[BANK_T0]),
    .rdata      (bank_rdata[BANK_T0])
  );

  fdu_bank_sp #(.LANE_WRITE(1'b0)) u_bank_t1 (
    .clk        (clk),
    .rst        (rst_transform_q),
    .scan_en    (scan_en),
    .read_req   (read_req[BANK_T1 - 1]),
    .read_addr  (read_addr[BANK_T1 - 1]),
    .lane_req   (1'b0),
    .lane_addr  (8'd0),
    .lane_wdata (48'd0),
    .lane_mask  (2'b00),
    .s_req      (s_req[BANK_T1]),
    .s_we       (s_we[BANK_T1]),
    .s_addr     (s_addr[BANK_T1]),
    .s_wdata    (s_wdata),
    .s_mask     (s_mask),
    .s_grant    (s_grant[BANK_T1]),
    .rdata      (bank_rdata[BANK_T1])
  );

  // ARTICULATED INERTIAS
  fdu_bank_sp u_bank_n0 (
    .clk        (clk),
    .rst        (rst_inertia_q),
    .scan_en    (scan_en),
    .read_req   (read_req[BANK_N0 - 1]),
    .read_addr  (read_addr[BANK_N0 - 1]),
    .lane_req   (lane_req[BANK_N0 - 3]),
    .lane_addr  (lane_addr[BANK_N0 - 3]),
    .lane_wdata (lane_wdata[BANK_N0 - 3]),
    .lane_mask  (lane_mask[BANK_N0 - 3]),
    .s_req      (s_req[BANK_N0]),
    .s_we       (s_we[BANK_N0]),
    .s_addr     (s_addr[BANK_N0]),
    .s_wdata    (s_wdata),
    .s_mask     (s_mask),
    .s_grant    (s_grant[BANK_N0]),
    .rdata      (bank_rdata[BANK_N0])
  );

  fdu_bank_sp u_bank_n1 (
    .clk        (clk),
    .rst        (rst_inertia_q),
    .scan_en    (scan_en),
    .read_req   (read_req[BANK_N1 - 1]),
    .read_addr  (read_addr[BANK_N1 - 1]),
    .lane_req   (lane_req[BANK_N1 - 3]),
    .lane_addr  (lane_addr[BANK_N1 - 3]),
    .lane_wdata (lane_wdata[BANK_N1 - 3]),
    .lane_mask  (lane_mask[BANK_N1 - 3]),
    .s_req      (s_req[BANK_N1]),
    .s_we       (s_we[BANK_N1]),
    .s_addr     (s_addr[BANK_N1]),
    .s_wdata    (s_wdata),
    .s_mask     (s_mask),
    .s_grant    (s_grant[BANK_N1]),
    .rdata      (bank_rdata[BANK_N1])
  );

  fdu_bank_sp u_bank_n2 (
    .clk        (clk),
    .rst        (rst_inertia_q),
    .scan_en    (scan_en),
    .read_req   (read_req[BANK_N2 - 1]),
    .read_addr  (read_addr[BANK_N2 - 1]),
    .lane_req   (lane_req[BANK_N2 - 3]),
    .lane_addr  (lane_addr[BANK_N2 - 3]),
    .lane_wdata (lane_wdata[BANK_N2 - 3]),
    .lane_mask  (lane_mask[BANK_N2 - 3]),
    .s_req      (s_req[BANK_N2]),
    .s_we       (s_we[BANK_N2]),
    .s_addr     (s_addr[BANK_N2]),
    .s_wdata    (s_wdata),
    .s_mask     (s_mask),
    .s_grant    (s_grant[BANK_N2]),
    .rdata      (bank_rdata[BANK_N2])
  );

  // INTERMEDIATES
  fdu_bank_sp u_bank_v0 (
    .clk        (clk),
    .rst        (rst_vector_q),
    .scan_en    (scan_en),
    .read_req   (read_req[BANK_V0 - 1]),
    .read_addr  (read_addr[BANK_V0 - 1]),
    .lane_req   (lane_req[BANK_V0 - 3]),
    .lane_addr  (lane_addr[BANK_V0 - 3]),
    .lane_wdata (lane_wdata[BANK_V0 - 3]),
    .lane_mask  (lane_mask[BANK_V0 - 3]),
    .s_req      (s_req[BANK_V0]),
    .s_we       (s_we[BANK_V0]),
    .s_addr     (s_addr[BANK_V0]),
    .s_wdata    (s_wdata),
    .s_mask     (s_mask),
    .s_grant    (s_grant[BANK_V0]),
    .rdata      (bank_rdata[BANK_V0])
  );

  fdu_bank_sp u_bank_v1 (
    .clk        (clk),
    .rst        (rst_vector_q),
    .scan_en    (scan_en),
    .read_req   (read_req[BANK_V1 - 1]),
    .read_addr  (read_addr[BANK_V1 - 1]),
    .lane_req   (lane_req[BANK_V1 - 3]),
    .lane_addr  (lane_addr[BANK_V1 - 3]),
    .lane_wdata (lane_wdata[BANK_V1 - 3]),
    .lane_mask  (lane_mask[BANK_V1 - 3]),
    .s_req      (s_req[BANK_V1]),
    .s_we       (s_we[BANK_V1]),
    .s_addr     (s_addr[BANK_V1]),
    .s_wdata    (s_wdata),
    .s_mask     (s_mask),
    .s_grant    (s_grant[BANK_V1]),
    .rdata      (bank_rdata[BANK_V1])
  );

  fdu_bank_sp u_bank_v2 (
    .clk        (clk),
    .rst        (rst_vector_q),
    .scan_en    (scan_en),
    .read_req   (read_req[BANK_V2 - 1]),
    .read_addr  (read_addr[BANK_V2 - 1]),
    .lane_req   (lane_req[BANK_V2 - 3]),
    .lane_addr  (lane_addr[BANK_V2 - 3]),
    .lane_wdata (lane_wdata[BANK_V2 - 3]),
    .lane_mask  (lane_mask[BANK_V2 - 3]),
    .s_req      (s_req[BANK_V2]),
    .s_we       (s_we[BANK_V2]),
    .s_addr     (s_addr[BANK_V2]),
    .s_wdata    (s_wdata),
    .s_mask     (s_mask),
    .s_grant    (s_grant[BANK_V2]),
    .rdata      (bank_rdata[BANK_V2])
  );

  fdu_bank_sp u_bank_v3 (
    .clk        (clk),
    .rst        (rst_vector_q),
    .scan_en    (scan_en),
    .read_req   (read_req[BANK_V3 - 1]),
    .read_addr  (read_addr[BANK_V3 - 1]),
    .lane_req   (lane_req[BANK_V3 - 3]),
    .lane_addr  (lane_addr[BANK_V3 - 3]),
    .lane_wdata (lane_wdata[BANK_V3 - 3]),
    .lane_mask  (lane_mask[BANK_V3 - 3]),
    .s_req      (s_req[BANK_V3]),
    .s_we       (s_we[BANK_V3]),
    .s_addr     (s_addr[BANK_V3]),
    .s_wdata    (s_wdata),
    .s_mask     (s_mask),
    .s_grant    (s_grant[BANK_V3]),
    .rdata      (bank_rdata[BANK_V3])
  );

  // RESULTS AND EGRESS
  fdu_bank_tp #(.WRITE_QUEUE(1'b1)) u_results (
    .clk     (clk),
    .rst     (rst_results_q),
    .scan_en (scan_en),
    .a_req   (results_req),
    .a_addr  (results_addr),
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

  // Configuration and the builder never meet on a secondary port.
  secondary_exclusive: assert property (@(posedge clk) disable iff (rst_root_q)
    !(cfg_active && (build_write_req != '0 || model_req)));

  // The model store has no other client, so the builder's reads are never held.
  model_read_granted: assert property (@(posedge clk) disable iff (rst_root_q)
    !model_req || s_grant[BANK_M]);

endmodule
