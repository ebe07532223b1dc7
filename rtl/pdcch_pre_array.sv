// Product-sum array for conj(h) * y over four antennas, reduced over three stages.
module pdcch_pre_array (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             p1_valid,   // an item enters P1 in this cycle
  input  logic             p2_valid,   // the item of the last cycle is in P2
  input  logic [1:0]       round_sel,  // 0: 1024 on both sums, 1: 64 on the real sum, 2: 128 on it
  input  logic [3:0][11:0] h_i,
  input  logic [3:0][11:0] h_q,
  input  logic [3:0][15:0] y_i,
  input  logic [3:0][15:0] y_q,
  output logic [30:0]      sum_re,
  output logic [30:0]      sum_im
);

  // Rows are grouped by Booth digit, so that the 8 rows of a group are aligned.
  // Each row has bit 16 inverted against one shared sign-extension constant, and
  // its negation bit goes into a free carry position. Sums are exact modulo 2^31.

  // FULL ADDER ROWS
  function automatic logic [61:0] csa(input logic [30:0] x, input logic [30:0] y,
                                      input logic [30:0] z);
    logic [30:0] carry;
    carry = (x & y) | (x & z) | (y & z);
    return {carry[29:0], 1'b0, x ^ y ^ z};
  endfunction

  // BOOTH DIGITS
  logic [7:0][5:0] one;
  logic [7:0][5:0] two;
  logic [7:0][5:0] neg;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [12:0] h;
      h = (p % 2 == 0) ? {h_i[p / 2], 1'b0} : {h_q[p / 2], 1'b0};
      for (int j = 0; j < 6; j++) begin
        one[p][j] = h[2 * j + 1] ^ h[2 * j];
        two[p][j] = (h[2 * j + 2] & ~h[2 * j + 1] & ~h[2 * j])
                  | (~h[2 * j + 2] & h[2 * j + 1] & h[2 * j]);
        neg[p][j] = h[2 * j + 2];
      end
    end
  end

  // P1: PARTIAL PRODUCTS AND TWO ADDER LEVELS PER GROUP
  logic [1:0][5:0][16:0] p1_a;
  logic [1:0][5:0][17:0] p1_b;
  logic [1:0][5:0][17:0] p1_c;
  logic [1:0][5:0][18:0] p1_d;
  logic [5:0][3:0]       p1_e;   // of the real sum

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int j = 0; j < 6; j++) begin
        logic [7:0][16:0] r;
        logic [7:0]       n;
        logic [16:0]      s_a, c_a, s_b, c_b, s_c, c_c;
        logic [17:0]      t_a, t_b, s_d, c_d;

        for (int p = 0; p < 8; p++) begin
          logic [15:0] y;
          logic [16:0] mag;
          logic [16:0] pp;
          if (o == 0) begin
            y = (p % 2 == 0) ? y_i[p / 2] : y_q[p / 2];
          end else begin
            y = (p % 2 == 0) ? y_q[p / 2] : y_i[p / 2];
          end
          n[p] = neg[p][j] ^ (o == 1 && p % 2 == 1);
          mag = ({17{one[p][j]}} & {y[15], y}) | ({17{two[p][j]}} & {y, 1'b0});
          pp = mag ^ {17{n[p]}};
          r[p] = {~pp[16], pp[15:0]};
        end

        s_a = r[0] ^ r[1] ^ r[2];
        c_a = (r[0] & r[1]) | (r[0] & r[2]) | (r[1] & r[2]);
        s_b = r[3] ^ r[4] ^ r[5];
        c_b = (r[3] & r[4]) | (r[3] & r[5]) | (r[4] & r[5]);
        t_a = {c_a, n[0]};
        t_b = {c_b, n[1]};

        s_c = s_a ^ s_b ^ r[6];
        c_c = (s_a & s_b) | (s_a & r[6]) | (s_b & r[6]);
        s_d = t_a ^ t_b ^ {1'b0, r[7]};
        c_d = (t_a & t_b) | (t_a & {1'b0, r[7]}) | (t_b & {1'b0, r[7]});

        p1_a[o][j] = s_c;
        p1_b[o][j] = {c_c, n[2]};
        p1_c[o][j] = s_d;
        p1_d[o][j] = {c_d, n[3]};
        if (o == 0) begin
          p1_e[j] = n[7:4];
        end
      end
    end
  end

  // P1 REGISTERS
  // The negation bits of the imaginary sum equal those of the real sum, or
  // their inverse for its -h_q products, so they are kept once.
  logic                  clk_p1;
  logic [1:0][5:0][16:0] cs1_a;
  logic [1:0][5:0][17:1] cs1_b;
  logic [1:0][5:0][17:0] cs1_c;
  logic [1:0][5:0][18:1] cs1_d;
  logic [5:0]            cs1_nb;
  logic [5:0]            cs1_nd;
  logic [5:0][3:0]       cs1_e;
  logic [1:0]            cs1_round;

  pdcch_clock_gate u_gate_p1 (
    .clk         (clk),
    .enable      (p1_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_p1)
  );

  always_ff @(posedge clk_p1) begin
    for (int o = 0; o < 2; o++) begin
      for (int j = 0; j < 6; j++) begin
        cs1_a[o][j] <= p1_a[o][j];
        cs1_b[o][j] <= p1_b[o][j][17:1];
        cs1_c[o][j] <= p1_c[o][j];
        cs1_d[o][j] <= p1_d[o][j][18:1];
      end
    end
    for (int j = 0; j < 6; j++) begin
      cs1_nb[j] <= p1_b[0][j][0];
      cs1_nd[j] <= p1_d[0][j][0];
      cs1_e[j] <= p1_e[j];
    end
    cs1_round <= round_sel;
  end

  // P2: GROUPS MERGED, FIVE ADDER LEVELS
  // The sign-extension constant of all 48 rows is 2731 * 2^19 modulo 2^31. The
  // last group's four spare negation bits are counted into the constant row.
  logic [1:0][3:0][30:0] p2_rows;

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      logic [3:0][5:0][30:0] x;
      logic [16:0][30:0]     l1;
      logic [11:0][30:0]     l2;
      logic [7:0][30:0]      l3;
      logic [5:0][30:0]      l4;
      logic [5:0][3:0]       e;
      logic [30:0]           k;
      logic [2:0]            count;

      for (int j = 0; j < 6; j++) begin
        e[j] = o == 0 ? cs1_e[j] : cs1_e[j] ^ 4'b1010;
        x[0][j] = 31'(cs1_a[o][j]) << (2 * j);
        x[1][j] = 31'({cs1_b[o][j], cs1_nb[j]}) << (2 * j);
        x[2][j] = 31'(cs1_c[o][j]) << (2 * j);
        x[3][j] = 31'({cs1_d[o][j], cs1_nd[j] ^ (o == 1)}) << (2 * j);
        if (j > 0) begin
          for (int m = 0; m < 4; m++) begin
            x[m][j][2 * j - 2] = e[j - 1][m];
          end
        end
      end

      count = 3'(e[5][0]) + 3'(e[5][1]) + 3'(e[5][2]) + 3'(e[5][3]);
      k = {12'd2731, 19'd0};
      if (cs1_round == 2'd0) begin
        k[12:10] = count + 3'd1;
      end else begin
        k[12:10] = count;
        if (o == 0) begin
          k[6] = cs1_round == 2'd1;
          k[7] = cs1_round == 2'd2;
        end
      end

      for (int m = 0; m < 4; m++) begin
        {l1[4 * m + 1], l1[4 * m]} = csa(x[m][0], x[m][1], x[m][2]);
        {l1[4 * m + 3], l1[4 * m + 2]} = csa(x[m][3], x[m][4], x[m][5]);
      end
      l1[16] = k;

      // per row kind: sum and carry of groups 0 to 2, then of groups 3 to 5
      {l2[1], l2[0]} = csa(l1[0], l1[4], l1[8]);
      {l2[3], l2[2]} = csa(l1[1], l1[5], l1[9]);
      {l2[5], l2[4]} = csa(l1[2], l1[6], l1[10]);
      {l2[7], l2[6]} = csa(l1[3], l1[7], l1[11]);
      {l2[9], l2[8]} = csa(l1[12], l1[13], l1[16]);
      l2[10] = l1[14];
      l2[11] = l1[15];

      for (int m = 0; m < 4; m++) begin
        {l3[2 * m + 1], l3[2 * m]} = csa(l2[3 * m], l2[3 * m + 1], l2[3 * m + 2]);
      end

      {l4[1], l4[0]} = csa(l3[0], l3[1], l3[2]);
      {l4[3], l4[2]} = csa(l3[3], l3[4], l3[5]);
      l4[4] = l3[6];
      l4[5] = l3[7];

      {p2_rows[o][1], p2_rows[o][0]} = csa(l4[0], l4[1], l4[2]);
      {p2_rows[o][3], p2_rows[o][2]} = csa(l4[3], l4[4], l4[5]);
    end
  end

  // P2 REGISTERS
  // Only the bits that can change are kept. Bit 30 of row 0 is always set.
  logic             clk_p2;
  logic [1:0][28:0] cs2_r0;
  logic [1:0][28:0] cs2_r1;
  logic [1:0][26:0] cs2_r2;
  logic [1:0][22:0] cs2_r3;

  pdcch_clock_gate u_gate_p2 (
    .clk         (clk),
    .enable      (p2_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_p2)
  );

  always_ff @(posedge clk_p2) begin
    for (int o = 0; o < 2; o++) begin
      cs2_r0[o] <= p2_rows[o][0][28:0];
      cs2_r1[o] <= p2_rows[o][1][29:1];
      cs2_r2[o] <= {p2_rows[o][2][29:4], p2_rows[o][2][2]};
      cs2_r3[o] <= p2_rows[o][3][29:7];
    end
  end

  // P3: LAST LEVELS AND CARRY-PROPAGATE ADD
  logic [1:0][30:0] sum;

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      logic [30:0] s_a, c_a, s_b, c_b;
      {c_a, s_a} = csa({2'b10, cs2_r0[o]}, {1'b0, cs2_r1[o], 1'b0},
                       {1'b0, cs2_r2[o][26:1], 1'b0, cs2_r2[o][0], 2'b00});
      {c_b, s_b} = csa(s_a, c_a, {1'b0, cs2_r3[o], 7'd0});
      sum[o] = s_b + c_b;
    end
  end

  assign sum_re = sum[0];
  assign sum_im = sum[1];

endmodule
