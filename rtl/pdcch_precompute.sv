// Metric precompute: REG channel terms and RE correlations for the broadcast bus.
module pdcch_precompute
  import pdcch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ch_load,
  input  logic [191:0] ch_word,
  output logic         ch_ready,
  input  logic         rd_slot_valid,
  input  pdcch_slot_t  rd_slot,
  input  logic [127:0] rd_data,
  output pdcch_bcast_t bcast
);

  // ITEM KINDS IN THE ARRAY
  typedef enum logic [2:0] {
    KIND_NONE,
    KIND_ZI,   // RE, neighbor correlation
    KIND_ZS,   // RE, serving correlation
    KIND_RHO,  // REG, rhoI and rhoQ
    KIND_EI,   // REG, Ei
    KIND_ES    // REG, Es
  } kind_t;

  // REG PASSES STILL TO ISSUE
  typedef enum logic [1:0] {
    PASS_RHO,
    PASS_EI,
    PASS_ES,
    PASS_DONE
  } reg_pass_t;

  // SCALE JOBS
  typedef enum logic [1:0] {
    JOB_NONE,
    JOB_AB2,   // alpha and beta of 16QAM
    JOB_AB3,   // alpha and beta of 64QAM
    JOB_W23    // W of 16QAM and 64QAM
  } job_t;

  function automatic logic [13:0] clamp_s14(input logic [23:0] value);
    if ($signed(value) < -24'sd8192) begin
      return 14'h2000;
    end else if ($signed(value) > 24'sd8191) begin
      return 14'h1fff;
    end
    return value[13:0];
  endfunction

  function automatic logic [13:0] clamp_u14(input logic [23:0] value);
    if (value[23]) begin
      return 14'd0;
    end else if (value[22:14] != 9'd0) begin
      return 14'h3fff;
    end
    return value[13:0];
  endfunction

  function automatic logic [15:0] clamp_u16(input logic [23:0] value);
    if (value[23]) begin
      return 16'd0;
    end else if (value[22:16] != 7'd0) begin
      return 16'hffff;
    end
    return value[15:0];
  endfunction

  // ESTIMATE REGISTERS
  // The pending word is the REG whose terms are being formed, the active word
  // the REG that streams. The first RE of a REG takes its selects from the
  // pending word, and the copy happens at the same edge.
  logic         reg_start;
  logic         clk_pending;
  logic         clk_active;
  logic [191:0] pending_word;
  logic [191:0] active_word;

  assign reg_start = rd_slot_valid && rd_slot.is_re && rd_slot.reg_first;

  pdcch_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (ch_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_pending)
  );

  pdcch_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (reg_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_active)
  );

  always_ff @(posedge clk_pending) begin
    pending_word <= ch_word;
  end

  always_ff @(posedge clk_active) begin
    active_word <= pending_word;
  end

  logic [3:0][11:0] pend_hs_i, pend_hs_q, pend_hi_i, pend_hi_q;
  logic [3:0][11:0] act_hs_i, act_hs_q, act_hi_i, act_hi_q;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      pend_hs_i[a] = pending_word[48 * a +: 12];
      pend_hs_q[a] = pending_word[48 * a + 12 +: 12];
      pend_hi_i[a] = pending_word[48 * a + 24 +: 12];
      pend_hi_q[a] = pending_word[48 * a + 36 +: 12];
      act_hs_i[a] = active_word[48 * a +: 12];
      act_hs_q[a] = active_word[48 * a + 12 +: 12];
      act_hi_i[a] = active_word[48 * a + 24 +: 12];
      act_hi_q[a] = active_word[48 * a + 36 +: 12];
    end
  end

  // ARRAY INPUT SELECT
  // An RE takes the array twice, for zi from the SRAM data and for zs from its
  // copy in the next cycle. The REG sums use it in the other cycles, in three
  // passes: rho (selects hs, data hi), Ei and Es.
  kind_t            kind_p1;
  kind_t            kind_p2;
  kind_t            kind_p3;
  reg_pass_t        reg_pass;
  logic             b_valid;
  logic             inject;
  logic [1:0]       round_sel;
  logic [3:0][11:0] sel_i, sel_q;
  logic [3:0][15:0] data_i, data_q;
  logic             clk_copy;
  logic [127:0]     rd_copy;

  assign b_valid = kind_p2 == KIND_ZI;
  assign inject = !rd_slot_valid && !b_valid && reg_pass != PASS_DONE;

  always_comb begin
    kind_p1 = KIND_NONE;
    round_sel = 2'd0;
    if (rd_slot_valid) begin
      kind_p1 = KIND_ZI;
    end else if (b_valid) begin
      kind_p1 = KIND_ZS;
    end else if (inject) begin
      case (reg_pass)
        PASS_RHO: kind_p1 = KIND_RHO;
        PASS_EI:  kind_p1 = KIND_EI;
        default:  kind_p1 = KIND_ES;
      endcase
      round_sel = reg_pass == PASS_EI ? 2'd2 : 2'd1;
    end
  end

  // The slot inputs arrive late, so they steer only the last two selects.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      logic [11:0] other_i, other_q;
      logic [15:0] other_y_i, other_y_q;

      if (b_valid) begin
        other_i = act_hs_i[a];
        other_q = act_hs_q[a];
        other_y_i = rd_copy[32 * a +: 16];
        other_y_q = rd_copy[32 * a + 16 +: 16];
      end else begin
        other_i = reg_pass == PASS_EI ? pend_hi_i[a] : pend_hs_i[a];
        other_q = reg_pass == PASS_EI ? pend_hi_q[a] : pend_hs_q[a];
        other_y_i = 16'(signed'(reg_pass == PASS_ES ? pend_hs_i[a] : pend_hi_i[a]));
        other_y_q = 16'(signed'(reg_pass == PASS_ES ? pend_hs_q[a] : pend_hi_q[a]));
      end

      if (!rd_slot_valid) begin
        sel_i[a] = other_i;
        sel_q[a] = other_q;
      end else if (rd_slot.is_re && rd_slot.reg_first) begin
        sel_i[a] = pend_hi_i[a];
        sel_q[a] = pend_hi_q[a];
      end else begin
        sel_i[a] = act_hi_i[a];
        sel_q[a] = act_hi_q[a];
      end
      data_i[a] = rd_slot_valid ? rd_data[32 * a +: 16] : other_y_i;
      data_q[a] = rd_slot_valid ? rd_data[32 * a + 16 +: 16] : other_y_q;
    end
  end

  pdcch_clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (rd_slot_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_copy)
  );

  always_ff @(posedge clk_copy) begin
    rd_copy <= rd_data;
  end

  // PRODUCT ARRAY
  logic [30:0] sum_re;
  logic [30:0] sum_im;

  pdcch_pre_array u_array (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .p1_valid  (kind_p1 != KIND_NONE),
    .p2_valid  (kind_p2 != KIND_NONE),
    .round_sel (round_sel),
    .h_i       (sel_i),
    .h_q       (sel_q),
    .y_i       (data_i),
    .y_q       (data_q),
    .sum_re    (sum_re),
    .sum_im    (sum_im)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_p2 <= KIND_NONE;
      kind_p3 <= KIND_NONE;
    end else begin
      kind_p2 <= kind_p1;
      kind_p3 <= kind_p2;
    end
  end

  // P3 RESULT REGISTERS
  // zs keeps the bits of rhu(zs, 11). zi and the REG sums keep all bits for
  // the scale lanes, and zi is read there in the two cycles after it arrives.
  logic        zir_load;
  logic        clk_zir;
  logic        clk_zsr;
  kind_t       zir_kind;
  logic        zi_second;
  logic [30:0] zir_re;
  logic [30:0] zir_im;
  logic [19:0] zsr_re;
  logic [19:0] zsr_im;

  assign zir_load = kind_p3 != KIND_NONE && kind_p3 != KIND_ZS;

  pdcch_clock_gate u_gate_zir (
    .clk         (clk),
    .enable      (zir_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_zir)
  );

  pdcch_clock_gate u_gate_zsr (
    .clk         (clk),
    .enable      (kind_p3 == KIND_ZS || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_zsr)
  );

  always_ff @(posedge clk_zir) begin
    zir_re <= sum_re;
    zir_im <= sum_im;
  end

  always_ff @(posedge clk_zsr) begin
    zsr_re <= sum_re[30:11];
    zsr_im <= sum_im[30:11];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zir_kind <= KIND_NONE;
      zi_second <= 1'b0;
    end else begin
      zir_kind <= zir_load ? kind_p3 : KIND_NONE;
      zi_second <= zir_kind == KIND_ZI;
    end
  end

  // REG SUM REGISTERS
  // rho gives rhoI + 64 and rhoQ, so both sums below carry the offset of 64.
  logic        clk_rho;
  logic        clk_ei;
  logic [27:0] rho_sum;    // rhoI + rhoQ + 64
  logic [27:1] rho_diff;   // rhoI - rhoQ + 64, bit 0 is that of rho_sum
  logic [25:0] ei_sum;     // Ei + 128

  pdcch_clock_gate u_gate_rho (
    .clk         (clk),
    .enable      (zir_kind == KIND_RHO || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_rho)
  );

  pdcch_clock_gate u_gate_ei (
    .clk         (clk),
    .enable      (zir_kind == KIND_EI || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_ei)
  );

  always_ff @(posedge clk_rho) begin
    rho_sum <= zir_re[27:0] + zir_im[27:0];
    rho_diff <= zir_re[27:1] - zir_im[27:1] - 27'(!zir_re[0] && zir_im[0]);
  end

  always_ff @(posedge clk_ei) begin
    ei_sum <= zir_re[25:0];
  end

  // REG SCHEDULER
  logic [2:0] job_todo;   // bits: alpha/beta 16QAM, alpha/beta 64QAM, W
  logic       rho_ready;
  logic       ei_ready;
  logic       rho_fresh;
  logic       pending_valid;
  logic       write_bank;
  logic       current_bank;
  logic       item_bank;
  logic       lane_free;
  job_t       job_issue;
  job_t       job_s2;
  logic       busy;
  logic       ready_q;

  assign item_bank = current_bank ^ reg_start;
  assign lane_free = zir_kind != KIND_ZI && !zi_second;

  always_comb begin
    job_issue = JOB_NONE;
    if (lane_free) begin
      if (job_todo[0] && rho_ready) begin
        job_issue = JOB_AB2;
      end else if (job_todo[2] && ei_ready) begin
        job_issue = JOB_W23;
      end else if (job_todo[1] && rho_ready) begin
        job_issue = JOB_AB3;
      end
    end
  end

  assign busy = reg_pass != PASS_DONE
             || kind_p2 >= KIND_RHO || kind_p3 >= KIND_RHO || zir_kind >= KIND_RHO
             || rho_fresh || job_todo != 3'd0 || job_s2 != JOB_NONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_pass <= PASS_DONE;
      job_todo <= '0;
      rho_ready <= 1'b0;
      ei_ready <= 1'b0;
      rho_fresh <= 1'b0;
      pending_valid <= 1'b0;
      write_bank <= 1'b0;
      current_bank <= 1'b0;
      job_s2 <= JOB_NONE;
      ready_q <= 1'b0;
    end else begin
      if (ch_load) begin
        reg_pass <= PASS_RHO;
        job_todo <= 3'b111;
        rho_ready <= 1'b0;
        ei_ready <= 1'b0;
        pending_valid <= 1'b1;
        write_bank <= !current_bank;
      end else begin
        if (inject) begin
          reg_pass <= reg_pass_t'(reg_pass + 2'd1);
        end
        if (zir_kind == KIND_RHO) begin
          rho_ready <= 1'b1;
        end
        if (zir_kind == KIND_EI) begin
          ei_ready <= 1'b1;
        end
        case (job_issue)
          JOB_AB2: job_todo[0] <= 1'b0;
          JOB_AB3: job_todo[1] <= 1'b0;
          JOB_W23: job_todo[2] <= 1'b0;
          default: ;
        endcase
        if (reg_start) begin
          pending_valid <= 1'b0;
        end
      end
      if (rd_slot_valid) begin
        current_bank <= item_bank;
      end
      rho_fresh <= zir_kind == KIND_RHO;
      job_s2 <= job_issue;
      ready_q <= !ch_load && !pending_valid && !busy;
    end
  end

  assign ch_ready = ready_q;

  // SCALE LANES
  logic        lane_valid;
  logic [1:0]  lane_scale;
  logic [31:0] lane_z_re;
  logic [31:0] lane_z_im;
  logic [13:0] lane_re;
  logic [13:0] lane_im;

  assign lane_valid = !lane_free || job_issue != JOB_NONE;

  always_comb begin
    if (!lane_free) begin
      lane_scale = zi_second ? 2'd1 : 2'd0;
      lane_z_re = 32'(signed'(zir_re));
      lane_z_im = 32'(signed'(zir_im));
    end else if (job_issue == JOB_W23) begin
      lane_scale = 2'd2;
      lane_z_re = {3'd0, ei_sum, 3'd0};
      lane_z_im = {3'd0, ei_sum, 3'd0};
    end else begin
      lane_scale = job_issue == JOB_AB3 ? 2'd1 : 2'd0;
      lane_z_re = {rho_sum, 4'd0};
      lane_z_im = {rho_diff, rho_sum[0], 4'd0};
    end
  end

  pdcch_pre_scale #(.THIRD(205)) u_lane_re (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .valid          (lane_valid),
    .scale          (lane_scale),
    .unsigned_clamp (job_issue == JOB_W23),
    .z              (lane_z_re),
    .result         (lane_re)
  );

  pdcch_pre_scale #(.THIRD(49)) u_lane_im (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .valid          (lane_valid),
    .scale          (lane_scale),
    .unsigned_clamp (job_issue == JOB_W23),
    .z              (lane_z_im),
    .result         (lane_im)
  );

  // REG TERM BANKS
  // Two banks, so that a REG's terms can be written while the previous REG's
  // last RE still reads its own. Each group of terms has its own write time.
  logic [1:0]       clk_e, clk_w1, clk_ab1, clk_w23, clk_ab2, clk_ab3;
  logic [1:0][15:0] bank_e;
  logic [1:0][13:0] bank_w1, bank_w2, bank_w3;
  logic [1:0][13:0] bank_al1, bank_al2, bank_al3;
  logic [1:0][13:0] bank_be1, bank_be2, bank_be3;
  logic [15:0]      e_new;
  logic [13:0]      w1_new;
  logic [13:0]      al1_new;
  logic [13:0]      be1_new;

  assign e_new = clamp_u16(24'(signed'(zir_re[30:7])));
  assign w1_new = clamp_u14(24'(signed'(zir_re[30:8])));
  assign al1_new = clamp_s14(24'(signed'(rho_sum[27:7])));
  assign be1_new = clamp_s14(24'(signed'(rho_diff[27:7])));

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic hit;

    assign hit = write_bank == b;

    pdcch_clock_gate u_gate_e (
      .clk         (clk),
      .enable      ((hit && zir_kind == KIND_ES) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_e[b])
    );

    pdcch_clock_gate u_gate_w1 (
      .clk         (clk),
      .enable      ((hit && zir_kind == KIND_EI) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_w1[b])
    );

    pdcch_clock_gate u_gate_ab1 (
      .clk         (clk),
      .enable      ((hit && rho_fresh) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_ab1[b])
    );

    pdcch_clock_gate u_gate_w23 (
      .clk         (clk),
      .enable      ((hit && job_s2 == JOB_W23) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_w23[b])
    );

    pdcch_clock_gate u_gate_ab2 (
      .clk         (clk),
      .enable      ((hit && job_s2 == JOB_AB2) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_ab2[b])
    );

    pdcch_clock_gate u_gate_ab3 (
      .clk         (clk),
      .enable      ((hit && job_s2 == JOB_AB3) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_ab3[b])
    );

    logic [15:0] e_q;
    logic [13:0] w1_q, w2_q, w3_q;
    logic [13:0] al1_q, al2_q, al3_q;
    logic [13:0] be1_q, be2_q, be3_q;

    always_ff @(posedge clk_e[b]) begin
      e_q <= e_new;
    end

    always_ff @(posedge clk_w1[b]) begin
      w1_q <= w1_new;
    end

    always_ff @(posedge clk_ab1[b]) begin
      al1_q <= al1_new;
      be1_q <= be1_new;
    end

    always_ff @(posedge clk_w23[b]) begin
      w2_q <= lane_re;
      w3_q <= lane_im;
    end

    always_ff @(posedge clk_ab2[b]) begin
      al2_q <= lane_re;
      be2_q <= lane_im;
    end

    always_ff @(posedge clk_ab3[b]) begin
      al3_q <= lane_re;
      be3_q <= lane_im;
    end

    assign bank_e[b] = e_q;
    assign bank_w1[b] = w1_q;
    assign bank_w2[b] = w2_q;
    assign bank_w3[b] = w3_q;
    assign bank_al1[b] = al1_q;
    assign bank_al2[b] = al2_q;
    assign bank_al3[b] = al3_q;
    assign bank_be1[b] = be1_q;
    assign bank_be2[b] = be2_q;
    assign bank_be3[b] = be3_q;
  end

  // RE SLOT AND BANK, HELD UNTIL THE PASS STAGE TAKES THEM
  logic        clk_slot;
  pdcch_slot_t slot_hold;
  logic        bank_hold;

  pdcch_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (rd_slot_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_slot)
  );

  always_ff @(posedge clk_slot) begin
    slot_hold <= rd_slot;
    bank_hold <= item_bank;
  end

  // P4: PASS TERMS
  // The stage ahead of the broadcast registers holds the terms of one pass. TI
  // of QPSK comes from zi directly, of 16QAM and 64QAM from the scale lanes.
  logic        pass_start;
  logic        pass_valid;
  logic [1:0]  pass_count;
  pdcch_slot_t pass_slot;
  logic        pass_bank;
  logic        pass_load;
  logic        t_load;
  logic [1:0]  next_class;   // 0, 1, 2 for QPSK, 16QAM, 64QAM
  logic        next_bank;
  logic        clk_start;
  logic        clk_pass;
  logic        clk_t;
  logic [15:0] term_e;
  logic [13:0] term_w;
  logic [16:1] term_a;     // bit 0 is that of term_e
  logic [13:0] term_alpha;
  logic [13:0] term_beta;
  logic [13:0] term_ti;
  logic [13:0] term_tq;
  logic [13:0] w_next;
  logic [13:0] alpha_next;
  logic [13:0] beta_next;

  assign pass_start = zir_kind == KIND_ZI;
  assign pass_load = pass_start || (pass_valid && pass_count != 2'd3);
  assign t_load = pass_start || (pass_valid && pass_count < 2'd2);
  assign next_class = pass_start ? 2'd0 : (pass_count == 2'd0 ? 2'd1 : 2'd2);
  assign next_bank = pass_start ? bank_hold : pass_bank;

  always_comb begin
    case (next_class)
      2'd0: begin
        w_next = bank_w1[next_bank];
        alpha_next = bank_al1[next_bank];
        beta_next = bank_be1[next_bank];
      end
      2'd1: begin
        w_next = bank_w2[next_bank];
        alpha_next = bank_al2[next_bank];
        beta_next = bank_be2[next_bank];
      end
      default: begin
        w_next = bank_w3[next_bank];
        alpha_next = bank_al3[next_bank];
        beta_next = bank_be3[next_bank];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_count <= '0;
    end else if (pass_start) begin
      pass_valid <= 1'b1;
      pass_count <= '0;
    end else if (pass_valid && pass_count != 2'd3) begin
      pass_count <= pass_count + 2'd1;
    end else begin
      pass_valid <= 1'b0;
    end
  end

  pdcch_clock_gate u_gate_start (
    .clk         (clk),
    .enable      (pass_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_start)
  );

  always_ff @(posedge clk_start) begin
    pass_slot <= slot_hold;
    pass_bank <= bank_hold;
  end

  pdcch_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (pass_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_pass)
  );

  pdcch_clock_gate u_gate_t (
    .clk         (clk),
    .enable      (t_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_t)
  );

  always_ff @(posedge clk_pass) begin
    term_e <= bank_e[next_bank];
    term_w <= w_next;
    term_a <= bank_e[next_bank][15:1] + 16'(w_next);
    term_alpha <= alpha_next;
    term_beta <= beta_next;
  end

  always_ff @(posedge clk_t) begin
    if (pass_start) begin
      term_ti <= clamp_s14(24'(signed'(zir_re[30:11])));
      term_tq <= clamp_s14(24'(signed'(zir_im[30:11])));
    end else begin
      term_ti <= lane_re;
      term_tq <= lane_im;
    end
  end

  // P5: BROADCAST REGISTERS
  pdcch_pre_broadcast u_broadcast (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pass_valid (pass_valid),
    .pass_index (pass_count),
    .pass_slot  (pass_slot),
    .term_e     (term_e),
    .term_w     (term_w),
    .term_a     ({term_a, term_e[0]}),
    .term_alpha (term_alpha),
    .term_beta  (term_beta),
    .term_ti    (term_ti),
    .term_tq    (term_tq),
    .zs_i       (zsr_re),
    .zs_q       (zsr_im),
    .bcast      (bcast)
  );

  // INVARIANTS
  // Checks wait for the first reset, because a four-state simulation runs
  // the logic unknown until the reset has acted.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (armed && rst_n) begin
      a_load_ready: assert (!ch_load || ch_ready);
      a_slot_spacing: assert (!rd_slot_valid || (kind_p2 != KIND_ZI && kind_p3 != KIND_ZI
                                                  && zir_kind != KIND_ZI));
      a_reg_loaded: assert (!reg_start || (pending_valid && reg_pass == PASS_DONE));
      a_terms_qpsk: assert (!(pass_start && slot_hold.is_re && slot_hold.reg_first)
                            || write_bank != bank_hold
                            || (reg_pass == PASS_DONE && kind_p2 < KIND_RHO
                                && kind_p3 < KIND_RHO && zir_kind < KIND_RHO && !rho_fresh));
      a_terms_16qam: assert (!(pass_valid && pass_count == 2'd0 && pass_slot.is_re
                               && pass_slot.reg_first)
                             || write_bank != pass_bank
                             || (!job_todo[0] && !job_todo[2] && job_s2 != JOB_AB2
                                 && job_s2 != JOB_W23));
      a_terms_64qam: assert (!(pass_valid && pass_count == 2'd1 && pass_slot.is_re
                               && pass_slot.reg_first)
                             || write_bank != pass_bank
                             || (!job_todo[1] && job_s2 != JOB_AB3));
    end
  end

endmodule
