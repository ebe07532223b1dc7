// Likelihood sums of the open CCE and the class decision at its last slot.
module pdcch_cls_decide
  import pdcch_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // LIKELIHOODS
  input  logic               like_valid,
  input  logic [1:0]         like_class,
  input  logic signed [18:0] like_value,
  input  logic               like_enable,
  input  logic               like_first,
  input  logic               like_is_re,
  input  logic               like_last,
  input  logic               like_abort,
  input  logic [4:0]         like_ll_slot,

  // DECISIONS
  output logic               push,
  output logic               push_error,
  output logic [1:0]         push_class,
  output logic [7:0]         push_margin,
  output logic [4:0]         push_ll_slot
);

  // C3: SUMS
  // 54 terms of 19 bits need 24 bits. RE 0 of a CCE restarts the sum,
  // so REs of an aborted CCE are dropped without a clear.
  logic signed [23:0] lambda [4];
  logic signed [23:0] lambda_sum;
  logic               c3_valid;
  logic [1:0]         c3_class;
  logic               c3_enable;
  logic               c3_is_re;
  logic               c3_last;
  logic               c3_abort;
  logic [4:0]         c3_ll_slot;
  logic               c3_clk;

  assign lambda_sum = (like_first ? 24'sd0 : lambda[like_class])
                      + {{5{like_value[18]}}, like_value};

  for (genvar c = 0; c < 4; c++) begin : g_sum
    logic               sum_clk;
    logic signed [23:0] sum_q;

    pdcch_clock_gate u_gate_sum (
      .clk         (clk),
      .enable      ((like_valid && like_is_re && like_class == 2'(c)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum_q <= lambda_sum;
    end

    assign lambda[c] = sum_q;
  end

  pdcch_clock_gate u_gate_c3 (
    .clk         (clk),
    .enable      (like_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (c3_clk)
  );

  always_ff @(posedge c3_clk) begin
    c3_class <= like_class;
    c3_enable <= like_enable;
    c3_is_re <= like_is_re;
    c3_last <= like_last;
    c3_abort <= like_abort;
    c3_ll_slot <= like_ll_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= like_valid;
    end
  end

  // C4: WINNER AND RUNNER-UP
  // The classes of the last RE come one a cycle in class order, so a strict
  // compare leaves a tie with the lower class.
  logic signed [23:0] best;
  logic signed [23:0] second;
  logic [1:0]         best_class;
  logic               best_valid;
  logic               second_valid;
  logic signed [23:0] candidate;
  logic               fold;
  logic               start;
  logic               take_best;
  logic               take_second;
  logic               fold_clk;
  logic               done_q;
  logic               done_error;
  logic [4:0]         done_ll_slot;
  logic               done_clk;
  logic               end_slot;

  assign candidate = lambda[c3_class];
  assign fold = c3_valid && c3_is_re && c3_last && !c3_abort;
  assign start = c3_class == 2'd0;
  assign take_best = c3_enable && (start || !best_valid || candidate < best);
  assign take_second = c3_enable && !take_best && (!second_valid || candidate < second);
  assign end_slot = c3_valid && c3_last && c3_class == 2'd3;

  pdcch_clock_gate u_gate_fold (
    .clk         (clk),
    .enable      (fold || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    if (start) begin
      best <= candidate;
      best_class <= 2'd0;
      best_valid <= c3_enable;
      second_valid <= 1'b0;
    end else if (take_best) begin
      best <= candidate;
      best_class <= c3_class;
      best_valid <= 1'b1;
      second <= best;
      second_valid <= best_valid;
    end else if (take_second) begin
      second <= candidate;
      second_valid <= 1'b1;
    end
  end

  pdcch_clock_gate u_gate_done (
    .clk         (clk),
    .enable      (end_slot || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_error <= c3_abort || !c3_is_re;
    done_ll_slot <= c3_ll_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= end_slot;
    end
  end

  // C5: MARGIN
  logic [24:0] gap;

  assign gap = {second[23], second} - {best[23], best};

  always_comb begin
    if (!second_valid || gap[24:12] != 13'd0) begin
      push_margin = 8'hff;
    end else begin
      push_margin = gap[11:4];
    end
  end

  assign push = done_q;
  assign push_error = done_error;
  assign push_class = best_class;
  assign push_ll_slot = done_ll_slot;

  // ASSERTIONS
  // Checks wait for the first reset, because a four-state simulation runs
  // the logic unknown until the reset has acted.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (armed && rst_n && done_q && !done_error) begin
      a_class_enabled: assert (best_valid);
    end
  end

endmodule
