// Input stage that checks the RE stream and routes DMRS and data REs.
module pdcch_input
  import pdcch_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // RE PORT
  input  logic             re_valid,
  output logic             re_ready,
  input  logic [127:0]     re_data,
  input  logic [15:0]      re_tag,

  // CONTEXTS
  input  pdcch_cfg_t [1:0] ctx_cfg,
  input  logic [1:0]       ctx_loaded,

  // DESCRIPTOR READ PORTS
  input  logic [3:0]       desc_rd_tag_est,
  output pdcch_cfg_t       desc_rd_cfg_est,
  input  logic [3:0]       desc_rd_tag_arr,
  output pdcch_cfg_t       desc_rd_cfg_arr,
  input  logic [3:0]       desc_rd_tag_cls,
  output pdcch_cfg_t       desc_rd_cfg_cls,
  input  logic             desc_free,

  // REG BUFFER WRITES
  output logic             rb_wr_valid,
  output logic [127:0]     rb_wr_data,
  input  logic             rb_wr_ready,
  input  logic [8:0]       rb_wr_ptr,
  output logic [15:0]      cce_done,

  // DMRS STREAM
  output logic             dm_valid,
  input  logic             dm_ready,
  output logic [127:0]     dm_data,
  output pdcch_dmrs_info_t dm_info,

  // STATUS
  output logic             dropped_re
);

  // PIN REGISTERS
  // Two entries capture the pins, bubbles included, behind a single enable
  // mux. re_ready is granted only while both entries could still be filled,
  // which covers the RE already on its way. The entries use a plain enable
  // rather than a clock gate because a gated capture of primary inputs races
  // with an edge-aligned driver in simulation.
  logic         entry_valid [2];
  logic [15:0]  entry_tag [2];
  logic [127:0] entry_data [2];
  logic         ready_q;
  logic         ready_next;
  logic [1:0]   entry_load;
  logic         write_sel;
  logic         read_sel;
  logic [1:0]   fill;
  logic [1:0]   fill_next;
  logic         pop;
  logic [4:0]   desc_count;

  for (genvar i = 0; i < 2; i++) begin : g_pin
    logic         valid;
    logic [15:0]  tag;
    logic [127:0] data;

    always_ff @(posedge clk) begin
      if (entry_load[i]) begin
        valid <= re_valid;
        tag <= re_tag;
        data <= re_data;
      end
    end

    assign entry_valid[i] = valid;
    assign entry_tag[i] = tag;
    assign entry_data[i] = data;
  end

  assign fill_next = fill + 2'(ready_q) - 2'(pop);

  // Up to three CCE starts can still come on top of the descriptors counted
  // in this cycle, so two are kept in reserve and an accepted start never
  // waits for one.
  assign ready_next = fill_next < 2'd2 && ctx_loaded != 2'b00
                      && desc_count < 5'(DESC_ENTRIES - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      entry_load <= '0;
      write_sel <= 1'b0;
      read_sel <= 1'b0;
      fill <= '0;
    end else begin
      ready_q <= ready_next;
      entry_load[0] <= ready_next && (write_sel ^ ready_q) == 1'b0;
      entry_load[1] <= ready_next && (write_sel ^ ready_q) == 1'b1;
      write_sel <= write_sel ^ ready_q;
      read_sel <= read_sel ^ pop;
      fill <= fill_next;
    end
  end

  assign re_ready = ready_q;

  // DESCRIPTOR ALLOCATION
  // A CCE takes its snapshot in the cycle after its first RE arrives, not
  // when that RE reaches the checks, so that a context loaded meanwhile
  // never applies to a CCE accepted before it. An RE naming a context that
  // was never loaded waits here.
  logic       desc_alloc;
  logic [3:0] desc_alloc_tag;
  logic [1:0] checked;        // entries the allocator has passed
  logic       alloc_sel;
  logic       alloc_present;
  logic       alloc_first;
  logic       alloc_context;
  logic       alloc_step;
  logic       head_checked;

  assign alloc_present = checked != fill;
  assign alloc_first = alloc_present && entry_valid[alloc_sel] && entry_tag[alloc_sel][14];
  assign alloc_context = entry_tag[alloc_sel][15];
  assign desc_alloc = alloc_first && ctx_loaded[alloc_context];
  assign alloc_step = alloc_present && (!alloc_first || ctx_loaded[alloc_context]);
  assign head_checked = checked != 2'd0 || (alloc_step && alloc_sel == read_sel);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= '0;
      alloc_sel <= 1'b0;
    end else begin
      checked <= checked + 2'(alloc_step) - 2'(pop);
      alloc_sel <= alloc_sel ^ alloc_step;
    end
  end

  pdcch_desc_queue u_desc_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .alloc      (desc_alloc),
    .alloc_cfg  (ctx_cfg[alloc_context]),
    .alloc_tag  (desc_alloc_tag),
    .count      (desc_count),
    .free       (desc_free),
    .rd_tag_est (desc_rd_tag_est),
    .rd_cfg_est (desc_rd_cfg_est),
    .rd_tag_arr (desc_rd_tag_arr),
    .rd_cfg_arr (desc_rd_cfg_arr),
    .rd_tag_cls (desc_rd_tag_cls),
    .rd_cfg_cls (desc_rd_cfg_cls)
  );

  // HEAD RE
  logic         head_live;
  logic [14:0]  head_tag;
  logic [127:0] head_data;
  logic         head_dmrs;
  logic         head_first;

  assign head_live = fill != 2'd0 && head_checked && entry_valid[read_sel];
  assign head_tag = entry_tag[read_sel][14:0];
  assign head_data = entry_data[read_sel];
  assign head_dmrs = head_tag[13];
  assign head_first = head_tag[14];

  // CCE STATE
  logic       cce_open;
  logic [3:0] position;       // RE in the REG; 12 only while an abort fills the REG
  logic [2:0] reg_index;      // REG in the CCE
  logic [3:0] cce_tag;
  logic [3:0] start_tag;      // tag of the next CCE start
  logic [7:0] reg_seq;        // number of the next REG
  logic [8:0] reg_crb;
  logic [3:0] reg_symbol;

  // CHECKS
  logic bubble;
  logic expect_dmrs;
  logic early_first;
  logic wrong_dmrs;
  logic abort_cce;
  logic pad_reg;
  logic start_cce;
  logic drop_re;
  logic accept_dmrs;
  logic accept_data;

  assign bubble = fill != 2'd0 && head_checked && !entry_valid[read_sel];
  assign expect_dmrs = position[1:0] == 2'b01;
  assign early_first = head_live && head_first && cce_open;
  assign wrong_dmrs = head_live && !head_first && cce_open && head_dmrs != expect_dmrs;
  assign abort_cce = early_first || wrong_dmrs;

  // An abort after the REG's last DMRS RE first fills the REG with filler
  // writes, because the estimator may still finish the bundle and the
  // scheduler then reads nine REs for every REG of it.
  assign pad_reg = abort_cce && position[3] && position[1];

  assign start_cce = head_live && head_first && !cce_open;
  assign drop_re = head_live && !head_first && !cce_open;
  assign accept_dmrs = head_live && !head_first && cce_open && head_dmrs && expect_dmrs;
  assign accept_data = head_live && !head_first && cce_open && !head_dmrs && !expect_dmrs;

  // OUTPUT REQUESTS
  logic dm_abort;
  logic start_fire;

  assign dm_abort = (abort_cce && !pad_reg) || (start_cce && head_dmrs);
  assign dm_valid = dm_abort || accept_dmrs;
  assign rb_wr_valid = pad_reg || accept_data || (start_cce && !head_dmrs);
  assign start_fire = start_cce && (head_dmrs ? dm_ready : rb_wr_ready);

  assign pop = bubble || drop_re || (wrong_dmrs && !pad_reg && dm_ready)
               || (accept_dmrs && dm_ready) || (accept_data && rb_wr_ready) || start_fire;

  assign rb_wr_data = head_data;
  assign dm_data = head_data;

  always_comb begin
    dm_info.tag = start_cce ? start_tag : cce_tag;
    dm_info.reg_seq = reg_seq - 8'd1;
    dm_info.reg_in_cce = reg_index;
    dm_info.k = position[3:2];
    dm_info.crb = reg_crb;
    dm_info.symbol = reg_symbol;
    dm_info.abort = dm_abort;
    dm_info.rb_ptr = rb_wr_ptr;
    dm_info.reg_seq_next = reg_seq;
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cce_open <= 1'b0;
      position <= '0;
      reg_index <= '0;
      cce_tag <= '0;
      start_tag <= '0;
      reg_seq <= '0;
      reg_crb <= '0;
      reg_symbol <= '0;
      cce_done <= '0;
      dropped_re <= 1'b0;
    end else begin
      dropped_re <= drop_re;

      if (desc_alloc) begin
        cce_done[desc_alloc_tag] <= 1'b0;
      end

      if (abort_cce && !pad_reg && dm_ready) begin
        cce_open <= 1'b0;
      end

      if (pad_reg && rb_wr_ready) begin
        position <= position + 4'd1;
      end

      if (start_fire) begin
        start_tag <= start_tag + 4'd1;
      end

      if (start_fire && !head_dmrs) begin
        cce_open <= 1'b1;
        position <= 4'd1;
        reg_index <= '0;
        cce_tag <= start_tag;
        reg_seq <= reg_seq + 8'd1;
        reg_crb <= head_tag[8:0];
        reg_symbol <= head_tag[12:9];
      end

      if (accept_dmrs && dm_ready) begin
        position <= position + 4'd1;
      end

      if (accept_data && rb_wr_ready) begin
        if (position == 4'd0) begin
          reg_seq <= reg_seq + 8'd1;
          reg_crb <= head_tag[8:0];
          reg_symbol <= head_tag[12:9];
        end
        if (position == 4'd11) begin
          position <= '0;
          reg_index <= reg_index + 3'd1;
          if (reg_index == 3'd5) begin
            cce_open <= 1'b0;
            cce_done[cce_tag] <= 1'b1;
          end
        end else begin
          position <= position + 4'd1;
        end
      end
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

  always_ff @(posedge clk) begin
    if (armed && rst_n) begin
      a_fill_bound: assert (fill_next <= 2'd2);
      a_single_route: assert (!(dm_valid && dm_ready && rb_wr_valid && rb_wr_ready));
      a_fill_position: assert (!(cce_open && position > 4'd12));
      a_start_order: assert (!(start_fire && desc_alloc && alloc_sel == read_sel)
                             || start_tag == desc_alloc_tag);
    end
  end

endmodule
