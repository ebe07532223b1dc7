// Class minima, LLR word and class likelihood of every RE from the array's pass results.
module pdcch_cls_llr
  import pdcch_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // ARRAY RESULTS
  input  pdcch_result_t      result,
  output logic [3:0]         desc_rd_tag_cls,
  input  pdcch_cfg_t         desc_rd_cfg_cls,

  // LL WORD
  output logic [63:0]        ll_word,
  output logic               ll_write,
  output pdcch_slot_t        ll_write_slot,

  // LIKELIHOODS
  output logic               like_valid,
  output logic [1:0]         like_class,
  output logic signed [18:0] like_value,
  output logic               like_enable,
  output logic               like_first,    // RE 0 of its CCE
  output logic               like_is_re,
  output logic               like_last,
  output logic               like_abort,
  output logic [4:0]         like_ll_slot
);

  // Minima over the serving symbols that share one bit value.
  typedef struct packed {
    logic signed [17:0] i_neg;  // sI = -1: (-1,+1), (-1,-1)
    logic signed [17:0] i_pos;  // sI = +1: (+1,+1), (+1,-1)
    logic signed [17:0] q_neg;  // sQ = -1: (+1,-1), (-1,-1)
    logic signed [17:0] q_pos;  // sQ = +1: (+1,+1), (-1,+1)
  } pair_min_t;

  function automatic logic signed [17:0] min2(input logic signed [17:0] x,
                                              input logic signed [17:0] y);
    return (x < y) ? x : y;
  endfunction

  // All comparisons side by side, so that the pass-3 merge is one compare level.
  function automatic logic signed [17:0] min3(input logic signed [17:0] x,
                                              input logic signed [17:0] y,
                                              input logic signed [17:0] z);
    logic x_le_y;
    logic x_le_z;
    logic y_le_z;
    x_le_y = x <= y;
    x_le_z = x <= z;
    y_le_z = y <= z;
    if (x_le_y && x_le_z) begin
      return x;
    end
    if (!x_le_y && y_le_z) begin
      return y;
    end
    return z;
  endfunction

  function automatic pair_min_t pair_minima(input logic [3:0][17:0] m);
    pair_min_t p;
    p.i_neg = min2(m[2], m[3]);
    p.i_pos = min2(m[0], m[1]);
    p.q_neg = min2(m[1], m[3]);
    p.q_pos = min2(m[0], m[2]);
    return p;
  endfunction

  function automatic pair_min_t merge_minima(input pair_min_t part, input logic [3:0][17:0] m);
    pair_min_t p;
    p.i_neg = min3(part.i_neg, m[2], m[3]);
    p.i_pos = min3(part.i_pos, m[0], m[1]);
    p.q_neg = min3(part.q_neg, m[1], m[3]);
    p.q_pos = min3(part.q_pos, m[0], m[2]);
    return p;
  endfunction

  // clampS(rhu(scale * diff, 12), 8). The scale goes through a signed copy
  // because Verilator 5.046 took $signed({1'b0, scale}) in this product for a
  // negative number.
  function automatic logic [7:0] llr_value(input logic [7:0]         scale,
                                           input logic signed [18:0] diff);
    logic signed [8:0]  scale_signed;
    logic signed [27:0] product;
    logic signed [15:0] rounded;
    scale_signed = {1'b0, scale};
    product = scale_signed * diff + 28'sd2048;
    rounded = product[27:12];
    if (rounded > 16'sd127) begin
      return 8'h7f;
    end
    if (rounded < -16'sd128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  // C1: PASS MINIMA
  // Pass p loads the bit differences of class p for C2. Pass 0 carries two
  // classes, so the QPSK minima wait in the side register, which then takes
  // the 16QAM minima of pass 1 and the 64QAM minima of pass 2 in turn.
  pair_min_t          side_q;
  pair_min_t          class_d;
  logic signed [18:0] diff0_d;
  logic signed [18:0] diff1_d;
  logic signed [18:0] diff0_q;
  logic signed [18:0] diff1_q;
  logic signed [17:0] class_min_q;
  logic               c1_valid;
  logic [1:0]         c1_class;
  pdcch_slot_t        c1_slot;
  logic [7:0]         c1_scale;
  logic [11:0]        c1_penalty;
  logic [11:0]        penalty_d;
  logic               c1_enable;
  logic               c1_clk;
  logic               side_clk;

  assign desc_rd_tag_cls = result.slot.tag;

  always_comb begin
    case (result.pass)
      2'd0:    class_d = pair_minima(result.absent);
      2'd3:    class_d = merge_minima(side_q, result.min);
      default: class_d = side_q;
    endcase
  end

  assign diff0_d = {class_d.i_neg[17], class_d.i_neg} - {class_d.i_pos[17], class_d.i_pos};
  assign diff1_d = {class_d.q_neg[17], class_d.q_neg} - {class_d.q_pos[17], class_d.q_pos};

  always_comb begin
    case (result.pass)
      2'd0:    penalty_d = desc_rd_cfg_cls.penalty0;
      2'd1:    penalty_d = desc_rd_cfg_cls.penalty1;
      2'd2:    penalty_d = desc_rd_cfg_cls.penalty2;
      default: penalty_d = desc_rd_cfg_cls.penalty3;
    endcase
  end

  pdcch_clock_gate u_gate_c1 (
    .clk         (clk),
    .enable      (result.valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (c1_clk)
  );

  pdcch_clock_gate u_gate_side (
    .clk         (clk),
    .enable      ((result.valid && result.pass != 2'd3) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  // The sign of the first difference picks the class minimum over all four symbols.
  always_ff @(posedge c1_clk) begin
    diff0_q <= diff0_d;
    diff1_q <= diff1_d;
    class_min_q <= diff0_d[18] ? class_d.i_neg : class_d.i_pos;
    c1_class <= result.pass;
    c1_slot <= result.slot;
    c1_scale <= desc_rd_cfg_cls.llr_scale;
    c1_penalty <= penalty_d;
    c1_enable <= desc_rd_cfg_cls.class_enable[result.pass];
  end

  always_ff @(posedge side_clk) begin
    side_q <= pair_minima(result.min);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= result.valid;
    end
  end

  // C2: LLRS
  logic [7:0] llr0;
  logic [7:0] llr1;
  logic       word_write;

  assign llr0 = llr_value(c1_scale, diff0_q);
  assign llr1 = llr_value(c1_scale, diff1_q);

  for (genvar c = 0; c < 4; c++) begin : g_field
    logic        field_clk;
    logic [15:0] field_q;

    pdcch_clock_gate u_gate_field (
      .clk         (clk),
      .enable      ((c1_valid && c1_slot.is_re && c1_class == 2'(c)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      field_q <= {llr1, llr0};
    end

    assign ll_word[16*c +: 16] = field_q;
  end

  // C2: LIKELIHOOD
  logic like_clk;

  pdcch_clock_gate u_gate_like (
    .clk         (clk),
    .enable      (c1_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (like_clk)
  );

  always_ff @(posedge like_clk) begin
    like_value <= {class_min_q[17], class_min_q} + {7'd0, c1_penalty};
    like_class <= c1_class;
    like_enable <= c1_enable;
    like_first <= c1_slot.index == 6'd0;
    like_is_re <= c1_slot.is_re;
    like_last <= c1_slot.last;
    like_abort <= c1_slot.abort;
    like_ll_slot <= c1_slot.ll_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      like_valid <= 1'b0;
    end else begin
      like_valid <= c1_valid;
    end
  end

  // C2: LL WRITE
  // The word is complete once the 64QAM field is loaded, and the LL SRAM
  // captures it at the next edge.
  logic write_clk;

  assign word_write = c1_valid && c1_slot.is_re && c1_class == 2'd3;

  pdcch_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (word_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ll_write_slot <= c1_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ll_write <= 1'b0;
    end else begin
      ll_write <= word_write;
    end
  end

  // ASSERTIONS
  // Checks wait for the first reset, because a four-state simulation runs
  // the logic unknown until the reset has acted.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  // The passes of a slot follow each other in consecutive cycles.
  always_ff @(posedge clk) begin
    if (armed && rst_n && c1_valid && c1_class != 2'd3) begin
      a_pass_order: assert (result.valid && result.pass == c1_class + 2'd1
                            && result.slot == c1_slot);
    end
  end

endmodule
