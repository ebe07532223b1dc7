// Serving and neighbor Gold bits of each REG, reached by jumps in the LFSR polynomial rings.
module pdcch_gold_generator
  import pdcch_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // REG HEADER
  input  logic       hdr_load,
  input  logic [8:0] hdr_crb,
  input  logic [3:0] hdr_symbol,
  input  logic [3:0] hdr_tag,
  input  logic [7:0] hdr_reg_seq,
  input  logic [2:0] hdr_reg_in_cce,
  output logic       hdr_busy_next,

  // DESCRIPTOR READ
  output logic [3:0] desc_rd_tag,
  input  pdcch_cfg_t desc_rd_cfg,

  // RESULT QUEUE HEAD
  output logic       gold_valid,
  output logic [5:0] gold_serving,    // c(6n + j) at bit j
  output logic [5:0] gold_neighbor,
  output logic [3:0] gold_tag,
  output logic [7:0] gold_reg_seq,
  output logic [2:0] gold_reg_in_cce,
  output logic [1:0] gold_bundle,
  output logic [8:0] gold_det_floor,
  input  logic       gold_pop
);

  // POLYNOMIALS
  // Each tail is the reduction of z^31. The start values are (z^1600)^(2^22)
  // in each ring, so that the nine squarings of a jump bring the 1600-bit
  // offset in for free (squaring 31 times is the identity in GF(2^31)).
  localparam logic [30:0] X1_TAIL  = 31'h0000_0009;
  localparam logic [30:0] X2_TAIL  = 31'h0000_000F;
  localparam logic [30:0] X1_START = 31'h0008_00A0;
  localparam logic [30:0] X2_START = 31'h2807_8893;

  localparam int JUMP_STEPS = 9;
  localparam int EMIT_STEPS = 3;      // two bits a step
  localparam int FIFO_DEPTH = 2;

  function automatic logic [30:0] times_z(input logic [30:0] value, input logic [30:0] tail);
    times_z = {value[29:0], 1'b0} ^ ({31{value[30]}} & tail);
  endfunction

  function automatic logic [30:0] square(input logic [30:0] value, input logic [30:0] tail);
    logic [61:0] wide;
    wide = '0;
    for (int i = 0; i < 31; i++) begin
      wide[2 * i] = value[i];
    end
    for (int k = 61; k >= 31; k--) begin
      wide[k - 31 +: 31] = wide[k - 31 +: 31] ^ ({31{wide[k]}} & tail);
    end
    square = wide[30:0];
  endfunction

  function automatic logic [30:0] jump(input logic [30:0] value, input logic bit_set, input logic [30:0] tail);
    logic [30:0] result;
    result = square(value, tail);
    if (bit_set) begin
      for (int i = 0; i < 6; i++) begin
        result = times_z(result, tail);
      end
    end
    jump = result;
  endfunction

  function automatic logic [13:0] product_step(input logic [11:0] product, input logic [1:0] digit, input logic [12:0] nid);
    logic [13:0] odd_id;
    odd_id = {nid, 1'b1};
    product_step = {product, 2'b00}
                   + (digit[0] ? odd_id : 14'd0)
                   + (digit[1] ? {odd_id[12:0], 1'b0} : 14'd0);
  endfunction

  // HEADER REGISTER
  logic       hdr_valid;
  logic [8:0] hdr_crb_q;
  logic [3:0] hdr_symbol_q;
  logic [3:0] hdr_tag_q;
  logic [7:0] hdr_reg_seq_q;
  logic [2:0] hdr_reg_in_cce_q;
  logic       hdr_clk;

  pdcch_clock_gate u_hdr_gate (
    .clk         (clk),
    .enable      (hdr_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hdr_clk)
  );

  always_ff @(posedge hdr_clk) begin
    hdr_crb_q <= hdr_crb;
    hdr_symbol_q <= hdr_symbol;
    hdr_tag_q <= hdr_tag;
    hdr_reg_seq_q <= hdr_reg_seq;
    hdr_reg_in_cce_q <= hdr_reg_in_cce;
  end

  assign desc_rd_tag = hdr_tag_q;

  // ENGINE CONTROL
  typedef enum logic [1:0] {
    IDLE,
    JUMP,
    EMIT
  } phase_t;

  phase_t     phase;
  logic [3:0] step;
  logic [1:0] fifo_count;
  logic       start;
  logic       push;

  // A new REG may start in the cycle its predecessor leaves, if the result
  // queue will have room for both.
  assign push = phase == EMIT && step == 4'(EMIT_STEPS - 1);
  assign start = hdr_valid && (phase == IDLE || push)
                 && fifo_count + 2'(push) - 2'(gold_pop) < 2'(FIFO_DEPTH);
  assign hdr_busy_next = hdr_load || (hdr_valid && !start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      phase <= IDLE;
      step <= '0;
    end else begin
      if (hdr_load) begin
        hdr_valid <= 1'b1;
      end else if (start) begin
        hdr_valid <= 1'b0;
      end

      if (start) begin
        phase <= JUMP;
        step <= '0;
      end else begin
        case (phase)
          IDLE: begin
          end
          JUMP: begin
            if (step == 4'(JUMP_STEPS - 1)) begin
              phase <= EMIT;
              step <= '0;
            end else begin
              step <= step + 4'd1;
            end
          end
          default: begin
            if (push) begin
              phase <= IDLE;
            end
            step <= step + 4'd1;
          end
        endcase
      end
    end
  end

  // ENGINE DATAPATH
  logic [8:0]  offset_serving;
  logic [8:0]  offset_neighbor;
  logic [11:0] symbol_index;       // slot and symbol, then 14 slot + symbol + 1
  logic [15:0] nid_serving;
  logic [15:0] nid_neighbor;
  logic [13:0] product_serving;
  logic [13:0] product_neighbor;
  logic [30:0] x1_serving;
  logic [30:0] x2_serving;
  logic [30:0] x1_neighbor;
  logic [30:0] x2_neighbor;
  logic [3:0]  bits_serving;
  logic [3:0]  bits_neighbor;
  logic [3:0]  result_tag;
  logic [7:0]  result_reg_seq;
  logic [2:0]  result_reg_in_cce;
  logic [1:0]  result_bundle;
  logic [8:0]  result_det_floor;
  logic        engine_clk;

  pdcch_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (start || phase != IDLE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  logic [30:0] c_init_serving;
  logic [30:0] c_init_neighbor;
  logic [1:0]  pair_serving;
  logic [1:0]  pair_neighbor;

  // Bits j and j + 1 of each cell; x1 has a single set bit in its start state
  assign c_init_serving = {product_serving, nid_serving, 1'b0};
  assign c_init_neighbor = {product_neighbor, nid_neighbor, 1'b0};
  assign pair_serving[0] = x1_serving[0] ^ (^(x2_serving & c_init_serving));
  assign pair_serving[1] = x1_serving[30] ^ (^(times_z(x2_serving, X2_TAIL) & c_init_serving));
  assign pair_neighbor[0] = x1_neighbor[0] ^ (^(x2_neighbor & c_init_neighbor));
  assign pair_neighbor[1] = x1_neighbor[30] ^ (^(times_z(x2_neighbor, X2_TAIL) & c_init_neighbor));

  always_ff @(posedge engine_clk) begin
    if (start) begin
      offset_serving <= hdr_crb_q - desc_rd_cfg.ref_rb_serving;
      offset_neighbor <= hdr_crb_q - desc_rd_cfg.ref_rb_neighbor;
      symbol_index <= {desc_rd_cfg.slot, hdr_symbol_q};
      nid_serving <= desc_rd_cfg.nid_serving;
      nid_neighbor <= desc_rd_cfg.nid_neighbor;
      product_serving <= '0;
      product_neighbor <= '0;
      x1_serving <= X1_START;
      x2_serving <= X2_START;
      x1_neighbor <= X1_START;
      x2_neighbor <= X2_START;
      result_tag <= hdr_tag_q;
      result_reg_seq <= hdr_reg_seq_q;
      result_reg_in_cce <= hdr_reg_in_cce_q;
      result_bundle <= desc_rd_cfg.bundle;
      result_det_floor <= desc_rd_cfg.det_floor;
    end else if (phase == JUMP) begin
      x1_serving <= jump(x1_serving, offset_serving[8], X1_TAIL);
      x2_serving <= jump(x2_serving, offset_serving[8], X2_TAIL);
      x1_neighbor <= jump(x1_neighbor, offset_neighbor[8], X1_TAIL);
      x2_neighbor <= jump(x2_neighbor, offset_neighbor[8], X2_TAIL);
      offset_serving <= {offset_serving[7:0], 1'b0};
      offset_neighbor <= {offset_neighbor[7:0], 1'b0};

      // c_init product, two bits of the symbol index a step
      if (step == 4'd0) begin
        symbol_index <= 12'(symbol_index[11:4]) * 12'd14 + 12'(symbol_index[3:0]) + 12'd1;
      end else if (step < 4'd7) begin
        product_serving <= product_step(product_serving[11:0], symbol_index[11:10], nid_serving[12:0]);
        product_neighbor <= product_step(product_neighbor[11:0], symbol_index[11:10], nid_neighbor[12:0]);
        symbol_index <= {symbol_index[9:0], 2'b00};
      end
    end else begin
      x1_serving <= times_z(times_z(x1_serving, X1_TAIL), X1_TAIL);
      x2_serving <= times_z(times_z(x2_serving, X2_TAIL), X2_TAIL);
      x1_neighbor <= times_z(times_z(x1_neighbor, X1_TAIL), X1_TAIL);
      x2_neighbor <= times_z(times_z(x2_neighbor, X2_TAIL), X2_TAIL);
      bits_serving <= {pair_serving, bits_serving[3:2]};
      bits_neighbor <= {pair_neighbor, bits_neighbor[3:2]};
    end
  end

  // RESULT QUEUE
  logic       fifo_wr;
  logic       fifo_rd;
  logic [5:0] fifo_serving [FIFO_DEPTH];
  logic [5:0] fifo_neighbor [FIFO_DEPTH];
  logic [3:0] fifo_tag [FIFO_DEPTH];
  logic [7:0] fifo_reg_seq [FIFO_DEPTH];
  logic [2:0] fifo_reg_in_cce [FIFO_DEPTH];
  logic [1:0] fifo_bundle [FIFO_DEPTH];
  logic [8:0] fifo_det_floor [FIFO_DEPTH];

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic       entry_clk;
    logic [5:0] serving;
    logic [5:0] neighbor;
    logic [3:0] tag;
    logic [7:0] reg_seq;
    logic [2:0] reg_in_cce;
    logic [1:0] bundle;
    logic [8:0] det_floor;

    pdcch_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && fifo_wr == 1'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      serving <= {pair_serving, bits_serving};
      neighbor <= {pair_neighbor, bits_neighbor};
      tag <= result_tag;
      reg_seq <= result_reg_seq;
      reg_in_cce <= result_reg_in_cce;
      bundle <= result_bundle;
      det_floor <= result_det_floor;
    end

    assign fifo_serving[i] = serving;
    assign fifo_neighbor[i] = neighbor;
    assign fifo_tag[i] = tag;
    assign fifo_reg_seq[i] = reg_seq;
    assign fifo_reg_in_cce[i] = reg_in_cce;
    assign fifo_bundle[i] = bundle;
    assign fifo_det_floor[i] = det_floor;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr <= 1'b0;
      fifo_rd <= 1'b0;
      fifo_count <= '0;
    end else begin
      fifo_wr <= fifo_wr ^ push;
      fifo_rd <= fifo_rd ^ gold_pop;
      fifo_count <= fifo_count + 2'(push) - 2'(gold_pop);
    end
  end

  assign gold_valid = fifo_count != 2'd0;
  assign gold_serving = fifo_serving[fifo_rd];
  assign gold_neighbor = fifo_neighbor[fifo_rd];
  assign gold_tag = fifo_tag[fifo_rd];
  assign gold_reg_seq = fifo_reg_seq[fifo_rd];
  assign gold_reg_in_cce = fifo_reg_in_cce[fifo_rd];
  assign gold_bundle = fifo_bundle[fifo_rd];
  assign gold_det_floor = fifo_det_floor[fifo_rd];

  // CHECKS
  // Checks wait for the first reset, because a four-state simulation runs
  // the logic unknown until the reset has acted.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  a_header_free: assert property (@(posedge clk) disable iff (!rst_n || !armed) hdr_load |-> !hdr_valid);
  a_pop_valid: assert property (@(posedge clk) disable iff (!rst_n || !armed) gold_pop |-> gold_valid);
  a_room: assert property (@(posedge clk) disable iff (!rst_n || !armed) push |-> fifo_count != 2'(FIFO_DEPTH) || gold_pop);

endmodule
