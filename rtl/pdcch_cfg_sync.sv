// Core side of the configuration crossing, with the status counters and their snapshot.
module pdcch_cfg_sync
  import pdcch_pkg::*;
#(
  parameter int SNAPSHOT_GAP = 768    // core cycles between status snapshots
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // COMMIT CROSSING
  input  logic             apb_rst_n,     // apb_clk, synchronized APB reset
  input  logic             commit_req,    // apb_clk
  input  logic             commit_busy,   // apb_clk
  input  pdcch_cfg_t [1:0] hold_cfg,
  input  logic [1:0]       hold_mask,
  output logic             commit_ack,

  // CONTEXTS
  output pdcch_cfg_t [1:0] ctx_cfg,
  output logic [1:0]       ctx_loaded,

  // STATUS
  input  logic             cce_decided,
  input  logic             cce_aborted,
  input  logic             fallback,
  input  logic             dropped_re,
  output logic             stat_req,
  output logic [63:0]      stat_data,
  input  logic             stat_ack       // apb_clk
);

  // SYNCHRONIZERS
  logic req_sync;
  logic busy_sync;
  logic apb_live;
  logic ack_sync;

  pdcch_sync u_sync_req (
    .clk (clk),
    .d   (commit_req),
    .q   (req_sync)
  );

  pdcch_sync u_sync_busy (
    .clk (clk),
    .d   (commit_busy),
    .q   (busy_sync)
  );

  pdcch_sync u_sync_apb_rst (
    .clk (clk),
    .d   (apb_rst_n),
    .q   (apb_live)
  );

  pdcch_sync u_sync_ack (
    .clk (clk),
    .d   (stat_ack),
    .q   (ack_sync)
  );

  // CONTEXT LOAD
  // The holding register is stable from before the request rises until the
  // APB side ends the commit, so it is sampled here without a synchronizer,
  // at the edge where the request is first seen. Both contexts load at every
  // commit, because the holding register of a context that was not sent
  // still holds the value last committed for it.
  //
  // The core's half of the handshake and its record of the commit under way
  // are out of the core reset's reach, so that a core reset neither ends nor
  // repeats a commit. The acknowledge follows the synchronized request, in
  // reset too. A commit is taken from the load until the core sees the APB
  // side end it. The contexts of every commit taken while the core is in
  // reset are kept, and loaded when the core leaves reset; an APB reset
  // clears that record, so such a commit is then not made. While a commit
  // is taken or kept in reset, the context copy loads only at a load, so it
  // never samples a holding register that a later commit is changing.
  logic             load;
  logic             taken;
  logic [1:0]       taken_mask;
  logic [1:0]       kept_mask;
  logic             ctx_clk;
  pdcch_cfg_t [1:0] ctx_q;

  assign load = req_sync && !commit_ack;

  always_ff @(posedge clk) begin
    commit_ack <= req_sync;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      taken <= 1'b1;
      taken_mask <= hold_mask;
    end else if (!req_sync && !commit_ack && !busy_sync) begin
      taken <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n || !apb_live) begin
      kept_mask <= 2'b00;
    end else if (load) begin
      kept_mask <= kept_mask | hold_mask;
    end else if (taken) begin
      kept_mask <= kept_mask | taken_mask;
    end
  end

  pdcch_clock_gate u_gate_ctx (
    .clk         (clk),
    .enable      (load || (!rst_n && !taken && kept_mask == 2'b00)),
    .test_enable (scan_en),
    .gated_clk   (ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    ctx_q <= hold_cfg;
  end

  assign ctx_cfg = ctx_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_loaded <= 2'b00;
    end else if (load) begin
      ctx_loaded <= ctx_loaded | kept_mask | hold_mask;
    end else begin
      ctx_loaded <= ctx_loaded | kept_mask;
    end
  end

  // STATUS COUNTERS
  logic [15:0] decided_count;
  logic [15:0] aborted_count;
  logic [15:0] fallback_count;
  logic [15:0] dropped_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_count <= '0;
      aborted_count <= '0;
      fallback_count <= '0;
      dropped_count <= '0;
    end else begin
      decided_count <= decided_count + 16'(cce_decided);
      aborted_count <= aborted_count + 16'(cce_aborted);
      fallback_count <= fallback_count + 16'(fallback);
      dropped_count <= dropped_count + 16'(dropped_re);
    end
  end

  // STATUS SNAPSHOT
  // A new snapshot is taken only once the APB side has released the last
  // one and the gap has run out. The snapshot is not reset and its gate
  // leaves the reset out, because the APB side may be copying it while the
  // core is reset.
  logic [9:0] gap_count;
  logic       snap_take;
  logic       snap_clk;

  assign snap_take = !stat_req && !ack_sync && gap_count == 10'd0;

  pdcch_clock_gate u_gate_snap (
    .clk         (clk),
    .enable      (snap_take && rst_n),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    stat_data <= {dropped_count, fallback_count, aborted_count, decided_count};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_req <= 1'b0;
      gap_count <= 10'(SNAPSHOT_GAP - 1);
    end else if (snap_take) begin
      stat_req <= 1'b1;
    end else if (stat_req && ack_sync) begin
      stat_req <= 1'b0;
      gap_count <= 10'(SNAPSHOT_GAP - 1);
    end else if (gap_count != 10'd0) begin
      gap_count <= gap_count - 10'd1;
    end
  end

endmodule
