// REG buffer of data REs and the scheduler that reads them into the pipeline.
module pdcch_reg_buffer
  import pdcch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // WRITES FROM THE INPUT STAGE
  input  logic         rb_wr_valid,
  input  logic [127:0] rb_wr_data,
  output logic         rb_wr_ready,
  output logic [8:0]   rb_wr_ptr,
  input  logic [15:0]  cce_done,

  // BUNDLE STATUS
  input  logic         bs_valid,
  output logic         bs_ready,
  input  logic [3:0]   bs_tag,
  input  logic         bs_abort,
  input  logic [7:0]   bs_first_reg_seq,
  input  logic [2:0]   bs_regs,
  input  logic [8:0]   bs_rb_ptr,

  // ESTIMATE STORE READ PORT
  output logic         ce_rd_req,
  output logic [7:0]   ce_rd_addr,
  input  logic         ce_rd_gnt,
  input  logic [191:0] ce_rd_data,

  // PRECOMPUTE
  output logic         ch_load,
  output logic [191:0] ch_word,
  input  logic         ch_ready,
  output logic         rd_slot_valid,
  output pdcch_slot_t  rd_slot,
  output logic [127:0] rd_data,

  // LL PLACES
  input  logic         ll_free
);

  // READ ISSUE REGISTERS
  logic        issue_valid;
  logic        issue_is_re;
  logic [8:0]  issue_addr;
  pdcch_slot_t issue_slot;

  // POINTERS AND OCCUPANCY
  logic [9:0] wr_ptr;
  logic [9:0] rd_ptr;
  logic       full;
  logic       empty;
  logic       read_bank_busy;
  logic       wr_fire;

  assign full = wr_ptr[9] != rd_ptr[9] && wr_ptr[8:0] == rd_ptr[8:0];
  assign empty = wr_ptr == rd_ptr;
  assign read_bank_busy = issue_valid && issue_is_re && issue_addr[0] == wr_ptr[0];
  assign rb_wr_ready = !full && !read_bank_busy;
  assign wr_fire = rb_wr_valid && rb_wr_ready;
  assign rb_wr_ptr = wr_ptr[8:0];

  // SRAM BANKS
  // Bank b holds the REs with address bit 0 equal to b, as two 64-bit
  // macros side by side or one 128-bit macro. A read always takes the bank,
  // so a write to it waits.
  logic [127:0] bank_rdata [2];
  logic         read_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       read_here;
    logic       write_here;
    logic [7:0] address;

    logic       bank_clk;

    assign read_here = issue_valid && issue_is_re && issue_addr[0] == 1'(b);
    assign write_here = wr_fire && wr_ptr[0] == 1'(b);
    assign address = read_here ? issue_addr[8:1] : wr_ptr[8:1];

    // The bank's clock runs only at an edge that reads or writes it, since
    // each macro's clock pin takes its energy at every edge, enabled or not.
    pdcch_clock_gate u_ram_gate (
      .clk         (clk),
      .enable      (read_here || write_here || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

`ifdef PDCCH_WIDE_MEMORY
    pdcch_sram_256x128 u_ram (
      .clk   (bank_clk),
      .ce    (read_here || write_here),
      .we    (!read_here),
      .addr  (address),
      .wdata (rb_wr_data),
      .rdata (bank_rdata[b])
    );
`else
    pdcch_sram_256x64 u_low (
      .clk   (bank_clk),
      .ce    (read_here || write_here),
      .we    (!read_here),
      .addr  (address),
      .wdata (rb_wr_data[63:0]),
      .rdata (bank_rdata[b][63:0])
    );

    pdcch_sram_256x64 u_high (
      .clk   (bank_clk),
      .ce    (read_here || write_here),
      .we    (!read_here),
      .addr  (address),
      .wdata (rb_wr_data[127:64]),
      .rdata (bank_rdata[b][127:64])
    );
`endif
  end

  assign rd_data = bank_rdata[read_bank];

  // STATUS QUEUE
  // Two places, the head always in the first, so that the scheduler reads
  // the head bundle straight from registers.
  typedef struct packed {
    logic [3:0] tag;
    logic       abort;
    logic [7:0] seq;
    logic [2:0] regs;
    logic [8:0] ptr;
  } status_t;

  status_t    status_in;
  status_t    head;
  status_t    next;
  logic [1:0] status_count;
  logic       status_push;
  logic       status_pop;
  logic       head_load;
  logic       next_load;

  assign bs_ready = status_count != 2'd2;
  assign status_push = bs_valid && bs_ready;
  assign status_in = '{tag: bs_tag, abort: bs_abort, seq: bs_first_reg_seq, regs: bs_regs,
                       ptr: bs_rb_ptr};
  assign head_load = (status_pop && status_count == 2'd2)
                     || (status_push && (status_count == 2'd0
                                         || (status_count == 2'd1 && status_pop)));
  assign next_load = status_push && (status_count == 2'd2 || (status_count == 2'd1 && !status_pop));

  logic head_clk;
  logic next_clk;

  pdcch_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  pdcch_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= status_count == 2'd2 ? next : status_in;
  end

  always_ff @(posedge next_clk) begin
    next <= status_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_count <= '0;
    end else begin
      status_count <= status_count + 2'(status_push) - 2'(status_pop);
    end
  end

  logic       head_ok;
  logic       next_good;
  logic       next_abort_same;

  assign head_ok = status_count != 2'd0;
  assign next_good = status_count == 2'd2 && !next.abort;
  assign next_abort_same = status_count == 2'd2 && next.abort && next.tag == head.tag;

  // SCHEDULER STATE
  logic       cce_open;
  logic [4:0] ll_slot;
  logic [5:0] re_index;     // data RE of the CCE
  logic [2:0] reg_step;     // REG of the head bundle
  logic [3:0] reg_re;       // RE of that REG
  logic [1:0] gap;
  logic [4:0] ll_next;
  logic [4:0] ll_used;

  // ESTIMATE LOADER STATE
  logic       load_req;
  logic [7:0] load_addr;
  logic       load_pending;   // terms loaded, REG not yet started
  logic [2:0] load_wait;
  logic       ch_load_q;

  // SLOT DECISION
  // The conditions of the next slot are registered during the gap between
  // slots. Each of them only turns true between two slots, so a condition
  // one cycle old is still valid when the gap ends.
  logic       alloc_ll;
  logic       last_reg;
  logic       reg_ready;
  logic       last_re;
  logic       head_done;
  logic       end_ok;
  logic       truncate;
  logic       marker_ready;
  logic       slot_ready;
  logic       issue_marker;
  logic       issue_re;
  logic [8:0] release_count;

  assign alloc_ll = head_ok && !cce_open && ll_used != 5'(LL_PLACES);
  assign last_reg = reg_step + 3'd1 == head.regs;
  assign reg_ready = reg_re != 4'd0 || (load_pending && load_wait == 3'd0);

  // RE 53 waits until the input stage has seen the whole CCE. A CCE cut
  // after the last DMRS RE of its last REG still has a complete last bundle
  // (filled up by the input stage), and its abort status then ends the
  // stream before RE 53.
  assign last_re = re_index == 6'(CCE_DATA_RES - 1);
  assign end_ok = !last_re || head_done;
  assign truncate = head_ok && cce_open && !head.abort && last_re && !head_done
                    && next_abort_same;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_done <= 1'b0;
      marker_ready <= 1'b0;
      slot_ready <= 1'b0;
    end else begin
      head_done <= cce_done[head.tag];
      marker_ready <= head_ok && cce_open && head.abort;
      slot_ready <= head_ok && cce_open && !head.abort && !empty && reg_ready && end_ok;
    end
  end

  assign issue_marker = marker_ready && gap == 2'd0;
  assign issue_re = slot_ready && gap == 2'd0;
  assign status_pop = issue_marker || truncate || (issue_re && reg_re == 4'd8 && last_reg);
  assign release_count = head.ptr - rd_ptr[8:0];

  // LOAD TARGET
  // The loader runs at most one REG ahead of the stream, because the
  // precompute takes one REG's terms while the previous REG streams.
  logic       target_ok;
  logic [7:0] target_seq;
  logic       load_start;

  always_comb begin
    if (reg_re == 4'd0) begin
      target_ok = head_ok && !head.abort;
      target_seq = head.seq + 8'(reg_step);
    end else if (!last_reg) begin
      target_ok = head_ok && !head.abort;
      target_seq = head.seq + 8'(reg_step) + 8'd1;
    end else begin
      target_ok = next_good;
      target_seq = next.seq;
    end
  end

  assign load_start = target_ok && !load_req && !load_pending && ch_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_req <= 1'b0;
      load_addr <= '0;
      load_pending <= 1'b0;
      load_wait <= '0;
      ch_load_q <= 1'b0;
    end else begin
      ch_load_q <= load_req && ce_rd_gnt;

      if (load_start) begin
        load_req <= 1'b1;
        load_addr <= target_seq;
      end else if (ce_rd_gnt) begin
        load_req <= 1'b0;
      end

      if (load_req && ce_rd_gnt) begin
        load_pending <= 1'b1;
        load_wait <= 3'(CH_LOAD_CYCLES - 1);
      end else begin
        if (load_wait != 3'd0) begin
          load_wait <= load_wait - 3'd1;
        end
        if (issue_re && reg_re == 4'd0) begin
          load_pending <= 1'b0;
        end
      end
    end
  end

  assign ce_rd_req = load_req;
  assign ce_rd_addr = load_addr;
  assign ch_load = ch_load_q;
  assign ch_word = ce_rd_data;

  // STREAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      cce_open <= 1'b0;
      ll_slot <= '0;
      re_index <= '0;
      reg_step <= '0;
      reg_re <= '0;
      gap <= '0;
      ll_next <= '0;
      ll_used <= '0;
      issue_valid <= 1'b0;
      issue_is_re <= 1'b0;
      issue_addr <= '0;
      issue_slot <= '0;
    end else begin
      if (wr_fire) begin
        wr_ptr <= wr_ptr + 10'd1;
      end

      ll_used <= ll_used + 5'(alloc_ll) - 5'(ll_free);
      if (alloc_ll) begin
        cce_open <= 1'b1;
        ll_slot <= ll_next;
        ll_next <= ll_next == 5'(LL_PLACES - 1) ? 5'd0 : ll_next + 5'd1;
        re_index <= '0;
      end

      if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end

      issue_valid <= issue_marker || issue_re;
      issue_is_re <= issue_re;
      issue_addr <= rd_ptr[8:0];
      issue_slot.is_re <= issue_re;
      issue_slot.last <= issue_marker || last_re;
      issue_slot.abort <= issue_marker;
      issue_slot.reg_first <= issue_re && reg_re == 4'd0;
      issue_slot.tag <= head.tag;
      issue_slot.ll_slot <= ll_slot;
      issue_slot.index <= re_index;

      if (truncate) begin
        reg_step <= '0;
        reg_re <= '0;
      end

      if (issue_marker) begin
        gap <= 2'd3;
        rd_ptr <= rd_ptr + 10'(release_count);
        cce_open <= 1'b0;
        reg_step <= '0;
        reg_re <= '0;
      end

      if (issue_re) begin
        gap <= 2'd3;
        rd_ptr <= rd_ptr + 10'd1;
        re_index <= re_index + 6'd1;
        if (last_re) begin
          cce_open <= 1'b0;
        end
        if (reg_re == 4'd8) begin
          reg_re <= '0;
          reg_step <= last_reg ? 3'd0 : reg_step + 3'd1;
        end else begin
          reg_re <= reg_re + 4'd1;
        end
      end
    end
  end

  // SLOT REGISTERS AT THE READ EDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_slot_valid <= 1'b0;
      rd_slot <= '0;
      read_bank <= 1'b0;
    end else begin
      rd_slot_valid <= issue_valid;
      rd_slot <= issue_slot;
      read_bank <= issue_addr[0];
    end
  end

  // INVARIANTS
  // Checks wait for the first reset, because a four-state simulation runs
  // the logic unknown until the reset has acted.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  logic [9:0] stored;

  assign stored = wr_ptr - rd_ptr;

  always_ff @(posedge clk) begin
    if (armed && rst_n) begin
      a_load_taken: assert (!ch_load || ch_ready);
      a_release_inside: assert (!issue_marker || 10'(release_count) <= stored);
      a_cce_end: assert (!(issue_re && last_re) || (reg_re == 4'd8 && last_reg));
      a_ll_bound: assert (!(ll_free && ll_used == 5'd0));
      a_marker_unloaded: assert (!(issue_marker && load_pending));
      a_issue_alone: assert (!(issue_re && (truncate || issue_marker)));
    end
  end

endmodule
