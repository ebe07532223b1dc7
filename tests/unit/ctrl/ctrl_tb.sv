// Unit testbench of the input stage and REG buffer with stub estimator, precompute and classifier.
`timescale 1ns / 1ps

module ctrl_tb;
  import pdcch_pkg::*;

  localparam int MAX_RES = 16384;
  localparam int MAX_CCES = 1024;
  localparam int WATCHDOG = 400000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // OPTIONS
  string dir;
  int    stall = 0;
  int    workload = 0;
  int    seed = 1;
  int    slow = 0;       // extra cycles before an LL place returns

  // DUT SIGNALS
  logic             re_valid = 1'b0;
  logic             re_ready;
  logic [127:0]     re_data = '0;
  logic [15:0]      re_tag = '0;
  pdcch_cfg_t [1:0] ctx_cfg = '0;
  logic [1:0]       ctx_loaded = '0;
  logic [3:0]       desc_rd_tag_est;
  pdcch_cfg_t       desc_rd_cfg_est;
  pdcch_cfg_t       desc_rd_cfg_arr;
  logic [3:0]       desc_rd_tag_cls;
  pdcch_cfg_t       desc_rd_cfg_cls;
  logic             desc_free = 1'b0;
  logic             rb_wr_valid;
  logic [127:0]     rb_wr_data;
  logic             rb_wr_ready;
  logic [8:0]       rb_wr_ptr;
  logic [15:0]      cce_done;
  logic             dm_valid;
  logic             dm_ready = 1'b1;
  logic [127:0]     dm_data;
  pdcch_dmrs_info_t dm_info;
  logic             dropped_re;
  logic             bs_valid = 1'b0;
  logic             bs_ready;
  logic [3:0]       bs_tag = '0;
  logic             bs_abort = 1'b0;
  logic [7:0]       bs_first_reg_seq = '0;
  logic [2:0]       bs_regs = '0;
  logic [8:0]       bs_rb_ptr = '0;
  logic             ce_rd_req;
  logic [7:0]       ce_rd_addr;
  logic             ce_rd_gnt;
  logic [191:0]     ce_rd_data;
  logic             ch_load;
  logic [191:0]     ch_word;
  logic             ch_ready = 1'b1;
  logic             rd_slot_valid;
  pdcch_slot_t      rd_slot;
  logic [127:0]     rd_data;
  logic             ll_free = 1'b0;

  pdcch_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .re_valid        (re_valid),
    .re_ready        (re_ready),
    .re_data         (re_data),
    .re_tag          (re_tag),
    .ctx_cfg         (ctx_cfg),
    .ctx_loaded      (ctx_loaded),
    .desc_rd_tag_est (desc_rd_tag_est),
    .desc_rd_cfg_est (desc_rd_cfg_est),
    .desc_rd_tag_arr (4'd0),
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

  pdcch_reg_buffer u_reg_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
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

  // VECTORS
  logic [167:0] re_mem [MAX_RES];
  logic [31:0]  cce_mem [MAX_CCES];
  logic [127:0] data_mem [MAX_RES];
  logic [191:0] reg_mem [MAX_RES];
  logic [15:0]  dropped_mem [1];

  function automatic void fail(string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
  endfunction

  // RE DRIVER
  int first_accept = -1;
  int last_accept = -1;
  int accepted = 0;
  bit stream_done = 1'b0;

  task automatic load_context(logic [167:0] line);
    pdcch_cfg_t cfg;
    int         ctx_index;
    cfg = '0;
    ctx_index = int'(line[153]);
    cfg.bundle = line[155:154];
    cfg.nid_serving = 16'(line[167:160]);
    cfg.class_enable = 4'hf;
    ctx_cfg[ctx_index] = cfg;
    ctx_loaded[ctx_index] = 1'b1;
  endtask

  // The pins change at the falling edge and re_ready is read there too, so
  // that the driver never depends on the order of events at the rising edge.
  task automatic drive_stream();
    logic [167:0] line;
    int           index = 0;
    forever begin
      line = re_mem[index];
      if (line[159]) begin
        break;
      end
      @(negedge clk);
      if (line[152]) begin
        load_context(line);
      end
      if (line[156]) begin
        fork
          begin
            logic [167:0] later = line;
            repeat (300) @(negedge clk);
            load_context(later);
          end
        join_none
      end
      re_valid = 1'b0;
      repeat (int'(line[151:144])) @(negedge clk);
      re_valid = 1'b1;
      re_tag = line[143:128];
      re_data = line[127:0];
      while (!re_ready) begin
        @(negedge clk);
      end
      @(posedge clk);
      if (first_accept < 0) begin
        first_accept = cycle;
      end
      last_accept = cycle;
      accepted++;
      index++;
    end
    @(negedge clk);
    re_valid = 1'b0;
    stream_done = 1'b1;
  endtask

  // ESTIMATOR STUB
  typedef struct {
    logic [127:0]     data;
    pdcch_dmrs_info_t info;
  } dmrs_item_t;

  typedef struct {
    int         ready_at;
    logic [3:0] tag;
    logic       abort;
    logic [7:0] first_reg_seq;
    logic [2:0] regs;
    logic [8:0] rb_ptr;
  } status_t;

  dmrs_item_t   dmrs_queue [$];
  status_t      status_queue [$];
  logic [191:0] estimate_mem [256];
  logic [191:0] bundle_words [6];
  int           bundle_count = 0;
  logic [7:0]   bundle_first = '0;
  logic [3:0]   bundle_tag = '0;
  int           write_busy = 0;
  logic         grant_allow = 1'b1;

  assign desc_rd_tag_est = dmrs_queue.size() != 0 ? dmrs_queue[0].info.tag : 4'd0;
  assign ce_rd_gnt = ce_rd_req && write_busy == 0 && grant_allow;

  function automatic int bundle_size(logic [1:0] code);
    return code == 2'd0 ? 2 : code == 2'd1 ? 3 : 6;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      dm_ready <= 1'b1;
    end else begin
      dm_ready <= dmrs_queue.size() < 6 && (stall == 0 || $urandom_range(3) != 0);
      grant_allow <= stall == 0 || $urandom_range(2) != 0;

      if (ce_rd_gnt) begin
        ce_rd_data <= estimate_mem[ce_rd_addr];
      end else begin
        ce_rd_data <= 'x;
      end

      if (write_busy != 0) begin
        write_busy <= write_busy - 1;
      end

      if (dmrs_queue.size() != 0 && (stall == 0 || $urandom_range(1) == 0)) begin
        dmrs_item_t item;
        status_t    status;
        int         regs;
        item = dmrs_queue.pop_front();
        status.ready_at = cycle + (stall != 0 ? $urandom_range(80, 10) : 30);
        status.tag = item.info.tag;
        status.first_reg_seq = '0;
        status.regs = '0;
        status.rb_ptr = '0;
        if (item.info.abort) begin
          if (stall != 0) begin
            status.ready_at = cycle + $urandom_range(400, 10);
          end
          status.abort = 1'b1;
          status.rb_ptr = item.info.rb_ptr;
          status_queue.push_back(status);
          bundle_count = 0;
        end else begin
          regs = bundle_size(desc_rd_cfg_est.bundle);
          if (bundle_count != 0 && item.info.tag != bundle_tag) begin
            fail("DMRS item of a new CCE inside an open bundle");
          end
          if (bundle_count == 0) begin
            bundle_first = item.info.reg_seq;
            bundle_tag = item.info.tag;
            if (item.info.reg_in_cce % 3'(regs) != 0 || item.info.k != 2'd0) begin
              fail("bundle does not start on its first REG");
            end
          end
          if (item.info.k != 2'(bundle_count % 3)
              || item.info.reg_seq != bundle_first + 8'(bundle_count / 3)) begin
            fail($sformatf("DMRS item order: k %0d seq %0d", item.info.k, item.info.reg_seq));
          end
          bundle_words[bundle_count / 3][64 * (bundle_count % 3) +: 64] =
            {item.info.crb, item.info.symbol, item.info.k, item.info.reg_in_cce,
             item.data[45:0]};
          bundle_count++;
          if (bundle_count == 3 * regs) begin
            for (int r = 0; r < regs; r++) begin
              estimate_mem[bundle_first + 8'(r)] = bundle_words[r];
            end
            write_busy <= regs;
            status.abort = 1'b0;
            status.first_reg_seq = bundle_first;
            status.regs = 3'(regs);
            status_queue.push_back(status);
            bundle_count = 0;
          end
        end
      end

      if (bs_valid && bs_ready) begin
        void'(status_queue.pop_front());
      end
      bs_valid <= status_queue.size() != 0 && status_queue[0].ready_at <= cycle;
      if (status_queue.size() != 0) begin
        bs_tag <= status_queue[0].tag;
        bs_abort <= status_queue[0].abort;
        bs_first_reg_seq <= status_queue[0].first_reg_seq;
        bs_regs <= status_queue[0].regs;
        bs_rb_ptr <= status_queue[0].rb_ptr;
      end

      // taken after the pop, so that the descriptor read above belongs to the item popped
      if (dm_valid && dm_ready) begin
        dmrs_queue.push_back('{data: dm_data, info: dm_info});
      end
    end
  end

  // PRECOMPUTE STUB
  logic [191:0] loaded_word;
  bit           word_waiting = 1'b0;
  int           load_edge = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (ch_load) begin
        if (!ch_ready) begin
          fail("ch_load while ch_ready is low");
        end
        loaded_word = ch_word;
        word_waiting = 1'b1;
        load_edge = cycle;
        ch_ready <= 1'b0;
      end
      if (rd_slot_valid && rd_slot.reg_first) begin
        if (!word_waiting) begin
          fail("REG started without its terms");
        end
        if (cycle - load_edge < CH_LOAD_CYCLES) begin
          fail($sformatf("REG started %0d cycles after its load", cycle - load_edge));
        end
        word_waiting = 1'b0;
        ch_ready <= 1'b1;
      end
    end
  end

  // CLASSIFIER STUB
  int desc_free_at [$];
  int ll_free_at [$];
  int last_ll_free = 0;

  always @(posedge clk) begin
    desc_free <= desc_free_at.size() != 0 && desc_free_at[0] <= cycle;
    if (desc_free_at.size() != 0 && desc_free_at[0] <= cycle) begin
      void'(desc_free_at.pop_front());
    end
    ll_free <= ll_free_at.size() != 0 && ll_free_at[0] <= cycle;
    if (ll_free_at.size() != 0 && ll_free_at[0] <= cycle) begin
      void'(ll_free_at.pop_front());
    end
  end

  task automatic close_cce();
    int free_at;
    desc_free_at.push_back(cycle + 12);
    free_at = cycle + 16 + slow + (stall != 0 ? $urandom_range(400) : 54);
    if (free_at <= last_ll_free) begin
      free_at = last_ll_free + 1;
    end
    last_ll_free = free_at;
    ll_free_at.push_back(free_at);
  endtask

  // SLOT CHECKER
  int  cce_number = 0;
  int  data_base = 0;
  int  reg_base = 0;
  int  slot_count = 0;
  int  last_slot = -100;
  int  first_slot = -1;
  int  slots = 0;
  int  dropped = 0;
  int  markers = 0;
  bit  slots_done = 1'b0;

  assign desc_rd_tag_cls = rd_slot.tag;

  always @(posedge clk) begin
    if (rst_n && dropped_re) begin
      dropped++;
    end
    if (rst_n && rd_slot_valid) begin
      logic [31:0] record;
      int          res;
      int          regs;
      record = cce_mem[cce_number];
      res = int'(record[7:0]);
      regs = int'(record[15:8]);
      if (record[19:16] == 4'd0) begin
        fail("slot after the last CCE");
      end
      if (cycle - last_slot < 4) begin
        fail($sformatf("slots %0d cycles apart", cycle - last_slot));
      end
      last_slot = cycle;
      if (first_slot < 0) begin
        first_slot = cycle;
      end
      slots++;
      if (rd_slot.tag != 4'(cce_number) || rd_slot.ll_slot != 5'(cce_number % LL_PLACES)) begin
        fail($sformatf("CCE %0d: tag %0d ll_slot %0d", cce_number, rd_slot.tag, rd_slot.ll_slot));
      end
      if ({desc_rd_cfg_cls.nid_serving[7:0], desc_rd_cfg_cls.bundle} != record[29:20]) begin
        fail($sformatf("CCE %0d: snapshot %0h, expected %0h", cce_number,
                       {desc_rd_cfg_cls.nid_serving[7:0], desc_rd_cfg_cls.bundle}, record[29:20]));
      end
      if (rd_slot.is_re) begin
        if (rd_slot.abort || rd_slot.index != 6'(slot_count)) begin
          fail($sformatf("CCE %0d: RE slot index %0d, expected %0d", cce_number, rd_slot.index,
                         slot_count));
        end
        if (slot_count < res && rd_data !== data_mem[data_base + slot_count]) begin
          fail($sformatf("CCE %0d RE %0d: data %h", cce_number, slot_count, rd_data));
        end
        if (rd_slot.reg_first != (slot_count % 9 == 0)) begin
          fail($sformatf("CCE %0d RE %0d: reg_first %0d", cce_number, slot_count,
                         rd_slot.reg_first));
        end
        if (rd_slot.reg_first && slot_count / 9 < regs
            && loaded_word !== reg_mem[reg_base + slot_count / 9]) begin
          fail($sformatf("CCE %0d REG %0d: estimate word %h", cce_number, slot_count / 9,
                         loaded_word));
        end
        if (rd_slot.last != (slot_count == CCE_DATA_RES - 1)) begin
          fail($sformatf("CCE %0d RE %0d: last %0d", cce_number, slot_count, rd_slot.last));
        end
        slot_count++;
        if (rd_slot.last) begin
          if (record[19:16] != 4'd1) begin
            fail($sformatf("CCE %0d decided, expected an abort", cce_number));
          end
        end
      end else begin
        markers++;
        if (!rd_slot.last || !rd_slot.abort) begin
          fail("marker slot without last and abort");
        end
        if (record[19:16] != 4'd2) begin
          fail($sformatf("CCE %0d aborted, expected a decision", cce_number));
        end
      end
      if (rd_slot.last) begin
        close_cce();
        data_base += res;
        reg_base += regs;
        slot_count = 0;
        cce_number++;
        if (cce_mem[cce_number] == 32'd0) begin
          slots_done = 1'b1;
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/unit_ctrl/v1";
    end
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("workload=%d", workload));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slow=%d", slow));
    void'($urandom(seed));
    $readmemh({dir, "/re.hex"}, re_mem);
    $readmemh({dir, "/cce.hex"}, cce_mem);
    $readmemh({dir, "/data.hex"}, data_mem);
    $readmemh({dir, "/reg.hex"}, reg_mem);
    $readmemh({dir, "/dropped.hex"}, dropped_mem);

    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    if (re_ready) begin
      fail("re_ready high before any context is loaded");
    end

    fork
      drive_stream();
      begin
        repeat (WATCHDOG) @(posedge clk);
        fail("watchdog");
        $fatal(1, "ctrl unit: watchdog after %0d cycles", WATCHDOG);
      end
    join_any
    wait (slots_done);
    repeat (100) @(posedge clk);

    if (dropped != int'(dropped_mem[0])) begin
      fail($sformatf("dropped %0d REs, expected %0d", dropped, dropped_mem[0]));
    end
    $display("ctrl unit: %0d CCEs, %0d markers, %0d REs accepted, %0d dropped", cce_number, markers,
             accepted, dropped);
    if (accepted > 1) begin
      $display("FIGURE cycles_per_re %0.3f",
               real'(last_accept - first_accept) / real'(accepted - 1));
    end
    $display("FIGURE cycles_per_slot %0.3f", real'(last_slot - first_slot) / real'(slots - 1));
    if (workload != 0 && real'(last_accept - first_accept) > 3.1 * real'(accepted - 1)) begin
      fail("throughput below one RE every 3.1 cycles");
    end
    if (workload != 0 && real'(last_slot - first_slot) > 4.05 * real'(slots - 1)) begin
      fail("slot rate below one every 4.05 cycles");
    end
    if (errors != 0) begin
      $fatal(1, "ctrl unit: %0d errors", errors);
    end
    $display("ctrl unit: PASS");
    $finish;
  end

endmodule
