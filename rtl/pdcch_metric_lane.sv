// One lane of the joint metric array, scoring its interferer point against the four serving symbols.
module pdcch_metric_lane
  import pdcch_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       enable,   // M1, M2, M3 banks
  input  pdcch_bcast_t     bcast,
  output logic [3:0][17:0] metric    // (+1,+1), (+1,-1), (-1,+1), (-1,-1)
);

  localparam int F_BITS = 22;
  localparam int Y_BITS = 19;

  // POINT OF EACH PASS

  // Lane points follow the pass schedule. A pass that the lane does not take
  // borrows the point of one it does, so that the select by pass collapses.
  function automatic int source_pass(int pass);
    if (pass == 0 && LANE > 4) return 2;
    if (pass == 1 && LANE > 15) return 3;
    return pass;
  endfunction

  function automatic int point_a(int pass);
    int q;
    if (pass == 0) return (LANE == 4) ? 0 : 2 * (LANE % 2) - 1;
    if (pass == 1) return 2 * (LANE % 4) - 3;
    q = 32 * (pass - 2) + LANE;
    return 2 * (q % 8) - 7;
  endfunction

  function automatic int point_b(int pass);
    int q;
    if (pass == 0) return (LANE == 4) ? 0 : 2 * (LANE / 2) - 1;
    if (pass == 1) return 2 * (LANE / 4) - 3;
    q = 32 * (pass - 2) + LANE;
    return 2 * (q / 8) - 7;
  endfunction

  function automatic int ekw_index(int energy);
    case (energy)
      0:       return 0;
      2:       return 1;
      10:      return 2;
      18:      return 3;
      26:      return 4;
      34:      return 5;
      50:      return 6;
      58:      return 7;
      74:      return 8;
      default: return 9;
    endcase
  endfunction

  // A negative coefficient gives the ones' complement, and its +1 is added as a carry elsewhere.
  function automatic logic [16:0] odd_term(logic [3:0][16:0] table_in, int coefficient);
    if (coefficient == 0) return '0;
    if (coefficient > 0) return table_in[(coefficient - 1) / 2];
    return ~table_in[(-coefficient - 1) / 2];
  endfunction

  // Carries of the negated terms, per pass: {Y2 cin, Y2 c0, Y1 cin, Y1 c0, F cin, F c0}
  function automatic logic [1:0] carry_pair(int negatives);
    return {negatives == 2, negatives >= 1};
  endfunction

  function automatic logic [5:0] pass_carries(int pass);
    int a;
    int b;
    a = point_a(source_pass(pass));
    b = point_b(source_pass(pass));
    return {carry_pair(int'(a < 0) + int'(b > 0)),
            carry_pair(int'(a < 0) + int'(b < 0)),
            carry_pair(int'(a > 0) + int'(b > 0))};
  endfunction

  localparam logic [3:0][5:0] CARRIES = {pass_carries(3), pass_carries(2), pass_carries(1), pass_carries(0)};

  // M1 SELECT AND FIRST SUMS

  logic [3:0][20:0] option_ekw;
  logic [3:0][16:0] option_f_a;
  logic [3:0][16:0] option_f_b;
  logic [3:0][16:0] option_y1_a;
  logic [3:0][16:0] option_y1_b;
  logic [3:0][16:0] option_y2_a;
  logic [3:0][16:0] option_y2_b;

  for (genvar p = 0; p < 4; p++) begin : g_option
    localparam int A = point_a(source_pass(p));
    localparam int B = point_b(source_pass(p));

    assign option_ekw[p]      = bcast.ekw[ekw_index(A * A + B * B)];
    assign option_f_a[p]      = odd_term(bcast.ti, -A);
    assign option_f_b[p]      = odd_term(bcast.tq, -B);
    assign option_y1_a[p]     = odd_term(bcast.al, A);
    assign option_y1_b[p]     = odd_term(bcast.be, B);
    assign option_y2_a[p]     = odd_term(bcast.be, A);
    assign option_y2_b[p]     = odd_term(bcast.al, -B);
  end

  logic [F_BITS-1:0] f_x;
  logic [F_BITS-1:0] f_y;
  logic [F_BITS-1:0] f_z;
  logic [Y_BITS-1:0] y1_x;
  logic [Y_BITS-1:0] y1_y;
  logic [Y_BITS-1:0] y1_z;
  logic [Y_BITS-1:0] y2_x;
  logic [Y_BITS-1:0] y2_y;
  logic [Y_BITS-1:0] y2_z;

  // The -gp and -gm terms enter as ones' complements. Their +1 is left to M3,
  // where F + Y takes it as a carry-in and F - Y no longer needs one.
  assign f_x      = F_BITS'(option_ekw[bcast.pass]);
  assign f_y      = F_BITS'(signed'(option_f_a[bcast.pass]));
  assign f_z      = F_BITS'(signed'(option_f_b[bcast.pass]));
  assign y1_x     = Y_BITS'(signed'(option_y1_a[bcast.pass]));
  assign y1_y     = Y_BITS'(signed'(option_y1_b[bcast.pass]));
  assign y1_z     = Y_BITS'(signed'(~bcast.gp));
  assign y2_x     = Y_BITS'(signed'(option_y2_a[bcast.pass]));
  assign y2_y     = Y_BITS'(signed'(option_y2_b[bcast.pass]));
  assign y2_z     = Y_BITS'(signed'(~bcast.gm));

  logic [F_BITS-2:0] f_majority;
  logic [Y_BITS-2:0] y1_majority;
  logic [Y_BITS-2:0] y2_majority;

  // Carry vectors drop their top bit, because every sum is taken modulo its width
  assign f_majority  = (f_x[F_BITS-2:0] & f_y[F_BITS-2:0])
                     | (f_x[F_BITS-2:0] & f_z[F_BITS-2:0])
                     | (f_y[F_BITS-2:0] & f_z[F_BITS-2:0]);
  assign y1_majority = (y1_x[Y_BITS-2:0] & y1_y[Y_BITS-2:0])
                     | (y1_x[Y_BITS-2:0] & y1_z[Y_BITS-2:0])
                     | (y1_y[Y_BITS-2:0] & y1_z[Y_BITS-2:0]);
  assign y2_majority = (y2_x[Y_BITS-2:0] & y2_y[Y_BITS-2:0])
                     | (y2_x[Y_BITS-2:0] & y2_z[Y_BITS-2:0])
                     | (y2_y[Y_BITS-2:0] & y2_z[Y_BITS-2:0]);

  logic              clk_m1;
  logic [F_BITS-1:0] f_sum_q;
  logic [F_BITS-1:1] f_cy_q;
  logic [Y_BITS-1:0] y1_sum_q;
  logic [Y_BITS-1:1] y1_cy_q;
  logic [Y_BITS-1:0] y2_sum_q;
  logic [Y_BITS-1:1] y2_cy_q;

  pdcch_clock_gate u_gate_m1 (
    .clk         (clk),
    .enable      (enable[0] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_m1)
  );

  always_ff @(posedge clk_m1) begin
    f_sum_q  <= f_x ^ f_y ^ f_z;
    f_cy_q   <= f_majority;
    y1_sum_q <= y1_x ^ y1_y ^ y1_z;
    y1_cy_q  <= y1_majority;
    y2_sum_q <= y2_x ^ y2_y ^ y2_z;
    y2_cy_q  <= y2_majority;
  end

  // Only carries that differ between the lane's passes need a register.
  logic [5:0] carry_q;

  for (genvar c = 0; c < 6; c++) begin : g_carry
    localparam logic FIXED = (CARRIES[0][c] == CARRIES[1][c]) && (CARRIES[0][c] == CARRIES[2][c])
                             && (CARRIES[0][c] == CARRIES[3][c]);

    if (FIXED) begin : g_fixed
      assign carry_q[c] = CARRIES[0][c];
    end
    else begin : g_pass
      logic [3:0] option;
      logic       carry_reg;

      for (genvar p = 0; p < 4; p++) begin : g_option
        assign option[p] = CARRIES[p][c];
      end

      always_ff @(posedge clk_m1) begin
        carry_reg <= option[bcast.pass];
      end

      assign carry_q[c] = carry_reg;
    end
  end

  // M2 CARRY-PROPAGATE ADDS

  logic              clk_m2;
  logic [F_BITS-1:0] f_q;
  logic [Y_BITS-1:0] y1_q;   // Y1 - 1
  logic [Y_BITS-1:0] y2_q;   // Y2 - 1

  pdcch_clock_gate u_gate_m2 (
    .clk         (clk),
    .enable      (enable[1] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_m2)
  );

  always_ff @(posedge clk_m2) begin
    f_q  <= f_sum_q + {f_cy_q, carry_q[0]} + F_BITS'(carry_q[1]);
    y1_q <= y1_sum_q + {y1_cy_q, carry_q[2]} + Y_BITS'(carry_q[3]);
    y2_q <= y2_sum_q + {y2_cy_q, carry_q[4]} + Y_BITS'(carry_q[5]);
  end

  // M3 METRICS AND SATURATION

  function automatic logic [17:0] clamp18(logic [F_BITS-1:0] value);
    if (value[F_BITS-1:17] == {(F_BITS - 17){value[F_BITS-1]}}) return value[17:0];
    return {value[F_BITS-1], {17{~value[F_BITS-1]}}};
  endfunction

  logic [F_BITS-1:0] y1_wide;
  logic [F_BITS-1:0] y2_wide;
  logic [F_BITS-1:0] sum_pp;
  logic [F_BITS-1:0] sum_pm;
  logic [F_BITS-1:0] sum_mp;
  logic [F_BITS-1:0] sum_mm;

  assign y1_wide = F_BITS'(signed'(y1_q));
  assign y2_wide = F_BITS'(signed'(y2_q));
  assign sum_pp  = f_q + y1_wide + F_BITS'(1);
  assign sum_pm  = f_q + y2_wide + F_BITS'(1);
  assign sum_mp  = f_q + ~y2_wide;
  assign sum_mm  = f_q + ~y1_wide;

  logic clk_m3;

  pdcch_clock_gate u_gate_m3 (
    .clk         (clk),
    .enable      (enable[2] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_m3)
  );

  always_ff @(posedge clk_m3) begin
    metric[0] <= clamp18(sum_pp);
    metric[1] <= clamp18(sum_pm);
    metric[2] <= clamp18(sum_mp);
    metric[3] <= clamp18(sum_mm);
  end

endmodule
