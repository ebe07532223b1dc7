// Unit testbench of the APB register file and the core side of its crossing.
module pdcch_apb_regs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pdcch_pkg::*;

  localparam int MAX_OPS     = 20000;
  localparam int MAX_CONFIGS = 4096;

  localparam int OP_WRITE          = 1;
  localparam int OP_READ           = 2;
  localparam int OP_SETTLE         = 3;
  localparam int OP_CHECK_CTX      = 4;
  localparam int OP_PULSES         = 5;
  localparam int OP_WAIT           = 6;
  localparam int OP_APB_RESET      = 7;
  localparam int OP_CORE_RESET     = 8;
  localparam int OP_RESET_IN_COMMIT = 9;
  localparam int OP_ACROSS_RESET   = 10;
  localparam int OP_END            = 15;

  // CLOCKS AND RESETS
  logic apb_clk = 1'b0;
  logic core_clk = 1'b0;
  logic apb_rst_in_n = 1'b0;
  logic core_rst_in_n = 1'b0;
  logic apb_rst_n;
  logic core_rst_n;
  logic scan_en = 1'b0;

  always #5 apb_clk = ~apb_clk;
  always #0.3705 core_clk = ~core_clk;

  pdcch_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_in_n),
    .rst_out_n (apb_rst_n)
  );

  pdcch_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_in_n),
    .rst_out_n (core_rst_n)
  );

  // DUT
  logic             psel = 1'b0;
  logic             penable = 1'b0;
  logic             pwrite = 1'b0;
  logic [11:0]      paddr = '0;
  logic [31:0]      pwdata = '0;
  logic [31:0]      prdata;
  logic             pready_reg;
  logic             pready;
  logic             pslverr;
  logic             commit_req;
  logic             commit_busy;
  pdcch_cfg_t [1:0] hold_cfg;
  logic [1:0]       hold_mask;
  logic             commit_ack;
  pdcch_cfg_t [1:0] ctx_cfg;
  logic [1:0]       ctx_loaded;
  logic [3:0]       pulse = '0;
  logic             stat_req;
  logic [63:0]      stat_data;
  logic             stat_ack;

  // The top gates apb_pready with the reset at the pin.
  assign pready = pready_reg && apb_rst_n;

  pdcch_apb_regs u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .scan_en     (scan_en),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_prdata  (prdata),
    .apb_pready  (pready_reg),
    .apb_pslverr (pslverr),
    .commit_req  (commit_req),
    .commit_busy (commit_busy),
    .hold_cfg    (hold_cfg),
    .hold_mask   (hold_mask),
    .commit_ack  (commit_ack),
    .stat_req    (stat_req),
    .stat_data   (stat_data),
    .stat_ack    (stat_ack)
  );

  pdcch_cfg_sync u_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .apb_rst_n   (apb_rst_n),
    .commit_req  (commit_req),
    .commit_busy (commit_busy),
    .hold_cfg    (hold_cfg),
    .hold_mask   (hold_mask),
    .commit_ack  (commit_ack),
    .ctx_cfg     (ctx_cfg),
    .ctx_loaded  (ctx_loaded),
    .cce_decided (pulse[0]),
    .cce_aborted (pulse[1]),
    .fallback    (pulse[2]),
    .dropped_re  (pulse[3]),
    .stat_req    (stat_req),
    .stat_data   (stat_data),
    .stat_ack    (stat_ack)
  );

  // VECTORS
  logic [79:0]  ops [MAX_OPS];
  logic [128:0] configs [MAX_CONFIGS];
  string        dir;
  int           errors = 0;
  int           seed;

  // CORE PULSES
  int pending [4] = '{0, 0, 0, 0};

  always @(negedge core_clk) begin
    for (int kind = 0; kind < 4; kind++) begin
      pulse[kind] <= core_rst_n && pending[kind] > 0;
      if (core_rst_n && pending[kind] > 0) begin
        pending[kind] = pending[kind] - 1;
      end
    end
  end

  // UNKNOWN OUTPUTS
  always @(negedge apb_clk) begin
    if (apb_rst_n && $isunknown({pready, pslverr, prdata, commit_req, stat_ack})) begin
      $display("BENCH FAIL: unknown APB side output at %0t", $time);
      errors++;
    end
  end

  always @(negedge core_clk) begin
    if (core_rst_n && $isunknown({commit_ack, stat_req, ctx_loaded})) begin
      $display("BENCH FAIL: unknown core side output at %0t", $time);
      errors++;
    end
  end

  // APB ACCESSES
  // Inputs change 1 ns after an edge and outputs are read 1 ns before one.
  // An access normally starts at the next edge, or in the current cycle
  // where start_now is set.
  logic start_now = 1'b0;
  logic wait_allowed = 1'b0;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic err);
    if (!start_now) begin
      @(posedge apb_clk);
      #1;
    end
    start_now = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    #8;
    if (!pready) begin
      if (!wait_allowed) begin
        $display("BENCH FAIL: wait state at %0t", $time);
        errors++;
      end
      while (!pready) begin
        #10;
      end
    end
    rdata = prdata;
    err = pslverr;
    @(posedge apb_clk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwdata = $urandom;
    paddr = 12'($urandom);
  endtask

  task automatic settle();
    logic [31:0] status;
    logic        err;
    int          polls;
    polls = 0;
    do begin
      apb_access(1'b0, 12'h008, 32'd0, status, err);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0]) begin
      $display("BENCH FAIL: busy does not clear");
      errors++;
    end
  endtask

  // RESETS
  // Each reset asserts at a random point of a cycle and lasts its minimum
  // length: 4 apb_clk or 16 core_clk rising edges.
  task automatic apb_reset_pulse();
    #($urandom_range(9000) * 1ps);
    apb_rst_in_n = 1'b0;
    #0.01;
    if (pready) begin
      $display("BENCH FAIL: apb_pready high in APB reset");
      errors++;
    end
    repeat (4) @(posedge apb_clk);
    #0.5;
    if (prdata != 32'd0 || pslverr || pready) begin
      $display("BENCH FAIL: APB outputs in reset prdata %h pslverr %b pready %b", prdata, pslverr,
               pready);
      errors++;
    end
    apb_rst_in_n = 1'b1;
  endtask

  // The commit's state where a core reset asserts: under way while the APB
  // side's busy_q is set, ended once it has been clear for more than four
  // core edges (the crossing of busy_q into the core takes two or three).
  int busy_low_edges = 0;
  bit reset_under_way = 1'b0;
  bit reset_after_end = 1'b0;

  always @(posedge core_clk) begin
    if (u_apb.busy_q === 1'b1) busy_low_edges <= 0;
    else if (busy_low_edges < 1000) busy_low_edges <= busy_low_edges + 1;
  end

  task automatic core_reset_pulse();
    #($urandom_range(700) * 1ps);
    reset_under_way = u_apb.busy_q === 1'b1;
    reset_after_end = u_apb.busy_q === 1'b0 && busy_low_edges > 4;
    core_rst_in_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #0.1;
    core_rst_in_n = 1'b1;
  endtask

  // First APB access in the first cycle after the synchronized reset releases.
  task automatic after_apb_reset();
    logic [31:0] value;
    logic        err;
    wait (apb_rst_n === 1'b1);
    #1;
    start_now = 1'b1;
    apb_access(1'b0, 12'h010, 32'd0, value, err);
    if (value != 32'd0 || err) begin
      $display("BENCH FAIL: first COUNT0 read after APB reset %h, pslverr %b", value, err);
      errors++;
    end
  endtask

  // A decided pulse in the first cycle after the synchronized core reset releases.
  task automatic after_core_reset();
    wait (core_rst_n === 1'b1);
    pending[0] = 1;
  endtask

  // RUN
  int outcome_old = 0;
  int outcome_new = 0;
  int outcome_unloaded = 0;

  initial begin
    logic [31:0] value;
    logic        err;
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "BENCH FAIL: no +vectors=DIR");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({dir, "/ops.hex"}, ops);
    $readmemh({dir, "/configs.hex"}, configs);

    #33;
    apb_rst_in_n = 1'b1;
    #7.1;
    core_rst_in_n = 1'b1;
    wait (apb_rst_n === 1'b1 && core_rst_n === 1'b1);

    for (int i = 0; i < MAX_OPS; i++) begin
      logic [79:0] word;
      int          op;
      int          a;
      int          b;
      int          index_a;
      int          index_b;
      logic [11:0] addr;
      logic [31:0] data;
      int          ahead_ps;
      word = ops[i];
      op = int'(word[79:76]);
      a = int'(word[75:72]);
      b = int'(word[71:68]);
      index_a = int'(word[67:56]);
      index_b = int'(word[55:44]);
      addr = word[43:32];
      data = word[31:0];
      if (op == OP_END) begin
        break;
      end
      case (op)
        OP_WRITE: begin
          apb_access(1'b1, addr, data, value, err);
          if (err != a[0]) begin
            $display("BENCH FAIL: op %0d write %h to %h pslverr %b, expected %b", i, data, addr, err,
                     a[0]);
            errors++;
          end
        end
        OP_READ: begin
          apb_access(1'b0, addr, 32'd0, value, err);
          if (value != data || err) begin
            $display("BENCH FAIL: op %0d read %h gives %h pslverr %b, expected %h", i, addr, value,
                     err, data);
            errors++;
          end
        end
        OP_SETTLE: begin
          settle();
          repeat (4) @(posedge apb_clk);
        end
        OP_CHECK_CTX: begin
          if (ctx_loaded[a] != b[0] || (b[0] && ctx_cfg[a] != configs[data])) begin
            $display("BENCH FAIL: op %0d context %0d loaded %b %h, expected %b %h", i, a,
                     ctx_loaded[a], ctx_cfg[a], b[0], configs[data]);
            errors++;
          end
        end
        OP_PULSES: begin
          pending[a] = pending[a] + int'(data);
          wait (pending[a] == 0);
        end
        OP_WAIT: begin
          repeat (data) @(posedge apb_clk);
        end
        OP_APB_RESET: begin
          @(posedge apb_clk);
          apb_reset_pulse();
          wait (apb_rst_n === 1'b1);
          #1;
          start_now = 1'b1;
        end
        OP_CORE_RESET: begin
          core_reset_pulse();
          after_core_reset();
          repeat (40) @(posedge apb_clk);
        end
        OP_ACROSS_RESET: begin
          // An access whose setup phase falls in an APB reset completes with
          // wait states once apb_pready rises.
          @(posedge apb_clk);
          #1;
          apb_rst_in_n = 1'b0;
          repeat (3) @(posedge apb_clk);
          #1;
          start_now = 1'b1;
          wait_allowed = 1'b1;
          fork
            apb_access(a[0], addr, data, value, err);
            begin
              @(posedge apb_clk);
              #2;
              apb_rst_in_n = 1'b1;
            end
          join
          wait_allowed = 1'b0;
          if (err || (!a[0] && value != data)) begin
            $display("BENCH FAIL: op %0d access across the reset release gives %h pslverr %b, expected %h",
                     i, value, err, data);
            errors++;
          end
        end
        OP_RESET_IN_COMMIT: begin
          // Kind 1 resets the APB side, 2 the core and 3 both, the APB reset
          // data[31:16] core cycles after the core reset. Each starts
          // data[15:0] core cycles after the commit edge. Kind 6 resets the
          // core data[15:0] core cycles before the commit edge.
          if (a == 6) begin
            ahead_ps = 10000 - 741 * int'(data[15:0]);
            fork
              apb_access(1'b1, 12'h004, 32'(b), value, err);
              begin
                @(posedge apb_clk);
                #(ahead_ps * 1ps);
                core_reset_pulse();
                after_core_reset();
              end
            join
          end else begin
            apb_access(1'b1, 12'h004, 32'(b), value, err);
            repeat (data[15:0]) @(posedge core_clk);
            fork
              if (a[1]) begin
                core_reset_pulse();
                after_core_reset();
              end
              if (a[0]) begin
                if (a[1]) begin
                  repeat (data[31:16]) @(posedge core_clk);
                end
                apb_reset_pulse();
                after_apb_reset();
              end
            join
          end
          if (err) begin
            $display("BENCH FAIL: op %0d commit refused", i);
            errors++;
          end
          settle();
          repeat (30) @(posedge apb_clk);
          for (int k = 0; k < 2; k++) begin
            if (b[k]) begin
              if (!ctx_loaded[k]) begin
                outcome_unloaded++;
                if (!a[1] || a == 6) begin
                  $display("BENCH FAIL: op %0d context %0d lost by an APB reset", i, k);
                  errors++;
                end
                if (a == 2 && reset_under_way) begin
                  $display("BENCH FAIL: op %0d context %0d: a core reset in the commit at %0d left it unloaded",
                           i, k, data);
                  errors++;
                end
              end else if (ctx_cfg[k] == configs[index_b]) begin
                outcome_new++;
                if (a == 2 && reset_after_end) begin
                  $display("BENCH FAIL: op %0d context %0d still loaded after a core reset that came after the commit at %0d",
                           i, k, data);
                  errors++;
                end
              end else if (ctx_cfg[k] == configs[index_a] && !a[1] && a != 6) begin
                outcome_old++;
              end else begin
                $display("BENCH FAIL: op %0d context %0d torn or stale after reset %0d at %0d: %h, old %h, new %h",
                         i, k, a, data, ctx_cfg[k], configs[index_a], configs[index_b]);
                errors++;
              end
            end else if (a[1] && ctx_loaded[k]) begin
              $display("BENCH FAIL: op %0d context %0d still loaded after a core reset", i, k);
              errors++;
            end
          end
        end
        default: begin
          $display("BENCH FAIL: op %0d unknown %0d", i, op);
          errors++;
        end
      endcase
    end

    $display("reset in commit: %0d old, %0d new, %0d not loaded", outcome_old, outcome_new,
             outcome_unloaded);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
