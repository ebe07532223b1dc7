// Broadcast register set: the odd multiples and E + k W sums of one pass.
module pdcch_pre_broadcast
  import pdcch_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pass_valid,
  input  logic [1:0]         pass_index,
  input  pdcch_slot_t        pass_slot,
  input  logic [15:0]        term_e,
  input  logic [13:0]        term_w,
  input  logic [16:0]        term_a,     // E + 2 W
  input  logic [13:0]        term_alpha,
  input  logic [13:0]        term_beta,
  input  logic [13:0]        term_ti,
  input  logic [13:0]        term_tq,
  input  logic [19:0]        zs_i,       // rhu(zsI, 11) before the clamp
  input  logic [19:0]        zs_q,
  output pdcch_bcast_t       bcast
);

  function automatic logic [3:0][16:0] odd_multiples(input logic [13:0] value);
    logic [16:0] x;
    x = 17'(signed'(value));
    return {(x << 3) - x, (x << 2) + x, (x << 1) + x, x};
  endfunction

  function automatic logic [15:0] clamp16(input logic [19:0] value);
    if (value[19] && value[18:15] != 4'hf) begin
      return 16'h8000;
    end else if (!value[19] && value[18:15] != 4'h0) begin
      return 16'h7fff;
    end
    return value[15:0];
  endfunction

  // E + k W
  // k - 2 is a multiple of 8 for every k, so each sum is A plus at most two shifted W.
  logic [20:0] a;
  logic [20:0] w;
  logic [9:0][20:0] ekw;

  assign a = 21'(term_a);
  assign w = 21'(term_w);

  assign ekw[0] = 21'(term_e);
  assign ekw[1] = a;
  assign ekw[2] = a + (w << 3);
  assign ekw[3] = a + (w << 4);
  assign ekw[4] = a + (w << 3) + (w << 4);
  assign ekw[5] = a + (w << 5);
  assign ekw[6] = a + (w << 4) + (w << 5);
  assign ekw[7] = a + (w << 6) - (w << 3);
  assign ekw[8] = a + (w << 6) + (w << 3);
  assign ekw[9] = a + (w << 5) + (w << 6);

  // SERVING TERMS
  // gp and gm end in the same bit.
  logic [16:0] zi;
  logic [16:0] zq;
  logic [16:0] gp;
  logic [16:0] gm;

  assign zi = 17'(signed'(clamp16(zs_i)));
  assign zq = 17'(signed'(clamp16(zs_q)));
  assign gp = zi + zq;
  assign gm = zi - zq;

  // REGISTERS
  // Bits that one field shares with another are kept once: the sign copies of
  // the odd multiples (which all take the sign of x) and their low bits (3x and
  // 7x end like x, 5x like x in two bits, 7x like 3x in bit 1), and the low bits
  // of E + k W that a smaller k gives alike (k differing by a multiple of 2^t
  // leaves t + 1 bits equal).
  logic             clk_bcast;
  logic             valid_q;
  logic [1:0]       pass_q;
  pdcch_slot_t      slot_q;
  logic [15:0]      ekw0_q;
  logic [16:1]      ekw1_q;
  logic [17:3]      ekw2_q;
  logic [18:4]      ekw3_q;
  logic [18:4]      ekw4_q;
  logic [19:5]      ekw5_q;
  logic [19:5]      ekw6_q;
  logic [19:5]      ekw7_q;
  logic [20:6]      ekw8_q;
  logic [20:6]      ekw9_q;
  logic [3:0][13:0] x1_q;   // ti, tq, al, be
  logic [3:0][14:1] x3_q;
  logic [3:0][15:2] x5_q;
  logic [3:0][15:2] x7_q;
  logic [16:1]      gp_q;
  logic [16:0]      gm_q;

  pdcch_clock_gate u_gate (
    .clk         (clk),
    .enable      (pass_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_bcast)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= pass_valid;
    end
  end

  always_ff @(posedge clk_bcast) begin
    logic [3:0][3:0][16:0] odd;

    odd = {odd_multiples(term_beta), odd_multiples(term_alpha), odd_multiples(term_tq),
           odd_multiples(term_ti)};
    pass_q <= pass_index;
    slot_q <= pass_slot;
    ekw0_q <= ekw[0][15:0];
    ekw1_q <= ekw[1][16:1];
    ekw2_q <= ekw[2][17:3];
    ekw3_q <= ekw[3][18:4];
    ekw4_q <= ekw[4][18:4];
    ekw5_q <= ekw[5][19:5];
    ekw6_q <= ekw[6][19:5];
    ekw7_q <= ekw[7][19:5];
    ekw8_q <= ekw[8][20:6];
    ekw9_q <= ekw[9][20:6];
    for (int f = 0; f < 4; f++) begin
      x1_q[f] <= odd[f][0][13:0];
      x3_q[f] <= odd[f][1][14:1];
      x5_q[f] <= odd[f][2][15:2];
      x7_q[f] <= odd[f][3][15:2];
    end
    gp_q <= gp[16:1];
    gm_q <= gm;
  end

  // OUTPUT WORD
  logic [15:0]      e0;
  logic [16:0]      e1;
  logic [17:0]      e2;
  logic [18:0]      e3;
  logic [18:0]      e4;
  logic [19:0]      e5;
  logic [19:0]      e6;
  logic [19:0]      e7;
  logic [20:0]      e8;
  logic [20:0]      e9;
  logic [3:0][3:0][16:0] multiples;

  assign e0 = ekw0_q;
  assign e1 = {ekw1_q, e0[0]};
  assign e2 = {ekw2_q, e1[2:0]};
  assign e3 = {ekw3_q, e1[3:0]};
  assign e4 = {ekw4_q, e2[3:0]};
  assign e5 = {ekw5_q, e1[4:0]};
  assign e6 = {ekw6_q, e3[4:0]};
  assign e7 = {ekw7_q, e4[4:0]};
  assign e8 = {ekw8_q, e2[5:0]};
  assign e9 = {ekw9_q, e5[5:0]};

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      logic sign;
      sign = x1_q[f][13];
      multiples[f][0] = 17'(signed'(x1_q[f]));
      multiples[f][1] = {{2{sign}}, x3_q[f], x1_q[f][0]};
      multiples[f][2] = {sign, x5_q[f], x1_q[f][1:0]};
      multiples[f][3] = {sign, x7_q[f], x3_q[f][1], x1_q[f][0]};
    end
  end

  assign bcast.valid = valid_q;
  assign bcast.pass = pass_q;
  assign bcast.slot = slot_q;
  assign bcast.ekw = {21'(e9), 21'(e8), 21'(e7), 21'(e6), 21'(e5), 21'(e4), 21'(e3), 21'(e2),
                      21'(e1), 21'(e0)};
  assign bcast.ti = multiples[0];
  assign bcast.tq = multiples[1];
  assign bcast.al = multiples[2];
  assign bcast.be = multiples[3];
  assign bcast.gp = {gp_q, gm_q[0]};
  assign bcast.gm = gm_q;

endmodule
