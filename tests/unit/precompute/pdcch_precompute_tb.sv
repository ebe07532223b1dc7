// Unit testbench of the metric precompute against vectors from the reference model.
module pdcch_precompute_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import pdcch_pkg::*;

  localparam int SLOT_BITS   = $bits(pdcch_slot_t);
  localparam int BCAST_BITS  = $bits(pdcch_bcast_t);
  localparam int REG_BITS    = 8 + 192;
  localparam int ITEM_BITS   = 2 + 8 + 16 + SLOT_BITS + 128;
  localparam int EXPECT_BITS = 1 + BCAST_BITS;
  localparam int MAX_REGS    = 1 << 12;
  localparam int MAX_ITEMS   = 1 << 14;
  localparam int MAX_EXPECTS = 1 << 16;
  localparam int SLOT_GAP    = 4;                   // cycles from one slot to the next
  localparam int LOAD_LEAD   = CH_LOAD_CYCLES + 1;  // from the load pulse to the first RE
  localparam int LATENCY     = 5;                   // from the slot to its pass 0

  localparam logic [1:0] ITEM_RE     = 2'd0;
  localparam logic [1:0] ITEM_MARKER = 2'd1;
  localparam logic [1:0] ITEM_RESET  = 2'd2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         ch_load = 1'b0;
  logic [191:0] ch_word = '0;
  logic         ch_ready;
  logic         rd_slot_valid = 1'b0;
  pdcch_slot_t  rd_slot = '0;
  logic [127:0] rd_data = '0;
  pdcch_bcast_t bcast;

  pdcch_precompute dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ch_load       (ch_load),
    .ch_word       (ch_word),
    .ch_ready      (ch_ready),
    .rd_slot_valid (rd_slot_valid),
    .rd_slot       (rd_slot),
    .rd_data       (rd_data),
    .bcast         (bcast)
  );

  always #0.5 clk = ~clk;

  // VECTORS
  logic [REG_BITS-1:0]    regs    [MAX_REGS];
  logic [ITEM_BITS-1:0]   items   [MAX_ITEMS];
  logic [EXPECT_BITS-1:0] expects [MAX_EXPECTS];
  logic [31:0]            counts  [3];
  string                  folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit_precompute";
    $readmemh({folder, "/precompute_count.hex"}, counts);
    $readmemh({folder, "/precompute_reg.hex"}, regs);
    $readmemh({folder, "/precompute_item.hex"}, items);
    $readmemh({folder, "/precompute_expect.hex"}, expects);
  end

  function automatic logic [127:0] noise128();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // PASS CHECKER
  // Slots that were issued and still owe passes, oldest first.
  int   owed_cycle [$];
  int   owed_expect [$];
  int   errors = 0;
  int   passes = 0;
  int   data_checked = 0;
  int   dropped = 0;
  int   cycle = 0;

  task automatic check_outputs(input bit in_reset);
    logic             check_data;
    pdcch_bcast_t     want;
    int               pass_index;
    bit               expected;

    expected = 1'b0;
    pass_index = 0;
    if (owed_cycle.size() > 0) begin
      pass_index = cycle - owed_cycle[0] - LATENCY;
      expected = pass_index >= 0 && pass_index < 4;
    end
    if (in_reset) begin
      if (bcast.valid !== 1'b0 || ch_ready !== 1'b0) begin
        errors++;
        $display("ERROR cycle %0d: bcast.valid %b ch_ready %b in reset", cycle, bcast.valid, ch_ready);
      end
      return;
    end
    if (bcast.valid !== expected) begin
      errors++;
      $display("ERROR cycle %0d: bcast.valid %b, expected %b", cycle, bcast.valid, expected);
    end
    if (!expected) return;

    {check_data, want} = expects[owed_expect[0] + pass_index];
    passes++;
    if (bcast.pass !== want.pass || bcast.slot !== want.slot) begin
      errors++;
      $display("ERROR cycle %0d: pass %0d slot %h, expected pass %0d slot %h",
               cycle, bcast.pass, bcast.slot, want.pass, want.slot);
    end
    if (check_data) begin
      data_checked++;
      if (bcast.ekw !== want.ekw) begin
        errors++;
        $display("ERROR cycle %0d pass %0d: ekw %h, expected %h", cycle, pass_index, bcast.ekw, want.ekw);
      end
      if (bcast.ti !== want.ti || bcast.tq !== want.tq) begin
        errors++;
        $display("ERROR cycle %0d pass %0d: ti %h tq %h, expected %h %h", cycle, pass_index,
                 bcast.ti, bcast.tq, want.ti, want.tq);
      end
      if (bcast.al !== want.al || bcast.be !== want.be) begin
        errors++;
        $display("ERROR cycle %0d pass %0d: al %h be %h, expected %h %h", cycle, pass_index,
                 bcast.al, bcast.be, want.al, want.be);
      end
      if (bcast.gp !== want.gp || bcast.gm !== want.gm) begin
        errors++;
        $display("ERROR cycle %0d pass %0d: gp %h gm %h, expected %h %h", cycle, pass_index,
                 bcast.gp, bcast.gm, want.gp, want.gm);
      end
    end
    if (pass_index == 3) begin
      void'(owed_cycle.pop_front());
      void'(owed_expect.pop_front());
    end
  endtask

  // REG BUFFER MODEL
  // Loads the next REG as soon as ch_ready allows (after its own delay), and
  // issues slots at the densest spacing plus each item's gap.
  int reg_next = 0;
  int reg_first_after_reset = 0;
  int load_wait = 0;
  int item_next = 0;
  int expect_next = 0;
  int last_slot = -100;
  int load_cycle [MAX_REGS];
  bit reg_started [MAX_REGS];

  task automatic next_cycle(input bit in_reset);
    logic [127:0] noise;

    @(posedge clk);
    #0.1;
    cycle++;
    check_outputs(in_reset);
    noise = noise128();
    ch_load = 1'b0;
    ch_word = {noise128(), noise[63:0]};
    rd_slot_valid = 1'b0;
    rd_slot = noise[SLOT_BITS-1:0];
    rd_data = noise128();
  endtask

  task automatic drive_load();
    logic [7:0]   delay;
    logic [191:0] word;

    if (reg_next >= int'(counts[0]) || ch_ready !== 1'b1) begin
      load_wait = 0;
      return;
    end
    if (reg_next != reg_first_after_reset && !reg_started[reg_next - 1]) return;
    {delay, word} = regs[reg_next];
    if (load_wait < int'(delay)) begin
      load_wait++;
      return;
    end
    ch_load = 1'b1;
    ch_word = word;
    load_cycle[reg_next] = cycle;
    reg_next++;
    load_wait = 0;
  endtask

  task automatic drive_slot();
    logic [1:0]           kind;
    logic [7:0]           gap;
    logic [15:0]          reg_index;
    pdcch_slot_t          slot;
    logic [127:0]         samples;

    if (item_next >= int'(counts[1])) return;
    {kind, gap, reg_index, slot, samples} = items[item_next];
    if (kind == ITEM_RESET) return;
    if (cycle - last_slot < SLOT_GAP + int'(gap)) return;
    if (kind == ITEM_RE && slot.reg_first) begin
      if (int'(reg_index) >= reg_next) return;
      if (cycle - load_cycle[reg_index[11:0]] < LOAD_LEAD) return;
      reg_started[reg_index[11:0]] = 1'b1;
    end
    rd_slot_valid = 1'b1;
    rd_slot = slot;
    rd_data = samples;
    owed_cycle.push_back(cycle);
    owed_expect.push_back(expect_next);
    expect_next += 4;
    last_slot = cycle;
    item_next++;
  endtask

  task automatic do_reset();
    logic [1:0]   kind;
    logic [7:0]   wait_cycles;
    logic [15:0]  length;
    logic [SLOT_BITS-1:0] unused_slot;
    logic [127:0] unused_samples;

    {kind, wait_cycles, length, unused_slot, unused_samples} = items[item_next];
    while (cycle - last_slot < int'(wait_cycles)) next_cycle(1'b0);
    rst_n = 1'b0;
    foreach (owed_cycle[i]) begin
      dropped += 4 - (cycle - owed_cycle[i] - LATENCY + 1 > 0 ? cycle - owed_cycle[i] - LATENCY + 1 : 0);
    end
    owed_cycle.delete();
    owed_expect.delete();
    next_cycle(1'b0);
    for (int i = 1; i < int'(length); i++) next_cycle(1'b1);
    rst_n = 1'b1;
    item_next++;
    for (int r = 0; r < MAX_REGS; r++) reg_started[r] = 1'b0;
    reg_next = 0;
    if (item_next < int'(counts[1])) begin
      {kind, wait_cycles, length, unused_slot, unused_samples} = items[item_next];
      reg_next = int'(length);
    end
    reg_first_after_reset = reg_next;
    load_wait = 0;
  endtask

  initial begin
    logic [1:0] kind;

    repeat (20) next_cycle(1'b1);
    rst_n = 1'b1;
    if (counts[0] == 0 || counts[0] > MAX_REGS || counts[1] == 0 || counts[1] > MAX_ITEMS
        || counts[2] == 0 || counts[2] > MAX_EXPECTS) begin
      $display("BENCH FAIL: no vectors in %s", folder);
      $finish;
    end

    while (item_next < int'(counts[1])) begin
      kind = items[item_next][ITEM_BITS-1 -: 2];
      if (kind == ITEM_RESET) begin
        do_reset();
      end else begin
        next_cycle(1'b0);
        drive_load();
        drive_slot();
      end
    end
    repeat (LATENCY + 8) next_cycle(1'b0);

    if (owed_cycle.size() != 0) begin
      errors++;
      $display("ERROR %0d slots still owe passes", owed_cycle.size());
    end
    if (passes + dropped != int'(counts[2])) begin
      errors++;
      $display("ERROR %0d passes seen and %0d dropped by resets, expected %0d", passes, dropped, counts[2]);
    end
    if (reg_next != int'(counts[0])) begin
      errors++;
      $display("ERROR %0d REGs loaded, expected %0d", reg_next, counts[0]);
    end
    $display("%0d cycles, %0d REGs, %0d passes (%0d with data checked, %0d dropped by resets), %0d errors",
             cycle, reg_next, passes, data_checked, dropped, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog at cycle %0d, item %0d", cycle, item_next);
    $finish;
  end

endmodule
