// Joint metric array: the lanes of one broadcast pass and the four minimum trees over them.
module pdcch_metric_array
  import pdcch_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  pdcch_bcast_t  bcast,
  output logic [3:0]    desc_rd_tag_arr,
  input  pdcch_cfg_t    desc_rd_cfg_arr,
  output pdcch_result_t result
);

  localparam int GROUPS = LANES / 4;
  localparam int KINDS  = 4;

  // LANE KINDS

  // Lanes that take the same passes for the same classes share one enable:
  // 0 for lanes 0 to 3, 1 for lane 4, 2 for lanes 5 to 15, 3 for the rest.
  function automatic int lane_kind(int lane);
    if (lane < 4) return 0;
    if (lane == 4) return 1;
    if (lane < 16) return 2;
    return 3;
  endfunction

  // Group 1 holds lane 4, whose pass-0 metrics travel through its node.
  function automatic int group_kind(int group);
    if (group == 0) return 0;
    if (group == 1) return 1;
    if (group < 4) return 2;
    return 3;
  endfunction

  // Class that a lane kind scores in a pass, or -1 where it is idle.
  function automatic int kind_class(int kind, int pass);
    if (pass == 0) return (kind == 0) ? 1 : (kind == 1) ? 0 : -1;
    if (pass == 1) return (kind == 3) ? -1 : 2;
    return 3;
  endfunction

  // ENABLES

  logic [3:0] class_enable;

  assign desc_rd_tag_arr = bcast.slot.tag;
  assign class_enable    = desc_rd_cfg_arr.class_enable;

  logic [KINDS-1:0] enable_m1;
  logic [KINDS-1:0] enable_m2;
  logic [KINDS-1:0] enable_m3;
  logic [KINDS-1:0] enable_t1;

  for (genvar k = 0; k < KINDS; k++) begin : g_kind
    logic [3:0] pass_on;

    for (genvar p = 0; p < 4; p++) begin : g_pass
      localparam int CLASS = kind_class(k, p);

      if (CLASS < 0) begin : g_idle
        assign pass_on[p] = 1'b0;
      end
      else begin : g_busy
        assign pass_on[p] = class_enable[CLASS];
      end
    end

    // Marker slots carry no RE, so the lanes keep their last metrics.
    assign enable_m1[k] = bcast.valid && bcast.slot.is_re && pass_on[bcast.pass];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_m2 <= '0;
      enable_m3 <= '0;
      enable_t1 <= '0;
    end
    else begin
      enable_m2 <= enable_m1;
      enable_m3 <= enable_m2;
      enable_t1 <= enable_m3;
    end
  end

  // CONTROL PIPELINE

  typedef struct packed {
    logic [1:0]  pass;
    pdcch_slot_t slot;
  } stage_t;

  localparam int STAGES = 5;   // M1, M2, M3, T1, T2

  logic [STAGES-1:0] stage_valid;
  stage_t            stage_q [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[STAGES-2:0], bcast.valid};
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic   load;
    stage_t next;
    logic   clk_stage;
    stage_t stage_reg;

    if (s == 0) begin : g_first
      assign load = bcast.valid;
      assign next = '{pass: bcast.pass, slot: bcast.slot};
    end
    else begin : g_later
      assign load = stage_valid[s-1];
      assign next = stage_q[s-1];
    end

    pdcch_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_stage)
    );

    always_ff @(posedge clk_stage) begin
      stage_reg <= next;
    end

    assign stage_q[s] = stage_reg;
  end

  // LANES

  logic [LANES-1:0][3:0][17:0] lane_metric;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int KIND = lane_kind(l);

    pdcch_metric_lane #(
      .LANE (l)
    ) u_lane (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  ({enable_m3[KIND], enable_m2[KIND], enable_m1[KIND]}),
      .bcast   (bcast),
      .metric  (lane_metric[l])
    );
  end

  // MINIMUM TREES

  logic [GROUPS-1:0] node_enable;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign node_enable[g] = enable_t1[group_kind(g)];
  end

  logic [3:0][17:0] tree_min;
  logic [3:0][17:0] tree_absent;

  for (genvar s = 0; s < 4; s++) begin : g_tree
    logic [LANES-1:0][17:0] symbol_metric;

    for (genvar l = 0; l < LANES; l++) begin : g_pick
      assign symbol_metric[l] = lane_metric[l][s];
    end

    pdcch_min_tree #(
      .GROUPS (GROUPS)
    ) u_tree (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .node_enable   (node_enable),
      .min_enable    (stage_valid[3] && stage_q[3].slot.is_re),
      .absent_enable (stage_valid[3] && stage_q[3].slot.is_re && stage_q[3].pass == 2'd0),
      .node_pass     (stage_q[2].pass),
      .root_pass     (stage_q[3].pass),
      .metric        (symbol_metric),
      .min           (tree_min[s]),
      .absent        (tree_absent[s])
    );
  end

  // RESULT

  assign result.valid  = stage_valid[4];
  assign result.pass   = stage_q[4].pass;
  assign result.slot   = stage_q[4].slot;
  assign result.min    = tree_min;
  assign result.absent = tree_absent;

  // CHECK START
  // Checks wait for the first reset, because a four-state simulation runs
  // the logic unknown until the reset has acted.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  // INPUT RANGE

  // The lanes sum in 22 bits, which holds every metric while E and W stay
  // within 16 and 14 bits. A full 21-bit ekw would overflow them.
  localparam int EKW_K [10] = '{0, 2, 10, 18, 26, 34, 50, 58, 74, 98};

  for (genvar j = 0; j < 10; j++) begin : g_ekw_range
    a_ekw_range: assert property (@(posedge clk) disable iff (!rst_n || !armed)
      bcast.valid && bcast.slot.is_re |-> bcast.ekw[j] <= 21'(65535 + EKW_K[j] * 16383));
  end

  // FRESH LANE CHECK

  // A result of an enabled class may only rest on lanes that were clocked in
  // every stage of its own pass. The enables are sampled where they acted.
  function automatic int read_class(int lane, logic [1:0] pass);
    if (pass == 2'd0) return (lane < 4) ? 1 : (lane == 4) ? 0 : -1;
    if (pass == 2'd1) return (lane < 16) ? 2 : -1;
    return 3;
  endfunction

  function automatic logic lane_needed(int lane, logic [1:0] pass, logic [3:0] enabled);
    int read;
    read = read_class(lane, pass);
    return read >= 0 && enabled[read];
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_fresh
    localparam int KIND  = lane_kind(l);
    localparam int GROUP = l / 4;

    a_lane_fresh: assert property (@(posedge clk) disable iff (!rst_n || !armed)
      result.valid && result.slot.is_re && lane_needed(l, result.pass, $past(class_enable, 5))
      |-> $past(enable_m1[KIND], 5) && $past(enable_m2[KIND], 4) && $past(enable_m3[KIND], 3)
          && $past(node_enable[GROUP], 2));
  end

endmodule
