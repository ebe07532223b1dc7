// Beat spacing of decided CCEs on the LLR port, measured around the top-level testbench's workload run.
module pdcch_beats_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 54;
  localparam int CYCLES_PER_CCE = 216;    // 54 data REs, one every 4 cycles
  localparam int MAX_CCES = 1024;

  // The top-level testbench drives the block at full input with llr_ready
  // high and checks every record against the reference model. This bench
  // only watches the LLR port.
  odawara_pdcch_tb bench ();

  // LIMITS
  int    span_limit = 0;                  // first beat to llr_last, cycles
  int    gap_limit = -1;                  // cycles without a beat inside a CCE
  int    interval_limit;                  // llr_last to llr_last, cycles
  int    expected_cces = 0;
  string config_name = "";

  // FAULTS
  // +plant=ready_gap drops llr_ready for two cycles after beat 27 of
  // CCE 10, and +plant=silent holds it low from CCE 10 on.
  string plant = "";
  int    plant_cce = 10;
  int    plant_beat = 27;
  int    plant_cycles = 2;

  initial begin
    void'($value$plusargs("span_limit=%d", span_limit));
    void'($value$plusargs("gap_limit=%d", gap_limit));
    void'($value$plusargs("cces=%d", expected_cces));
    void'($value$plusargs("config=%s", config_name));
    if (span_limit < BEATS || gap_limit < 0 || expected_cces < 1) begin
      $fatal(1, "BEATS FAIL: +span_limit, +gap_limit and +cces must be given");
    end
    // A CCE can end later than the block's rate only by its own gaps.
    interval_limit = CYCLES_PER_CCE + span_limit - BEATS;
    if ($value$plusargs("plant=%s", plant)) begin
      $display("beats: planted fault %s", plant);
      if (plant != "ready_gap" && plant != "silent") $fatal(1, "BEATS FAIL: unknown fault %s", plant);
    end
  end

  // RUN STATE
  longint cycle = 0;
  int     beat = 0;
  longint first_cycle;
  longint previous_cycle;
  longint previous_last = -1;
  int     longest_gap;
  int     writes;
  int     cces = 0;
  int     cut = 0;
  int     ready_low = 0;
  int     failures = 0;
  int     case_cces = 0;
  string  case_name = "";

  int cce_beats [MAX_CCES];
  int cce_span [MAX_CCES];
  int cce_interval [MAX_CCES];            // -1 for the first CCE after a reset
  int cce_gap [MAX_CCES];
  int cce_writes [MAX_CCES];

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) $display("BEATS FAIL: %s", text);
  endfunction

  function automatic void close_cce();
    int span;
    int interval;
    span = int'(cycle - first_cycle) + 1;
    interval = (previous_last < 0) ? -1 : int'(cycle - previous_last);
    if (cces < MAX_CCES) begin
      cce_beats[cces] = beat;
      cce_span[cces] = span;
      cce_interval[cces] = interval;
      cce_gap[cces] = longest_gap;
      cce_writes[cces] = writes;
    end
    $display("beats: CCE %0d (%s): %0d beats, first beat to llr_last %0d cycles, from the last llr_last %0d, longest gap %0d, LL writes %0d",
             cces, bench.case_name, beat, span, interval, longest_gap, writes);

    if (beat != BEATS) fail($sformatf("CCE %0d has %0d beats, not %0d", cces, beat, BEATS));
    if (span > span_limit) begin
      fail($sformatf("CCE %0d takes %0d cycles from its first beat to llr_last, over %0d", cces, span,
                     span_limit));
    end
    if (longest_gap > gap_limit) begin
      fail($sformatf("CCE %0d has a gap of %0d cycles between two beats, over %0d", cces, longest_gap,
                     gap_limit));
    end
    if (interval > interval_limit) begin
      fail($sformatf("CCE %0d ends %0d cycles after the one before, over %0d", cces, interval,
                     interval_limit));
    end

    previous_last = cycle;
    cces++;
    case_cces++;
    beat = 0;
  endfunction

  // PORT MONITOR
  // Sampled at the rising edge, as the block sees the handshake. LL writes
  // are counted from the first beat to llr_last.
  always @(posedge bench.core_clk) begin
    cycle++;
    if (bench.core_rst_n !== 1'b1) begin
      if (beat != 0) cut++;
      beat = 0;
      previous_last = -1;
    end else begin
      if (bench.case_name != case_name) begin
        if (case_name != "") $display("beats: case %s, %0d CCEs", case_name, case_cces);
        case_name = bench.case_name;
        case_cces = 0;
      end
      if (bench.llr_valid === 1'b1 && bench.llr_ready !== 1'b1) ready_low++;
      if (beat > 0 && bench.dut.u_classifier.ll_write === 1'b1) writes++;
      if (bench.llr_valid === 1'b1 && bench.llr_ready === 1'b1) begin
        if (beat == 0) begin
          first_cycle = cycle;
          longest_gap = 0;
          writes = (bench.dut.u_classifier.ll_write === 1'b1);
        end else if (int'(cycle - previous_cycle) - 1 > longest_gap) begin
          longest_gap = int'(cycle - previous_cycle) - 1;
        end
        previous_cycle = cycle;
        beat++;
        if (bench.llr_last === 1'b1 || beat > BEATS) close_cce();
      end
    end
  end

  // PLANTED FAULTS
  // The testbench sets llr_ready a fifth of a period after each edge, so
  // the force starts and ends there too.
  initial begin
    #1;
    if (plant != "") begin
      wait (cces == plant_cce && beat == (plant == "silent" ? 0 : plant_beat));
      @(posedge bench.core_clk);
      #(bench.core_skew_ns);
      force bench.llr_ready = 1'b0;
      if (plant == "ready_gap") begin
        repeat (plant_cycles) @(posedge bench.core_clk);
        #(bench.core_skew_ns);
        release bench.llr_ready;
        bench.llr_ready = 1'b1;
      end
    end
  end

  // SUMMARY
  // Minimum, mean and maximum over all CCEs, or over those that have a
  // next CCE of the same case behind them (followed).
  function automatic string figures(ref int values [MAX_CCES], input int count, input bit followed);
    int low = 0;
    int high = 0;
    longint sum = 0;
    int used = 0;
    for (int i = 0; i < count; i++) begin
      if (values[i] < 0) continue;
      if (followed && (i + 1 >= count || cce_interval[i + 1] < 0)) continue;
      if (used == 0 || values[i] < low) low = values[i];
      if (used == 0 || values[i] > high) high = values[i];
      sum += values[i];
      used++;
    end
    if (used == 0) return "none";
    return $sformatf("%0d/%0.1f/%0d", low, real'(sum) / real'(used), high);
  endfunction

  final begin
    int count;
    int followed = 0;
    count = (cces < MAX_CCES) ? cces : MAX_CCES;
    for (int i = 0; i + 1 < count; i++) followed += (cce_interval[i + 1] >= 0);
    if (case_name != "") $display("beats: case %s, %0d CCEs", case_name, case_cces);
    if (cces != expected_cces) fail($sformatf("%0d decided CCEs seen, %0d expected", cces, expected_cces));
    if (cut > 0) fail($sformatf("%0d CCEs cut by a core reset", cut));
    if (beat != 0) fail($sformatf("the run ended %0d beats into a CCE", beat));

    $display("beats %s: %0d CCEs, min/mean/max: beats %s, first beat to llr_last %s cycles, llr_last to llr_last %s cycles, longest gap %s cycles, LL writes from first beat to llr_last %s; limits %0d beats, %0d, %0d and %0d cycles; llr_ready low %0d cycles",
             config_name, cces, figures(cce_beats, count, 1'b0), figures(cce_span, count, 1'b0),
             figures(cce_interval, count, 1'b0), figures(cce_gap, count, 1'b0), figures(cce_writes, count, 1'b0),
             BEATS, span_limit, interval_limit, gap_limit, ready_low);
    $display("beats %s followed: %0d CCEs with the next CCE behind them, min/mean/max: first beat to llr_last %s cycles, longest gap %s cycles, LL writes %s",
             config_name, followed, figures(cce_span, count, 1'b1), figures(cce_gap, count, 1'b1),
             figures(cce_writes, count, 1'b1));
    if (failures == 0) $display("BEATS PASS");
    else $display("BEATS FAIL: %0d failures", failures);
  end

endmodule
