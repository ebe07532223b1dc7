// Loads every scan chain of the netlist, reads back each flop and unloads it against the chain view.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int MAX_LENGTH = 2048;
  localparam int MAX_REPORTS = 4;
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

  // CHAIN VIEW
  // One word a chain (parity in bit 16, length below), and two bits a
  // flop (state polarity in bit 1, unload polarity in bit 0), at
  // chain * MAX_LENGTH + position.
  logic [19:0] chain_table [CHAINS];
  logic [1:0]  polarity [CHAINS * MAX_LENGTH];
  logic [15:0] stream [MAX_CYCLES];
  int          length [CHAINS];
  bit          parity [CHAINS];
  int          load_cycles;
  int          cycles;

  // RESULTS
  int          first_known [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          observed [CHAINS];
  int          flop_mismatches [CHAINS];
  int          first_flop_mismatch [CHAINS];

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(PERIOD_NS / 2.0) apb_clk = ~apb_clk;

  // The bit that flop `position` holds once `load_cycles` shifts are done.
  function automatic logic loaded_state(int chain, int position);
    return stream[load_cycles - 1 - position][chain] ^ polarity[chain * MAX_LENGTH + position][1];
  endfunction

  function automatic logic predicted_out(int chain, int cycle);
    int position;
    if (cycle >= load_cycles && cycle < load_cycles + length[chain]) begin
      position = length[chain] - 1 - (cycle - load_cycles);
      return loaded_state(chain, position) ^ polarity[chain * MAX_LENGTH + position][0];
    end
    return stream[cycle - length[chain]][chain] ^ parity[chain];
  endfunction

  task automatic observe(int chain, int position, logic qn);
    logic expected;
    expected = ~loaded_state(chain, position);
    observed[chain]++;
    if (qn !== expected) begin
      flop_mismatches[chain]++;
      if (first_flop_mismatch[chain] < 0) first_flop_mismatch[chain] = position;
      if (flop_mismatches[chain] <= MAX_REPORTS)
        $display("flop mismatch chain %0d position %0d QN %b predicted %b", chain, position, qn, expected);
    end
  endtask

  // One observe call a flop, with a hierarchical reference to its QN.
  task automatic observe_flops();
    `include "scan_observe.svh"
  endtask

  initial begin
    string table_file;
    string polarity_file;
    string stream_file;
    int failed;

    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "no +chains= table");
    if (!$value$plusargs("polarity=%s", polarity_file)) $fatal(1, "no +polarity= table");
    if (!$value$plusargs("stream=%s", stream_file)) $fatal(1, "no +stream= file");
    if (!$value$plusargs("load=%d", load_cycles)) $fatal(1, "no +load=");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles=");
    if (cycles > MAX_CYCLES) $fatal(1, "%0d cycles are more than %0d", cycles, MAX_CYCLES);
    chain_table = '{default: 'x};
    polarity = '{default: 'x};
    stream = '{default: 'x};
    $readmemh(table_file, chain_table);
    $readmemh(polarity_file, polarity);
    $readmemh(stream_file, stream, 0, cycles - 1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain])) $fatal(1, "chain %0d missing from %s", chain, table_file);
      length[chain] = chain_table[chain][15:0];
      parity[chain] = chain_table[chain][16];
      if (length[chain] > load_cycles || length[chain] > MAX_LENGTH)
        $fatal(1, "chain %0d of %0d flops is longer than the load", chain, length[chain]);
      for (int position = 0; position < length[chain]; position++)
        if ($isunknown(polarity[chain * MAX_LENGTH + position]))
          $fatal(1, "chain %0d position %0d missing from %s", chain, position, polarity_file);
      first_known[chain] = -1;
      first_mismatch[chain] = -1;
      first_flop_mismatch[chain] = -1;
    end
    for (int cycle = 0; cycle < cycles; cycle++)
      if ($isunknown(stream[cycle])) $fatal(1, "cycle %0d missing from %s", cycle, stream_file);

    // SHIFT
    // Inputs change at the falling edge and outputs are sampled just
    // before the rising one, so cycle N sees N completed shifts. Every
    // flop is read once the load is complete, and the unload that follows
    // shifts the next part of the stream in.
    scan_in = stream[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 2.0 - SAMPLE_NS);
      if (cycle == load_cycles) observe_flops();
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = cycle;
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== predicted_out(chain, cycle)) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
      end
      #(SAMPLE_NS + PERIOD_NS / 2.0);
      if (cycle + 1 < cycles) scan_in = stream[cycle + 1];
    end

    // RESULTS
    // Every flop starts unknown, so the first known bit shows the length.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %4d  parity %0d  first known at %4d  scan_out %4d compared %4d wrong  flops %4d read %4d wrong",
               chain, length[chain], parity[chain], first_known[chain], compared[chain], mismatches[chain],
               observed[chain], flop_mismatches[chain]);
      if (first_known[chain] != length[chain])
        $display("mismatch chain %0d: first known bit at cycle %0d, the view gives %0d flops",
                 chain, first_known[chain], length[chain]);
      if (observed[chain] != length[chain])
        $display("mismatch chain %0d: %0d flops read, the view gives %0d", chain, observed[chain], length[chain]);
      if (flop_mismatches[chain] != 0)
        $display("mismatch chain %0d: %0d flops hold other than predicted, first at position %0d",
                 chain, flop_mismatches[chain], first_flop_mismatch[chain]);
      if (mismatches[chain] != 0)
        $display("mismatch chain %0d: %0d scan_out bits differ from the prediction, first at cycle %0d",
                 chain, mismatches[chain], first_mismatch[chain]);
      if (first_known[chain] != length[chain] || observed[chain] != length[chain]
          || flop_mismatches[chain] != 0 || mismatches[chain] != 0) failed++;
    end
    if (failed == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
