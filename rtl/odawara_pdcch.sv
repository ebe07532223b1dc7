// Two-stream PDCCH detector with interferer classification.
module odawara_pdcch
  import pdcch_pkg::*;
#(
  parameter int LANES = 32
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // RE STREAM
  input  logic         re_valid,
  output logic         re_ready,
  input  logic [127:0] re_data,
  input  logic [15:0]  re_tag,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // LLR STREAM AND CLASS
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [15:0]  llr_data,
  output logic         llr_last,
  output logic         cls_valid,
  output logic [1:0]   cls_class,
  output logic [7:0]   cls_margin,
  output logic         cls_error,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  pdcch_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  pdcch_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .rst_out_n (apb_rst_sync_n)
  );

  // CONFIGURATION AND DESCRIPTORS
  pdcch_cfg_t [1:0] ctx_cfg;
  logic [1:0]       ctx_loaded;
  logic [3:0]       desc_rd_tag_est;
  pdcch_cfg_t       desc_rd_cfg_est;
  logic [3:0]       desc_rd_tag_arr;
  pdcch_cfg_t       desc_rd_cfg_arr;
  logic [3:0]       desc_rd_tag_cls;
  pdcch_cfg_t       desc_rd_cfg_cls;
  logic             desc_free;

  // INPUT STAGE
  logic             re_ready_q;
  logic             rb_wr_valid;
  logic [127:0]     rb_wr_data;
  logic             rb_wr_ready;
  logic [8:0]       rb_wr_ptr;
  logic [15:0]      cce_done;
  logic             dm_valid;
  logic             dm_ready;
  logic [127:0]     dm_data;
  pdcch_dmrs_info_t dm_info;
  logic             dropped_re;

  pdcch_input u_input (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .re_valid        (re_valid),
    .re_ready        (re_ready_q),
    .re_data         (re_data),
    .re_tag          (re_tag),
    .ctx_cfg         (ctx_cfg),
    .ctx_loaded      (ctx_loaded),
    .desc_rd_tag_est (desc_rd_tag_est),
    .desc_rd_cfg_est (desc_rd_cfg_est),
    .desc_rd_tag_arr (desc_rd_tag_arr),
    .desc_rd_cfg_arr (desc_rd_cfg_arr),
    .desc_rd_tag_cls (desc_rd_tag_cls),
    .desc_rd_cfg_cls (desc_rd_cfg_cls),
    .desc_free       (desc_free),
    .rb_wr_valid     (rb_wr_valid),
    .rb_wr_data      (rb_wr_data),
    .rb_wr_ready     (rb_wr_ready),
    .rb_wr_ptr       (rb_wr_ptr),
    .cce_done        (cce_done),
    .dm_valid        (dm_valid),
    .dm_ready        (dm_ready),
    .dm_data         (dm_data),
    .dm_info         (dm_info),
    .dropped_re      (dropped_re)
  );

  // DMRS ESTIMATOR
  logic         bs_valid;
  logic         bs_ready;
  logic [3:0]   bs_tag;
  logic         bs_abort;
  logic [7:0]   bs_first_reg_seq;
  logic [2:0]   bs_regs;
  logic [8:0]   bs_rb_ptr;
  logic         ce_rd_req;
  logic [7:0]   ce_rd_addr;
  logic         ce_rd_gnt;
  logic [191:0] ce_rd_data;
  logic         fallback;

  pdcch_dmrs_estimator u_dmrs_estimator (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .dm_valid         (dm_valid),
    .dm_ready         (dm_ready),
    .dm_data          (dm_data),
    .dm_info          (dm_info),
    .desc_rd_tag_est  (desc_rd_tag_est),
    .desc_rd_cfg_est  (desc_rd_cfg_est),
    .bs_valid         (bs_valid),
    .bs_ready         (bs_ready),
    .bs_tag           (bs_tag),
    .bs_abort         (bs_abort),
    .bs_first_reg_seq (bs_first_reg_seq),
    .bs_regs          (bs_regs),
    .bs_rb_ptr        (bs_rb_ptr),
    .bs_reg_seq_next  (),
    .ce_rd_req        (ce_rd_req),
    .ce_rd_addr       (ce_rd_addr),
    .ce_rd_gnt        (ce_rd_gnt),
    .ce_rd_data       (ce_rd_data),
    .fallback         (fallback)
  );

  // REG BUFFER AND SCHEDULER
  logic         ch_load;
  logic [191:0] ch_word;
  logic         ch_ready;
  logic         rd_slot_valid;
  pdcch_slot_t  rd_slot;
  logic [127:0] rd_data;
  logic         ll_free;

  pdcch_reg_buffer u_reg_buffer (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .rb_wr_valid      (rb_wr_valid),
    .rb_wr_data       (rb_wr_data),
    .rb_wr_ready      (rb_wr_ready),
    .rb_wr_ptr        (rb_wr_ptr),
    .cce_done         (cce_done),
    .bs_valid         (bs_valid),
    .bs_ready         (bs_ready),
    .bs_tag           (bs_tag),
    .bs_abort         (bs_abort),
    .bs_first_reg_seq (bs_first_reg_seq),
    .bs_regs          (bs_regs),
    .bs_rb_ptr        (bs_rb_ptr),
    .ce_rd_req        (ce_rd_req),
    .ce_rd_addr       (ce_rd_addr),
    .ce_rd_gnt        (ce_rd_gnt),
    .ce_rd_data       (ce_rd_data),
    .ch_load          (ch_load),
    .ch_word          (ch_word),
    .ch_ready         (ch_ready),
    .rd_slot_valid    (rd_slot_valid),
    .rd_slot          (rd_slot),
    .rd_data          (rd_data),
    .ll_free          (ll_free)
  );

  // METRIC PRECOMPUTE
  pdcch_bcast_t bcast;

  pdcch_precompute u_precompute (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .ch_load       (ch_load),
    .ch_word       (ch_word),
    .ch_ready      (ch_ready),
    .rd_slot_valid (rd_slot_valid),
    .rd_slot       (rd_slot),
    .rd_data       (rd_data),
    .bcast         (bcast)
  );

  // JOINT METRIC ARRAY
  pdcch_result_t result;

  pdcch_metric_array #(
    .LANES (LANES)
  ) u_metric_array (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .bcast           (bcast),
    .desc_rd_tag_arr (desc_rd_tag_arr),
    .desc_rd_cfg_arr (desc_rd_cfg_arr),
    .result          (result)
  );

  // CLASSIFIER AND OUTPUT
  logic        llr_valid_q;
  logic        cls_valid_q;
  logic        cls_error_q;
  logic        cce_decided;
  logic        cce_aborted;
  logic        ll_write;
  pdcch_slot_t ll_write_slot;

  pdcch_classifier u_classifier (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .result          (result),
    .desc_rd_tag_cls (desc_rd_tag_cls),
    .desc_rd_cfg_cls (desc_rd_cfg_cls),
    .desc_free       (desc_free),
    .ll_free         (ll_free),
    .llr_valid       (llr_valid_q),
    .llr_ready       (llr_ready),
    .llr_data        (llr_data),
    .llr_last        (llr_last),
    .cls_valid       (cls_valid_q),
    .cls_class       (cls_class),
    .cls_margin      (cls_margin),
    .cls_error       (cls_error_q),
    .cce_decided     (cce_decided),
    .cce_aborted     (cce_aborted),
    .ll_write        (ll_write),
    .ll_write_slot   (ll_write_slot)
  );

  // APB REGISTER FILE AND CROSSINGS
  logic             apb_pready_q;
  logic             commit_req;
  logic             commit_busy;
  pdcch_cfg_t [1:0] hold_cfg;
  logic [1:0]       hold_mask;
  logic             commit_ack;
  logic             stat_req;
  logic [63:0]      stat_data;
  logic             stat_ack;

  pdcch_apb_regs u_apb_regs (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_sync_n),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready_q),
    .apb_pslverr (apb_pslverr),
    .commit_req  (commit_req),
    .commit_busy (commit_busy),
    .hold_cfg    (hold_cfg),
    .hold_mask   (hold_mask),
    .commit_ack  (commit_ack),
    .stat_req    (stat_req),
    .stat_data   (stat_data),
    .stat_ack    (stat_ack)
  );

  pdcch_cfg_sync u_cfg_sync (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .apb_rst_n   (apb_rst_sync_n),
    .commit_req  (commit_req),
    .commit_busy (commit_busy),
    .hold_cfg    (hold_cfg),
    .hold_mask   (hold_mask),
    .commit_ack  (commit_ack),
    .ctx_cfg     (ctx_cfg),
    .ctx_loaded  (ctx_loaded),
    .cce_decided (cce_decided),
    .cce_aborted (cce_aborted),
    .fallback    (fallback),
    .dropped_re  (dropped_re),
    .stat_req    (stat_req),
    .stat_data   (stat_data),
    .stat_ack    (stat_ack)
  );

  // RESET GATES AT THE PINS
  // Each handshake output leaves its register through one gate of the
  // synchronized reset, which asserts with the pin, so no transfer completes
  // in the cycle in which a reset begins.
  assign re_ready = re_ready_q && core_rst_sync_n;
  assign llr_valid = llr_valid_q && core_rst_sync_n;
  assign cls_valid = cls_valid_q && core_rst_sync_n;
  assign cls_error = cls_error_q && core_rst_sync_n;
  assign apb_pready = apb_pready_q && apb_rst_sync_n;

  // SCAN
  // The chains are stitched in layout, which connects scan_in and drives
  // scan_out.
  assign scan_out = '0;

  // PIPELINE TIMING CHECK
  pdcch_latency_check u_latency_check (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .rd_slot_valid (rd_slot_valid),
    .rd_slot       (rd_slot),
    .result        (result),
    .ll_write      (ll_write),
    .ll_write_slot (ll_write_slot)
  );

endmodule
