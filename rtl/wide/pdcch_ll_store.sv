// LL store of two 256x128 SRAMs, two REs a word, with the holding register that completes each word.
module pdcch_ll_store
  import pdcch_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // WRITES
  input  logic             ll_write,      // the macro captures the RE's word at the next edge
  input  pdcch_slot_t      ll_write_slot,
  input  logic [63:0]      ll_word,

  // READS
  output logic [3:0]       bank_busy,     // by RE index mod 4, as the output addresses it
  input  logic             rd_issue,
  input  logic [1:0]       rd_bank,
  input  logic [7:0]       rd_addr,
  output logic [3:0][63:0] rd_word
);

  // WORD LAYOUT
  // RE r of LL place n lives in macro (r / 2) mod 2 at word 14 n + r / 4,
  // in slot r mod 2. The macros have no write mask, so the second RE of a
  // word is written together with the first, which the holding register
  // keeps from the first RE's write. The first RE of a word never reads it.
  logic [7:0]   wr_addr;
  logic         wr_macro;
  logic         wr_second;
  logic [63:0]  hold_q;
  logic [127:0] wr_word;

  assign wr_addr = 8'(ll_write_slot.ll_slot) * 8'd14 + 8'(ll_write_slot.index[5:2]);
  assign wr_macro = ll_write_slot.index[1];
  assign wr_second = ll_write_slot.index[0];
  assign wr_word = {ll_word, wr_second ? hold_q : ll_word};

  // HOLDING REGISTER
  logic hold_clk;

  pdcch_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      ((ll_write && !wr_second) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= ll_word;
  end

  // MACROS
  // A write takes its macro in the cycle it is presented and the read
  // waits. Each macro's clock runs only at an edge that reads or writes
  // it, since the clock pin takes its energy at every edge.
  logic [1:0]        macro_ce;
  logic [1:0]        macro_we;
  logic [1:0]        macro_clk;
  logic [1:0][7:0]   macro_addr;
  logic [1:0][127:0] macro_rdata;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_we[m] = ll_write && wr_macro == 1'(m);
    assign macro_ce[m] = macro_we[m] || (rd_issue && rd_bank[1] == 1'(m));
    assign macro_addr[m] = macro_we[m] ? wr_addr : rd_addr;

    pdcch_clock_gate u_ram_gate (
      .clk         (clk),
      .enable      (macro_ce[m] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (macro_clk[m])
    );
  end

  pdcch_sram_256x128 u_ll0 (
    .clk   (macro_clk[0]),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (wr_word),
    .rdata (macro_rdata[0])
  );

  pdcch_sram_256x128 u_ll1 (
    .clk   (macro_clk[1]),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (wr_word),
    .rdata (macro_rdata[1])
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_busy[b] = macro_we[b / 2];
    assign rd_word[b] = macro_rdata[b / 2][64 * (b % 2) +: 64];
  end

  // ASSERTIONS
  // The second RE of a word must follow the first of the same word, so
  // that the holding register never carries an RE into another word.
  logic        armed = 1'b0;
  logic        last_valid;
  pdcch_slot_t last_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      last_valid <= 1'b0;
    end else if (ll_write) begin
      last_valid <= 1'b1;
      last_slot <= ll_write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (armed && rst_n) begin
      a_word_pair: assert (!(ll_write && wr_second)
                           || (last_valid && last_slot.ll_slot == ll_write_slot.ll_slot
                               && last_slot.index == ll_write_slot.index - 6'd1));
      a_read_free: assert (!(rd_issue && bank_busy[rd_bank]));
    end
  end

endmodule
