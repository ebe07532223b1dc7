module odawara_pdcch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int RE_LINES = 8192;
  localparam int APB_LINES = 4096;
  localparam int OUT_LINES = 8192;
  localparam int MAX_CCES = 1024;
  localparam int BEATS = 54;
  localparam int CCE_RES = 72;
  localparam int CAPTURES = 8;
  localparam int SHOWN = 40;
  localparam int GOLD_BITS = 4720;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_SKEW_NS = 1.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COUNT0 = 12'h010;
  localparam logic [11:0] ADDR_COUNT1 = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4F44_5043;
  localparam logic [31:0] MODE_RESET = 32'h0000_00F0;

  // FILE CODES
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_WRITE_REFUSED = 4'h2;
  localparam logic [3:0] OP_READ = 4'h3;
  localparam logic [3:0] OP_END = 4'hF;
  localparam logic [3:0] OUT_CCE = 4'h1;
  localparam logic [3:0] OUT_ERROR = 4'h2;
  localparam logic [3:0] OUT_BEAT = 4'h3;
  localparam logic [31:0] OUT_END = 32'hF000_0000;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b1;
  logic         re_valid = 1'b0;
  logic         re_ready;
  logic [127:0] re_data = '0;
  logic [15:0]  re_tag = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         llr_valid;
  logic         llr_ready = 1'b1;
  logic [15:0]  llr_data;
  logic         llr_last;
  logic         cls_valid;
  logic [1:0]   cls_class;
  logic [7:0]   cls_margin;
  logic         cls_error;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  odawara_pdcch dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .re_valid    (re_valid),
    .re_ready    (re_ready),
    .re_data     (re_data),
    .re_tag      (re_tag),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_data    (llr_data),
    .llr_last    (llr_last),
    .cls_valid   (cls_valid),
    .cls_class   (cls_class),
    .cls_margin  (cls_margin),
    .cls_error   (cls_error),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  string test_name = "function";
  string case_name = "";
  string case_dir = "tests/cases";
  int    stall_pct = 0;
  int    burst_cycles = 0;
  int    stall_limit = 60000;
  int    limit_us = 3000;
  bit    no_idle = 1'b0;
  bit    counters_checked = 1'b1;

  // RUN STATE
  int     failures = 0;
  int     res_taken = 0;
  int     records_checked = 0;
  longint first_beat_cycle = -1;     // first beat of the first CCE taken
  longint last_beat_cycle = -1;      // first beat of the latest CCE taken
  int     first_beats = 0;
  bit     ready_watch = 1'b0;
  bit     commit_seen = 1'b0;

  function automatic void fail(string text);
    failures++;
    if (failures <= SHOWN) begin
      $display("BENCH FAIL [%s] %s (%0.3f ns)", case_name, text, $realtime);
    end
  endfunction

  task automatic finish_bench();
    $display("bench: %s, %0d REs taken, %0d records checked, %0d failures", test_name,
             res_taken, records_checked, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  endtask

  // CLOCKS
  // Inputs change a fifth of a period after the edge. Verilator lets a
  // testbench assignment made at the edge itself reach flops at that edge.
  real    period_ns = 0.741;
  real    core_high_ns;
  real    core_low_ns;
  real    core_skew_ns;
  longint core_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    core_skew_ns = $floor(period_ns * 200.0) / 1000.0;
    #(0.25);
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    #(3.3);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  task automatic core_step();
    @(posedge core_clk);
    #(core_skew_ns);
  endtask

  task automatic apb_step();
    @(posedge apb_clk);
    #(APB_SKEW_NS);
  endtask

  // WATCHDOG
  longint last_progress = 0;

  function automatic void progress();
    last_progress = core_cycle;
  endfunction

  always @(posedge core_clk) begin
    if (core_cycle - last_progress > longint'(stall_limit)) begin
      fail($sformatf("watchdog: no transfer on any port for %0d core cycles", stall_limit));
      finish_bench();
    end
  end

  initial begin
    #1;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run longer than %0d us", limit_us));
    finish_bench();
  end

  // CASE DATA
  logic [159:0] re_mem [0:RE_LINES-1];
  logic [47:0]  apb_mem [0:APB_LINES-1];
  logic [31:0]  out_mem [0:OUT_LINES-1];
  int           record_line [0:MAX_CCES-1];
  int           cce_line [0:MAX_CCES];
  int           n_records = 0;
  int           n_cces = 0;
  int           n_lines = 0;

  function automatic bit load_case(string name);
    string folder;
    int line;
    folder = {case_dir, "/", name};
    for (int i = 0; i < RE_LINES; i++) re_mem[i] = '1;
    for (int i = 0; i < APB_LINES; i++) apb_mem[i] = '1;
    for (int i = 0; i < OUT_LINES; i++) out_mem[i] = '1;
    $readmemh({folder, "/re.hex"}, re_mem);
    $readmemh({folder, "/apb.hex"}, apb_mem);
    $readmemh({folder, "/out.hex"}, out_mem);
    if (re_mem[0] === '1 || apb_mem[0] === '1 || out_mem[0] === '1) begin
      fail($sformatf("case %s has no readable re.hex, apb.hex or out.hex", folder));
      return 1'b0;
    end

    n_cces = 0;
    n_lines = -1;
    for (int i = 0; i < RE_LINES; i++) begin
      if ($isunknown(re_mem[i]) || re_mem[i] === '1) break;
      if (re_mem[i][159]) begin
        n_lines = i;
        break;
      end
      if (re_mem[i][142] && n_cces < MAX_CCES) begin
        cce_line[n_cces] = i;
        n_cces++;
      end
    end
    if (n_lines < 0) begin
      fail("re.hex has no end-of-stream line");
      return 1'b0;
    end
    cce_line[n_cces] = n_lines;

    n_records = 0;
    line = 0;
    while (1) begin
      if (line >= OUT_LINES || $isunknown(out_mem[line])) begin
        fail("out.hex has no end line");
        return 1'b0;
      end
      if (out_mem[line] == OUT_END) break;
      if (n_records >= MAX_CCES) begin
        fail("out.hex holds more records than the bench can follow");
        return 1'b0;
      end
      record_line[n_records] = line;
      n_records++;
      if (out_mem[line][31:28] == OUT_ERROR) begin
        line++;
      end else if (out_mem[line][31:28] == OUT_CCE) begin
        for (int b = 1; b <= BEATS; b++) begin
          if (out_mem[line + b][31:28] != OUT_BEAT) begin
            fail($sformatf("out.hex line %0d: record of fewer than %0d beats", line, BEATS));
            return 1'b0;
          end
        end
        line += BEATS + 1;
      end else begin
        fail($sformatf("out.hex line %0d: unknown word %08h", line, out_mem[line]));
        return 1'b0;
      end
    end
    $display("bench: case %s, %0d REs, %0d CCEs, %0d records", name, n_lines, n_cces, n_records);
    return 1'b1;
  endfunction

  function automatic int record_of_line(int line);
    int count = 0;
    for (int c = 0; c < n_cces; c++) begin
      if (cce_line[c] < line) count++;
    end
    return count;
  endfunction

  function automatic int next_cce_line(int line);
    for (int c = 0; c < n_cces; c++) begin
      if (cce_line[c] >= line) return cce_line[c];
    end
    return n_lines;
  endfunction

  // APB SHADOW
  // The shadow follows the reference model's view of the register file, so
  // that the bench can stage it again after an APB reset of its own.
  logic [31:0] staged [0:1][0:5];
  logic [31:0] loaded [0:1][0:5];
  logic [1:0]  ever_committed = 2'b00;
  int          commits = 0;
  bit          apb_reset_in_case = 1'b0;

  function automatic logic [31:0] register_reset(int index);
    return (index == 3) ? MODE_RESET : 32'h0;
  endfunction

  function automatic void clear_shadow();
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 6; i++) begin
        staged[k][i] = register_reset(i);
        loaded[k][i] = '0;
      end
    end
    ever_committed = 2'b00;
    commits = 0;
  endfunction

  function automatic int context_of(logic [11:0] addr);
    logic [9:0] word;
    word = addr[11:2];
    if (word >= 10'h010 && word <= 10'h015) return 0;
    if (word >= 10'h020 && word <= 10'h025) return 1;
    return -1;
  endfunction

  function automatic logic [31:0] register_mask(int index);
    case (index)
      0: return 32'hFFFF_FFFF;
      1: return 32'h01FF_01FF;
      2: return 32'h0000_00FF;
      3: return 32'h01FF_FFF3;
      default: return 32'h0FFF_0FFF;
    endcase
  endfunction

  function automatic logic [11:0] register_addr(int context_index, int index);
    return 12'(32'h040 + 32'h040 * context_index + 4 * index);
  endfunction

  function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
    int k;
    k = context_of(addr);
    if (k >= 0) begin
      staged[k][addr[4:2]] = data;
    end else if (addr[11:2] == ADDR_COMMIT[11:2]) begin
      for (int c = 0; c < 2; c++) begin
        if (data[c]) begin
          for (int i = 0; i < 6; i++) loaded[c][i] = staged[c][i];
        end
      end
      ever_committed |= data[1:0];
      if (data[1:0] != 2'b00) begin
        commits++;
        commit_seen = 1'b1;
      end
    end
  endfunction

  // GOLD SEQUENCES AND FIT DETERMINANT
  bit x1_seq [0:GOLD_BITS-1];
  bit x2_seq [0:GOLD_BITS-1];

  initial begin
    for (int i = 0; i < 31; i++) x1_seq[i] = (i == 0);
    for (int i = 31; i < GOLD_BITS; i++) x1_seq[i] = x1_seq[i - 28] ^ x1_seq[i - 31];
  end

  // Bits c(6n) to c(6n + 5) of TS 38.211, 5.2.1, for the three DMRS REs of a REG.
  function automatic logic [5:0] dmrs_bits(int nid, int ref_rb, int slot, int symbol, int crb);
    longint c_init;
    int symbols;
    int n;
    logic [5:0] bits;
    symbols = 14 * slot + symbol + 1;
    c_init = (longint'(symbols) * 131072 * longint'(2 * nid + 1) + longint'(2 * nid)) % (64'd1 << 31);
    n = ((crb - ref_rb) % 512 + 512) % 512;
    for (int i = 0; i < 31; i++) x2_seq[i] = c_init[i];
    for (int i = 31; i <= 1600 + 6 * n + 5; i++) begin
      x2_seq[i] = x2_seq[i - 28] ^ x2_seq[i - 29] ^ x2_seq[i - 30] ^ x2_seq[i - 31];
    end
    for (int k = 0; k < 6; k++) bits[k] = x1_seq[1600 + 6 * n + k] ^ x2_seq[1600 + 6 * n + k];
    return bits;
  endfunction

  // INPUT TRACKER
  // Follows the specification's input checks on every RE taken, to count
  // decided, aborted and dropped CCEs and fallback bundles for the counters.
  bit          trk_open = 1'b0;
  int          trk_count = 0;
  int          trk_record = 0;
  bit          trk_check_kind = 1'b1;
  logic [31:0] trk_cfg [0:5];
  int          trk_crb [0:5];
  int          trk_symbol [0:5];
  int          trk_decided = 0;
  int          trk_aborted = 0;
  int          trk_fallback = 0;
  int          trk_dropped = 0;

  function automatic void tracker_clear(int record);
    trk_open = 1'b0;
    trk_count = 0;
    trk_record = record;
    trk_decided = 0;
    trk_aborted = 0;
    trk_fallback = 0;
    trk_dropped = 0;
  endfunction

  function automatic void tracker_end(bit aborted);
    if (aborted) trk_aborted++;
    else trk_decided++;
    if (trk_check_kind && trk_record < n_records) begin
      if ((out_mem[record_line[trk_record]][31:28] == OUT_ERROR) != aborted) begin
        fail($sformatf("the input checks make CCE %0d %s, the expected output does not", trk_record,
                       aborted ? "aborted" : "decided"));
      end
    end
    trk_record++;
    trk_open = 1'b0;
  endfunction

  function automatic bit bundle_falls_back(int first, int regs);
    int ci = 0;
    int cq = 0;
    int n;
    int det;
    int det_floor;
    logic [5:0] serving;
    logic [5:0] neighbor;
    int s_i, s_q, n_i, n_q;
    for (int r = first; r < first + regs; r++) begin
      serving = dmrs_bits(int'(trk_cfg[0][15:0]), int'(trk_cfg[1][8:0]), int'(trk_cfg[2][7:0]),
                          trk_symbol[r], trk_crb[r]);
      neighbor = dmrs_bits(int'(trk_cfg[0][31:16]), int'(trk_cfg[1][24:16]), int'(trk_cfg[2][7:0]),
                           trk_symbol[r], trk_crb[r]);
      for (int k = 0; k < 3; k++) begin
        s_i = serving[2 * k] ? -1 : 1;
        s_q = serving[2 * k + 1] ? -1 : 1;
        n_i = neighbor[2 * k] ? -1 : 1;
        n_q = neighbor[2 * k + 1] ? -1 : 1;
        ci += (s_i * n_i + s_q * n_q) / 2;
        cq += (s_i * n_q - s_q * n_i) / 2;
      end
    end
    n = 3 * regs;
    det = n * n - ci * ci - cq * cq;
    det_floor = int'(trk_cfg[3][24:16]);
    if (det_floor < 1) det_floor = 1;
    return det < det_floor;
  endfunction

  function automatic void track_re(logic [15:0] tag);
    int p;
    int reg_index;
    int regs;
    if (tag[14]) begin
      if (trk_open) tracker_end(1'b1);
      trk_open = 1'b1;
      trk_count = 0;
      for (int i = 0; i < 6; i++) trk_cfg[i] = loaded[tag[15]][i];
    end else if (!trk_open) begin
      trk_dropped++;
      return;
    end
    p = trk_count % 12;
    reg_index = trk_count / 12;
    if (tag[13] != (p % 4 == 1)) begin
      tracker_end(1'b1);
      return;
    end
    if (p == 0) begin
      trk_crb[reg_index] = int'(tag[8:0]);
      trk_symbol[reg_index] = int'(tag[12:9]);
    end
    case (trk_cfg[3][1:0])
      2'd0: regs = 2;
      2'd1: regs = 3;
      default: regs = 6;
    endcase
    if (p == 9 && (reg_index + 1) % regs == 0) begin
      if (bundle_falls_back(reg_index + 1 - regs, regs)) trk_fallback++;
    end
    trk_count++;
    if (trk_count == CCE_RES) tracker_end(1'b0);
  endfunction

  // OUTPUT MONITOR
  // In the normal mode every record is compared with the next expected one.
  // In the capture mode records are kept for the sequence that asked for them.
  bit          checks_on = 1'b0;
  bit          capture_mode = 1'b0;
  int          out_record = 0;
  int          beat = 0;
  logic [15:0] beats [0:BEATS-1];
  logic [1:0]  head_class;
  logic [7:0]  head_margin;
  bit          hold_pending = 1'b0;
  logic [27:0] hold_value;
  int          capture_count = 0;
  bit          capture_error [0:CAPTURES-1];
  logic [1:0]  capture_class [0:CAPTURES-1];
  logic [7:0]  capture_margin [0:CAPTURES-1];
  logic [15:0] capture_beats [0:CAPTURES-1][0:BEATS-1];

  function automatic void check_record(bit is_error);
    logic [31:0] head;
    int line;
    int wrong = 0;
    int first_wrong = -1;
    if (out_record >= n_records) begin
      fail($sformatf("unexpected %s after all %0d expected records", is_error ? "cls_error pulse" :
                     "CCE", n_records));
      out_record++;
      return;
    end
    line = record_line[out_record];
    head = out_mem[line];
    records_checked++;
    if (head[31:28] == OUT_ERROR || is_error) begin
      if (!(head[31:28] == OUT_ERROR && is_error)) begin
        fail($sformatf("record %0d: expected %s, got %s", out_record,
                       head[31:28] == OUT_ERROR ? "a cls_error pulse" : "a decided CCE",
                       is_error ? "a cls_error pulse" : "a decided CCE"));
      end
      out_record++;
      return;
    end
    if (head_class !== head[27:26] || head_margin !== head[25:18]) begin
      fail($sformatf("record %0d: class %0d margin %0d, expected class %0d margin %0d", out_record,
                     head_class, head_margin, head[27:26], head[25:18]));
    end
    for (int b = 0; b < BEATS; b++) begin
      if (beats[b] !== out_mem[line + 1 + b][15:0]) begin
        wrong++;
        if (first_wrong < 0) first_wrong = b;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("record %0d: %0d of %0d beats differ, first beat %0d llr_data %04h expected %04h",
                     out_record, wrong, BEATS, first_wrong, beats[first_wrong],
                     out_mem[line + 1 + first_wrong][15:0]));
    end
    out_record++;
  endfunction

  function automatic void record_done(bit is_error);
    if (capture_mode) begin
      records_checked++;
      if (capture_count < CAPTURES) begin
        capture_error[capture_count] = is_error;
        capture_class[capture_count] = head_class;
        capture_margin[capture_count] = head_margin;
        for (int b = 0; b < BEATS; b++) capture_beats[capture_count][b] = beats[b];
      end else begin
        fail("more records than the sequence expects");
      end
      capture_count++;
    end else begin
      check_record(is_error);
    end
  endfunction

  function automatic bit capture_matches(int slot, int record);
    logic [31:0] head;
    int line;
    line = record_line[record];
    head = out_mem[line];
    if (capture_error[slot] != (head[31:28] == OUT_ERROR)) return 1'b0;
    if (capture_error[slot]) return 1'b1;
    if (capture_class[slot] !== head[27:26] || capture_margin[slot] !== head[25:18]) return 1'b0;
    for (int b = 0; b < BEATS; b++) begin
      if (capture_beats[slot][b] !== out_mem[line + 1 + b][15:0]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // The gated outputs are low from the moment a reset asserts. The registered
  // ones (cls_error, apb_pslverr, apb_prdata) are checked from the second edge.
  int core_edges_in_reset = 0;

  function automatic void monitor_core();
    if (core_rst_n !== 1'b1) begin
      core_edges_in_reset++;
      if (re_ready !== 1'b0 || llr_valid !== 1'b0 || cls_valid !== 1'b0 ||
          (core_edges_in_reset > 1 && cls_error !== 1'b0)) begin
        fail($sformatf("core in reset but re_ready %b llr_valid %b cls_valid %b cls_error %b",
                       re_ready, llr_valid, cls_valid, cls_error));
      end
      beat = 0;
      hold_pending = 1'b0;
      return;
    end
    core_edges_in_reset = 0;

    if ($isunknown({re_ready, llr_valid, cls_error, cls_valid})) begin
      fail($sformatf("unknown control output: re_ready %b llr_valid %b cls_valid %b cls_error %b",
                     re_ready, llr_valid, cls_valid, cls_error));
    end
    if (hold_pending && (llr_valid !== 1'b1 ||
                         {llr_data, llr_last, cls_valid, cls_class, cls_margin} !== hold_value)) begin
      fail("an LLR beat was withdrawn or changed before it was taken");
    end
    if (cls_error === 1'b1 && llr_valid === 1'b1) fail("cls_error high while llr_valid is high");

    if (llr_valid === 1'b1) begin
      if ($isunknown({llr_data, llr_last, cls_class, cls_margin})) begin
        fail($sformatf("unknown LLR beat %0d: llr_data %h llr_last %b cls_class %b cls_margin %h",
                       beat, llr_data, llr_last, cls_class, cls_margin));
      end
      if (cls_valid !== (beat == 0)) fail($sformatf("cls_valid %b on beat %0d", cls_valid, beat));
      if (llr_last !== (beat == BEATS - 1)) fail($sformatf("llr_last %b on beat %0d", llr_last, beat));
      if (llr_ready === 1'b1) begin
        progress();
        if (beat == 0) begin
          head_class = cls_class;
          head_margin = cls_margin;
          if (first_beat_cycle < 0) first_beat_cycle = core_cycle;
          last_beat_cycle = core_cycle;
          first_beats++;
        end else if (cls_class !== head_class || cls_margin !== head_margin) begin
          fail($sformatf("cls_class or cls_margin changed within a CCE at beat %0d", beat));
        end
        beats[beat] = llr_data;
        beat++;
        if (beat == BEATS) begin
          beat = 0;
          record_done(1'b0);
        end
      end
    end else if (cls_valid !== 1'b0) begin
      fail("cls_valid high without llr_valid");
    end

    if (cls_error === 1'b1) begin
      progress();
      if (beat != 0) fail($sformatf("cls_error pulse after beat %0d of a CCE", beat));
      beat = 0;
      record_done(1'b1);
    end

    hold_pending = (llr_valid === 1'b1) && (llr_ready !== 1'b1);
    hold_value = {llr_data, llr_last, cls_valid, cls_class, cls_margin};
  endfunction

  // OUTPUT STALLS
  int burst_left = 0;
  bit garbage_inputs = 1'b0;

  function automatic logic next_ready();
    if (garbage_inputs) return 1'($urandom);
    if (burst_left > 0) begin
      burst_left--;
      return 1'b0;
    end
    if (burst_cycles > 0 && $urandom_range(3999) == 0) begin
      burst_left = burst_cycles;
      return 1'b0;
    end
    if (stall_pct == 0) return 1'b1;
    return $urandom_range(99) >= stall_pct;
  endfunction

  always @(posedge core_clk) begin
    logic ready;
    core_cycle++;
    if (checks_on) monitor_core();
    ready = next_ready();
    #(core_skew_ns);
    llr_ready = ready;
  end

  // RESET MONITORS
  int apb_edges_since_reset = 0;
  int apb_edges_in_reset = 0;

  always @(negedge core_rst_n) begin
    checks_on = 1'b1;
    #(0.001);
    if (re_ready !== 1'b0 || llr_valid !== 1'b0 || cls_valid !== 1'b0) begin
      fail("re_ready, llr_valid or cls_valid not low in the cycle core_rst_n asserts");
    end
  end

  always @(negedge apb_rst_n) begin
    checks_on = 1'b1;
    #(0.001);
    if (apb_pready !== 1'b0) fail("apb_pready not low in the cycle apb_rst_n asserts");
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n !== 1'b1) begin
      apb_edges_since_reset = 0;
      apb_edges_in_reset++;
      if (checks_on && (apb_pready !== 1'b0 ||
                        (apb_edges_in_reset > 1 && (apb_pslverr !== 1'b0 || apb_prdata !== '0)))) begin
        fail($sformatf("APB in reset but apb_pready %b apb_pslverr %b apb_prdata %h", apb_pready,
                       apb_pslverr, apb_prdata));
      end
    end else begin
      apb_edges_in_reset = 0;
      apb_edges_since_reset++;
      if (checks_on && apb_edges_since_reset > 3 && apb_pready !== 1'b1) begin
        fail($sformatf("apb_pready %b outside APB reset", apb_pready));
      end
    end
  end

  // RE DRIVER

  task automatic re_idle();
    re_valid = 1'b0;
    re_tag = 16'($urandom);
    re_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  // one RE until taken or cut by a core reset
  task automatic offer_re(input logic [15:0] tag, input logic [127:0] data, output bit taken);
    taken = 1'b0;
    re_valid = 1'b1;
    re_tag = tag;
    re_data = data;
    forever begin
      @(posedge core_clk);
      if (core_rst_n !== 1'b1) begin
        #(core_skew_ns);
        re_idle();
        return;
      end
      if (ready_watch && re_ready === 1'b1 && !commit_seen) begin
        fail("re_ready high after the core reset before the contexts were committed again");
      end
      if (re_ready === 1'b1) break;
    end
    taken = 1'b1;
    res_taken++;
    progress();
    track_re(tag);
    #(core_skew_ns);
    re_idle();
  endtask

  // one CCE back to back
  task automatic send_cce(int index, int context_override);
    logic [15:0] tag;
    bit taken;
    core_step();
    for (int line = cce_line[index]; line < cce_line[index + 1]; line++) begin
      tag = re_mem[line][143:128];
      if (context_override >= 0) tag[15] = context_override[0];
      offer_re(tag, re_mem[line][127:0], taken);
      if (!taken) begin
        fail("an RE was cut by a reset the sequence did not ask for");
        return;
      end
    end
  endtask

  // APB MASTER
  bit apb_locked = 1'b0;

  task automatic apb_acquire();
    while (apb_locked) @(posedge apb_clk);
    apb_locked = 1'b1;
    apb_step();
  endtask

  function automatic void apb_release();
    apb_locked = 1'b0;
  endfunction

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  // One access, started away from an apb_clk edge. It returns just after the
  // edge that ends it, and is given up when an APB reset cuts it (done stays 0).
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output bit done);
    done = 1'b0;
    rdata = '0;
    error = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : $urandom;
    @(posedge apb_clk);
    #(APB_SKEW_NS);
    if (apb_rst_n !== 1'b1) begin
      apb_idle();
      return;
    end
    apb_penable = 1'b1;
    for (int waits = 0; ; waits++) begin
      @(posedge apb_clk);
      if (apb_rst_n !== 1'b1) begin
        #(APB_SKEW_NS);
        apb_idle();
        return;
      end
      if (apb_pready === 1'b1) break;
      if (waits >= 16) begin
        fail($sformatf("APB access to %03h held %0d cycles by apb_pready %b", addr, waits, apb_pready));
        #(APB_SKEW_NS);
        apb_idle();
        return;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    done = 1'b1;
    progress();
    if ($isunknown(error)) fail($sformatf("unknown apb_pslverr at %03h", addr));
    if (!write && $isunknown(rdata)) fail($sformatf("unknown apb_prdata %h at %03h", rdata, addr));
    #(APB_SKEW_NS);
    apb_idle();
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, bit refused);
    logic [31:0] rdata;
    logic error;
    bit done;
    apb_transfer(1'b1, addr, data, rdata, error, done);
    if (!done) begin
      fail($sformatf("write of %08h to %03h did not complete", data, addr));
    end else if (error !== refused) begin
      fail($sformatf("write of %08h to %03h: apb_pslverr %b, expected %b", data, addr, error, refused));
    end
    if (!refused) shadow_write(addr, data);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    logic error;
    bit done;
    apb_transfer(1'b0, addr, 32'h0, data, error, done);
    if (!done) fail($sformatf("read of %03h did not complete", addr));
    else if (error !== 1'b0) fail($sformatf("read of %03h: apb_pslverr %b", addr, error));
  endtask

  task automatic apb_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %03h gave %08h, expected %08h (mask %08h)", addr, data, expected, mask));
    end
  endtask

  task automatic apb_wait_idle(string why);
    logic [31:0] data;
    for (int reads = 0; reads < 200; reads++) begin
      apb_read(ADDR_STATUS, data);
      if (data[0] === 1'b0) return;
    end
    fail($sformatf("STATUS.busy still set after 200 reads (%s)", why));
  endtask

  // Counters come from a snapshot that the core sends about every 64 apb_clk cycles.
  task automatic apb_wait_value(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    for (int reads = 0; reads < 300; reads++) begin
      apb_read(addr, data);
      if (data === expected) return;
    end
    fail($sformatf("read of %03h gave %08h, expected %08h within 300 reads", addr, data, expected));
  endtask

  // APB SEGMENTS
  int apb_line = 0;

  task automatic run_segment();
    logic [47:0] item;
    logic [31:0] status_mask;
    apb_acquire();
    forever begin
      if (apb_line >= APB_LINES) begin
        fail("apb.hex ran out of segments");
        break;
      end
      item = apb_mem[apb_line];
      apb_line++;
      if (item[47:44] == OP_END) break;
      case (item[47:44])
        OP_WRITE: apb_write(item[43:32], item[31:0], 1'b0);
        OP_WRITE_REFUSED: apb_write(item[43:32], item[31:0], 1'b1);
        OP_READ: begin
          if (item[43:34] == ADDR_COUNT0[11:2] || item[43:34] == ADDR_COUNT1[11:2]) begin
            apb_wait_value(item[43:32], item[31:0]);
          end else begin
            status_mask = '1;
            if (item[43:34] == ADDR_STATUS[11:2] && apb_reset_in_case) status_mask = 32'hFFFF_FFE7;
            apb_check(item[43:32], item[31:0], status_mask);
          end
        end
        default: fail($sformatf("apb.hex line %0d: unknown op %h", apb_line - 1, item[47:44]));
      endcase
    end
    apb_wait_idle("after a segment");
    apb_release();
  endtask

  // RESETS
  bit core_reset_active = 1'b0;
  bit apb_reset_active = 1'b0;

  function automatic real fraction_ns(real span_ns);
    return span_ns * $urandom_range(999) / 1000.0;
  endfunction

  function automatic real edge_distance(real t, real first, real period);
    real phase;
    phase = t - first - period * $floor((t - first) / period);
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  // Reset edges are kept 20 ps from the rising clock edges, so that no result
  // depends on the order of two events in one time step.
  function automatic real away_from_edges(real delay_ns);
    real t;
    t = $realtime + delay_ns;
    while (edge_distance(t, 0.25, period_ns) < 0.02 || edge_distance(t, 3.3, APB_PERIOD_NS) < 0.02) begin
      t += 0.013;
    end
    return t - $realtime;
  endfunction

  task automatic core_reset_pulse(real delay_ns, int cycles);
    core_reset_active = 1'b1;
    #(away_from_edges(delay_ns));
    core_rst_n = 1'b0;
    #(cycles * period_ns);
    core_rst_n = 1'b1;
    core_reset_active = 1'b0;
  endtask

  task automatic apb_reset_pulse(real delay_ns, int cycles);
    apb_reset_active = 1'b1;
    #(away_from_edges(delay_ns));
    apb_rst_n = 1'b0;
    #(cycles * APB_PERIOD_NS);
    apb_rst_n = 1'b1;
    apb_reset_active = 1'b0;
  endtask

  // both resets together, minimum lengths
  task automatic reset_both();
    real delay_ns;
    delay_ns = fraction_ns(APB_PERIOD_NS);
    fork
      core_reset_pulse(delay_ns, CORE_RESET_CYCLES);
      apb_reset_pulse(delay_ns, APB_RESET_CYCLES);
    join
    clear_shadow();
    tracker_clear(0);
    out_record = 0;
    apb_reset_in_case = 1'b0;
    repeat (3) @(posedge core_clk);
  endtask

  // APB reset alone in traffic
  task automatic apb_reset_in_traffic();
    logic [31:0] data;
    logic error;
    bit done;
    apb_acquire();
    apb_reset_pulse(fraction_ns(APB_PERIOD_NS), APB_RESET_CYCLES);
    apb_transfer(1'b0, ADDR_ID, 32'h0, data, error, done);
    if (!done || data !== ID_VALUE || error !== 1'b0) begin
      fail($sformatf("first access after the APB reset: done %b data %08h apb_pslverr %b", done, data,
                     error));
    end
    apb_check(ADDR_STATUS, 32'h0, '1);
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 6; i++) apb_check(register_addr(k, i), register_reset(i), '1);
    end
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 6; i++) apb_write(register_addr(k, i), staged[k][i], 1'b0);
    end
    apb_reset_in_case = 1'b1;
    apb_release();
    $display("bench: APB reset in traffic at %0.3f ns, %0d commits before it", $realtime, commits);
  endtask

  // Commits the contexts again unchanged, to set the parity of updates before a reset.
  task automatic extra_commit();
    apb_acquire();
    apb_write(ADDR_COMMIT, {30'h0, ever_committed}, 1'b0);
    apb_wait_idle("extra commit");
    apb_release();
  endtask

  // STREAM
  int core_reset_cce [0:3];
  int apb_reset_cce [0:3];
  int core_reset_parity [0:3];
  int apb_reset_parity [0:3];
  int core_resets = 0;
  int apb_resets = 0;

  task automatic check_counters();
    logic [31:0] count0;
    logic [31:0] count1;
    count0 = {16'(trk_aborted), 16'(trk_decided)};
    count1 = {16'(trk_dropped), 16'(trk_fallback)};
    apb_acquire();
    apb_wait_value(ADDR_COUNT0, count0);
    apb_wait_value(ADDR_COUNT1, count1);
    apb_release();
    $display("bench: counters %0d decided, %0d aborted, %0d fallback, %0d dropped", trk_decided,
             trk_aborted, trk_fallback, trk_dropped);
  endtask

  task automatic wait_drained();
    while (out_record < n_records) @(posedge core_clk);
    repeat (200) @(posedge core_clk);
  endtask

  // recovery from a core reset in traffic
  task automatic recover_core_reset(input int line, output int next_line);
    int resume;
    bit taken;
    int segments = 0;
    logic [159:0] item;

    resume = next_cce_line(line);
    for (int i = line + 1; i <= resume && i <= n_lines; i++) begin
      if (re_mem[i][152]) segments++;
    end
    out_record = record_of_line(resume);
    tracker_clear(out_record);
    commit_seen = 1'b0;
    wait (core_rst_n === 1'b1);
    $display("bench: core reset ended at %0.3f ns, going on with CCE %0d (line %0d)", $realtime,
             out_record, resume);
    if (resume >= n_lines) begin
      next_line = resume;
      return;
    end

    item = re_mem[resume];
    re_valid = 1'b1;
    re_tag = item[143:128];
    re_data = item[127:0];
    ready_watch = 1'b1;
    fork
      begin
        for (int s = 0; s < segments; s++) run_segment();
        apb_acquire();
        apb_write(ADDR_COMMIT, {30'h0, ever_committed}, 1'b0);
        apb_wait_idle("commit after the core reset");
        apb_release();
      end
      begin
        offer_re(item[143:128], item[127:0], taken);
        if (!taken) fail("the first RE after the core reset was cut");
      end
    join
    ready_watch = 1'b0;
    next_line = resume + 1;
  endtask

  task automatic stream();
    logic [159:0] item;
    bit taken;
    int line = 0;
    int core_index = 0;
    int apb_index = 0;
    int cce = -1;

    run_segment();
    core_step();
    while (line < n_lines) begin
      item = re_mem[line];
      if (line > 0 && item[152]) begin
        run_segment();
        core_step();
      end
      if (item[142]) begin
        cce++;
        if (apb_index < apb_resets && cce == apb_reset_cce[apb_index]) begin
          if (commits % 2 != apb_reset_parity[apb_index]) extra_commit();
        end
        if (core_index < core_resets && cce == core_reset_cce[core_index]) begin
          if (commits % 2 != core_reset_parity[core_index]) extra_commit();
        end
      end
      if (apb_index < apb_resets && cce == apb_reset_cce[apb_index] && line == cce_line[cce] + 23) begin
        fork
          apb_reset_in_traffic();
        join_none
        apb_index++;
      end
      if (core_index < core_resets && cce == core_reset_cce[core_index] && line == cce_line[cce] + 29) begin
        $display("bench: core reset in CCE %0d, %0d commits before it", cce, commits);
        fork
          core_reset_pulse(fraction_ns(3.0 * period_ns), CORE_RESET_CYCLES);
        join_none
        core_index++;
      end
      if (!no_idle) begin
        repeat (int'(item[151:144])) core_step();
      end
      if (core_rst_n !== 1'b1) begin
        taken = 1'b0;
      end else begin
        offer_re(item[143:128], item[127:0], taken);
      end
      if (taken) begin
        line++;
      end else begin
        recover_core_reset(line, line);
        cce = record_of_line(line) - 1;
      end
    end
    if (re_mem[n_lines][152]) begin
      wait_drained();
      run_segment();
    end
  endtask

  task automatic run_case(string name, bit with_reset);
    case_name = name;
    if (!load_case(name)) return;
    apb_line = 0;
    if (with_reset) reset_both();
    stream();
    wait_drained();
    while (apb_reset_active || core_reset_active || apb_locked) @(posedge core_clk);
    if (counters_checked) check_counters();
    $display("bench: case %s done, %0d records checked in all", name, records_checked);
  endtask

  // RANDOM START
  // Inputs toggle at random, unknown in four-state simulation, with no reset
  // applied, so that the design starts from whatever state this leaves.
  task automatic garbage_start(int cycles);
    garbage_inputs = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      core_step();
      if (i < cycles / 2) begin
        re_valid = 1'bx;
        re_tag = 'x;
        re_data = 'x;
        scan_en = 1'bx;
        scan_in = 'x;
      end else begin
        re_valid = 1'($urandom);
        re_tag = 16'($urandom);
        re_data = {$urandom, $urandom, $urandom, $urandom};
        scan_en = 1'($urandom);
        scan_in = 16'($urandom);
      end
      if (i % 13 == 0) begin
        apb_psel = 1'($urandom);
        apb_penable = 1'($urandom);
        apb_pwrite = 1'($urandom);
        apb_paddr = 12'($urandom);
        apb_pwdata = $urandom;
      end
    end
    re_idle();
    apb_idle();
    scan_en = 1'b0;
    scan_in = '0;
    garbage_inputs = 1'b0;
  endtask

  // APB REGISTER TESTS
  int busy_cycles = 0;

  task automatic measure_commit();
    logic [31:0] data;
    realtime start;
    apb_write(ADDR_COMMIT, 32'h1, 1'b0);
    start = $realtime;
    for (int reads = 0; reads < 100; reads++) begin
      apb_read(ADDR_STATUS, data);
      if (data[0] === 1'b0) break;
    end
    busy_cycles = int'(($realtime - start) / APB_PERIOD_NS);
    $display("bench: STATUS.busy cleared within %0d apb_clk cycles of a commit", busy_cycles);
    if (busy_cycles > 30) fail($sformatf("a commit took %0d apb_clk cycles", busy_cycles));
  endtask

  task automatic register_tests();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [11:0] unmapped [0:11];
    unmapped = '{12'h00C, 12'h018, 12'h01C, 12'h03C, 12'h058, 12'h05C, 12'h07C, 12'h098, 12'h0C0,
                 12'h100, 12'h800, 12'hFFC};
    case_name = "register map";
    reset_both();
    apb_acquire();

    apb_check(ADDR_ID, ID_VALUE, '1);
    apb_check(ADDR_ID | 12'h3, ID_VALUE, '1);
    apb_check(ADDR_COMMIT, 32'h0, '1);
    apb_check(ADDR_STATUS, 32'h0, '1);
    apb_wait_value(ADDR_COUNT0, 32'h0);
    apb_wait_value(ADDR_COUNT1, 32'h0);
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 6; i++) apb_check(register_addr(k, i), register_reset(i), '1);
    end

    // read-back and unused bits
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 6; i++) begin
        pattern = (i == 3) ? 32'hFFFF_FFF2 : 32'hFFFF_FFFF;
        apb_write(register_addr(k, i), pattern, 1'b0);
        apb_check(register_addr(k, i), pattern & register_mask(i), '1);
        pattern = (i == 3) ? 32'h5A5A_A5A1 : (32'h5A5A_A5A5 ^ (k << 7) ^ (i << 20));
        apb_write(register_addr(k, i), pattern, 1'b0);
        apb_check(register_addr(k, i), pattern & register_mask(i), '1);
      end
    end
    apb_write(12'h04A, 32'h0000_0033, 1'b0);
    apb_check(12'h048, 32'h0000_0033, '1);

    // unmapped addresses
    for (int u = 0; u < 12; u++) begin
      apb_write(unmapped[u], 32'hFFFF_FFFF, 1'b0);
      apb_check(unmapped[u], 32'h0, '1);
    end
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 6; i++) apb_check(register_addr(k, i), staged[k][i] & register_mask(i), '1);
    end

    // refused MODE writes leave the register as it was
    for (int k = 0; k < 2; k++) begin
      apb_write(register_addr(k, 3), 32'h0077_3012, 1'b0);
      apb_write(register_addr(k, 3), 32'h0011_2202, 1'b1);
      apb_write(register_addr(k, 3), 32'h0011_22F3, 1'b1);
      apb_write(register_addr(k, 3), 32'h0011_220F, 1'b1);
      apb_check(register_addr(k, 3), 32'h0077_3012, '1);
    end

    // commit of nothing, then the handshake
    apb_write(ADDR_COMMIT, 32'h0, 1'b0);
    apb_check(ADDR_STATUS, 32'h0, '1);
    measure_commit();
    apb_check(ADDR_STATUS, 32'h0000_0008, '1);

    apb_write(ADDR_COMMIT, 32'h1, 1'b0);
    apb_check(ADDR_STATUS, 32'h0000_000B, '1);
    apb_wait_idle("commit of context 0");

    apb_write(ADDR_COMMIT, 32'h1, 1'b0);
    apb_write(register_addr(0, 2), 32'h0000_0011, 1'b1);
    apb_wait_idle("commit of context 0");
    apb_check(register_addr(0, 2), 32'h0000_0033, '1);

    apb_write(ADDR_COMMIT, 32'h1, 1'b0);
    apb_write(register_addr(1, 2), 32'h0000_0044, 1'b0);
    apb_wait_idle("commit of context 0");
    apb_check(register_addr(1, 2), 32'h0000_0044, '1);

    apb_write(ADDR_COMMIT, 32'h2, 1'b0);
    apb_write(ADDR_COMMIT, 32'h1, 1'b1);
    apb_wait_idle("commit of context 1");
    apb_check(ADDR_STATUS, 32'h0000_0018, '1);

    apb_write(ADDR_COMMIT, 32'h3, 1'b0);
    apb_write(register_addr(1, 5), 32'h0000_0001, 1'b1);
    apb_wait_idle("commit of both contexts");
    apb_write(ADDR_COMMIT, 32'h3, 1'b0);
    apb_check(ADDR_STATUS, 32'h0000_001F, '1);
    apb_wait_idle("commit of both contexts");
    apb_check(ADDR_STATUS, 32'h0000_0018, '1);
    apb_check(ADDR_COMMIT, 32'h0, '1);

    // an APB reset clears the staged contexts and the status
    apb_reset_pulse(fraction_ns(APB_PERIOD_NS), APB_RESET_CYCLES);
    apb_check(ADDR_STATUS, 32'h0, '1);
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 6; i++) apb_check(register_addr(k, i), register_reset(i), '1);
    end
    apb_check(ADDR_ID, ID_VALUE, '1);
    apb_release();
  endtask

  // RESET SWEEPS ACROSS A COMMIT
  // Context 0 is switched between the first two contexts of the case (A and B).
  // CCE 0 of the case gives its expected record only under A, CCE 1 only under B.
  logic [31:0] value_a [0:5];
  logic [31:0] value_b [0:5];

  task automatic stage_context0(bit use_b);
    for (int i = 0; i < 6; i++) apb_write(register_addr(0, i), use_b ? value_b[i] : value_a[i], 1'b0);
  endtask

  task automatic wait_captures(int count);
    while (capture_count < count) @(posedge core_clk);
  endtask

  task automatic sweep_setup();
    case_name = "contexts_and_commits";
    if (!load_case(case_name)) finish_bench();
    apb_line = 0;
    reset_both();
    run_segment();
    for (int i = 0; i < 6; i++) begin
      value_a[i] = staged[0][i];
      value_b[i] = staged[1][i];
    end
    counters_checked = 1'b0;
    trk_check_kind = 1'b0;
    capture_mode = 1'b1;
    capture_count = 0;
    send_cce(0, -1);
    send_cce(1, -1);
    wait_captures(2);
    if (!capture_matches(0, 0) || !capture_matches(1, 1)) fail("first two CCEs differ before the sweep");
    if (capture_matches(0, 1) || capture_matches(1, 0)) fail("CCEs 0 and 1 give the same records");
    apb_acquire();
    measure_commit();
    stage_context0(1'b0);
    apb_write(ADDR_COMMIT, 32'h1, 1'b0);
    apb_wait_idle("restore context 0");
    apb_release();
  endtask

  task automatic sweep_core();
    real offset_ns;
    real phase_ns;
    real end_ns;
    real under_way_ns;
    logic [31:0] status;
    bit use_b;
    int steps = 0;
    int kept = 0;
    sweep_setup();
    phase_ns = fraction_ns(period_ns);
    end_ns = (busy_cycles + 2) * APB_PERIOD_NS;
    // A reset this soon after the COMMIT meets the commit before busy clears,
    // so the commit must complete when the core leaves reset, with no new
    // COMMIT. The margin covers the poll step and the crossing's phase.
    under_way_ns = (busy_cycles - 4) * APB_PERIOD_NS;
    for (offset_ns = -1.5 * APB_PERIOD_NS + phase_ns; offset_ns < end_ns; offset_ns += period_ns) begin
      use_b = (steps % 2 == 0);
      steps++;
      apb_acquire();
      stage_context0(use_b);
      fork
        core_reset_pulse(2.0 * APB_PERIOD_NS - APB_SKEW_NS + offset_ns, CORE_RESET_CYCLES);
      join_none
      apb_write(ADDR_COMMIT, 32'h1, 1'b0);

      // STATUS back to back from the COMMIT, through the reset, at either
      // phase of the two-cycle access.
      if (steps % 2 == 0) apb_step();
      for (int reads = 0; reads < 200; reads++) begin
        apb_read(ADDR_STATUS, status);
        if (status[0] === 1'b0) break;
        if (status[2:1] !== 2'b01) begin
          fail($sformatf("core reset %0.3f ns after the commit: STATUS %08h, busy without context 0 being sent",
                         offset_ns, status));
        end
      end
      if (status[0] !== 1'b0) fail("STATUS.busy still set after 200 reads (commit under way at a core reset)");
      wait (core_reset_active == 1'b0);
      apb_step();
      tracker_clear(0);
      if (offset_ns < under_way_ns) begin
        for (int cycles = 0; cycles < 100 && re_ready !== 1'b1; cycles++) core_step();
        if (re_ready !== 1'b1) begin
          fail($sformatf("core reset %0.3f ns after the commit: the commit under way was not loaded when the core left reset (re_ready %b)",
                         offset_ns, re_ready));
          apb_write(ADDR_COMMIT, 32'h1, 1'b0);
          apb_wait_idle("commit after a lost one");
        end else begin
          kept++;
        end
      end else begin
        apb_write(ADDR_COMMIT, 32'h3, 1'b0);
        apb_wait_idle("commit after a core reset");
      end
      apb_release();
      capture_count = 0;
      send_cce(use_b ? 1 : 0, 0);
      wait_captures(1);
      if (!capture_matches(0, use_b ? 1 : 0)) begin
        fail($sformatf("core reset %0.3f ns after the commit: context 0 is not %s after the reset",
                       offset_ns, use_b ? "B" : "A"));
      end
    end
    $display("bench: core reset swept over %0d offsets, from %0.3f ns to %0.3f ns of the commit, %0d commits under way kept",
             steps, -1.5 * APB_PERIOD_NS + phase_ns, offset_ns - period_ns, kept);
  endtask

  task automatic sweep_apb();
    real offset_ns;
    real phase_ns;
    real end_ns;
    bit current_b = 1'b0;
    bit made;
    bit old_match;
    bit new_match;
    logic [31:0] data;
    int steps = 0;
    int made_count = 0;
    sweep_setup();
    phase_ns = fraction_ns(APB_PERIOD_NS);
    end_ns = (busy_cycles + 2) * APB_PERIOD_NS;
    for (offset_ns = -1.5 * APB_PERIOD_NS + phase_ns; offset_ns < end_ns; offset_ns += APB_PERIOD_NS / 2.0) begin
      steps++;
      apb_acquire();
      stage_context0(!current_b);
      fork
        apb_reset_pulse(2.0 * APB_PERIOD_NS - APB_SKEW_NS + offset_ns, APB_RESET_CYCLES);
      join_none
      begin
        logic [31:0] rdata;
        logic error;
        bit done;
        apb_transfer(1'b1, ADDR_COMMIT, 32'h1, rdata, error, done);
        if (done && error !== 1'b0) fail("commit refused in the sweep");
      end
      wait (apb_reset_active == 1'b0);
      apb_read(ADDR_STATUS, data);
      if (data[4:1] !== 4'h0) fail($sformatf("STATUS %08h in the first access after the APB reset", data));
      apb_wait_idle("after an APB reset");
      apb_release();

      capture_count = 0;
      send_cce(0, 0);
      send_cce(1, 0);
      send_cce(1, 1);
      wait_captures(3);
      old_match = current_b ? capture_matches(1, 1) : capture_matches(0, 0);
      new_match = current_b ? capture_matches(0, 0) : capture_matches(1, 1);
      if (!capture_matches(2, 1)) fail("context 1 changed across an APB reset");
      if (old_match == new_match) begin
        fail($sformatf("APB reset %0.3f ns after the commit: context 0 is neither the old nor the new one",
                       offset_ns));
      end else begin
        made = new_match;
        if (made && offset_ns < 0.0) fail("commit made although the APB reset cut its access");
        if (!made && offset_ns > busy_cycles * APB_PERIOD_NS) begin
          fail($sformatf("commit lost by an APB reset %0.3f ns after it, when busy had cleared", offset_ns));
        end
        if (made) made_count++;
        if (made) current_b = !current_b;
        $display("bench: APB reset %0.3f ns after the commit: %s", offset_ns, made ? "loaded" : "not loaded");
      end

      // the next commit, with no reset, must load
      apb_acquire();
      stage_context0(!current_b);
      apb_write(ADDR_COMMIT, 32'h1, 1'b0);
      apb_wait_idle("commit after an APB reset");
      apb_release();
      current_b = !current_b;
      capture_count = 0;
      send_cce(current_b ? 1 : 0, 0);
      wait_captures(1);
      if (!capture_matches(0, current_b ? 1 : 0)) begin
        fail($sformatf("the first commit after the APB reset at %0.3f ns did not load", offset_ns));
      end
    end
    $display("bench: APB reset swept over %0d offsets, %0d commits loaded", steps, made_count);
  endtask

  // TESTS
  function automatic string default_cases(string name);
    if (name == "workload") return "workload_sustained";
    if (name == "function") begin
      return {"basic_b2_1sym,basic_b2_2sym,basic_b3_3sym,basic_b6_1sym,basic_b6_2sym,basic_b6_3sym,",
              "classes_high_snr,snr_low,snr_mid,snr_high,llr_full_scale"};
    end
    if (name == "stall") begin
      return {"contexts_and_commits,commit_inside_cce,coreset0_ref_rb,coreset_late_symbols,",
              "channel_selective,classes_pruned,class_ties"};
    end
    if (name == "errors") begin
      return {"abort_early_first_b2,abort_early_first_b3,abort_early_first_b6,abort_wrong_dmrs,",
              "stray_res,fit_singular,fit_near_singular,clamps_hot"};
    end
    if (name == "apb") return "apb_refusals";
    if (name == "reset_alone") return "contexts_and_commits";
    if (name == "reset_both") return "basic_b3_3sym";
    return "";
  endfunction

  int cases_run = 0;

  task automatic run_cases(string list, bit first_reset);
    string name;
    int start = 0;
    bit reset_now = first_reset;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > start) begin
          name = list.substr(start, i - 1);
          run_case(name, reset_now);
          cases_run++;
          reset_now = 1'b1;
        end
        start = i + 1;
      end
    end
    if (cases_run == 0) fail("no case to run");
  endtask

  initial begin : main
    string cases;
    int seed;
    real cycles_per_re;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("stall=%d", stall_pct));
    void'($value$plusargs("burst=%d", burst_cycles));
    void'($value$plusargs("stall_limit=%d", stall_limit));
    void'($value$plusargs("case_dir=%s", case_dir));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    cases = default_cases(test_name);
    void'($value$plusargs("cases=%s", cases));
    clear_shadow();
    re_idle();
    apb_idle();
    $display("bench: test %s, stall %0d%%, bursts %0d, period %0.3f ns", test_name, stall_pct,
             burst_cycles, period_ns);

    // power-on reset ahead of the first clock edge, except for the random start
    if (test_name != "reset_both") begin
      #(0.1);
      core_rst_n = 1'b0;
      apb_rst_n = 1'b0;
    end

    if (test_name == "workload") begin
      no_idle = 1'b1;
      stall_pct = 0;
      burst_cycles = 0;
      run_cases(cases, 1'b1);

      // Steady-state rate, from the first beat of the first CCE to that of
      // the last. The input takes its first REs faster than the array, so
      // its own first and last RE would show more than the block sustains.
      if (first_beats < 10 || first_beats != records_checked) begin
        fail($sformatf("workload run gave %0d decided CCEs in %0d records, fewer than ten or not all",
                       first_beats, records_checked));
      end else begin
        cycles_per_re = real'(last_beat_cycle - first_beat_cycle) / real'(CCE_RES * (first_beats - 1));
        $display("FIGURE cycles_per_re %0.3f", cycles_per_re);
      end
    end else if (test_name == "function" || test_name == "stall" || test_name == "errors") begin
      run_cases(cases, 1'b1);
    end else if (test_name == "apb") begin
      register_tests();
      run_cases(cases, 1'b1);
    end else if (test_name == "reset_alone") begin
      core_resets = 2;
      core_reset_cce = '{2, 6, 0, 0};
      core_reset_parity = '{1, 0, 0, 0};
      apb_resets = 2;
      apb_reset_cce = '{3, 9, 0, 0};
      apb_reset_parity = '{0, 1, 0, 0};
      run_cases(cases, 1'b1);
    end else if (test_name == "reset_both") begin
      #(2.0);
      garbage_start(200);
      reset_both();
      run_cases(cases, 1'b0);
    end else if (test_name == "sweep_core") begin
      sweep_core();
    end else if (test_name == "sweep_apb") begin
      sweep_apb();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_bench();
  end

endmodule
