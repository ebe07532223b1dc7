// Numerator and scaled product pipeline of the bundle solve, one estimate component a cycle.
module pdcch_est_product (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BUNDLE CONSTANTS
  input  logic [1:0]  bundle_size,
  input  logic [5:0]  ci,
  input  logic [5:0]  cq,
  input  logic        fallback,
  input  logic [20:0] recip,         // floor(2^20 / D)
  input  logic [21:0] recip_triple,

  // COMPONENT ISSUE
  input  logic        issue_valid,
  input  logic [21:0] issue_x,       // numerator is N x - CI y +- CQ z
  input  logic [21:0] issue_y,
  input  logic [21:0] issue_z,
  input  logic        issue_negate,  // minus sign on the CQ term

  // RESULT
  output logic        result_valid,
  output logic [11:0] result
);

  // Rounding constant 2^24 plus the sign extension of the nine product rows
  localparam logic [46:0] ROW_CONSTANT = 47'h6DB6_DC80_0000;

  function automatic logic [46:0] xor3(input logic [46:0] a, input logic [46:0] b, input logic [46:0] c);
    xor3 = a ^ b ^ c;
  endfunction

  function automatic logic [46:0] carry3(input logic [46:0] a, input logic [46:0] b, input logic [46:0] c);
    logic [46:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    carry3 = {majority[45:0], 1'b0};
  endfunction

  // Radix-4 digit {negative, two, one} of three coefficient bits
  function automatic logic [2:0] booth4(input logic [2:0] bits);
    case (bits)
      3'b001, 3'b010: booth4 = 3'b001;
      3'b011: booth4 = 3'b010;
      3'b100: booth4 = 3'b110;
      3'b101, 3'b110: booth4 = 3'b101;
      default: booth4 = 3'b000;
    endcase
  endfunction

  function automatic logic [26:0] coefficient_row(input logic [2:0] digit, input logic [21:0] value, input int shift);
    logic [26:0] magnitude;
    if (digit[0]) begin
      magnitude = 27'(signed'(value));
    end else if (digit[1]) begin
      magnitude = 27'(signed'(value)) << 1;
    end else begin
      magnitude = '0;
    end
    magnitude = magnitude << shift;
    coefficient_row = digit[2] ? ~magnitude : magnitude;
  endfunction

  // S0: OPERANDS
  logic        s0_valid;
  logic [21:0] s0_x;
  logic [21:0] s0_y;
  logic [21:0] s0_z;
  logic        s0_negate;
  logic        s0_clk;

  pdcch_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (issue_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_x <= issue_x;
    s0_y <= issue_y;
    s0_z <= issue_z;
    s0_negate <= issue_negate;
  end

  // S1: NUMERATOR ROWS
  logic [8:0][26:0] s1_rows;
  logic [26:0]      s1_sum_next;
  logic [26:0]      s1_carry_next;

  always_comb begin
    logic [2:0][2:0] ci_digits;
    logic [2:0][2:0] cq_digits;
    logic [26:0]     x_wide;
    logic [2:0]      negatives;
    logic [46:0]     level1 [6];
    logic [46:0]     level2 [4];
    logic [46:0]     level3 [3];

    x_wide = 27'(signed'(s0_x));

    // N x from two shifted copies
    case (bundle_size)
      2'd0: begin
        s1_rows[0] = x_wide << 2;
        s1_rows[1] = x_wide << 1;
      end
      2'd1: begin
        s1_rows[0] = x_wide << 3;
        s1_rows[1] = x_wide;
      end
      default: begin
        s1_rows[0] = x_wide << 4;
        s1_rows[1] = x_wide << 1;
      end
    endcase

    // -CI y and +-CQ z, with the digits of CI and CQ negated as needed
    negatives = '0;
    for (int i = 0; i < 3; i++) begin
      ci_digits[i] = booth4({ci[2 * i + 1], ci[2 * i], i == 0 ? 1'b0 : ci[2 * i - 1]});
      cq_digits[i] = booth4({cq[2 * i + 1], cq[2 * i], i == 0 ? 1'b0 : cq[2 * i - 1]});
      if (fallback) begin
        ci_digits[i] = '0;
        cq_digits[i] = '0;
      end
      ci_digits[i][2] = (ci_digits[i][1] || ci_digits[i][0]) && !ci_digits[i][2];
      cq_digits[i][2] = (cq_digits[i][1] || cq_digits[i][0]) && (cq_digits[i][2] ^ s0_negate);
      s1_rows[2 + i] = coefficient_row(ci_digits[i], s0_y, 2 * i);
      s1_rows[5 + i] = coefficient_row(cq_digits[i], s0_z, 2 * i);
      negatives = negatives + 3'(ci_digits[i][2]) + 3'(cq_digits[i][2]);
    end
    s1_rows[8] = 27'(negatives);

    level1[0] = xor3(47'(s1_rows[0]), 47'(s1_rows[1]), 47'(s1_rows[2]));
    level1[1] = carry3(47'(s1_rows[0]), 47'(s1_rows[1]), 47'(s1_rows[2]));
    level1[2] = xor3(47'(s1_rows[3]), 47'(s1_rows[4]), 47'(s1_rows[5]));
    level1[3] = carry3(47'(s1_rows[3]), 47'(s1_rows[4]), 47'(s1_rows[5]));
    level1[4] = xor3(47'(s1_rows[6]), 47'(s1_rows[7]), 47'(s1_rows[8]));
    level1[5] = carry3(47'(s1_rows[6]), 47'(s1_rows[7]), 47'(s1_rows[8]));
    level2[0] = xor3(level1[0], level1[1], level1[2]);
    level2[1] = carry3(level1[0], level1[1], level1[2]);
    level2[2] = xor3(level1[3], level1[4], level1[5]);
    level2[3] = carry3(level1[3], level1[4], level1[5]);
    level3[0] = xor3(level2[0], level2[1], level2[2]);
    level3[1] = carry3(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    s1_sum_next = 27'(xor3(level3[0], level3[1], level3[2]));
    s1_carry_next = 27'(carry3(level3[0], level3[1], level3[2]));
  end

  logic        s1_valid;
  logic [26:0] s1_sum;
  logic [26:0] s1_carry;
  logic        s1_clk;

  pdcch_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_sum <= s1_sum_next;
    s1_carry <= s1_carry_next;
  end

  // S2: NUMERATOR
  logic        s2_valid;
  logic [26:0] s2_numerator;
  logic        s2_clk;

  pdcch_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_numerator <= s1_sum + s1_carry;
  end

  // M1: NUMERATOR DIGITS
  logic [8:0][4:0] m1_digits;     // negative, magnitude 4, 3, 2, 1

  always_comb begin
    logic [27:0] padded;
    logic [3:0]  group;
    padded = {s2_numerator, 1'b0};
    for (int i = 0; i < 9; i++) begin
      group = padded[3 * i +: 4];
      case (group)
        4'b0001, 4'b0010: m1_digits[i] = 5'b00001;
        4'b0011, 4'b0100: m1_digits[i] = 5'b00010;
        4'b0101, 4'b0110: m1_digits[i] = 5'b00100;
        4'b0111: m1_digits[i] = 5'b01000;
        4'b1000: m1_digits[i] = 5'b11000;
        4'b1001, 4'b1010: m1_digits[i] = 5'b10100;
        4'b1011, 4'b1100: m1_digits[i] = 5'b10010;
        4'b1101, 4'b1110: m1_digits[i] = 5'b10001;
        default: m1_digits[i] = 5'b00000;
      endcase
    end
  end

  // M1: PRODUCT ROWS
  // A negative row is the complement of its multiple, and its +1 goes into
  // a free low bit of the next row (the last one into bit 24 of row 0).
  logic [46:0] m1_sum_next;
  logic [46:0] m1_carry_next;

  always_comb begin
    logic [23:0]      multiple;
    logic [23:0]      signed_row;
    logic [23:0]      offset_row [9];
    logic [46:0]      rows [9];
    logic [46:0]      level1 [6];
    logic [46:0]      level2 [4];
    logic [46:0]      level3 [3];

    for (int i = 0; i < 9; i++) begin
      multiple = ({24{m1_digits[i][0]}} & 24'(recip))
                 | ({24{m1_digits[i][1]}} & {2'b00, recip, 1'b0})
                 | ({24{m1_digits[i][2]}} & 24'(recip_triple))
                 | ({24{m1_digits[i][3]}} & {1'b0, recip, 2'b00});
      signed_row = m1_digits[i][4] ? ~multiple : multiple;
      offset_row[i] = {~signed_row[23], signed_row[22:0]};
    end

    rows[0] = {ROW_CONSTANT[46:25], m1_digits[8][4], offset_row[0]};
    for (int i = 1; i < 8; i++) begin
      rows[i] = (47'(offset_row[i]) << (3 * i)) | (47'(m1_digits[i - 1][4]) << (3 * i - 3));
    end
    rows[8] = {offset_row[8][22:0], ROW_CONSTANT[23], 1'b0, m1_digits[7][4], 21'd0};

    level1[0] = xor3(rows[0], rows[1], rows[2]);
    level1[1] = carry3(rows[0], rows[1], rows[2]);
    level1[2] = xor3(rows[3], rows[4], rows[5]);
    level1[3] = carry3(rows[3], rows[4], rows[5]);
    level1[4] = xor3(rows[6], rows[7], rows[8]);
    level1[5] = carry3(rows[6], rows[7], rows[8]);
    level2[0] = xor3(level1[0], level1[1], level1[2]);
    level2[1] = carry3(level1[0], level1[1], level1[2]);
    level2[2] = xor3(level1[3], level1[4], level1[5]);
    level2[3] = carry3(level1[3], level1[4], level1[5]);
    level3[0] = xor3(level2[0], level2[1], level2[2]);
    level3[1] = carry3(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    m1_sum_next = xor3(level3[0], level3[1], level3[2]);
    m1_carry_next = carry3(level3[0], level3[1], level3[2]);
  end

  logic        m1_valid;
  logic [46:0] m1_sum;
  logic [46:0] m1_carry;
  logic        m1_clk;

  pdcch_clock_gate u_m1_gate (
    .clk         (clk),
    .enable      (s2_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_sum <= m1_sum_next;
    m1_carry <= m1_carry_next;
  end

  // M2: ROUNDED PRODUCT
  logic [46:0] product;
  logic        m2_valid;
  logic [21:0] m2_rounded;
  logic        m2_clk;

  assign product = m1_sum + m1_carry;

  pdcch_clock_gate u_m2_gate (
    .clk         (clk),
    .enable      (m1_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_rounded <= product[46:25];
  end

  // M3: SATURATION
  always_comb begin
    if (!m2_rounded[21] && m2_rounded[20:11] != '0) begin
      result = 12'h7FF;
    end else if (m2_rounded[21] && m2_rounded[20:11] != '1) begin
      result = 12'h800;
    end else begin
      result = m2_rounded[11:0];
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
    end else begin
      s0_valid <= issue_valid;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      m1_valid <= s2_valid;
      m2_valid <= m1_valid;
    end
  end

  assign result_valid = m2_valid;

endmodule
