// Unit testbench of the classifier against vectors from the reference model.
module pdcch_classifier_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pdcch_pkg::*;

  localparam int MAX_SLOTS  = 40000;
  localparam int MAX_CCES   = 1000;
  localparam int MAX_WRITES = 60000;
  localparam int MAX_OUT    = 60000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  longint cycle = 0;

  always #0.3705 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  pdcch_result_t result;
  logic [3:0]    desc_rd_tag_cls;
  pdcch_cfg_t    desc_rd_cfg_cls;
  logic          desc_free;
  logic          ll_free;
  logic          llr_valid;
  logic          llr_ready;
  logic [15:0]   llr_data;
  logic          llr_last;
  logic          cls_valid;
  logic [1:0]    cls_class;
  logic [7:0]    cls_margin;
  logic          cls_error;
  logic          cce_decided;
  logic          cce_aborted;
  logic          ll_write;
  pdcch_slot_t   ll_write_slot;

  pdcch_classifier dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .result          (result),
    .desc_rd_tag_cls (desc_rd_tag_cls),
    .desc_rd_cfg_cls (desc_rd_cfg_cls),
    .desc_free       (desc_free),
    .ll_free         (ll_free),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr_data        (llr_data),
    .llr_last        (llr_last),
    .cls_valid       (cls_valid),
    .cls_class       (cls_class),
    .cls_margin      (cls_margin),
    .cls_error       (cls_error),
    .cce_decided     (cce_decided),
    .cce_aborted     (cce_aborted),
    .ll_write        (ll_write),
    .ll_write_slot   (ll_write_slot)
  );

  // VECTORS
  logic [443:0] slot_mem [MAX_SLOTS];
  logic [128:0] cfg_mem [MAX_CCES];
  logic [79:0]  write_mem [MAX_WRITES];
  logic [31:0]  out_mem [MAX_OUT];
  logic [31:0]  count_mem [4];
  int           slot_count;
  int           cce_count;
  int           write_count;
  int           decided_count;
  int           stall_percent;
  int           long_stall;
  int           seed;
  int           errors = 0;
  string        dir;

  pdcch_cfg_t   desc_table [16];

  assign desc_rd_cfg_cls = desc_table[desc_rd_tag_cls];

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "BENCH FAIL: no +vectors=DIR");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("long_stall=%d", long_stall)) begin
      long_stall = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({dir, "/slots.hex"}, slot_mem);
    $readmemh({dir, "/configs.hex"}, cfg_mem);
    $readmemh({dir, "/writes.hex"}, write_mem);
    $readmemh({dir, "/outputs.hex"}, out_mem);
    $readmemh({dir, "/counts.hex"}, count_mem);
    slot_count = int'(count_mem[0]);
    cce_count = int'(count_mem[1]);
    write_count = int'(count_mem[2]);
    decided_count = int'(count_mem[3]);
  end

  // FREE COUNTS
  int desc_freed = 0;
  int ll_freed = 0;
  int decided_pulses = 0;
  int aborted_pulses = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      desc_freed <= desc_freed + int'(desc_free);
      ll_freed <= ll_freed + int'(ll_free);
      decided_pulses <= decided_pulses + int'(cce_decided);
      aborted_pulses <= aborted_pulses + int'(cce_aborted);
    end
  end

  // RESULT DRIVER
  // A CCE starts only when its descriptor tag and LL place have been freed by
  // the CCE 16 and 18 before it, as the input stage and REG buffer ensure.
  longint write_due [$];
  logic   driving_done = 1'b0;

  function automatic logic [17:0] element(input logic [443:0] word, input int group,
                                          input int index);
    return word[399 - 80 * group - 79 + 20 * index +: 18];
  endfunction

  initial begin
    int started;
    started = -1;
    result = '0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int s = 0; s < slot_count; s++) begin
      logic [443:0] word;
      int           gap;
      int           cce;
      pdcch_slot_t  slot;
      word = slot_mem[s];
      gap = int'(word[443:436]);
      cce = int'(word[435:420]);
      slot = word[418:400];
      result = '0;
      repeat (gap) @(negedge clk);
      if (cce != started) begin
        while (cce - desc_freed >= 16 || cce - ll_freed >= 18) begin
          @(negedge clk);
        end
        desc_table[cce % 16] = cfg_mem[cce];
        started = cce;
      end
      for (int p = 0; p < 4; p++) begin
        result.valid = 1'b1;
        result.pass = 2'(p);
        result.slot = slot;
        for (int e = 0; e < 4; e++) begin
          result.min[e] = element(word, p, e);
          result.absent[e] = (p == 0) ? element(word, 4, e) : 18'($urandom);
        end
        if (p == 3 && slot.is_re) begin
          write_due.push_back(cycle + 2);
        end
        @(negedge clk);
      end
    end
    result = '0;
    driving_done = 1'b1;
  end

  // LL WRITE CHECK
  int writes_seen = 0;

  always @(negedge clk) begin
    if (rst_n && ll_write) begin
      logic [79:0] expected;
      longint      due;
      expected = write_mem[writes_seen];
      due = (write_due.size() != 0) ? write_due.pop_front() : -1;
      if (writes_seen >= write_count) begin
        $display("BENCH FAIL: LL write %0d beyond the vectors", writes_seen);
        errors++;
      end else if (ll_write_slot.ll_slot != expected[76:72] || ll_write_slot.index != expected[69:64]
                   || dut.ll_word != expected[63:0]) begin
        $display("BENCH FAIL: LL write %0d place %0d RE %0d word %h, expected place %0d RE %0d word %h",
                 writes_seen, ll_write_slot.ll_slot, ll_write_slot.index, dut.ll_word,
                 expected[76:72], expected[69:64], expected[63:0]);
        errors++;
      end
      if (due != cycle) begin
        $display("BENCH FAIL: LL write %0d in cycle %0d, due in %0d", writes_seen, cycle, due);
        errors++;
      end
      writes_seen <= writes_seen + 1;
    end
  end

  // OUTPUT CHECK
  int    out_index = 0;
  int    beat = -1;
  int    cce_out = 0;
  int    stall_left = 0;
  int    conflicts = 0;
  int    beats_taken = 0;
  int    queue_peak = 0;
  logic [1:0] held_class;
  logic [7:0] held_margin;
  logic       error_before = 1'b0;
  logic       output_done = 1'b0;

  always @(negedge clk) begin
    logic [31:0] item;
    if (!rst_n) begin
      llr_ready <= 1'b0;
    end else begin
      logic ready;
      item = out_mem[out_index];
      if (stall_left > 0) begin
        ready = 1'b0;
        stall_left--;
      end else begin
        ready = ($urandom_range(99) >= stall_percent);
        if (long_stall != 0 && $urandom_range(999) == 0) begin
          stall_left = long_stall;
        end
      end
      llr_ready <= ready;

      if (dut.u_output.streaming && dut.u_output.rd_index != 6'd54
          && dut.bank_busy[dut.u_output.rd_index[1:0]]) begin
        conflicts++;
      end

      if ($isunknown({llr_valid, cls_valid, cls_error, llr_last, cls_class, cls_margin, desc_free,
                      ll_free, cce_decided, cce_aborted, ll_write})) begin
        $display("BENCH FAIL: unknown control output in cycle %0d", cycle);
        errors++;
      end

      if (int'(dut.u_output.queue_count) > queue_peak) begin
        queue_peak = int'(dut.u_output.queue_count);
      end

      if (cls_error && error_before) begin
        $display("BENCH FAIL: cls_error high in two cycles in a row");
        errors++;
      end
      error_before = cls_error;

      if (cls_error) begin
        if (llr_valid) begin
          $display("BENCH FAIL: cls_error with llr_valid");
          errors++;
        end
        if (beat != -1 || item[31:28] != 4'h2) begin
          $display("BENCH FAIL: cls_error in cycle %0d, expected item %h beat %0d", cycle, item, beat);
          errors++;
        end
        out_index++;
        cce_out++;
      end

      if (llr_valid) begin
        if (beat == -1) begin
          if (item[31:28] != 4'h1) begin
            $display("BENCH FAIL: beats offered, expected item %h", item);
            errors++;
          end else if (!cls_valid || cls_class != item[27:26] || cls_margin != item[25:18]) begin
            $display("BENCH FAIL: CCE %0d first beat cls_valid %b class %0d margin %0d, expected class %0d margin %0d",
                     cce_out, cls_valid, cls_class, cls_margin, item[27:26], item[25:18]);
            errors++;
          end
          held_class = cls_class;
          held_margin = cls_margin;
        end else begin
          if (cls_valid || cls_class != held_class || cls_margin != held_margin) begin
            $display("BENCH FAIL: CCE %0d beat %0d class or margin changed or cls_valid high", cce_out, beat + 1);
            errors++;
          end
        end
        if (ready) begin
          logic [31:0] expected;
          int          index;
          index = (beat == -1) ? 0 : beat + 1;
          expected = out_mem[out_index + 1 + index];
          if (expected[31:28] != 4'h3 || llr_data != expected[15:0]
              || llr_last != (index == CCE_DATA_RES - 1)) begin
            $display("BENCH FAIL: CCE %0d beat %0d data %h last %b, expected %h", cce_out, index,
                     llr_data, llr_last, expected);
            errors++;
          end
          beats_taken++;
          if (index == CCE_DATA_RES - 1) begin
            beat = -1;
            out_index += 1 + CCE_DATA_RES;
            cce_out++;
          end else begin
            beat = index;
          end
        end
      end
      if (out_mem[out_index] == 32'hF0000000) begin
        output_done = 1'b1;
      end
    end
  end

  // END OF TEST
  initial begin
    longint limit;
    wait (slot_count != 0);
    limit = 20000 + 40 * longint'(slot_count) * longint'(long_stall + 1);
    while (!(driving_done && output_done) && cycle < limit) begin
      @(negedge clk);
    end
    repeat (50) @(negedge clk);
    if (!(driving_done && output_done)) begin
      $display("BENCH FAIL: watchdog in cycle %0d, %0d of %0d CCEs out", cycle, cce_out, cce_count);
      errors++;
    end
    if (writes_seen != write_count) begin
      $display("BENCH FAIL: %0d LL writes, expected %0d", writes_seen, write_count);
      errors++;
    end
    if (desc_freed != cce_count || ll_freed != cce_count) begin
      $display("BENCH FAIL: %0d descriptors and %0d LL places freed, expected %0d", desc_freed,
               ll_freed, cce_count);
      errors++;
    end
    if (decided_pulses != decided_count || aborted_pulses != cce_count - decided_count) begin
      $display("BENCH FAIL: %0d decided and %0d aborted pulses, expected %0d and %0d",
               decided_pulses, aborted_pulses, decided_count, cce_count - decided_count);
      errors++;
    end
    $display("%0d CCEs, %0d LL writes, %0d beats, %0d read waits on a written bank, queue peak %0d, %0d cycles",
             cce_out, writes_seen, beats_taken, conflicts, queue_peak, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
