// LL store in one 256x256 SRAM, four REs a word, with the holding register that completes each word.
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
  // RE r of LL place n lives at word 14 n + r / 4, in slot r mod 4. The
  // macro has no write mask, so each RE is written together with the
  // word's earlier REs, which the holding register keeps from their own
  // writes, and the later slots take copies of the RE until their own REs
  // arrive. The first RE of a word never reads the register.
  logic [7:0]       wr_addr;
  logic [1:0]       wr_slot;
  logic [2:0][63:0] hold_q;
  logic [3:0][63:0] wr_word;

  assign wr_addr = 8'(ll_write_slot.ll_slot) * 8'd14 + 8'(ll_write_slot.index[5:2]);
  assign wr_slot = ll_write_slot.index[1:0];

  for (genvar s = 0; s < 4; s++) begin : g_slot
    if (s < 3) begin : g_held
      assign wr_word[s] = (wr_slot > 2'(s)) ? hold_q[s] : ll_word;
    end else begin : g_last
      assign wr_word[s] = ll_word;
    end
  end

  // HOLDING REGISTER
  // Slot s of the register takes the RE written into slot s of a word,
  // unless it is the CCE's last RE, which no later RE reads.
  logic hold_load;

  assign hold_load = ll_write && ll_write_slot.index != 6'(CCE_DATA_RES - 1);

  for (genvar s = 0; s < 3; s++) begin : g_hold
    logic hold_clk;

    pdcch_clock_gate u_gate_hold (
      .clk         (clk),
      .enable      ((hold_load && wr_slot == 2'(s)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q[s] <= ll_word;
    end
  end

  // MACRO
  // A write takes the macro in the cycle it is presented and a read
  // waits. The macro's clock runs only at an edge that reads or writes it,
  // since the clock pin takes its energy at every edge.
  logic         macro_ce;
  logic         macro_clk;
  logic [7:0]   macro_addr;
  logic [255:0] macro_rdata;

  assign macro_ce = ll_write || rd_issue;
  assign macro_addr = ll_write ? wr_addr : rd_addr;

  pdcch_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (macro_ce || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  pdcch_sram_256x256 u_ll (
    .clk   (macro_clk),
    .ce    (macro_ce),
    .we    (ll_write),
    .addr  (macro_addr),
    .wdata (wr_word),
    .rdata (macro_rdata)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_busy[b] = ll_write;
    assign rd_word[b] = macro_rdata[64 * b +: 64];
  end

  // ASSERTIONS
  // A later RE of a word must follow the one before it in the same word,
  // so that the holding register never carries an RE into another word.
  // Scan shifts any value through the slots, and a core reset follows it.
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
    if (armed && rst_n && !scan_en) begin
      a_word_order: assert (!(ll_write && wr_slot != 2'd0)
                            || (last_valid && last_slot.ll_slot == ll_write_slot.ll_slot
                                && last_slot.index == ll_write_slot.index - 6'd1));
      a_read_free: assert (!(rd_issue && bank_busy[rd_bank]));
    end
  end

endmodule
