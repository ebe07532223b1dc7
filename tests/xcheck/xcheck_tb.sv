// Four-state check that no control output of the block is unknown after reset.
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int RE_LINES = 8192;
  localparam int APB_LINES = 4096;
  localparam int CCE_RES = 72;
  localparam int BEATS = 54;
  localparam real CORE_PERIOD_NS = 0.741;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int STALL_CYCLES = 20000;
  localparam int SHOWN = 20;

  // REGISTER MAP
  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_MODE0 = 12'h04C;
  localparam logic [11:0] ADDR_MODE1 = 12'h08C;
  localparam logic [3:0]  PRUNED_MASK = 4'b0111;   // 64QAM off

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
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
  // The variant "full_then_pruned" runs its first CCE with the case's own
  // class mask and then commits 64QAM pruned. "pruned_from_reset" prunes
  // 64QAM in the first commit after reset, so those lanes are never clocked.
  string variant = "pruned_from_reset";
  string case_dir = "tests/cases/basic_b2_1sym";
  int    cces = 2;
  int    failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= SHOWN) begin
      $error("XCHECK FAIL [%s] %s at %0.3f ns", variant, text, $realtime);
    end
  endfunction

  task automatic finish_check(string reason);
    if (reason != "") begin
      fail(reason);
    end
    if (failures == 0) begin
      $display("XCHECK PASS (%s, %s)", variant, case_dir);
    end else begin
      $display("XCHECK FAIL: %0d failures (%s, %s)", failures, variant, case_dir);
    end
    $finish;
  endtask

  // FOUR-STATE SIMULATOR
  // A two-state simulator reads this never-driven variable as a known value
  // and would pass every check below, so the run stops instead.
  logic never_driven;

  initial begin
    #0.001;
    if (never_driven !== 1'bx) begin
      finish_check("the simulator is not four-state, so X cannot be checked");
    end
  end

  // CLOCKS
  initial begin
    #0.25;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #3.3;
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  // Inputs change a fifth of a period after the edge.
  task automatic core_step();
    @(posedge core_clk);
    #(CORE_PERIOD_NS * 0.2);
  endtask

  task automatic apb_step();
    @(posedge apb_clk);
    #(APB_PERIOD_NS * 0.1);
  endtask

  // UNKNOWN OUTPUTS
  // Control outputs are checked on every falling edge of their clock once
  // their reset has been released, data outputs whenever their valid is high.
  bit core_watch = 1'b0;
  bit apb_watch = 1'b0;

  always @(negedge core_clk) begin
    if (core_watch) begin
      if ($isunknown({re_ready, llr_valid, llr_last, cls_valid, cls_error})) begin
        fail($sformatf("core control output unknown: re_ready %b llr_valid %b llr_last %b cls_valid %b cls_error %b",
                       re_ready, llr_valid, llr_last, cls_valid, cls_error));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out unknown: %b", scan_out));
      end
      if (llr_valid === 1'b1 && $isunknown({llr_data, cls_class, cls_margin})) begin
        fail($sformatf("LLR beat with unknown data: llr_data %h cls_class %b cls_margin %h",
                       llr_data, cls_class, cls_margin));
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_watch && $isunknown({apb_pready, apb_pslverr})) begin
      fail($sformatf("APB control output unknown: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
    end
  end

  // RESETS
  // Both resets are low from time zero, for exactly their minimum lengths,
  // with every input idle. Before release the ports must show their reset
  // values.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD_NS * 0.2);
    if (re_ready !== 1'b0 || llr_valid !== 1'b0 || cls_valid !== 1'b0 || cls_error !== 1'b0) begin
      fail($sformatf("core reset: re_ready %b llr_valid %b cls_valid %b cls_error %b, all must be 0",
                     re_ready, llr_valid, cls_valid, cls_error));
    end
    core_rst_n = 1'b1;
    core_watch = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    #(APB_PERIOD_NS * 0.1);
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0) begin
      fail($sformatf("APB reset: apb_pready %b apb_pslverr %b apb_prdata %h, all must be 0",
                     apb_pready, apb_pslverr, apb_prdata));
    end
    apb_rst_n = 1'b1;
    apb_watch = 1'b1;
  end

  // APB ACCESSES
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic refused);
    int waited;
    apb_step();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_step();
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
      if (++waited > 16) begin
        finish_check($sformatf("APB access to %h not completed", address));
      end
    end
    read_data = apb_prdata;
    refused = apb_pslverr;
    if (!write && $isunknown(read_data)) begin
      fail($sformatf("APB read of %h returned unknown data %h", address, read_data));
    end
    #(APB_PERIOD_NS * 0.1);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        refused;
    apb_access(1'b1, address, data, unused, refused);
    if (refused !== 1'b0) begin
      fail($sformatf("APB write of %h to %h refused (pslverr %b)", data, address, refused));
    end
  endtask

  task automatic wait_commit();
    logic [31:0] status;
    logic        refused;
    for (int poll = 0; poll < 64; poll++) begin
      apb_access(1'b0, ADDR_STATUS, '0, status, refused);
      if (status[0] === 1'b0) return;
    end
    finish_check("STATUS.busy did not clear after a commit");
  endtask

  // CASE DATA
  // The case's APB segments are replayed with every MODE write given the
  // pruned class mask where the variant asks for it.
  logic [159:0] re_mem [0:RE_LINES-1];
  logic [47:0]  apb_mem [0:APB_LINES-1];
  int           apb_next = 0;
  logic [31:0]  mode_value [2];
  logic [1:0]   mode_seen = 2'b00;
  bit           prune_modes = 1'b0;

  function automatic logic [31:0] pruned(logic [31:0] mode);
    return {mode[31:8], PRUNED_MASK, mode[3:0]};
  endfunction

  task automatic run_segment();
    logic [31:0] unused;
    logic        refused;
    logic [47:0] item;
    forever begin
      item = apb_mem[apb_next++];
      if ($isunknown(item) || item[47:44] == 4'hF) break;
      if (item[43:32] == ADDR_MODE0 || item[43:32] == ADDR_MODE1) begin
        mode_value[item[43:32] == ADDR_MODE1] = item[31:0];
        mode_seen[item[43:32] == ADDR_MODE1] = 1'b1;
        if (prune_modes) begin
          item[31:0] = pruned(item[31:0]);
        end
      end
      case (item[47:44])
        4'h1:    apb_write(item[43:32], item[31:0]);
        4'h2:    apb_access(1'b1, item[43:32], item[31:0], unused, refused);
        default: apb_access(1'b0, item[43:32], '0, unused, refused);
      endcase
    end
    wait_commit();
  endtask

  task automatic commit_pruned();
    if (mode_seen[0]) apb_write(ADDR_MODE0, pruned(mode_value[0]));
    if (mode_seen[1]) apb_write(ADDR_MODE1, pruned(mode_value[1]));
    apb_write(ADDR_COMMIT, {30'd0, mode_seen});
    wait_commit();
  endtask

  // OUTPUT COUNT
  int beats = 0;
  int decided = 0;
  int aborted = 0;

  always @(posedge core_clk) begin
    if (core_watch && llr_valid === 1'b1 && llr_ready === 1'b1) begin
      beats++;
      if (llr_last === 1'b1) decided++;
    end
    if (core_watch && cls_error === 1'b1) begin
      aborted++;
    end
  end

  // STIMULUS
  initial begin
    int line;
    int taken;
    int stalled;
    logic [159:0] item;

    void'($value$plusargs("variant=%s", variant));
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("cces=%d", cces));
    if (variant != "pruned_from_reset" && variant != "full_then_pruned") begin
      finish_check($sformatf("unknown variant %s", variant));
    end
    re_mem[0] = 'x;
    apb_mem[0] = 'x;
    $readmemh({case_dir, "/re.hex"}, re_mem);
    $readmemh({case_dir, "/apb.hex"}, apb_mem);
    if ($isunknown(re_mem[0]) || $isunknown(apb_mem[0])) begin
      finish_check($sformatf("cannot read the case in %s", case_dir));
    end

    wait (core_watch && apb_watch);
    repeat (4) apb_step();
    prune_modes = variant == "pruned_from_reset";
    run_segment();

    line = 0;
    taken = 0;
    while (taken < cces * CCE_RES) begin
      item = re_mem[line++];
      if ($isunknown(item) || item[159]) break;
      if (variant == "full_then_pruned" && taken == CCE_RES) begin
        commit_pruned();
      end
      if (item[152]) begin
        run_segment();
      end
      repeat (item[151:144]) core_step();
      core_step();
      re_valid = 1'b1;
      re_tag = item[143:128];
      re_data = item[127:0];
      stalled = 0;
      forever begin
        @(posedge core_clk);
        if (re_ready === 1'b1) break;
        if (++stalled > STALL_CYCLES) begin
          finish_check($sformatf("re_ready stayed low for %0d cycles at RE %0d", STALL_CYCLES, taken));
        end
      end
      taken++;
      #(CORE_PERIOD_NS * 0.2);
      re_valid = 1'b0;
    end
    if (taken < cces * CCE_RES) begin
      finish_check($sformatf("the case ends after %0d REs", taken));
    end

    stalled = 0;
    while (decided + aborted < cces && stalled < STALL_CYCLES) begin
      core_step();
      stalled++;
    end
    $display("xcheck: %0d REs taken, %0d CCEs decided, %0d aborted, %0d beats", taken, decided, aborted, beats);
    if (decided + aborted < cces) begin
      finish_check($sformatf("%0d of %0d CCEs left the block", decided + aborted, cces));
    end
    repeat (64) core_step();
    finish_check("");
  end

  // TIME LIMIT
  initial begin
    #200us;
    finish_check("run longer than 200 us");
  end

endmodule
