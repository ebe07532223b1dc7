// Class scale lane: clamp(rhu(G * (z - 1024), 21), 14) over two stages.
module pdcch_pre_scale #(
  parameter int THIRD = 205  // third scale of the lane, 205 or 49
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,     // z and scale are taken in this cycle
  input  logic [1:0]  scale,     // 0: 458, 1: 223, 2: THIRD
  input  logic        unsigned_clamp,
  input  logic [31:0] z,
  output logic [13:0] result     // in the cycle after valid
);

  // Every input carries an offset of 1024 (the rounding constant of the array),
  // so the constant row is 2^20 - 1024 G plus one for each negated term.
  localparam logic [40:0] CONST_458 = 41'(579585);
  localparam logic [40:0] CONST_223 = 41'(820226);
  localparam logic [40:0] CONST_THIRD = THIRD == 205 ? 41'(838658) : 41'(998401);

  // S1: SHIFTED TERMS AND ADDER LEVELS
  logic [40:0] zx;
  logic [40:0] t1, t2, t3, t4, t5, t6;
  logic [40:0] s_a, c_a, s_b, c_b, s_c, c_c, s_d, c_d;

  assign zx = 41'(signed'(z));

  always_comb begin
    t5 = '0;
    case (scale)
      2'd0: begin
        t1 = zx << 9;
        t2 = ~(zx << 6);
        t3 = zx << 3;
        t4 = zx << 1;
        t6 = CONST_458;
      end
      2'd1: begin
        t1 = zx << 8;
        t2 = ~(zx << 5);
        t3 = ~zx;
        t4 = '0;
        t6 = CONST_223;
      end
      default: begin
        if (THIRD == 205) begin
          t1 = zx << 8;
          t2 = ~(zx << 6);
          t3 = zx << 4;
          t4 = ~(zx << 2);
          t5 = zx;
        end else begin
          t1 = zx << 6;
          t2 = ~(zx << 4);
          t3 = zx;
          t4 = '0;
        end
        t6 = CONST_THIRD;
      end
    endcase
  end

  assign s_a = t1 ^ t2 ^ t3;
  assign c_a = ((t1 & t2) | (t1 & t3) | (t2 & t3)) << 1;
  assign s_b = t4 ^ t5 ^ t6;
  assign c_b = ((t4 & t5) | (t4 & t6) | (t5 & t6)) << 1;
  assign s_c = s_a ^ c_a ^ s_b;
  assign c_c = ((s_a & c_a) | (s_a & s_b) | (c_a & s_b)) << 1;
  assign s_d = s_c ^ c_c ^ c_b;
  assign c_d = ((s_c & c_c) | (s_c & c_b) | (c_c & c_b)) << 1;

  // S1 REGISTERS
  // No carry leaves the two lowest bits, which are therefore not kept.
  logic        clk_s1;
  logic [40:2] row_s;
  logic [40:2] row_c;
  logic        row_unsigned;

  pdcch_clock_gate u_gate (
    .clk         (clk),
    .enable      (valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    row_s <= s_d[40:2];
    row_c <= c_d[40:2];
    row_unsigned <= unsigned_clamp;
  end

  // S2: ADD, SHIFT AND CLAMP
  logic [40:0] total;
  logic [19:0] shifted;

  assign total = {row_s, 2'b00} + {row_c, 2'b00};
  assign shifted = total[40:21];

  always_comb begin
    if (row_unsigned) begin
      if (shifted[19]) begin
        result = 14'd0;
      end else if (shifted[18:14] != 5'd0) begin
        result = 14'h3fff;
      end else begin
        result = shifted[13:0];
      end
    end else begin
      if (shifted[19] && shifted[18:13] != 6'h3f) begin
        result = 14'h2000;
      end else if (!shifted[19] && shifted[18:13] != 6'd0) begin
        result = 14'h1fff;
      end else begin
        result = shifted[13:0];
      end
    end
  end

endmodule
