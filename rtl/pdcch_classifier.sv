// Classifier: LLRs and likelihoods per RE, decision per CCE, LL store and LLR output.
module pdcch_classifier
  import pdcch_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // ARRAY RESULTS
  input  pdcch_result_t result,

  // DESCRIPTORS AND LL PLACES
  output logic [3:0]    desc_rd_tag_cls,
  input  pdcch_cfg_t    desc_rd_cfg_cls,
  output logic          desc_free,
  output logic          ll_free,

  // LLR OUTPUT
  output logic          llr_valid,
  input  logic          llr_ready,
  output logic [15:0]   llr_data,
  output logic          llr_last,
  output logic          cls_valid,
  output logic [1:0]    cls_class,
  output logic [7:0]    cls_margin,
  output logic          cls_error,

  // STATUS
  output logic          cce_decided,
  output logic          cce_aborted,

  // LATENCY CHECK
  output logic          ll_write,       // the LL SRAM captures the slot's word at the next edge
  output pdcch_slot_t   ll_write_slot
);

  // LLRS AND LIKELIHOODS
  logic [63:0]        ll_word;
  logic               like_valid;
  logic [1:0]         like_class;
  logic signed [18:0] like_value;
  logic               like_enable;
  logic               like_first;
  logic               like_is_re;
  logic               like_last;
  logic               like_abort;
  logic [4:0]         like_ll_slot;

  pdcch_cls_llr u_llr (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .result          (result),
    .desc_rd_tag_cls (desc_rd_tag_cls),
    .desc_rd_cfg_cls (desc_rd_cfg_cls),
    .ll_word         (ll_word),
    .ll_write        (ll_write),
    .ll_write_slot   (ll_write_slot),
    .like_valid      (like_valid),
    .like_class      (like_class),
    .like_value      (like_value),
    .like_enable     (like_enable),
    .like_first      (like_first),
    .like_is_re      (like_is_re),
    .like_last       (like_last),
    .like_abort      (like_abort),
    .like_ll_slot    (like_ll_slot)
  );

  // DECISION
  logic       push;
  logic       push_error;
  logic [1:0] push_class;
  logic [7:0] push_margin;
  logic [4:0] push_ll_slot;

  pdcch_cls_decide u_decide (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .like_valid   (like_valid),
    .like_class   (like_class),
    .like_value   (like_value),
    .like_enable  (like_enable),
    .like_first   (like_first),
    .like_is_re   (like_is_re),
    .like_last    (like_last),
    .like_abort   (like_abort),
    .like_ll_slot (like_ll_slot),
    .push         (push),
    .push_error   (push_error),
    .push_class   (push_class),
    .push_margin  (push_margin),
    .push_ll_slot (push_ll_slot)
  );

  assign desc_free = push;
  assign cce_decided = push && !push_error;
  assign cce_aborted = push && push_error;

  // OUTPUT
  logic [3:0]       bank_busy;
  logic             rd_issue;
  logic [1:0]       rd_bank;
  logic [7:0]       rd_addr;
  logic [3:0][63:0] rd_word;

  pdcch_cls_output u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_error   (push_error),
    .push_class   (push_class),
    .push_margin  (push_margin),
    .push_ll_slot (push_ll_slot),
    .bank_busy    (bank_busy),
    .rd_issue     (rd_issue),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_word      (rd_word),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .cls_valid    (cls_valid),
    .cls_class    (cls_class),
    .cls_margin   (cls_margin),
    .cls_error    (cls_error),
    .ll_free      (ll_free)
  );

  // LL STORE
`ifdef PDCCH_WIDE_MEMORY
  pdcch_ll_store u_ll_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ll_write      (ll_write),
    .ll_write_slot (ll_write_slot),
    .ll_word       (ll_word),
    .bank_busy     (bank_busy),
    .rd_issue      (rd_issue),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
    .rd_word       (rd_word)
  );
`else
  // RE r of LL place n lives in bank r mod 4 at word 14 n + r / 4. A write
  // takes its bank in the cycle it is presented and the read waits.
  logic [7:0]      wr_addr;
  logic [3:0]      bank_ce;
  logic [3:0]      bank_we;
  logic [3:0]      bank_clk;
  logic [3:0][7:0] bank_addr;

  assign wr_addr = 8'(ll_write_slot.ll_slot) * 8'd14 + 8'(ll_write_slot.index[5:2]);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_busy[b] = ll_write && ll_write_slot.index[1:0] == 2'(b);
    assign bank_we[b] = bank_busy[b];
    assign bank_ce[b] = bank_busy[b] || (rd_issue && rd_bank == 2'(b));
    assign bank_addr[b] = bank_busy[b] ? wr_addr : rd_addr;

    // The bank's clock runs only at an edge that reads or writes it, since
    // the macro's clock pin takes its energy at every edge, enabled or not.
    pdcch_clock_gate u_ram_gate (
      .clk         (clk),
      .enable      (bank_ce[b] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );
  end

  pdcch_sram_256x64 u_ll0 (
    .clk   (bank_clk[0]),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (ll_word),
    .rdata (rd_word[0])
  );

  pdcch_sram_256x64 u_ll1 (
    .clk   (bank_clk[1]),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (ll_word),
    .rdata (rd_word[1])
  );

  pdcch_sram_256x64 u_ll2 (
    .clk   (bank_clk[2]),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (ll_word),
    .rdata (rd_word[2])
  );

  pdcch_sram_256x64 u_ll3 (
    .clk   (bank_clk[3]),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (ll_word),
    .rdata (rd_word[3])
  );
`endif

endmodule
