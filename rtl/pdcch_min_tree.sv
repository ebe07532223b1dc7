// Minimum over the lanes of one serving symbol, in two levels of all-pairs nodes.
module pdcch_min_tree #(
  parameter int GROUPS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [GROUPS-1:0]          node_enable,   // T1 group banks
  input  logic                       min_enable,
  input  logic                       absent_enable,
  input  logic [1:0]                 node_pass,     // pass entering T1
  input  logic [1:0]                 root_pass,     // pass entering T2
  input  logic [4*GROUPS-1:0][17:0]  metric,
  output logic [17:0]                min,
  output logic [17:0]                absent
);

  // The pass-1 node over groups 0 to 3 covers lanes 0 to 15 only.
  localparam int TAP_GROUPS = 4;

  // Ties go to the lower index, so every select is one-hot.
  function automatic logic not_above(logic [17:0] left, logic [17:0] right);
    return signed'(left) <= signed'(right);
  endfunction

  // T1 GROUP NODES

  logic [GROUPS-1:0][17:0] node_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_node
    logic [3:0][17:0] value;
    logic [3:0][3:0]  wins;
    logic [3:0]       select;
    logic [3:0]       pick;
    logic [17:0]      node_min;
    logic             clk_node;
    logic [17:0]      node_reg;

    assign value = metric[4*g +: 4];

    for (genvar i = 0; i < 4; i++) begin : g_row
      for (genvar j = 0; j < 4; j++) begin : g_col
        if (i < j) begin : g_low
          assign wins[i][j] = not_above(value[i], value[j]);
        end
        else if (i > j) begin : g_high
          assign wins[i][j] = !wins[j][i];
        end
        else begin : g_self
          assign wins[i][j] = 1'b1;
        end
      end
      assign select[i] = &wins[i];
    end

    // Group 1 carries lane 4, the absent point, in pass 0.
    if (g == 1) begin : g_absent_carrier
      assign pick = (node_pass == 2'd0) ? 4'b0001 : select;
    end
    else begin : g_plain
      assign pick = select;
    end

    always_comb begin
      node_min = '0;
      for (int i = 0; i < 4; i++) begin
        if (pick[i]) node_min = node_min | value[i];
      end
    end

    pdcch_clock_gate u_gate (
      .clk         (clk),
      .enable      (node_enable[g] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_node)
    );

    always_ff @(posedge clk_node) begin
      node_reg <= node_min;
    end

    assign node_q[g] = node_reg;
  end

  // T2 ROOT NODE AND TAPS

  logic [GROUPS-1:0][GROUPS-1:0] root_wins;
  logic [GROUPS-1:0]             root_select;
  logic [GROUPS-1:0]             tap_select;
  logic [GROUPS-1:0]             pass_select;
  logic [17:0]                   root_min;

  for (genvar g = 0; g < GROUPS; g++) begin : g_root_row
    for (genvar h = 0; h < GROUPS; h++) begin : g_root_col
      if (g < h) begin : g_low
        assign root_wins[g][h] = not_above(node_q[g], node_q[h]);
      end
      else if (g > h) begin : g_high
        assign root_wins[g][h] = !root_wins[h][g];
      end
      else begin : g_self
        assign root_wins[g][h] = 1'b1;
      end
    end
    assign root_select[g] = &root_wins[g];
    if (g < TAP_GROUPS) begin : g_tap
      assign tap_select[g] = &root_wins[g][TAP_GROUPS-1:0];
    end
    else begin : g_no_tap
      assign tap_select[g] = 1'b0;
    end
  end

  always_comb begin
    case (root_pass)
      2'd0:    pass_select = GROUPS'(1);
      2'd1:    pass_select = tap_select;
      default: pass_select = root_select;
    endcase
  end

  always_comb begin
    root_min = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (pass_select[g]) root_min = root_min | node_q[g];
    end
  end

  logic clk_min;
  logic clk_absent;

  pdcch_clock_gate u_gate_min (
    .clk         (clk),
    .enable      (min_enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_min)
  );

  pdcch_clock_gate u_gate_absent (
    .clk         (clk),
    .enable      (absent_enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_absent)
  );

  always_ff @(posedge clk_min) begin
    min <= root_min;
  end

  always_ff @(posedge clk_absent) begin
    absent <= node_q[1];
  end

  // SELECT CHECKS

  // Checks wait for the first reset, because a four-state simulation runs
  // the logic unknown until the reset has acted.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  a_root_onehot: assert property (@(posedge clk) disable iff (!rst_n || !armed)
    min_enable |-> $onehot(pass_select));

  a_tap_lanes: assert property (@(posedge clk) disable iff (!rst_n || !armed)
    min_enable && root_pass == 2'd1 |-> pass_select[GROUPS-1:TAP_GROUPS] == '0);

  for (genvar g = 0; g < GROUPS; g++) begin : g_node_check
    a_node_onehot: assert property (@(posedge clk) disable iff (!rst_n || !armed)
      node_enable[g] |-> $onehot(g_node[g].pick));
  end

endmodule
