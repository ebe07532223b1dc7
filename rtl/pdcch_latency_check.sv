// Assertion-only checker of the pipeline timing from the REG buffer read to the LL write.
module pdcch_latency_check
  import pdcch_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // REG BUFFER READS
  input  logic          rd_slot_valid,
  input  pdcch_slot_t   rd_slot,

  // ARRAY RESULTS
  input  pdcch_result_t result,

  // LL WRITES
  input  logic          ll_write,
  input  pdcch_slot_t   ll_write_slot
);

  // Edges are numbered by a free-running count. A slot seen in the cycle
  // after edge e was read at edge e, and an LL write presented in that cycle
  // is captured at edge e + 1.
  localparam int DEPTH = 8;
  localparam int RESULT_EDGE = 13;

  logic [15:0] edge_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_count <= '0;
    end else begin
      edge_count <= edge_count + 16'd1;
    end
  end

  // SLOT PACE
  logic [15:0] last_read;
  logic        read_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read <= '0;
      read_seen <= 1'b0;
    end else if (rd_slot_valid) begin
      last_read <= edge_count;
      read_seen <= 1'b1;
    end
  end

  // OUTSTANDING SLOTS
  // Every slot expects its pass 3 result at a fixed edge, and every RE slot
  // expects its LL write within the bound, in read order.
  pdcch_slot_t slot_fifo [DEPTH];
  logic [15:0] edge_fifo [DEPTH];
  logic [2:0]  result_ptr;
  logic [2:0]  write_ptr;
  logic [2:0]  push_ptr;
  logic [3:0]  result_count;
  logic [3:0]  write_count;
  logic        result_due;
  logic        result_pop;
  logic        write_pop;
  logic        write_skip;

  assign result_due = result_count != 4'd0
                      && edge_count - edge_fifo[result_ptr] == 16'(RESULT_EDGE);
  assign result_pop = result_due;
  assign write_skip = write_count != 4'd0 && !slot_fifo[write_ptr].is_re;
  assign write_pop = write_skip || (ll_write && write_count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_ptr <= '0;
      write_ptr <= '0;
      push_ptr <= '0;
      result_count <= '0;
      write_count <= '0;
    end else begin
      if (rd_slot_valid) begin
        slot_fifo[push_ptr] <= rd_slot;
        edge_fifo[push_ptr] <= edge_count;
        push_ptr <= push_ptr + 3'd1;
      end
      result_count <= result_count + 4'(rd_slot_valid) - 4'(result_pop);
      write_count <= write_count + 4'(rd_slot_valid) - 4'(write_pop);
      if (result_pop) begin
        result_ptr <= result_ptr + 3'd1;
      end
      if (write_pop) begin
        write_ptr <= write_ptr + 3'd1;
      end
    end
  end

  // CHECKS
  // The checks start at the first reset, because a four-state start runs the
  // logic unreset until then. This module has no outputs, so synthesis
  // removes the flag with the rest.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else if (armed) begin
      a_slot_pace: assert (!(rd_slot_valid && read_seen && edge_count - last_read < 16'd4));
      a_fifo_bound: assert (write_count < 4'(DEPTH));
      a_result_on_time: assert (!result_due || (result.valid && result.pass == 2'd3
                                && result.slot == slot_fifo[result_ptr]));
      a_result_expected: assert (!(result.valid && result.pass == 2'd3) || result_due);
      a_write_expected: assert (!ll_write || (write_count != 4'd0 && !write_skip));
      a_write_slot: assert (!(ll_write && write_count != 4'd0)
                            || (ll_write_slot.tag == slot_fifo[write_ptr].tag
                                && ll_write_slot.index == slot_fifo[write_ptr].index));
      a_write_bound: assert (!(write_count != 4'd0 && !write_skip && !ll_write
                               && edge_count + 16'd1 - edge_fifo[write_ptr]
                                  >= 16'(LATENCY_BOUND)));
    end
  end

endmodule
