// Output queue of decided and aborted CCEs and the LLR stream read from the LL store.
module pdcch_cls_output
  import pdcch_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // DECISIONS
  input  logic             push,
  input  logic             push_error,
  input  logic [1:0]       push_class,
  input  logic [7:0]       push_margin,
  input  logic [4:0]       push_ll_slot,

  // LL READS
  input  logic [3:0]       bank_busy,    // a write holds the bank in this cycle
  output logic             rd_issue,
  output logic [1:0]       rd_bank,
  output logic [7:0]       rd_addr,
  input  logic [3:0][63:0] rd_word,

  // OUTPUT STREAM
  output logic             llr_valid,
  input  logic             llr_ready,
  output logic [15:0]      llr_data,
  output logic             llr_last,
  output logic             cls_valid,
  output logic [1:0]       cls_class,
  output logic [7:0]       cls_margin,
  output logic             cls_error,
  output logic             ll_free
);

  localparam int FIFO_DEPTH = 3;

  typedef struct packed {
    logic       error;
    logic [1:0] win_class;
    logic [7:0] margin;
    logic [4:0] ll_slot;
  } entry_t;

  typedef struct packed {
    logic        first;
    logic        last;
    logic [15:0] data;
  } beat_t;

  // OUTPUT QUEUE
  // One entry for each LL place, so the queue cannot overflow.
  entry_t     queue [LL_PLACES];
  entry_t     head;
  logic [4:0] queue_wr;
  logic [4:0] queue_rd;
  logic [4:0] queue_count;
  logic       pop;
  logic       streaming;

  for (genvar i = 0; i < LL_PLACES; i++) begin : g_queue
    logic   entry_clk;
    entry_t entry_q;

    pdcch_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      ((push && queue_wr == 5'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= '{error: push_error, win_class: push_class, margin: push_margin,
                   ll_slot: push_ll_slot};
    end

    assign queue[i] = entry_q;
  end

  // Pointers never pass the last entry, so entry 0 stands in for the rest.
  always_comb begin
    head = queue[0];
    for (int i = 1; i < LL_PLACES; i++) begin
      if (queue_rd == 5'(i)) begin
        head = queue[i];
      end
    end
  end

  assign pop = !streaming && !cls_error && queue_count != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_wr <= (queue_wr == 5'(LL_PLACES - 1)) ? 5'd0 : queue_wr + 5'd1;
      end
      if (pop) begin
        queue_rd <= (queue_rd == 5'(LL_PLACES - 1)) ? 5'd0 : queue_rd + 5'd1;
      end
      queue_count <= queue_count + 5'(push) - 5'(pop);
    end
  end

  // CCE IN OUTPUT
  logic [4:0] cur_ll_slot;
  logic       taken;
  logic       stream_end;

  assign taken = llr_valid && llr_ready;
  assign stream_end = taken && llr_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      cls_error <= 1'b0;
      ll_free <= 1'b0;
      cls_class <= '0;
      cls_margin <= '0;
    end else begin
      cls_error <= pop && head.error;
      ll_free <= (pop && head.error) || stream_end;
      if (pop && !head.error) begin
        streaming <= 1'b1;
        cls_class <= head.win_class;
        cls_margin <= head.margin;
      end else if (stream_end) begin
        streaming <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      cur_ll_slot <= head.ll_slot;
    end
  end

  // LL READS
  // A read goes to bank r mod 4 and waits while a write holds that bank.
  // Space for its beat is kept in the prefetch FIFO before it is issued.
  logic [5:0] rd_index;
  logic       rd_pending;
  logic [1:0] pending_bank;
  logic       pending_first;
  logic       pending_last;
  logic [1:0] fifo_count;

  assign rd_bank = rd_index[1:0];
  assign rd_addr = 8'(cur_ll_slot) * 8'd14 + 8'(rd_index[5:2]);
  assign rd_issue = streaming && rd_index != 6'(CCE_DATA_RES) && !bank_busy[rd_bank]
                    && 3'(fifo_count) + 3'(rd_pending) < 3'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_index <= '0;
      rd_pending <= 1'b0;
    end else begin
      if (pop) begin
        rd_index <= '0;
      end else if (rd_issue) begin
        rd_index <= rd_index + 6'd1;
      end
      rd_pending <= rd_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue) begin
      pending_bank <= rd_bank;
      pending_first <= rd_index == 6'd0;
      pending_last <= rd_index == 6'(CCE_DATA_RES - 1);
    end
  end

  // PREFETCH FIFO
  beat_t      fifo [FIFO_DEPTH];
  beat_t      fifo_head;
  beat_t      beat_in;
  logic [1:0] fifo_wr;
  logic [1:0] fifo_rd;
  logic       out_load;
  logic [63:0] pending_word;

  assign pending_word = rd_word[pending_bank];
  assign beat_in = '{first: pending_first, last: pending_last,
                     data: pending_word[16*cls_class +: 16]};
  assign fifo_head = (fifo_rd == 2'd2) ? fifo[2] : (fifo_rd == 2'd1) ? fifo[1] : fifo[0];
  assign out_load = fifo_count != 2'd0 && (!llr_valid || llr_ready);

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic  slot_clk;
    beat_t slot_q;

    pdcch_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      ((rd_pending && fifo_wr == 2'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= beat_in;
    end

    assign fifo[i] = slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr <= '0;
      fifo_rd <= '0;
      fifo_count <= '0;
    end else begin
      if (rd_pending) begin
        fifo_wr <= (fifo_wr == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_wr + 2'd1;
      end
      if (out_load) begin
        fifo_rd <= (fifo_rd == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_rd + 2'd1;
      end
      fifo_count <= fifo_count + 2'(rd_pending) - 2'(out_load);
    end
  end

  // OUTPUT CLAMP
  // The decoder negates LLRs in sign and magnitude, so -128 leaves as -127.
  logic [15:0] data_clamped;

  assign data_clamped[7:0] = (fifo_head.data[7:0] == 8'h80) ? 8'h81 : fifo_head.data[7:0];
  assign data_clamped[15:8] = (fifo_head.data[15:8] == 8'h80) ? 8'h81 : fifo_head.data[15:8];

  // OUTPUT REGISTERS
  logic data_clk;

  pdcch_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (out_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    llr_data <= data_clamped;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_last <= 1'b0;
      cls_valid <= 1'b0;
    end else if (out_load) begin
      llr_valid <= 1'b1;
      llr_last <= fifo_head.last;
      cls_valid <= fifo_head.first;
    end else if (taken) begin
      llr_valid <= 1'b0;
      llr_last <= 1'b0;
      cls_valid <= 1'b0;
    end
  end

  // ASSERTIONS
  // Checks wait for the first reset, because a four-state simulation runs
  // the logic unknown until the reset has acted.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (armed && rst_n) begin
      a_queue_room: assert (!(push && queue_count == 5'(LL_PLACES)));
      a_fifo_room: assert (!(rd_pending && fifo_count == 2'(FIFO_DEPTH) && !out_load));
      a_error_alone: assert (!(cls_error && llr_valid));
    end
  end

endmodule
