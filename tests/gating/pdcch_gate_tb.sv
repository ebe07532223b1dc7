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
`ifdef PDCCH_WIDE_MEMORY
  localparam int LL_BANKS = 1;
  localparam int LL_WORD_RES = 4;
  localparam int STORE_GATES = 2;
`else
  localparam int LL_BANKS = 4;
  localparam int LL_WORD_RES = 1;
  localparam int STORE_GATES = 1;
`endif
  localparam int CCE_DATA_RES = 54;
  localparam int HISTORY = 9;
  localparam int SHOWN = 5;
  localparam int GOLD_ENTRIES = 2;
  localparam int GOLD_BUSY_EDGES = 12;
  localparam int PRODUCT_STAGES = 5;
  localparam int DIVIDE_EDGES = 13;
  localparam int LL_FIFO_ENTRIES = 3;
  localparam int TERM_KINDS = 6;
  localparam int CONTEXTS = 2;
  localparam int CONTEXT_REGS = 6;
  localparam int SNAPSHOT_GAP = 768;

  // REGISTER GROUPS
  typedef enum int {
    DESC, ITEM, GOLD_HEADER, GOLD_ENGINE, GOLD_ENTRY, RECORD, ANTENNA, RING, SOLVER_SUMS,
    SOLVER_RECORD, DETERMINANT, DIVIDER, PRODUCT, WORD, STORE, STATUS_PLACE,
    PENDING, ACTIVE, COPY, PRE_STAGE, ZI_RESULT, ZS_RESULT, RHO_SUM, EI_SUM, TERM_BANK, SCALE,
    SLOT_HOLD, PASS_SLOT, PASS_TERMS, PASS_T, BROADCAST,
    STAGE, LANE, NODE, TREE_MIN, ABSENT,
    C1, SIDE, FIELD, LIKE, WRITE, SUM, C3, FOLD, DONE, OUT_QUEUE, LL_FIFO, OUT_DATA, RB_BANK,
    LL_BANK, CONTEXT, CORE_SNAPSHOT, RESPONSE, STAGED, HOLD, HOLD_MASK, APB_SNAPSHOT,
`ifdef PDCCH_WIDE_MEMORY
    LL_HOLD,
`endif
    KINDS
  } group_t;

  localparam string GROUP_NAME [KINDS] = '{
    "descriptor queue entry", "estimator item queue entry", "Gold header register",
    "Gold engine", "Gold result entry", "bundle record", "antenna stage", "sum ring",
    "solver bundle sums", "solver bundle record", "determinant register", "divider",
    "solver product stage", "estimate word", "estimate store SRAMs", "bundle status place",
    "precompute pending word", "precompute active word", "precompute RE copy",
    "precompute product stage", "zi result register", "zs result register", "rho sum register",
    "Ei sum register", "REG term bank", "scale lane", "slot hold", "pass slot register",
    "pass terms", "pass TI and TQ terms", "broadcast register",
    "array stage register", "lane stage", "tree group node", "tree minimum", "tree absent register",
    "C1 pass minima", "C1 side register", "LL word field", "likelihood register", "LL write slot",
    "class sum", "C3 stage", "winner and runner-up", "decision register", "output queue entry",
    "LL read FIFO entry", "llr_data register", "REG buffer SRAM bank", "LL SRAM bank",
    "core contexts", "core status snapshot", "APB response registers", "APB staged register",
    "commit holding register", "commit holding mask", "APB status snapshot"
`ifdef PDCCH_WIDE_MEMORY
    , "LL word holding register"
`endif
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
  logic [STORE_GATES-1:0]      store_clk;
  logic [LL_WORD_RES-2:0]      ll_hold_clk;
  logic [GOLD_ENTRIES-1:0]     gold_entry_clk;
  logic [PRODUCT_STAGES-1:0]   product_clk;
  logic [1:0]                  status_clk;
  logic [1:0]                  pre_stage_clk;
  logic [1:0][TERM_KINDS-1:0]  term_clk;
  logic [1:0]                  scale_clk;
  logic [LL_FIFO_ENTRIES-1:0]  ll_fifo_clk;
  logic [CONTEXTS-1:0][CONTEXT_REGS-1:0] staged_clk;
  logic [CONTEXTS-1:0]         hold_clk;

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

`ifdef PDCCH_WIDE_MEMORY
  assign ll_bank_clk = bench.dut.u_classifier.u_ll_store.macro_clk;
  assign store_clk = {bench.dut.u_dmrs_estimator.store_high_clk, bench.dut.u_dmrs_estimator.store_clk};
  for (genvar s = 0; s < LL_WORD_RES - 1; s++) begin : g_ll_hold
    assign ll_hold_clk[s] = bench.dut.u_classifier.u_ll_store.g_hold[s].hold_clk;
  end
