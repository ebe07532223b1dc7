`timescale 1ns/1ps

// Unit testbench of the DMRS estimator against vectors from the reference model.
module pdcch_dmrs_estimator_tb;
  import pdcch_pkg::*;

  localparam int MAX_ITEMS = 8192;
  localparam int MAX_STATUSES = 4096;
  localparam int JOB_DEPTH = 64;
  localparam int KEPT_WORDS = 32;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic             dm_valid;
  logic             dm_ready;
  logic [127:0]     dm_data;
  pdcch_dmrs_info_t dm_info;
  logic [3:0]       desc_rd_tag_est;
  pdcch_cfg_t       desc_rd_cfg_est;
  logic             bs_valid;
  logic             bs_ready;
  logic [3:0]       bs_tag;
  logic             bs_abort;
  logic [7:0]       bs_first_reg_seq;
  logic [2:0]       bs_regs;
  logic [8:0]       bs_rb_ptr;
  logic [7:0]       bs_reg_seq_next;
  logic             ce_rd_req;
  logic [7:0]       ce_rd_addr;
  logic             ce_rd_gnt;
  logic [191:0]     ce_rd_data;
  logic             fallback;

  pdcch_dmrs_estimator dut (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .bs_reg_seq_next  (bs_reg_seq_next),
    .ce_rd_req        (ce_rd_req),
    .ce_rd_addr       (ce_rd_addr),
    .ce_rd_gnt        (ce_rd_gnt),
    .ce_rd_data       (ce_rd_data),
    .fallback         (fallback)
  );

  // VECTORS AND OPTIONS
  logic [319:0] item_mem [MAX_ITEMS];
  logic [231:0] status_mem [MAX_STATUSES];
  logic [31:0]  count_mem [2];
  int           item_count;
  int           status_count;
  int           seed;
  int           bs_stall;          // percent of cycles with bs_ready low
  int           read_noise;        // percent of idle cycles with a read of a kept word
  int           max_latency;       // 0: not checked
  int           reset_at;          // 0: no reset in traffic
  bit           check_stalls;
  string        dir;

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "BENCH FAIL: no +vectors=DIR");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("bs_stall=%d", bs_stall)) begin
      bs_stall = 0;
    end
    if (!$value$plusargs("read_noise=%d", read_noise)) begin
      read_noise = 0;
    end
    if (!$value$plusargs("max_latency=%d", max_latency)) begin
      max_latency = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    check_stalls = $test$plusargs("check_stalls");
    count_mem[0] = 'x;
    $readmemh({dir, "/items.hex"}, item_mem);
    $readmemh({dir, "/statuses.hex"}, status_mem);
    $readmemh({dir, "/counts.hex"}, count_mem);
    if ($isunknown(count_mem[0]) || $isunknown(count_mem[1])) begin
      $fatal(1, "BENCH FAIL: no vectors in %s", dir);
    end
    item_count = int'(count_mem[0]);
    status_count = int'(count_mem[1]);
    if (item_count == 0 || status_count == 0) begin
      $fatal(1, "BENCH FAIL: empty vectors in %s", dir);
    end
    void'($urandom(seed));
  end

  // RESET SEQUENCE
  int cycle;
  int reset_left;

  initial begin
    reset_left = 16;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_at != 0 && cycle == reset_at) begin
      reset_left <= 16;
      rst_n <= 1'b0;
    end else if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      rst_n <= reset_left == 1;
    end
  end

  initial begin
    cycle = 0;
  end

  // DESCRIPTORS
  pdcch_cfg_t desc_table [DESC_ENTRIES];

  assign desc_rd_cfg_est = desc_table[desc_rd_tag_est];

  // ITEM DRIVER
  int  item_index;
  int  item_wait;
  int  stall_cycles;
  int  latency_queue [$];

  function automatic int item_gap(input int index);
    item_gap = int'(item_mem[index][312:305]);
  endfunction

  function automatic logic ends_bundle(input logic [2:0] reg_in_cce, input logic [1:0] bundle);
    case (bundle)
      2'd0: ends_bundle = reg_in_cce[0];
      2'd1: ends_bundle = reg_in_cce == 3'd2 || reg_in_cce == 3'd5;
      default: ends_bundle = reg_in_cce == 3'd5;
    endcase
  endfunction

  task automatic present(input int index);
    logic [319:0]     word;
    pdcch_dmrs_info_t info;
    word = item_mem[index];
    info = word[175:128];
    if (word[313]) begin
      desc_table[info.tag] <= word[304:176];
    end
    dm_valid <= 1'b1;
    dm_data <= word[127:0];
    dm_info <= info;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      dm_valid <= 1'b0;
      dm_data <= 'x;
      dm_info <= 'x;
      item_index <= 0;
      item_wait <= item_gap(0);
      latency_queue.delete();
    end else begin
      if (dm_valid && !dm_ready) begin
        stall_cycles <= stall_cycles + 1;
      end
      if (dm_valid && dm_ready) begin
        if (!dm_info.abort && dm_info.k == 2'd2
            && ends_bundle(dm_info.reg_in_cce, desc_table[dm_info.tag].bundle)) begin
          latency_queue.push_back(cycle);
        end
        item_index <= item_index + 1;
        if (item_index + 1 < item_count && item_gap(item_index + 1) == 0) begin
          present(item_index + 1);
        end else begin
          dm_valid <= 1'b0;
          dm_data <= 'x;
          dm_info <= 'x;
          item_wait <= item_index + 1 < item_count ? item_gap(item_index + 1) - 1 : 0;
        end
      end else if (!dm_valid && item_index < item_count) begin
        if (item_wait <= 0) begin
          present(item_index);
        end else begin
          item_wait <= item_wait - 1;
        end
      end
    end
  end

  // STATUS CHECK
  int           status_index;
  int           errors;
  int           fallback_pulses;
  int           worst_latency;
  logic [7:0]   job_addr [JOB_DEPTH];
  logic [191:0] job_word [JOB_DEPTH];
  int           job_wr;
  int           job_rd;
  logic [7:0]   kept_addr [KEPT_WORDS];
  logic [191:0] kept_word [KEPT_WORDS];
  int           kept_count;
  int           kept_wr;

  always @(posedge clk) begin
    if (!rst_n) begin
      bs_ready <= 1'b0;
      status_index <= 0;
      fallback_pulses <= 0;
      job_wr <= 0;
    end else begin
      bs_ready <= $urandom_range(99) >= bs_stall;
      if (fallback) begin
        fallback_pulses <= fallback_pulses + 1;
      end
      if (bs_valid && bs_ready) begin
        logic [231:0] expected;
        int           latency;
        expected = status_mem[status_index];
        status_index <= status_index + 1;
        fallback_pulses <= int'(fallback);
        if (status_index >= status_count) begin
          $error("BENCH FAIL: status %0d beyond the %0d expected", status_index, status_count);
          errors <= errors + 1;
        end else if (bs_tag != expected[225:222] || bs_abort != expected[221]
                     || bs_first_reg_seq != expected[220:213] || bs_regs != expected[212:210]
                     || (bs_abort && (bs_rb_ptr != expected[209:201] || bs_reg_seq_next != expected[200:193]))
                     || fallback_pulses != int'(expected[192])) begin
          $error("BENCH FAIL: status %0d is tag %0d abort %0d seq %0d regs %0d ptr %0d next %0d fallback %0d, expected %h",
                 status_index, bs_tag, bs_abort, bs_first_reg_seq, bs_regs, bs_rb_ptr, bs_reg_seq_next,
                 fallback_pulses, expected);
          errors <= errors + 1;
        end else if (!bs_abort) begin
          for (int r = 0; r < int'(bs_regs); r++) begin
            job_addr[(job_wr + r) % JOB_DEPTH] = bs_first_reg_seq + 8'(r);
            job_word[(job_wr + r) % JOB_DEPTH] = expected[191:0];
          end
          job_wr <= job_wr + int'(bs_regs);
          latency = cycle - latency_queue.pop_front();
          if (latency > worst_latency) begin
            worst_latency <= latency;
          end
        end
      end
    end
  end

  // STATUS HOLD
  logic        held_valid;
  logic [40:0] held_fields;
  logic [40:0] status_fields;
  int          hold_errors;

  assign status_fields = {bs_tag, bs_abort, bs_first_reg_seq, bs_regs, bs_rb_ptr, bs_reg_seq_next};

  always @(posedge clk) begin
    held_valid <= rst_n && bs_valid && !bs_ready;
    held_fields <= status_fields;
    if (rst_n && held_valid && (!bs_valid || status_fields != held_fields)) begin
      $error("BENCH FAIL: bundle status changed before it was taken");
      hold_errors <= hold_errors + 1;
    end
  end

  // ESTIMATE READS
  logic [191:0] request_word;
  logic         request_from_job;
  logic         check_pending;
  logic [191:0] check_word;
  logic [7:0]   check_addr;
  int           reads_checked;
  int           read_errors;

  always @(posedge clk) begin
    if (!rst_n) begin
      ce_rd_req <= 1'b0;
      ce_rd_addr <= '0;
      check_pending <= 1'b0;
      job_rd <= 0;
      kept_count <= 0;
    end else begin
      if (ce_rd_gnt && !ce_rd_req) begin
        $error("BENCH FAIL: grant without a request");
        read_errors <= read_errors + 1;
      end

      check_pending <= ce_rd_req && ce_rd_gnt;
      if (ce_rd_req && ce_rd_gnt) begin
        check_addr <= ce_rd_addr;
        check_word <= request_word;
        if (request_from_job) begin
          kept_addr[kept_wr] <= ce_rd_addr;
          kept_word[kept_wr] <= request_word;
          kept_wr <= (kept_wr + 1) % KEPT_WORDS;
          kept_count <= kept_count < KEPT_WORDS ? kept_count + 1 : kept_count;
        end
      end
      if (check_pending) begin
        reads_checked <= reads_checked + 1;
        if (ce_rd_data !== check_word) begin
          $error("BENCH FAIL: address %0d reads %h, expected %h", check_addr, ce_rd_data, check_word);
          read_errors <= read_errors + 1;
        end
      end

      if (!ce_rd_req || ce_rd_gnt) begin
        ce_rd_req <= 1'b0;
        if (job_rd != job_wr && $urandom_range(3) != 0) begin
          ce_rd_req <= 1'b1;
          ce_rd_addr <= job_addr[job_rd % JOB_DEPTH];
          request_word <= job_word[job_rd % JOB_DEPTH];
          request_from_job <= 1'b1;
          job_rd <= job_rd + 1;
        end else if (kept_count != 0 && $urandom_range(99) < read_noise) begin
          int pick;
          pick = $urandom_range(kept_count - 1);
          ce_rd_req <= 1'b1;
          ce_rd_addr <= kept_addr[pick];
          request_word <= kept_word[pick];
          request_from_job <= 1'b0;
        end
      end
    end
  end

  // RESET BEHAVIOUR
  // The reset is synchronous inside the core, so outputs clear at the first
  // edge that sees it.
  int   reset_errors;
  logic reset_seen;

  always @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen && (bs_valid || fallback || dm_ready)) begin
      $error("BENCH FAIL: bs_valid, fallback or dm_ready high in reset");
      reset_errors <= reset_errors + 1;
    end
  end

  // END OF TEST
  int last_progress;

  initial begin
    dm_valid = 1'b0;
    bs_ready = 1'b0;
    ce_rd_req = 1'b0;
    reset_seen = 1'b0;
    held_valid = 1'b0;
    hold_errors = 0;
    errors = 0;
    read_errors = 0;
    reset_errors = 0;
    stall_cycles = 0;
    worst_latency = 0;
    reads_checked = 0;
    kept_wr = 0;
    last_progress = 0;
  end

  always @(posedge clk) begin
    if (bs_valid || (dm_valid && dm_ready)) begin
      last_progress <= cycle;
    end
    if (rst_n && status_index == status_count && item_index == item_count
        && job_rd == job_wr && !ce_rd_req && !check_pending && (reset_at == 0 || cycle > reset_at)) begin
      $display("estimator: %0d items, %0d statuses, %0d reads checked, %0d stall cycles, worst latency %0d",
               item_count, status_count, reads_checked, stall_cycles, worst_latency);
      if (check_stalls && stall_cycles != 0) begin
        $error("BENCH FAIL: %0d cycles of dm_ready low", stall_cycles);
      end else if (fallback_pulses != 0) begin
        $error("BENCH FAIL: fallback pulse after the last bundle");
      end else if (max_latency != 0 && worst_latency > max_latency) begin
        $error("BENCH FAIL: bundle latency %0d over %0d", worst_latency, max_latency);
      end else if (errors + read_errors + reset_errors + hold_errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors + read_errors + reset_errors + hold_errors);
      end
      $finish;
    end
    if (cycle - last_progress > 5000) begin
      $error("BENCH FAIL: no progress since cycle %0d (status %0d of %0d, item %0d of %0d)",
             last_progress, status_index, status_count, item_index, item_count);
      $finish;
    end
  end

endmodule
