module pdcch_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  odawara_pdcch_tb bench ();

  // SIZES
  localparam int LANES = 32;
  localparam int GROUPS = LANES / 4;
  localparam int TREES = 4;
  localparam int STAGES = 5;
  localparam int DESC_ENTRIES = 16;
  localparam int ITEM_ENTRIES = 5;
  localparam int OUT_ENTRIES = 18;
  localparam int RB_BANKS = 2;
  localparam int LL_BANKS = 4;
  localparam int CCE_DATA_RES = 54;
  localparam int HISTORY = 8;
  localparam int SHOWN = 5;

  // REGISTER GROUPS
  typedef enum int {
    DESC, ITEM, PENDING, ACTIVE, COPY, STAGE, LANE, NODE, TREE_MIN, ABSENT,
    C1, SIDE, FIELD, LIKE, WRITE, SUM, C3, OUT_QUEUE, OUT_DATA, RB_BANK, LL_BANK, KINDS
  } group_t;

  localparam string GROUP_NAME [KINDS] = '{
    "descriptor queue entry", "estimator item queue entry", "precompute pending word",
    "precompute active word", "precompute RE copy", "array stage register", "lane stage",
    "tree group node", "tree minimum", "tree absent register", "C1 pass minima",
    "C1 side register", "LL word field", "likelihood register", "LL write slot", "class sum",
    "C3 stage", "output queue entry", "llr_data register", "REG buffer SRAM bank", "LL SRAM bank"
  };

  // GATED CLOCKS
  logic [DESC_ENTRIES-1:0]     desc_clk;
  logic [ITEM_ENTRIES-1:0]     item_clk;
  logic [STAGES-1:0]           stage_clk;
  logic [LANES-1:0][2:0]       lane_clk;
  logic [TREES-1:0][GROUPS-1:0] node_clk;
  logic [TREES-1:0]            min_clk;
  logic [TREES-1:0]            absent_clk;
  logic [3:0]                  field_clk;
  logic [3:0]                  sum_clk;
  logic [OUT_ENTRIES-1:0]      out_clk;
  logic [RB_BANKS-1:0]         rb_bank_clk;
  logic [LL_BANKS-1:0]         ll_bank_clk;

  for (genvar i = 0; i < DESC_ENTRIES; i++) begin : g_desc
    assign desc_clk[i] = bench.dut.u_input.u_desc_queue.g_entry[i].entry_clk;
  end

  for (genvar i = 0; i < ITEM_ENTRIES; i++) begin : g_item
    assign item_clk[i] = bench.dut.u_dmrs_estimator.u_queue.g_entry[i].entry_clk;
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    assign stage_clk[s] = bench.dut.u_metric_array.g_stage[s].clk_stage;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_clk[l][0] = bench.dut.u_metric_array.g_lane[l].u_lane.clk_m1;
    assign lane_clk[l][1] = bench.dut.u_metric_array.g_lane[l].u_lane.clk_m2;
    assign lane_clk[l][2] = bench.dut.u_metric_array.g_lane[l].u_lane.clk_m3;
  end

  for (genvar t = 0; t < TREES; t++) begin : g_tree
    for (genvar g = 0; g < GROUPS; g++) begin : g_node
      assign node_clk[t][g] = bench.dut.u_metric_array.g_tree[t].u_tree.g_node[g].clk_node;
    end
    assign min_clk[t] = bench.dut.u_metric_array.g_tree[t].u_tree.clk_min;
    assign absent_clk[t] = bench.dut.u_metric_array.g_tree[t].u_tree.clk_absent;
  end

  for (genvar c = 0; c < 4; c++) begin : g_class
    assign field_clk[c] = bench.dut.u_classifier.u_llr.g_field[c].field_clk;
    assign sum_clk[c] = bench.dut.u_classifier.u_decide.g_sum[c].sum_clk;
  end

  for (genvar i = 0; i < OUT_ENTRIES; i++) begin : g_out
    assign out_clk[i] = bench.dut.u_classifier.u_output.g_queue[i].entry_clk;
  end

  for (genvar b = 0; b < RB_BANKS; b++) begin : g_rb_bank
    assign rb_bank_clk[b] = bench.dut.u_reg_buffer.g_bank[b].bank_clk;
  end

  assign ll_bank_clk = bench.dut.u_classifier.bank_clk;

  // PASS SCHEDULE
  // Class that lane k scores in a pass, or -1 where the lane is idle.
  function automatic int lane_class(int lane, int pass);
    if (pass == 0) return (lane < 4) ? 1 : (lane == 4) ? 0 : -1;
    if (pass == 1) return (lane < 16) ? 2 : -1;
    return 3;
  endfunction

  // BROADCAST HISTORY
  // Entry d is the pass set that was broadcast d cycles before the coming edge.
  typedef struct {
    bit       valid;
    bit       is_re;
    int       pass;
    int       index;
    bit [3:0] class_enable;
  } pass_set_t;

  pass_set_t history [HISTORY];

  function automatic bit lane_used(pass_set_t set, int lane);
    int c;
    if (!set.valid || !set.is_re) return 1'b0;
    c = lane_class(lane, set.pass);
    return c >= 0 && set.class_enable[c];
  endfunction

  function automatic bit group_used(pass_set_t set, int group);
    bit used = 1'b0;
    for (int l = 4 * group; l < 4 * group + 4; l++) used |= lane_used(set, l);
    return used;
  endfunction

  // EVENTS OF THE COMING EDGE
  // Sampled in the low phase, after the inputs have settled.
  bit desc_alloc;
  bit item_push;
  bit estimate_load;
  bit slot_issue;
  bit reg_first_read;
  bit out_push;
  bit llr_valid_before;
  bit llr_ready_before;
  bit rb_write;
  int rb_write_bank;
  bit rb_abort_status;
  int rb_abort_ptr;
  bit ll_read;

  always @(negedge bench.core_clk) begin
    for (int d = HISTORY - 1; d > 0; d--) history[d] = history[d - 1];
    history[0].valid = bench.dut.u_metric_array.bcast.valid === 1'b1;
    history[0].is_re = bench.dut.u_metric_array.bcast.slot.is_re === 1'b1;
    history[0].pass = int'(bench.dut.u_metric_array.bcast.pass);
    history[0].index = int'(bench.dut.u_metric_array.bcast.slot.index);
    history[0].class_enable = bench.dut.u_metric_array.desc_rd_cfg_arr.class_enable;
    desc_alloc = bench.dut.u_input.u_desc_queue.alloc === 1'b1;
    item_push = bench.dut.u_dmrs_estimator.u_queue.push === 1'b1;
    estimate_load = bench.dut.u_precompute.ch_load === 1'b1;
    slot_issue = bench.dut.u_precompute.rd_slot_valid === 1'b1;
    reg_first_read = slot_issue && bench.dut.u_precompute.rd_slot.is_re === 1'b1
                     && bench.dut.u_precompute.rd_slot.reg_first === 1'b1;
    out_push = bench.dut.u_classifier.u_output.push === 1'b1;
    llr_valid_before = bench.llr_valid === 1'b1;
    llr_ready_before = bench.llr_ready === 1'b1;
    rb_write = bench.dut.u_reg_buffer.rb_wr_valid === 1'b1 && bench.dut.u_reg_buffer.rb_wr_ready === 1'b1;
    rb_write_bank = int'(bench.dut.u_reg_buffer.rb_wr_ptr[0]);
    rb_abort_status = bench.dut.u_reg_buffer.bs_valid === 1'b1 && bench.dut.u_reg_buffer.bs_ready === 1'b1
                      && bench.dut.u_reg_buffer.bs_abort === 1'b1;
    rb_abort_ptr = int'(bench.dut.u_reg_buffer.bs_rb_ptr);
    ll_read = bench.dut.u_classifier.u_output.rd_issue === 1'b1;
  end

  // SRAM ADDRESSES
  // The REG buffer reads its REs in the order written, and the marker of an
  // aborted CCE moves the read address past that CCE's REs, to the pointer
  // of its abort status. The output reads the 54 LL words of each decided
  // CCE in RE order, and RE r lives in LL bank r mod 4.
  int rb_read_address = 0;
  int rb_abort_ptrs [$];
  int ll_reads = 0;

  // COUNTS
  int     extra [KINDS];       // clocked while the rule says stopped
  int     missing [KINDS];     // stopped while the reset must open it
  int     pulses [KINDS];
  longint edges_judged = 0;
  longint reset_edges = 0;

  function automatic void judge(group_t group, int index, bit clocked, bit allowed, bit required);
    if (clocked) pulses[group]++;
    if (clocked && !allowed) begin
      extra[group]++;
      if (extra[group] <= SHOWN) begin
        $error("GATES %s %0d clocked at %0.3f ns with nothing to take", GROUP_NAME[group], index,
               $realtime);
      end
    end
    if (!clocked && required) begin
      missing[group]++;
      if (missing[group] <= SHOWN) begin
        $error("GATES %s %0d not clocked in reset at %0.3f ns", GROUP_NAME[group], index, $realtime);
      end
    end
  endfunction

  // EDGE CHECK
  // The synchronized reset holds from the fall of core_rst_n until the
  // second edge after its rise, and every gate checked here is open then.
  bit started = 1'b0;
  int release_edges = 2;
  int desc_next = 0;
  int item_next = 0;
  int out_next = 0;

  always @(posedge bench.core_clk) begin
    bit in_reset;
    bit judged;
    bit llr_valid_after;
    bit rb_read;
    bit rb_marker;
    int rb_read_bank;
    int ll_read_bank;

    if (bench.core_rst_n === 1'b0) begin
      started = 1'b1;
      release_edges = 0;
      in_reset = 1'b1;
    end else if (release_edges < 2) begin
      release_edges++;
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;
    end
    judged = started && bench.scan_en === 1'b0;

    if (rb_abort_status && !in_reset) rb_abort_ptrs.push_back(rb_abort_ptr);

    #(bench.period_ns / 10.0);
    llr_valid_after = bench.llr_valid === 1'b1;
    rb_read = bench.dut.u_reg_buffer.rd_slot_valid === 1'b1 && bench.dut.u_reg_buffer.rd_slot.is_re === 1'b1;
    rb_marker = bench.dut.u_reg_buffer.rd_slot_valid === 1'b1 && bench.dut.u_reg_buffer.rd_slot.abort === 1'b1;
    rb_read_bank = rb_read_address % RB_BANKS;
    ll_read_bank = (ll_reads % CCE_DATA_RES) % LL_BANKS;

    if (judged) begin
      edges_judged++;
      if (in_reset) reset_edges++;

      for (int i = 0; i < DESC_ENTRIES; i++) begin
        judge(DESC, i, desc_clk[i] === 1'b1, in_reset || (desc_alloc && desc_next == i), in_reset);
      end
      for (int i = 0; i < ITEM_ENTRIES; i++) begin
        judge(ITEM, i, item_clk[i] === 1'b1, in_reset || (item_push && item_next == i), in_reset);
      end
      judge(PENDING, 0, bench.dut.u_precompute.clk_pending === 1'b1, in_reset || estimate_load, in_reset);
      judge(ACTIVE, 0, bench.dut.u_precompute.clk_active === 1'b1, in_reset || reg_first_read, in_reset);
      judge(COPY, 0, bench.dut.u_precompute.clk_copy === 1'b1, in_reset || slot_issue, in_reset);

      for (int s = 0; s < STAGES; s++) begin
        judge(STAGE, s, stage_clk[s] === 1'b1, in_reset || history[s].valid, in_reset);
      end
      for (int l = 0; l < LANES; l++) begin
        for (int m = 0; m < 3; m++) begin
          judge(LANE, 3 * l + m, lane_clk[l][m] === 1'b1, in_reset || lane_used(history[m], l), in_reset);
        end
      end
      for (int t = 0; t < TREES; t++) begin
        for (int g = 0; g < GROUPS; g++) begin
          judge(NODE, GROUPS * t + g, node_clk[t][g] === 1'b1, in_reset || group_used(history[3], g),
                in_reset);
        end
        judge(TREE_MIN, t, min_clk[t] === 1'b1, in_reset || (history[4].valid && history[4].is_re),
              in_reset);
        judge(ABSENT, t, absent_clk[t] === 1'b1,
              in_reset || (history[4].valid && history[4].is_re && history[4].pass == 0), in_reset);
      end

      judge(C1, 0, bench.dut.u_classifier.u_llr.c1_clk === 1'b1, in_reset || history[5].valid, in_reset);
      judge(SIDE, 0, bench.dut.u_classifier.u_llr.side_clk === 1'b1,
            in_reset || (history[5].valid && history[5].pass != 3), in_reset);
      for (int c = 0; c < 4; c++) begin
        judge(FIELD, c, field_clk[c] === 1'b1,
              in_reset || (history[6].valid && history[6].is_re && history[6].pass == c), in_reset);
        judge(SUM, c, sum_clk[c] === 1'b1,
              in_reset || (history[7].valid && history[7].is_re && history[7].pass == c), in_reset);
      end
      judge(LIKE, 0, bench.dut.u_classifier.u_llr.like_clk === 1'b1, in_reset || history[6].valid, in_reset);
      judge(WRITE, 0, bench.dut.u_classifier.u_llr.write_clk === 1'b1,
            in_reset || (history[6].valid && history[6].is_re && history[6].pass == 3), in_reset);
      judge(C3, 0, bench.dut.u_classifier.u_decide.c3_clk === 1'b1, in_reset || history[7].valid, in_reset);

      for (int i = 0; i < OUT_ENTRIES; i++) begin
        judge(OUT_QUEUE, i, out_clk[i] === 1'b1, in_reset || (out_push && out_next == i), in_reset);
      end
      judge(OUT_DATA, 0, bench.dut.u_classifier.u_output.data_clk === 1'b1,
            in_reset || (llr_valid_after && (!llr_valid_before || llr_ready_before)), in_reset);

      for (int b = 0; b < RB_BANKS; b++) begin
        judge(RB_BANK, b, rb_bank_clk[b] === 1'b1,
              in_reset || (rb_write && rb_write_bank == b) || (rb_read && rb_read_bank == b), in_reset);
      end
      for (int b = 0; b < LL_BANKS; b++) begin
        judge(LL_BANK, b, ll_bank_clk[b] === 1'b1,
              in_reset || (history[7].valid && history[7].is_re && history[7].pass == 3
                           && history[7].index % LL_BANKS == b)
                       || (ll_read && ll_read_bank == b), in_reset);
      end
    end

    // entries are written in turn from entry 0 after each reset
    if (in_reset) begin
      desc_next = 0;
      item_next = 0;
      out_next = 0;
      rb_read_address = 0;
      rb_abort_ptrs.delete();
      ll_reads = 0;
    end else begin
      if (desc_alloc) desc_next = (desc_next + 1) % DESC_ENTRIES;
      if (item_push) item_next = (item_next + 1) % ITEM_ENTRIES;
      if (out_push) out_next = (out_next + 1) % OUT_ENTRIES;
      if (rb_read) rb_read_address++;
      if (rb_marker) begin
        if (rb_abort_ptrs.size() == 0) begin
          $error("GATES REG buffer marker at %0.3f ns without an abort status", $realtime);
        end else begin
          rb_read_address = rb_abort_ptrs.pop_front();
        end
      end
      if (ll_read) ll_reads++;
    end
  end

  // SELF-TEST
  // +gate_selftest holds the enable of array stage 0 on, which the check must report.
  initial begin
    if ($test$plusargs("gate_selftest")) begin
      force bench.dut.u_metric_array.g_stage[0].u_gate.enable = 1'b1;
    end
  end

  // SUMMARY
  // Printed on a fault or with +gate_report, because the bench's own verdict
  // must otherwise stay its last line.
  final begin
    int faults = 0;
    for (int g = 0; g < KINDS; g++) faults += extra[g] + missing[g];
    if (edges_judged == 0 || reset_edges == 0 || faults != 0 || $test$plusargs("gate_report")) begin
      for (int g = 0; g < KINDS; g++) begin
        $display("GATES %-28s %8d pulses %6d with nothing to take %6d missing in reset", GROUP_NAME[g],
                 pulses[g], extra[g], missing[g]);
      end
      $display("GATES %s %0d edges judged, %0d in reset, %0d faults",
               (faults == 0 && edges_judged != 0 && reset_edges != 0) ? "PASS" : "FAIL", edges_judged,
               reset_edges, faults);
      if (edges_judged == 0 || reset_edges == 0) $error("GATES no edge judged in or out of reset");
    end
  end

endmodule