`else
  assign ll_bank_clk = bench.dut.u_classifier.bank_clk;
  assign store_clk = bench.dut.u_dmrs_estimator.store_clk;
`endif

  for (genvar i = 0; i < GOLD_ENTRIES; i++) begin : g_gold
    assign gold_entry_clk[i] = bench.dut.u_dmrs_estimator.u_gold.g_entry[i].entry_clk;
  end

  assign product_clk = {bench.dut.u_dmrs_estimator.u_solver.u_product.m2_clk,
                        bench.dut.u_dmrs_estimator.u_solver.u_product.m1_clk,
                        bench.dut.u_dmrs_estimator.u_solver.u_product.s2_clk,
                        bench.dut.u_dmrs_estimator.u_solver.u_product.s1_clk,
                        bench.dut.u_dmrs_estimator.u_solver.u_product.s0_clk};
  assign status_clk = {bench.dut.u_reg_buffer.next_clk, bench.dut.u_reg_buffer.head_clk};
  assign pre_stage_clk = {bench.dut.u_precompute.u_array.clk_p2, bench.dut.u_precompute.u_array.clk_p1};
  assign scale_clk = {bench.dut.u_precompute.u_lane_im.clk_s1, bench.dut.u_precompute.u_lane_re.clk_s1};

  // terms E, W1, AB1, W23, AB2, AB3 from bit 0
  for (genvar b = 0; b < 2; b++) begin : g_term
    assign term_clk[b] = {bench.dut.u_precompute.clk_ab3[b], bench.dut.u_precompute.clk_ab2[b],
                          bench.dut.u_precompute.clk_w23[b], bench.dut.u_precompute.clk_ab1[b],
                          bench.dut.u_precompute.clk_w1[b], bench.dut.u_precompute.clk_e[b]};
  end

  for (genvar i = 0; i < LL_FIFO_ENTRIES; i++) begin : g_ll_fifo
    assign ll_fifo_clk[i] = bench.dut.u_classifier.u_output.g_fifo[i].slot_clk;
  end

  for (genvar k = 0; k < CONTEXTS; k++) begin : g_context
    assign staged_clk[k] = bench.dut.u_apb_regs.g_ctx[k].reg_clk;
  end

  assign hold_clk = bench.dut.u_apb_regs.hold_clk;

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
    bit       last;
    bit       abort;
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
  bit store_write;
  bit header_load;
  bit gold_pop;
  bit item_pop;
  bit bundle_load;
  bit abort_load;
  bit product_issue;
  bit product_result;
  bit status_push;
  bit status_pop;
  bit commit_ack_before;
  bit commit_record_before = 1'b1;  // unknown before the first sample
  bit stat_req_before;

  always @(negedge bench.core_clk) begin
    for (int d = HISTORY - 1; d > 0; d--) history[d] = history[d - 1];
    history[0].valid = bench.dut.u_metric_array.bcast.valid === 1'b1;
    history[0].is_re = bench.dut.u_metric_array.bcast.slot.is_re === 1'b1;
    history[0].last = bench.dut.u_metric_array.bcast.slot.last === 1'b1;
    history[0].abort = bench.dut.u_metric_array.bcast.slot.abort === 1'b1;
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
    store_write = bench.dut.u_dmrs_estimator.est_write === 1'b1;
    header_load = bench.dut.u_dmrs_estimator.u_gold.hdr_load === 1'b1;
    gold_pop = bench.dut.u_dmrs_estimator.u_gold.gold_pop === 1'b1;
    item_pop = bench.dut.u_dmrs_estimator.head_pop === 1'b1 && bench.dut.u_dmrs_estimator.head_abort === 1'b0;
    bundle_load = bench.dut.u_dmrs_estimator.load_bundle === 1'b1;
    abort_load = bench.dut.u_dmrs_estimator.load_abort === 1'b1;
    product_issue = bench.dut.u_dmrs_estimator.u_solver.u_product.issue_valid === 1'b1;
    product_result = bench.dut.u_dmrs_estimator.u_solver.result_valid === 1'b1;
    status_push = bench.dut.u_reg_buffer.bs_valid === 1'b1 && bench.dut.u_reg_buffer.bs_ready === 1'b1;
    status_pop = bench.dut.u_reg_buffer.status_pop === 1'b1;
    commit_ack_before = bench.dut.u_cfg_sync.commit_ack === 1'b1;
    commit_record_before = bench.dut.u_cfg_sync.taken !== 1'b0 || bench.dut.u_cfg_sync.kept_mask !== 2'b00;
    stat_req_before = bench.dut.u_cfg_sync.stat_req === 1'b1;
  end

  // SRAM ADDRESSES
  // The REG buffer reads its REs in the order written, and the marker of an
  // aborted CCE moves the read address past that CCE's REs, to the pointer
  // of its abort status. The output reads the 54 LL words of each decided
  // CCE in RE order. RE r lives in LL bank r mod 4, or in the wide-memory
  // derivative in slot r mod 4 of its one LL macro, where slot s of the
  // holding register takes the word's RE s (s < 3).
  int rb_read_address = 0;
  int rb_abort_ptrs [$];
  int ll_reads = 0;

  // COUNTS
  int      extra [KINDS];       // clocked while the rule says stopped
  int      missing [KINDS];     // stopped while reset or scan must open it
  int      pulses [KINDS];
  longint  edges_judged = 0;
  longint  reset_edges = 0;
  longint  scan_edges = 0;
  longint  apb_edges_judged = 0;
  longint  apb_reset_edges = 0;
  realtime edge_time;

  function automatic void judge(group_t group, int index, bit clocked, bit allowed, bit required);
    if (clocked) pulses[group]++;
    if (clocked && !allowed) begin
      extra[group]++;
      if (extra[group] <= SHOWN) begin
        $error("GATES %s %0d clocked at %0.3f ns with nothing to take", GROUP_NAME[group], index,
               edge_time);
      end
    end
    if (!clocked && required) begin
      missing[group]++;
      if (missing[group] <= SHOWN) begin
        $error("GATES %s %0d not clocked in reset or scan at %0.3f ns", GROUP_NAME[group], index,
               edge_time);
      end
    end
  endfunction

  // ESTIMATOR MODEL
  // Histories hold one entry an edge, the current edge first. The Gold
  // engine takes a header when the result queue will have room, then runs
  // nine jump and three emit edges and pushes its result at the last.
  bit     product_issues [PRODUCT_STAGES];
  int     solver_loads [DIVIDE_EDGES + 2];    // 0 none, 1 bundle, 2 abort
  bit     gold_header = 1'b0;
  bit     gold_busy = 1'b0;
  int     gold_age = 0;
  int     gold_count = 0;
  int     gold_next = 0;
  int     status_count = 0;

  // An item holds the antenna stage for four edges and leaves the queue at
  // the last of them, so its start is known three edges late and the
  // accumulator's groups are judged then.
  typedef struct {
    bit      judged;
    bit      open;
    realtime at;
    bit      antenna;
    bit      ring;
    bit      record;
  } late_edge_t;

  late_edge_t late [4];
  bit         item_pops [5];
  longint     last_start = -1;
  longint     load_edges [$];
  longint     core_edges = 0;

  // PRECOMPUTE MODEL
  // An RE slot or marker takes the product stages as zi and, one edge
  // later, as zs. After an estimate load the REG sums rho, Ei and Es enter
  // at the next edges that neither holds, and the three scale jobs follow,
  // each as soon as its sum is ready and the lanes are free of zi.
  typedef enum int {ITEM_NONE, ITEM_ZI, ITEM_ZS, ITEM_RHO, ITEM_EI, ITEM_ES} item_t;
  typedef enum int {JOB_NONE, JOB_AB2, JOB_AB3, JOB_W23} job_t;

  bit       slots [8];
  item_t    items [5];
  int       sums_left = 0;
  bit       current_bank = 1'b0;
  bit       write_bank = 1'b0;
  bit       rho_ready = 1'b0;
  bit       ei_ready = 1'b0;
  bit [2:0] jobs_todo = '0;
  job_t     job_last = JOB_NONE;

  // OUTPUT AND CROSSING MODEL
  int     ll_fifo_next = 0;
  bit     ll_read_last = 1'b0;
  longint snapshot_from = 0;      // edge of the last release or reset

  // EDGE CHECK
  // The synchronized reset holds from the fall of core_rst_n until the
  // second edge after its rise. Every gate is open then, except that of the
  // core status snapshot, and that of the context copy while a commit is
  // taken or kept; scan_en opens every gate.
  bit started = 1'b0;
  int release_edges = 2;
  int desc_next = 0;
  int item_next = 0;
  int out_next = 0;

  always @(posedge bench.core_clk) begin
    bit    in_reset;
    bit    scan;
    bit    open;
    bit    judged;
    bit    llr_valid_after;
    bit    rb_read;
    bit    rb_marker;
    int    rb_read_bank;
    int    ll_read_bank;
    bit    commit_ack_after;
    bit    stat_req_after;
    bit    store_read;
    bit    gold_push;
    bit    gold_start;
    bit    head_load;
    bit    next_load;
    bit    first_item;
    bit    lane_busy;
    bit    divide_step;
    item_t item;
    job_t  job;
    bit [TERM_KINDS-1:0] term_write;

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
    scan = bench.scan_en === 1'b1;
    open = in_reset || scan;
    judged = (started && bench.scan_en === 1'b0) || scan;
    core_edges++;

    if (rb_abort_status && !in_reset) rb_abort_ptrs.push_back(rb_abort_ptr);

    #(bench.period_ns / 10.0);
    edge_time = $realtime;
    llr_valid_after = bench.llr_valid === 1'b1;
    rb_read = bench.dut.u_reg_buffer.rd_slot_valid === 1'b1 && bench.dut.u_reg_buffer.rd_slot.is_re === 1'b1;
    rb_marker = bench.dut.u_reg_buffer.rd_slot_valid === 1'b1 && bench.dut.u_reg_buffer.rd_slot.abort === 1'b1;
    rb_read_bank = rb_read_address % RB_BANKS;
    ll_read_bank = ((ll_reads % CCE_DATA_RES) / LL_WORD_RES) % LL_BANKS;
    commit_ack_after = bench.dut.u_cfg_sync.commit_ack === 1'b1;
    stat_req_after = bench.dut.u_cfg_sync.stat_req === 1'b1;
    store_read = bench.dut.u_precompute.ch_load === 1'b1;

    // estimator events of this edge
    for (int d = PRODUCT_STAGES - 1; d > 0; d--) product_issues[d] = product_issues[d - 1];
    product_issues[0] = product_issue;
    for (int d = DIVIDE_EDGES + 1; d > 0; d--) solver_loads[d] = solver_loads[d - 1];
    solver_loads[0] = bundle_load ? 1 : abort_load ? 2 : 0;
    divide_step = 1'b0;
    for (int d = 2; d < DIVIDE_EDGES + 2; d++) divide_step |= solver_loads[d] == 1;
    if (gold_busy) gold_age++;
    gold_push = gold_busy && gold_age == GOLD_BUSY_EDGES;
    gold_start = gold_header && (!gold_busy || gold_push)
                 && gold_count + int'(gold_push) - int'(gold_pop) < GOLD_ENTRIES;
    head_load = (status_pop && status_count == 2)
                || (status_push && (status_count == 0 || (status_count == 1 && status_pop)));
    next_load = status_push && (status_count == 2 || (status_count == 1 && !status_pop));
    for (int d = 4; d > 0; d--) item_pops[d] = item_pops[d - 1];
    item_pops[0] = item_pop && !in_reset;
    for (int d = 3; d > 0; d--) late[d] = late[d - 1];
    late[0] = '{judged: judged, open: open, at: edge_time,
                antenna: bench.dut.u_dmrs_estimator.u_accumulator.a0_clk === 1'b1,
                ring: bench.dut.u_dmrs_estimator.u_accumulator.ring_clk === 1'b1,
                record: bench.dut.u_dmrs_estimator.u_accumulator.record_clk === 1'b1};

    // precompute events of this edge
    for (int d = 7; d > 0; d--) slots[d] = slots[d - 1];
    slots[0] = slot_issue;
    if (slots[0]) item = ITEM_ZI;
    else if (slots[1]) item = ITEM_ZS;
    else if (sums_left == 3) item = ITEM_RHO;
    else if (sums_left == 2) item = ITEM_EI;
    else if (sums_left == 1) item = ITEM_ES;
    else item = ITEM_NONE;
    for (int d = 4; d > 0; d--) items[d] = items[d - 1];
    items[0] = item;
    lane_busy = slots[3] || slots[4];
    job = JOB_NONE;
    if (!lane_busy) begin
      if (jobs_todo[0] && rho_ready) job = JOB_AB2;
      else if (jobs_todo[2] && ei_ready) job = JOB_W23;
      else if (jobs_todo[1] && rho_ready) job = JOB_AB3;
    end
    term_write = {job_last == JOB_AB3, job_last == JOB_AB2, job_last == JOB_W23, items[4] == ITEM_RHO,
                  items[3] == ITEM_EI, items[3] == ITEM_ES};

    if (judged) begin
      edges_judged++;
      if (in_reset) reset_edges++;
      if (scan) scan_edges++;

      // input stage and estimator
      for (int i = 0; i < DESC_ENTRIES; i++) begin
        judge(DESC, i, desc_clk[i] === 1'b1, open || (desc_alloc && desc_next == i), open);
      end
      for (int i = 0; i < ITEM_ENTRIES; i++) begin
        judge(ITEM, i, item_clk[i] === 1'b1, open || (item_push && item_next == i), open);
      end
      judge(GOLD_HEADER, 0, bench.dut.u_dmrs_estimator.u_gold.hdr_clk === 1'b1, open || header_load, open);
      judge(GOLD_ENGINE, 0, bench.dut.u_dmrs_estimator.u_gold.engine_clk === 1'b1,
            open || gold_start || gold_busy, open);
      for (int i = 0; i < GOLD_ENTRIES; i++) begin
        judge(GOLD_ENTRY, i, gold_entry_clk[i] === 1'b1, open || (gold_push && gold_next == i), open);
      end
      judge(SOLVER_SUMS, 0, bench.dut.u_dmrs_estimator.u_solver.sums_clk === 1'b1, open || bundle_load, open);
      judge(SOLVER_RECORD, 0, bench.dut.u_dmrs_estimator.u_solver.record_clk === 1'b1,
            open || bundle_load || abort_load, open);
      judge(DETERMINANT, 0, bench.dut.u_dmrs_estimator.u_solver.det_clk === 1'b1,
            open || solver_loads[1] != 0 || solver_loads[2] == 1, open);
      judge(DIVIDER, 0, bench.dut.u_dmrs_estimator.u_solver.divide_clk === 1'b1, open || divide_step, open);
      for (int p = 0; p < PRODUCT_STAGES; p++) begin
        judge(PRODUCT, p, product_clk[p] === 1'b1, open || product_issues[p], open);
      end
      judge(WORD, 0, bench.dut.u_dmrs_estimator.u_solver.word_clk === 1'b1, open || product_result, open);
      for (int m = 0; m < STORE_GATES; m++) begin
        judge(STORE, m, store_clk[m] === 1'b1, open || store_write || store_read, open);
      end

      // REG buffer status places
      judge(STATUS_PLACE, 0, status_clk[0] === 1'b1, open || head_load, open);
      judge(STATUS_PLACE, 1, status_clk[1] === 1'b1, open || next_load, open);

      // precompute
      judge(PENDING, 0, bench.dut.u_precompute.clk_pending === 1'b1, open || estimate_load, open);
      judge(ACTIVE, 0, bench.dut.u_precompute.clk_active === 1'b1, open || reg_first_read, open);
      judge(COPY, 0, bench.dut.u_precompute.clk_copy === 1'b1, open || slot_issue, open);
      for (int p = 0; p < 2; p++) begin
        judge(PRE_STAGE, p, pre_stage_clk[p] === 1'b1, open || items[p] != ITEM_NONE, open);
      end
      judge(ZI_RESULT, 0, bench.dut.u_precompute.clk_zir === 1'b1,
            open || (items[2] != ITEM_NONE && items[2] != ITEM_ZS), open);
      judge(ZS_RESULT, 0, bench.dut.u_precompute.clk_zsr === 1'b1, open || items[2] == ITEM_ZS, open);
      judge(RHO_SUM, 0, bench.dut.u_precompute.clk_rho === 1'b1, open || items[3] == ITEM_RHO, open);
      judge(EI_SUM, 0, bench.dut.u_precompute.clk_ei === 1'b1, open || items[3] == ITEM_EI, open);
      for (int b = 0; b < 2; b++) begin
        for (int t = 0; t < TERM_KINDS; t++) begin
          judge(TERM_BANK, TERM_KINDS * b + t, term_clk[b][t] === 1'b1,
                open || (write_bank == b && term_write[t]), open);
        end
      end
      for (int l = 0; l < 2; l++) begin
        judge(SCALE, l, scale_clk[l] === 1'b1, open || lane_busy || job != JOB_NONE, open);
      end
      judge(SLOT_HOLD, 0, bench.dut.u_precompute.clk_slot === 1'b1, open || slots[0], open);
      judge(PASS_SLOT, 0, bench.dut.u_precompute.clk_start === 1'b1, open || slots[3], open);
      judge(PASS_TERMS, 0, bench.dut.u_precompute.clk_pass === 1'b1,
            open || slots[3] || slots[4] || slots[5] || slots[6], open);
      judge(PASS_T, 0, bench.dut.u_precompute.clk_t === 1'b1, open || slots[3] || slots[4] || slots[5], open);
      judge(BROADCAST, 0, bench.dut.u_precompute.u_broadcast.clk_bcast === 1'b1,
            open || slots[4] || slots[5] || slots[6] || slots[7], open);

      // metric array
      for (int s = 0; s < STAGES; s++) begin
        judge(STAGE, s, stage_clk[s] === 1'b1, open || history[s].valid, open);
      end
      for (int l = 0; l < LANES; l++) begin
        for (int m = 0; m < 3; m++) begin
          judge(LANE, 3 * l + m, lane_clk[l][m] === 1'b1, open || lane_used(history[m], l), open);
        end
      end
      for (int t = 0; t < TREES; t++) begin
        for (int g = 0; g < GROUPS; g++) begin
          judge(NODE, GROUPS * t + g, node_clk[t][g] === 1'b1, open || group_used(history[3], g), open);
        end
        judge(TREE_MIN, t, min_clk[t] === 1'b1, open || (history[4].valid && history[4].is_re), open);
        judge(ABSENT, t, absent_clk[t] === 1'b1,
              open || (history[4].valid && history[4].is_re && history[4].pass == 0), open);
      end

      // classifier and output
      judge(C1, 0, bench.dut.u_classifier.u_llr.c1_clk === 1'b1, open || history[5].valid, open);
      judge(SIDE, 0, bench.dut.u_classifier.u_llr.side_clk === 1'b1,
            open || (history[5].valid && history[5].pass != 3), open);
      for (int c = 0; c < 4; c++) begin
        judge(FIELD, c, field_clk[c] === 1'b1,
              open || (history[6].valid && history[6].is_re && history[6].pass == c), open);
        judge(SUM, c, sum_clk[c] === 1'b1,
              open || (history[7].valid && history[7].is_re && history[7].pass == c), open);
      end
      judge(LIKE, 0, bench.dut.u_classifier.u_llr.like_clk === 1'b1, open || history[6].valid, open);
      judge(WRITE, 0, bench.dut.u_classifier.u_llr.write_clk === 1'b1,
            open || (history[6].valid && history[6].is_re && history[6].pass == 3), open);
      judge(C3, 0, bench.dut.u_classifier.u_decide.c3_clk === 1'b1, open || history[7].valid, open);
      judge(FOLD, 0, bench.dut.u_classifier.u_decide.fold_clk === 1'b1,
            open || (history[8].valid && history[8].is_re && history[8].last && !history[8].abort), open);
      judge(DONE, 0, bench.dut.u_classifier.u_decide.done_clk === 1'b1,
            open || (history[8].valid && history[8].last && history[8].pass == 3), open);

      for (int i = 0; i < OUT_ENTRIES; i++) begin
        judge(OUT_QUEUE, i, out_clk[i] === 1'b1, open || (out_push && out_next == i), open);
      end
      for (int i = 0; i < LL_FIFO_ENTRIES; i++) begin
        judge(LL_FIFO, i, ll_fifo_clk[i] === 1'b1, open || (ll_read_last && ll_fifo_next == i), open);
      end
      judge(OUT_DATA, 0, bench.dut.u_classifier.u_output.data_clk === 1'b1,
            open || (llr_valid_after && (!llr_valid_before || llr_ready_before)), open);

      for (int b = 0; b < RB_BANKS; b++) begin
        judge(RB_BANK, b, rb_bank_clk[b] === 1'b1,
              open || (rb_write && rb_write_bank == b) || (rb_read && rb_read_bank == b), open);
      end
      for (int b = 0; b < LL_BANKS; b++) begin
        judge(LL_BANK, b, ll_bank_clk[b] === 1'b1,
              open || (history[7].valid && history[7].is_re && history[7].pass == 3
                       && history[7].index / LL_WORD_RES % LL_BANKS == b)
                   || (ll_read && ll_read_bank == b), open);
      end
`ifdef PDCCH_WIDE_MEMORY
      for (int s = 0; s < LL_WORD_RES - 1; s++) begin
        judge(LL_HOLD, s, ll_hold_clk[s] === 1'b1,
              open || (history[7].valid && history[7].is_re && history[7].pass == 3
                       && history[7].index % LL_WORD_RES == s && history[7].index < CCE_DATA_RES - 1), open);
      end
`endif

      // configuration crossing
      // While a commit is taken or kept in reset, the context copy loads
      // only at a load.
      judge(CONTEXT, 0, bench.dut.u_cfg_sync.ctx_clk === 1'b1,
            scan || (in_reset && !commit_record_before) || (!commit_ack_before && commit_ack_after),
            scan || (in_reset && !commit_record_before));
      judge(CORE_SNAPSHOT, 0, bench.dut.u_cfg_sync.snap_clk === 1'b1,
            scan || (!in_reset && !stat_req_before && stat_req_after
                     && core_edges - snapshot_from >= SNAPSHOT_GAP), scan);
    end

    // accumulator groups, three edges late
    // An item is the first of its bundle when a bundle or an abort has gone
    // to the solver since the previous item started, or none has started
    // since reset.
    first_item = 1'b0;
    if (item_pops[0]) begin
      first_item = last_start < 0;
      foreach (load_edges[i]) first_item |= load_edges[i] > last_start && load_edges[i] <= core_edges - 3;
      last_start = core_edges - 3;
      while (load_edges.size() != 0 && load_edges[0] <= last_start) void'(load_edges.pop_front());
    end
    if (late[3].judged) begin
      edge_time = late[3].at;
      judge(ANTENNA, 0, late[3].antenna,
            late[3].open || item_pops[0] || item_pops[1] || item_pops[2] || item_pops[3], late[3].open);
      judge(RING, 0, late[3].ring,
            late[3].open || item_pops[1] || item_pops[2] || item_pops[3] || item_pops[4], late[3].open);
      judge(RECORD, 0, late[3].record, late[3].open || first_item, late[3].open);
    end
    if ((bundle_load || abort_load) && !in_reset) load_edges.push_back(core_edges);

    // entries are written in turn from entry 0 after each reset
    if (in_reset || !started) begin
      desc_next = 0;
      item_next = 0;
      out_next = 0;
      rb_read_address = 0;
      rb_abort_ptrs.delete();
      ll_reads = 0;

      // an item cut by the reset never pops, so the edges before it stay unjudged
      for (int d = 1; d < 4; d++) if (!late[d].open) late[d].judged = 1'b0;
      item_pops = '{default: 1'b0};
      last_start = -1;
      load_edges.delete();
      product_issues = '{default: 1'b0};
      solver_loads = '{default: 0};
      gold_header = 1'b0;
      gold_busy = 1'b0;
      gold_age = 0;
      gold_count = 0;
      gold_next = 0;
      status_count = 0;

      slots = '{default: 1'b0};
      items = '{default: ITEM_NONE};
      sums_left = 0;
      current_bank = 1'b0;
      write_bank = 1'b0;
      rho_ready = 1'b0;
      ei_ready = 1'b0;
      jobs_todo = '0;
      job_last = JOB_NONE;

      ll_fifo_next = 0;
      ll_read_last = 1'b0;
      snapshot_from = core_edges;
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

      if (gold_push) begin
        gold_count++;
        gold_next = (gold_next + 1) % GOLD_ENTRIES;
        gold_busy = 1'b0;
      end
      if (gold_pop) gold_count--;
      if (gold_start) begin
        gold_busy = 1'b1;
        gold_age = 0;
        gold_header = 1'b0;
      end
      if (header_load) gold_header = 1'b1;
      status_count += int'(status_push) - int'(status_pop);

      if (estimate_load) begin
        sums_left = 3;
        jobs_todo = 3'b111;
        rho_ready = 1'b0;
        ei_ready = 1'b0;
        write_bank = !current_bank;
      end else begin
        if (item >= ITEM_RHO) sums_left--;
        if (items[3] == ITEM_RHO) rho_ready = 1'b1;
        if (items[3] == ITEM_EI) ei_ready = 1'b1;
        if (job == JOB_AB2) jobs_todo[0] = 1'b0;
        if (job == JOB_AB3) jobs_todo[1] = 1'b0;
        if (job == JOB_W23) jobs_todo[2] = 1'b0;
      end
      if (reg_first_read) current_bank = !current_bank;
      job_last = job;

      if (ll_read_last) ll_fifo_next = (ll_fifo_next + 1) % LL_FIFO_ENTRIES;
      ll_read_last = ll_read;
      if (stat_req_before && !stat_req_after) snapshot_from = core_edges;
    end
  end

  // APB EDGE CHECK
  // The APB side has its own synchronized reset, from the fall of apb_rst_n
  // until the second apb_clk edge after its rise. The holding registers and
  // their mask stay closed in it. A context register is written by a
  // completed write to 0x40 + 0x40 k + 4 n that was not refused.
  localparam real APB_SAMPLE_NS = 0.5;

  bit          apb_started = 1'b0;
  int          apb_release_edges = 2;
  bit          apb_select;
  bit          apb_write_done;
  logic [11:0] apb_address;
  logic [31:0] apb_data;
  bit          stat_ack_before;

  always @(negedge bench.apb_clk) begin
    apb_select = bench.apb_psel === 1'b1;
    apb_write_done = bench.apb_psel === 1'b1 && bench.apb_penable === 1'b1 && bench.apb_pready === 1'b1
                     && bench.apb_pwrite === 1'b1 && bench.apb_pslverr === 1'b0;
    apb_address = bench.apb_paddr;
    apb_data = bench.apb_pwdata;
    stat_ack_before = bench.dut.u_apb_regs.stat_ack === 1'b1;
  end

  always @(posedge bench.apb_clk) begin
    bit in_reset;
    bit scan;
    bit open;
    bit judged;
    bit stat_ack_after;
    bit commit_write;

    if (bench.apb_rst_n === 1'b0) begin
      apb_started = 1'b1;
      apb_release_edges = 0;
      in_reset = 1'b1;
    end else if (apb_release_edges < 2) begin
      apb_release_edges++;
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;
    end
    scan = bench.scan_en === 1'b1;
    open = in_reset || scan;
    judged = (apb_started && bench.scan_en === 1'b0) || scan;

    #(APB_SAMPLE_NS);
    edge_time = $realtime;
    stat_ack_after = bench.dut.u_apb_regs.stat_ack === 1'b1;
    commit_write = apb_write_done && apb_address[11:2] == 10'h001 && apb_data[1:0] != 2'b00;

    if (judged) begin
      apb_edges_judged++;
      if (in_reset) apb_reset_edges++;
      judge(RESPONSE, 0, bench.dut.u_apb_regs.resp_clk === 1'b1, open || apb_select, open);
      for (int k = 0; k < CONTEXTS; k++) begin
        for (int n = 0; n < CONTEXT_REGS; n++) begin
          judge(STAGED, CONTEXT_REGS * k + n, staged_clk[k][n] === 1'b1,
                open || (apb_write_done && int'(apb_address[11:2]) == 16 * (k + 1) + n), open);
        end
        judge(HOLD, k, hold_clk[k] === 1'b1, scan || (!in_reset && commit_write && apb_data[k]), scan);
      end
      judge(HOLD_MASK, 0, bench.dut.u_apb_regs.mask_clk === 1'b1, scan || (!in_reset && commit_write), scan);
      judge(APB_SNAPSHOT, 0, bench.dut.u_apb_regs.snap_clk === 1'b1,
            open || (!stat_ack_before && stat_ack_after), open);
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
    bit unjudged;
    for (int g = 0; g < KINDS; g++) faults += extra[g] + missing[g];
    unjudged = edges_judged == 0 || reset_edges == 0 || apb_edges_judged == 0 || apb_reset_edges == 0;
    if (unjudged || faults != 0 || $test$plusargs("gate_report")) begin
      for (int g = 0; g < KINDS; g++) begin
        $display("GATES %-30s %8d pulses %6d with nothing to take %6d missing in reset or scan",
                 GROUP_NAME[g], pulses[g], extra[g], missing[g]);
      end
      $display("GATES apb_clk: %0d edges judged, %0d in reset", apb_edges_judged, apb_reset_edges);
      $display("GATES %s %0d edges judged, %0d in reset, %0d in scan, %0d faults",
               (faults == 0 && !unjudged) ? "PASS" : "FAIL", edges_judged, reset_edges, scan_edges, faults);
      if (unjudged) $error("GATES no edge judged in or out of reset on one of the clocks");
    end
  end

endmodule
