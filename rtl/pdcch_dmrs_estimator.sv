// DMRS channel estimator of both cells and the estimate store.
module pdcch_dmrs_estimator
  import pdcch_pkg::*;
#(
  parameter int QUEUE_DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // DMRS ITEMS FROM THE INPUT STAGE
  input  logic             dm_valid,
  output logic             dm_ready,
  input  logic [127:0]     dm_data,
  input  pdcch_dmrs_info_t dm_info,

  // DESCRIPTOR READ
  output logic [3:0]       desc_rd_tag_est,
  input  pdcch_cfg_t       desc_rd_cfg_est,

  // BUNDLE STATUS
  output logic             bs_valid,
  input  logic             bs_ready,
  output logic [3:0]       bs_tag,
  output logic             bs_abort,
  output logic [7:0]       bs_first_reg_seq,
  output logic [2:0]       bs_regs,
  output logic [8:0]       bs_rb_ptr,
  output logic [7:0]       bs_reg_seq_next,

  // ESTIMATE STORE READ PORT
  input  logic             ce_rd_req,
  input  logic [7:0]       ce_rd_addr,
  output logic             ce_rd_gnt,
  output logic [191:0]     ce_rd_data,

  // STATUS
  output logic             fallback
);

  // ITEM QUEUE
  // An abort item carries no RE, so its fields travel in the first antenna slice.
  logic         queue_full_next;
  logic         header_busy_next;
  logic         push;
  logic [127:0] push_data;
  logic         head_valid;
  logic         head_abort;
  logic [1:0]   head_k;
  logic [1:0]   head_antenna;
  logic [31:0]  head_slice;
  logic         head_pop;

  // Registered ready, low in the cycle after the queue or the REG header
  // register fills
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dm_ready <= 1'b0;
    end else begin
      dm_ready <= !queue_full_next && !header_busy_next;
    end
  end

  assign push = dm_valid && dm_ready;
  assign push_data = dm_info.abort
                     ? {dm_data[127:29], dm_info.tag, dm_info.reg_seq, dm_info.rb_ptr, dm_info.reg_seq_next}
                     : dm_data;

  pdcch_est_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_abort   (dm_info.abort),
    .push_k       (dm_info.k),
    .push_data    (push_data),
    .full_next    (queue_full_next),
    .head_valid   (head_valid),
    .head_abort   (head_abort),
    .head_k       (head_k),
    .head_antenna (head_antenna),
    .head_slice   (head_slice),
    .pop          (head_pop)
  );

  // GOLD GENERATOR
  logic       gold_valid;
  logic [5:0] gold_serving;
  logic [5:0] gold_neighbor;
  logic [3:0] gold_tag;
  logic [7:0] gold_reg_seq;
  logic [2:0] gold_reg_in_cce;
  logic [1:0] gold_bundle;
  logic [8:0] gold_det_floor;
  logic       gold_pop;

  pdcch_gold_generator u_gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hdr_load        (push && !dm_info.abort && dm_info.k == 2'd0),
    .hdr_crb         (dm_info.crb),
    .hdr_symbol      (dm_info.symbol),
    .hdr_tag         (dm_info.tag),
    .hdr_reg_seq     (dm_info.reg_seq),
    .hdr_reg_in_cce  (dm_info.reg_in_cce),
    .hdr_busy_next   (header_busy_next),
    .desc_rd_tag     (desc_rd_tag_est),
    .desc_rd_cfg     (desc_rd_cfg_est),
    .gold_valid      (gold_valid),
    .gold_serving    (gold_serving),
    .gold_neighbor   (gold_neighbor),
    .gold_tag        (gold_tag),
    .gold_reg_seq    (gold_reg_seq),
    .gold_reg_in_cce (gold_reg_in_cce),
    .gold_bundle     (gold_bundle),
    .gold_det_floor  (gold_det_floor),
    .gold_pop        (gold_pop)
  );

  // ACCUMULATOR
  logic                  solver_free;
  logic                  load_bundle;
  logic                  load_abort;
  logic [3:0][3:0][21:0] load_sums;
  logic [5:0]            load_ci;
  logic [5:0]            load_cq;
  logic [3:0]            load_tag;
  logic [7:0]            load_reg_seq;
  logic [1:0]            load_bundle_size;
  logic [8:0]            load_det_floor;
  logic [8:0]            load_rb_ptr;
  logic [7:0]            load_reg_seq_next;

  pdcch_est_accumulator u_accumulator (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_abort        (head_abort),
    .head_k            (head_k),
    .head_slice        (head_slice),
    .head_antenna      (head_antenna),
    .head_pop          (head_pop),
    .gold_valid        (gold_valid),
    .gold_serving      (gold_serving),
    .gold_neighbor     (gold_neighbor),
    .gold_tag          (gold_tag),
    .gold_reg_seq      (gold_reg_seq),
    .gold_reg_in_cce   (gold_reg_in_cce),
    .gold_bundle       (gold_bundle),
    .gold_det_floor    (gold_det_floor),
    .gold_pop          (gold_pop),
    .solver_free       (solver_free),
    .load_bundle       (load_bundle),
    .load_abort        (load_abort),
    .load_sums         (load_sums),
    .load_ci           (load_ci),
    .load_cq           (load_cq),
    .load_tag          (load_tag),
    .load_reg_seq      (load_reg_seq),
    .load_bundle_size  (load_bundle_size),
    .load_det_floor    (load_det_floor),
    .load_rb_ptr       (load_rb_ptr),
    .load_reg_seq_next (load_reg_seq_next)
  );

  // SOLVER
  logic         est_write;
  logic [7:0]   est_addr;
  logic [191:0] est_word;

  pdcch_est_solver u_solver (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .solver_free       (solver_free),
    .load_bundle       (load_bundle),
    .load_abort        (load_abort),
    .load_sums         (load_sums),
    .load_ci           (load_ci),
    .load_cq           (load_cq),
    .load_tag          (load_tag),
    .load_reg_seq      (load_reg_seq),
    .load_bundle_size  (load_bundle_size),
    .load_det_floor    (load_det_floor),
    .load_rb_ptr       (load_rb_ptr),
    .load_reg_seq_next (load_reg_seq_next),
    .est_write         (est_write),
    .est_addr          (est_addr),
    .est_word          (est_word),
    .bs_valid          (bs_valid),
    .bs_ready          (bs_ready),
    .bs_tag            (bs_tag),
    .bs_abort          (bs_abort),
    .bs_first_reg_seq  (bs_first_reg_seq),
    .bs_regs           (bs_regs),
    .bs_rb_ptr         (bs_rb_ptr),
    .bs_reg_seq_next   (bs_reg_seq_next),
    .fallback          (fallback)
  );

  // ESTIMATE STORE
  // The estimator's write takes the SRAMs first, and a read waits for a
  // later cycle.
  logic       store_ce;
  logic [7:0] store_addr;
  logic       store_clk;

  assign ce_rd_gnt = ce_rd_req && !est_write;
  assign store_ce = est_write || ce_rd_req;
  assign store_addr = est_write ? est_addr : ce_rd_addr;

  pdcch_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_ce || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

`ifdef PDCCH_WIDE_MEMORY
  // Each macro has a gate of its own, placed beside it.
  logic store_high_clk;

  pdcch_clock_gate u_store_high_gate (
    .clk         (clk),
    .enable      (store_ce || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (store_high_clk)
  );

  pdcch_sram_256x128 u_store_low (
    .clk   (store_clk),
    .ce    (store_ce),
    .we    (est_write),
    .addr  (store_addr),
    .wdata (est_word[127:0]),
    .rdata (ce_rd_data[127:0])
  );

  pdcch_sram_256x64 u_store_high (
    .clk   (store_high_clk),
    .ce    (store_ce),
    .we    (est_write),
    .addr  (store_addr),
    .wdata (est_word[191:128]),
    .rdata (ce_rd_data[191:128])
  );
`else
  for (genvar i = 0; i < 3; i++) begin : g_store
    pdcch_sram_256x64 u_sram (
      .clk   (store_clk),
      .ce    (store_ce),
      .we    (est_write),
      .addr  (store_addr),
      .wdata (est_word[64 * i +: 64]),
      .rdata (ce_rd_data[64 * i +: 64])
    );
  end
`endif

endmodule
