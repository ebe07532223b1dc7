// Least-squares solve of each bundle, its estimate store writes and its status.
module pdcch_est_solver (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // HAND-OVER FROM THE ACCUMULATOR
  output logic                  solver_free,
  input  logic                  load_bundle,
  input  logic                  load_abort,
  input  logic [3:0][3:0][21:0] load_sums,
  input  logic [5:0]            load_ci,
  input  logic [5:0]            load_cq,
  input  logic [3:0]            load_tag,
  input  logic [7:0]            load_reg_seq,
  input  logic [1:0]            load_bundle_size,
  input  logic [8:0]            load_det_floor,
  input  logic [8:0]            load_rb_ptr,
  input  logic [7:0]            load_reg_seq_next,

  // ESTIMATE STORE WRITE
  output logic                  est_write,
  output logic [7:0]            est_addr,
  output logic [191:0]          est_word,

  // BUNDLE STATUS
  output logic                  bs_valid,
  input  logic                  bs_ready,
  output logic [3:0]            bs_tag,
  output logic                  bs_abort,
  output logic [7:0]            bs_first_reg_seq,
  output logic [2:0]            bs_regs,
  output logic [8:0]            bs_rb_ptr,
  output logic [7:0]            bs_reg_seq_next,
  output logic                  fallback
);

  localparam int DIVIDE_STEPS = 11;     // two quotient bits a step, 2^20 has 21
  localparam int COMPONENTS = 16;

  typedef enum logic [2:0] {
    IDLE,
    DETERMINE,
    DIVIDE,
    SCALE,
    DRAIN,
    WRITE,
    STATUS
  } phase_t;

  phase_t phase;
  logic   full;

  // BUNDLE BUFFER
  logic [3:0][3:0][21:0] sums;
  logic [5:0]            ci;
  logic [5:0]            cq;
  logic                  abort;
  logic [3:0]            tag;
  logic [7:0]            reg_seq;
  logic [1:0]            bundle_size;
  logic [8:0]            det_floor;
  logic [8:0]            rb_ptr;
  logic [7:0]            reg_seq_next;
  logic                  sums_clk;
  logic                  record_clk;

  pdcch_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (load_bundle || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  pdcch_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (load_bundle || load_abort || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge sums_clk) begin
    sums <= load_sums;
    ci <= load_ci;
    cq <= load_cq;
  end

  always_ff @(posedge record_clk) begin
    abort <= load_abort;
    tag <= load_tag;
    reg_seq <= load_reg_seq;
    bundle_size <= load_bundle_size;
    det_floor <= load_det_floor;
    rb_ptr <= load_rb_ptr;
    reg_seq_next <= load_reg_seq_next;
  end

  assign solver_free = !full;

  // BUNDLE SIZE
  logic [8:0] n_square;
  logic [2:0] regs;

  always_comb begin
    case (bundle_size)
      2'd0: begin
        n_square = 9'd36;
        regs = 3'd2;
      end
      2'd1: begin
        n_square = 9'd81;
        regs = 3'd3;
      end
      default: begin
        n_square = 9'd324;
        regs = 3'd6;
      end
    endcase
  end

  // CONTROL
  logic [3:0] step;
  logic [4:0] results;
  logic       issue;
  logic [3:0] issue_index;
  logic       write_last;

  assign write_last = phase == WRITE && step == 4'(regs - 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      full <= 1'b0;
      step <= '0;
      bs_valid <= 1'b0;
    end else begin
      if (load_bundle || load_abort) begin
        full <= 1'b1;
      end

      case (phase)
        IDLE: begin
          if (full) begin
            phase <= abort ? STATUS : DETERMINE;
            bs_valid <= abort;
          end
        end
        DETERMINE: begin
          phase <= DIVIDE;
          step <= '0;
        end
        DIVIDE: begin
          if (step == 4'(DIVIDE_STEPS - 1)) begin
            phase <= SCALE;
          end
          step <= step + 4'd1;
        end
        SCALE: begin
          phase <= DRAIN;
        end
        DRAIN: begin
          if (results == 5'(COMPONENTS)) begin
            phase <= WRITE;
            step <= '0;
          end
        end
        WRITE: begin
          if (write_last) begin
            phase <= STATUS;
            bs_valid <= 1'b1;
          end
          step <= step + 4'd1;
        end
        default: begin
          if (bs_ready) begin
            phase <= IDLE;
            full <= 1'b0;
            bs_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // The components enter the product pipeline three cycles ahead of its
  // multiply stage, which needs the reciprocal, so the issue overlaps the
  // last division steps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= 1'b0;
      issue_index <= '0;
    end else begin
      if (phase == DIVIDE && step == 4'(DIVIDE_STEPS - 3)) begin
        issue <= 1'b1;
      end else if (issue_index == 4'(COMPONENTS - 1)) begin
        issue <= 1'b0;
      end
      if (issue) begin
        issue_index <= issue_index + 4'd1;
      end
    end
  end

  // DETERMINANT AND FALLBACK
  logic [11:0] c_square;
  logic [12:0] det;
  logic        below_floor;
  logic        fallback_fit;
  logic [8:0]  divisor;
  logic        det_clk;

  assign det = 13'(n_square) - 13'(c_square);
  assign below_floor = det[12] || det == '0 || det < 13'(det_floor);

  pdcch_clock_gate u_det_gate (
    .clk         (clk),
    .enable      ((phase == IDLE && full) || phase == DETERMINE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (det_clk)
  );

  always_ff @(posedge det_clk) begin
    logic signed [11:0] ci_wide;
    logic signed [11:0] cq_wide;
    ci_wide = 12'(signed'(ci));
    cq_wide = 12'(signed'(cq));
    if (phase == IDLE) begin
      c_square <= 12'(ci_wide * ci_wide + cq_wide * cq_wide);
    end else begin
      fallback_fit <= below_floor;
      divisor <= below_floor ? n_square : det[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fallback <= 1'b0;
    end else begin
      fallback <= phase == DETERMINE && below_floor;
    end
  end

  // RECIPROCAL
  // Restoring division of 2^20, whose only set bit enters in the first step.
  logic [8:0]  remainder;
  logic [21:0] quotient;
  logic [21:0] recip_triple;
  logic        divide_clk;

  pdcch_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (phase == DETERMINE || phase == DIVIDE || phase == SCALE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    logic [9:0] trial_high;
    logic [9:0] trial_low;
    logic [8:0] remainder_high;
    logic       fit_high;
    logic       fit_low;
    case (phase)
      DETERMINE: begin
        remainder <= '0;
      end
      DIVIDE: begin
        trial_high = {remainder, 1'b0};
        fit_high = trial_high >= 10'(divisor);
        remainder_high = fit_high ? 9'(trial_high - 10'(divisor)) : trial_high[8:0];
        trial_low = {remainder_high, step == 4'd0};
        fit_low = trial_low >= 10'(divisor);
        remainder <= fit_low ? 9'(trial_low - 10'(divisor)) : trial_low[8:0];
        quotient <= {quotient[19:0], fit_high, fit_low};
      end
      default: begin
        recip_triple <= quotient + {quotient[20:0], 1'b0};
      end
    endcase
  end

  // COMPONENT ISSUE
  logic [3:0][21:0] antenna_sums;
  logic [21:0]      own_i;
  logic [21:0]      own_q;
  logic [21:0]      other_i;
  logic [21:0]      other_q;
  logic [21:0]      issue_x;
  logic [21:0]      issue_y;
  logic [21:0]      issue_z;

  // Component j = issue_index[1:0] is NsI, NsQ, NiI or NiQ of antenna issue_index[3:2]
  assign antenna_sums = sums[issue_index[3:2]];
  assign own_i = issue_index[1] ? antenna_sums[2] : antenna_sums[0];
  assign own_q = issue_index[1] ? antenna_sums[3] : antenna_sums[1];
  assign other_i = issue_index[1] ? antenna_sums[0] : antenna_sums[2];
  assign other_q = issue_index[1] ? antenna_sums[1] : antenna_sums[3];
  assign issue_x = (fallback_fit && issue_index[1]) ? '0 : (issue_index[0] ? own_q : own_i);
  assign issue_y = issue_index[0] ? other_q : other_i;
  assign issue_z = issue_index[0] ? other_i : other_q;

  logic        result_valid;
  logic [11:0] result;

  pdcch_est_product u_product (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bundle_size  (bundle_size),
    .ci           (ci),
    .cq           (cq),
    .fallback     (fallback_fit),
    .recip        (quotient[20:0]),
    .recip_triple (recip_triple),
    .issue_valid  (issue),
    .issue_x      (issue_x),
    .issue_y      (issue_y),
    .issue_z      (issue_z),
    .issue_negate (issue_index[1] ^ issue_index[0]),
    .result_valid (result_valid),
    .result       (result)
  );

  // ESTIMATE WORD
  logic word_clk;

  pdcch_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (result_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    est_word <= {result, est_word[191:12]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results <= '0;
    end else if (phase == WRITE) begin
      results <= '0;
    end else if (result_valid) begin
      results <= results + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_write <= 1'b0;
    end else begin
      est_write <= (phase == DRAIN && results == 5'(COMPONENTS)) || (phase == WRITE && !write_last);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == DRAIN) begin
      est_addr <= reg_seq;
    end else if (phase == WRITE) begin
      est_addr <= est_addr + 8'd1;
    end
  end

  // STATUS
  assign bs_tag = tag;
  assign bs_abort = abort;
  assign bs_first_reg_seq = reg_seq;
  assign bs_regs = abort ? 3'd0 : regs;
  assign bs_rb_ptr = rb_ptr;
  assign bs_reg_seq_next = reg_seq_next;

  // CHECKS
  // Checks wait for the first reset, because a four-state simulation runs
  // the logic unknown until the reset has acted.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  a_single_load: assert property (@(posedge clk) disable iff (!rst_n || !armed) (load_bundle || load_abort) |-> !full);
  a_det_range: assert property (@(posedge clk) disable iff (!rst_n || !armed) phase == DETERMINE |-> !det[12]);
  a_recip: assert property (@(posedge clk) disable iff (!rst_n || !armed) phase == SCALE |-> !quotient[21]);

endmodule
