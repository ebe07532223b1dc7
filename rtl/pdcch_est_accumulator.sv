// Per-antenna DMRS correlation sums of the bundle being received.
module pdcch_est_accumulator (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // QUEUE HEAD
  input  logic                  head_valid,
  input  logic                  head_abort,
  input  logic [1:0]            head_k,
  input  logic [31:0]           head_slice,
  output logic [1:0]            head_antenna,
  output logic                  head_pop,

  // GOLD BITS OF THE HEAD REG
  input  logic                  gold_valid,
  input  logic [5:0]            gold_serving,
  input  logic [5:0]            gold_neighbor,
  input  logic [3:0]            gold_tag,
  input  logic [7:0]            gold_reg_seq,
  input  logic [2:0]            gold_reg_in_cce,
  input  logic [1:0]            gold_bundle,
  input  logic [8:0]            gold_det_floor,
  output logic                  gold_pop,

  // HAND-OVER TO THE SOLVER
  input  logic                  solver_free,
  output logic                  load_bundle,
  output logic                  load_abort,
  output logic [3:0][3:0][21:0] load_sums,       // antenna, then SsI, SsQ, SiI, SiQ
  output logic [5:0]            load_ci,
  output logic [5:0]            load_cq,
  output logic [3:0]            load_tag,
  output logic [7:0]            load_reg_seq,
  output logic [1:0]            load_bundle_size,
  output logic [8:0]            load_det_floor,
  output logic [8:0]            load_rb_ptr,
  output logic [7:0]            load_reg_seq_next
);

  function automatic logic [21:0] add_terms(
    input logic [21:0] sum,
    input logic [15:0] first,
    input logic        first_negative,
    input logic [15:0] second,
    input logic        second_negative
  );
    logic [21:0] u;
    logic [21:0] v;
    logic [21:0] partial;
    logic [21:0] carry;
    u = {{6{first[15]}}, first} ^ {22{first_negative}};
    v = {{6{second[15]}}, second} ^ {22{second_negative}};
    partial = sum ^ u ^ v;
    carry = {(sum[20:0] & u[20:0]) | (sum[20:0] & v[20:0]) | (u[20:0] & v[20:0]), first_negative};
    add_terms = partial + carry + 22'(second_negative);
  endfunction

  function automatic logic ends_bundle(input logic [2:0] reg_in_cce, input logic [1:0] bundle);
    case (bundle)
      2'd0: ends_bundle = reg_in_cce[0];
      2'd1: ends_bundle = reg_in_cce == 3'd2 || reg_in_cce == 3'd5;
      default: ends_bundle = reg_in_cce == 3'd5;
    endcase
  endfunction

  function automatic logic starts_bundle(input logic [2:0] reg_in_cce, input logic [1:0] bundle);
    case (bundle)
      2'd0: starts_bundle = !reg_in_cce[0];
      2'd1: starts_bundle = reg_in_cce == 3'd0 || reg_in_cce == 3'd3;
      default: starts_bundle = reg_in_cce == 3'd0;
    endcase
  endfunction

  // ITEM CONTROL
  logic [1:0] antenna;
  logic       item_first;
  logic       bundle_open;
  logic       reg_open;
  logic       bundle_done;      // sums complete, waiting for the solver
  logic       a1_valid;
  logic       start_item;
  logic       start_abort;
  logic       item_end;
  logic       bundle_end;

  // Serving and neighbor bits of the head item
  logic       serving_i;
  logic       serving_q;
  logic       neighbor_i;
  logic       neighbor_q;

  always_comb begin
    case (head_k)
      2'd0: {serving_q, serving_i, neighbor_q, neighbor_i} = {gold_serving[1:0], gold_neighbor[1:0]};
      2'd1: {serving_q, serving_i, neighbor_q, neighbor_i} = {gold_serving[3:2], gold_neighbor[3:2]};
      default: {serving_q, serving_i, neighbor_q, neighbor_i} = {gold_serving[5:4], gold_neighbor[5:4]};
    endcase
  end

  // A bundle's sums go to the solver only once the last antenna update has
  // landed, and the next bundle may start its first item in that same cycle.
  assign load_bundle = bundle_done && solver_free && !a1_valid;
  assign start_item = antenna == 2'd0 && head_valid && !head_abort && gold_valid
                      && (!bundle_done || load_bundle);
  assign start_abort = antenna == 2'd0 && head_valid && head_abort && !bundle_done && solver_free;
  assign load_abort = start_abort;
  assign item_end = antenna == 2'd3;
  assign bundle_end = item_end && head_k == 2'd2 && ends_bundle(gold_reg_in_cce, gold_bundle);

  assign head_antenna = antenna;
  assign head_pop = item_end || start_abort;
  assign gold_pop = (item_end && head_k == 2'd2) || (start_abort && reg_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      antenna <= '0;
      item_first <= 1'b0;
      bundle_open <= 1'b0;
      reg_open <= 1'b0;
      bundle_done <= 1'b0;
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= start_item || antenna != 2'd0;

      if (start_item || antenna != 2'd0) begin
        antenna <= antenna + 2'd1;
      end

      if (start_item) begin
        item_first <= !bundle_open;
        bundle_open <= 1'b1;
        reg_open <= head_k != 2'd2;
      end

      if (bundle_end) begin
        bundle_open <= 1'b0;
        bundle_done <= 1'b1;
      end else if (load_bundle) begin
        bundle_done <= 1'b0;
      end

      if (start_abort) begin
        bundle_open <= 1'b0;
        reg_open <= 1'b0;
      end
    end
  end

  // BUNDLE RECORD
  logic [3:0] bundle_tag;
  logic [7:0] bundle_reg_seq;
  logic [1:0] bundle_size;
  logic [8:0] bundle_det_floor;
  logic       record_clk;

  pdcch_clock_gate u_record_gate (
    .clk         (clk),
    .enable      ((start_item && !bundle_open) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    bundle_tag <= gold_tag;
    bundle_reg_seq <= gold_reg_seq;
    bundle_size <= gold_bundle;
    bundle_det_floor <= gold_det_floor;
  end

  // CROSS CORRELATION C
  logic [5:0] ci;
  logic [5:0] cq;
  logic [5:0] step_ci;
  logic [5:0] step_cq;

  always_comb begin
    logic same_i;
    logic same_q;
    logic cross_iq;
    logic cross_qi;
    same_i = serving_i == neighbor_i;
    same_q = serving_q == neighbor_q;
    cross_iq = serving_i == neighbor_q;
    cross_qi = serving_q == neighbor_i;
    if (same_i && same_q) begin
      step_ci = 6'd1;
    end else if (!same_i && !same_q) begin
      step_ci = 6'h3F;
    end else begin
      step_ci = 6'd0;
    end
    if (cross_iq && !cross_qi) begin
      step_cq = 6'd1;
    end else if (!cross_iq && cross_qi) begin
      step_cq = 6'h3F;
    end else begin
      step_cq = 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_item) begin
      ci <= (bundle_open ? ci : 6'd0) + step_ci;
      cq <= (bundle_open ? cq : 6'd0) + step_cq;
    end
  end

  // ANTENNA STAGE
  logic        a1_clear;
  logic [15:0] a1_yi;
  logic [15:0] a1_yq;
  logic [3:0]  a1_bits;          // serving I, Q, neighbor I, Q
  logic        a0_clk;

  pdcch_clock_gate u_a0_gate (
    .clk         (clk),
    .enable      (start_item || antenna != 2'd0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (a0_clk)
  );

  always_ff @(posedge a0_clk) begin
    a1_clear <= start_item ? !bundle_open : item_first;
    a1_yi <= head_slice[15:0];
    a1_yq <= head_slice[31:16];
    a1_bits <= {neighbor_q, neighbor_i, serving_q, serving_i};
  end

  // SUM RING
  // The four antennas rotate through slot 0, which takes the update, so no
  // antenna select is needed; after the four updates of an item every
  // antenna is back in its own slot.
  logic [3:0][3:0][21:0] ring;
  logic [3:0][21:0]      updated;
  logic [3:0][21:0]      base;
  logic                  ring_clk;

  assign base = a1_clear ? '0 : ring[0];
  assign updated[0] = add_terms(base[0], a1_yi, a1_bits[0], a1_yq, a1_bits[1]);
  assign updated[1] = add_terms(base[1], a1_yq, a1_bits[0], a1_yi, !a1_bits[1]);
  assign updated[2] = add_terms(base[2], a1_yi, a1_bits[2], a1_yq, a1_bits[3]);
  assign updated[3] = add_terms(base[3], a1_yq, a1_bits[2], a1_yi, !a1_bits[3]);

  pdcch_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (a1_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring[0] <= ring[1];
    ring[1] <= ring[2];
    ring[2] <= ring[3];
    ring[3] <= updated;
  end

  // HAND-OVER
  assign load_sums = ring;
  assign load_ci = ci;
  assign load_cq = cq;
  assign load_tag = start_abort ? head_slice[28:25] : bundle_tag;
  assign load_reg_seq = start_abort ? head_slice[24:17] : bundle_reg_seq;
  assign load_bundle_size = bundle_size;
  assign load_det_floor = bundle_det_floor;
  assign load_rb_ptr = head_slice[16:8];
  assign load_reg_seq_next = head_slice[7:0];

  // CHECKS
  // Checks wait for the first reset, because a four-state simulation runs
  // the logic unknown until the reset has acted.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  function automatic logic [2:0] reg_in_bundle(input logic [2:0] reg_in_cce, input logic [1:0] bundle);
    case (bundle)
      2'd0: reg_in_bundle = {2'b00, reg_in_cce[0]};
      2'd1: reg_in_bundle = reg_in_cce >= 3'd3 ? reg_in_cce - 3'd3 : reg_in_cce;
      default: reg_in_bundle = reg_in_cce;
    endcase
  endfunction

  a_item_order: assert property (@(posedge clk) disable iff (!rst_n || !armed)
    start_item |-> reg_open == (head_k != 2'd0));
  a_bundle_start: assert property (@(posedge clk) disable iff (!rst_n || !armed)
    start_item && !bundle_open |-> starts_bundle(gold_reg_in_cce, gold_bundle));
  a_bundle_tag: assert property (@(posedge clk) disable iff (!rst_n || !armed)
    start_item && bundle_open |-> gold_tag == bundle_tag);
  a_reg_sequence: assert property (@(posedge clk) disable iff (!rst_n || !armed)
    start_item && bundle_open |-> gold_reg_seq - bundle_reg_seq == 8'(reg_in_bundle(gold_reg_in_cce, gold_bundle)));
  a_no_lost_bundle: assert property (@(posedge clk) disable iff (!rst_n || !armed)
    bundle_end |-> !bundle_done);

endmodule
