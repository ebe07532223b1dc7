// Shifts a pseudo-random pattern through every scan chain of the netlist.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 10.0;
  localparam real SAMPLE_NS = 1.0;   // before the rising edge

  // PORTS
  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          apb_pready, apb_pslverr, cls_error, cls_valid, llr_last, llr_valid, re_ready;
  wire  [31:0]  apb_prdata;
  wire  [1:0]   cls_class;
  wire  [7:0]   cls_margin;
  wire  [15:0]  llr_data;

  odawara_pdcch dut (
    .core_clk(core_clk), .core_rst_n(1'b1), .apb_clk(apb_clk), .apb_rst_n(1'b1),
    .re_valid(1'b0), .re_data(128'b0), .re_tag(16'b0), .re_ready(re_ready),
    .llr_ready(1'b0), .llr_valid(llr_valid), .llr_data(llr_data), .llr_last(llr_last),
    .cls_valid(cls_valid), .cls_class(cls_class), .cls_margin(cls_margin), .cls_error(cls_error),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'b0), .apb_pwdata(32'b0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CHAIN TABLE
  // One word a chain: parity in bit 16, length below.
  logic [19:0] chain_table [CHAINS];
  int          length [CHAINS];
  bit          parity [CHAINS];
  bit          pattern [CHAINS][MAX_CYCLES];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_known [CHAINS];
  int          first_mismatch [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(PERIOD_NS / 2.0) apb_clk = ~apb_clk;

  initial begin
    string table_file;
    int cycles;
    int seed;
    int failed;
    logic [31:0] state;

    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "no +chains= table");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles=");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (cycles > MAX_CYCLES) $fatal(1, "%0d cycles are more than %0d", cycles, MAX_CYCLES);
    chain_table = '{default: 'x};
    $readmemh(table_file, chain_table);

    // PATTERN
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain])) $fatal(1, "chain %0d missing from %s", chain, table_file);
      length[chain] = chain_table[chain][15:0];
      parity[chain] = chain_table[chain][16];
      if (length[chain] >= cycles) $fatal(1, "chain %0d is longer than the %0d cycles", chain, cycles);
      state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) ^ ((chain + 1) * 32'hC2B2_AE35);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = next_state(state);
        pattern[chain][cycle] = state[31];
      end
      first_known[chain] = -1;
      first_mismatch[chain] = -1;
    end

    // SHIFT
    // Inputs change at the falling edge and outputs are sampled just
    // before the rising one, so cycle N sees N completed shifts.
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 2.0 - SAMPLE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = cycle;
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ parity[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
      end
      #(SAMPLE_NS + PERIOD_NS / 2.0);
      if (cycle + 1 < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle + 1];
      end
    end

    // RESULTS
    // Every flop starts unknown, so the first known bit shows the length.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %4d  parity %0d  compared %4d  mismatches %4d  first known at %0d  first mismatch at %0d",
               chain, length[chain], parity[chain], compared[chain], mismatches[chain],
               first_known[chain], first_mismatch[chain]);
      if (mismatches[chain] != 0 || first_known[chain] != length[chain]) failed++;
    end
    if (failed == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
