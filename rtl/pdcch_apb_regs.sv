// APB register file with the staged contexts, the commit crossing and the status snapshot.
module pdcch_apb_regs
  import pdcch_pkg::*;
(
  input  logic             apb_clk,
  input  logic             apb_rst_n,     // synchronized
  input  logic             scan_en,

  // APB
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // COMMIT CROSSING
  output logic             commit_req,
  output logic             commit_busy,
  output pdcch_cfg_t [1:0] hold_cfg,
  output logic [1:0]       hold_mask,
  input  logic             commit_ack,    // core_clk

  // STATUS CROSSING
  input  logic             stat_req,      // core_clk
  input  logic [63:0]      stat_data,
  output logic             stat_ack
);

  localparam logic [31:0] ID_VALUE = 32'h4F44_5043;

  // Register numbers within a context, from address bits 4:2
  localparam logic [2:0] REG_NID   = 3'd0;
  localparam logic [2:0] REG_REFRB = 3'd1;
  localparam logic [2:0] REG_SLOT  = 3'd2;
  localparam logic [2:0] REG_MODE  = 3'd3;
  localparam logic [2:0] REG_PEN01 = 3'd4;
  localparam logic [2:0] REG_PEN23 = 3'd5;

  // SYNCHRONIZERS
  logic ack_sync;
  logic req_sync;

  pdcch_sync u_sync_ack (
    .clk (apb_clk),
    .d   (commit_ack),
    .q   (ack_sync)
  );

  pdcch_sync u_sync_stat (
    .clk (apb_clk),
    .d   (stat_req),
    .q   (req_sync)
  );

  // ADDRESS DECODE
  // A context register lies at 0x40 + 0x40 k + 4 n, for k = 0, 1 and n = 0 to 5.
  logic [9:0] word_addr;
  logic       ctx_hit;
  logic       ctx_index;
  logic [2:0] ctx_reg;

  assign word_addr = apb_paddr[11:2];
  assign ctx_index = word_addr[5];
  assign ctx_reg = word_addr[2:0];
  assign ctx_hit = word_addr[9:6] == 4'd0 && word_addr[5:4] != 2'd0 && word_addr[5:4] != 2'd3
                   && word_addr[3] == 1'b0 && ctx_reg <= REG_PEN23;

  // COMMIT STATE
  logic       busy_q;
  logic       busy;
  logic [1:0] sending;
  logic [1:0] committed;

  assign busy = busy_q || ack_sync;
  assign sending = busy_q ? hold_mask : 2'b00;
  assign commit_busy = busy_q;

  // ACCESS CHECK
  // The refusal and the read data are judged in the setup phase, and again
  // in each wait state of an access that began in reset, and registered, so
  // that apb_prdata and apb_pslverr leave flops. A write takes effect at the
  // edge that completes it unless it was refused.
  logic        complete;
  logic        refuse;
  logic [31:0] read_value;
  pdcch_cfg_t  staged [2];
  logic [63:0] snapshot;

  assign complete = apb_psel && apb_penable && apb_pready;

  always_comb begin
    refuse = 1'b0;
    if (apb_pwrite) begin
      if (word_addr == 10'h001) begin
        refuse = busy;
      end else if (ctx_hit) begin
        refuse = sending[ctx_index]
                 || (ctx_reg == REG_MODE && (apb_pwdata[7:4] == 4'd0 || apb_pwdata[1:0] == 2'd3));
      end
    end
  end

  always_comb begin
    pdcch_cfg_t cfg;
    cfg = staged[ctx_index];
    read_value = '0;
    if (ctx_hit) begin
      case (ctx_reg)
        REG_NID:   read_value = {cfg.nid_neighbor, cfg.nid_serving};
        REG_REFRB: read_value = {7'd0, cfg.ref_rb_neighbor, 7'd0, cfg.ref_rb_serving};
        REG_SLOT:  read_value = {24'd0, cfg.slot};
        REG_MODE:  read_value = {7'd0, cfg.det_floor, cfg.llr_scale, cfg.class_enable, 2'd0,
                                 cfg.bundle};
        REG_PEN01: read_value = {4'd0, cfg.penalty1, 4'd0, cfg.penalty0};
        default:   read_value = {4'd0, cfg.penalty3, 4'd0, cfg.penalty2};
      endcase
    end else begin
      case (word_addr)
        10'h000: read_value = ID_VALUE;
        10'h002: read_value = {27'd0, committed, sending, busy};
        10'h004: read_value = snapshot[31:0];
        10'h005: read_value = snapshot[63:32];
        default: read_value = '0;
      endcase
    end
  end

  // RESPONSE REGISTERS
  logic resp_clk;

  pdcch_clock_gate u_gate_resp (
    .clk         (apb_clk),
    .enable      (apb_psel || !apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    if (!apb_rst_n || complete) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= refuse;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
    end
  end

  // STAGED CONTEXTS
  logic write_ok;

  assign write_ok = complete && apb_rst_n && apb_pwrite && !apb_pslverr;

  for (genvar k = 0; k < 2; k++) begin : g_ctx
    logic [5:0] reg_write;
    logic [5:0] reg_clk;

    for (genvar n = 0; n < 6; n++) begin : g_reg
      assign reg_write[n] = write_ok && ctx_hit && ctx_index == 1'(k) && ctx_reg == 3'(n);

      pdcch_clock_gate u_gate_reg (
        .clk         (apb_clk),
        .enable      (reg_write[n] || !apb_rst_n),
        .test_enable (scan_en),
        .gated_clk   (reg_clk[n])
      );
    end

    logic [31:0] nid_q;
    logic [17:0] refrb_q;
    logic [7:0]  slot_q;
    logic [22:0] mode_q;
    logic [23:0] pen01_q;
    logic [23:0] pen23_q;

    always_ff @(posedge reg_clk[REG_NID]) begin
      nid_q <= apb_rst_n ? apb_pwdata : '0;
    end

    always_ff @(posedge reg_clk[REG_REFRB]) begin
      refrb_q <= apb_rst_n ? {apb_pwdata[24:16], apb_pwdata[8:0]} : '0;
    end

    always_ff @(posedge reg_clk[REG_SLOT]) begin
      slot_q <= apb_rst_n ? apb_pwdata[7:0] : '0;
    end

    always_ff @(posedge reg_clk[REG_MODE]) begin
      // All classes enabled from reset, so that a context committed before
      // any MODE write still has a winner.
      mode_q <= apb_rst_n ? {apb_pwdata[24:4], apb_pwdata[1:0]} : 23'h00003C;
    end

    always_ff @(posedge reg_clk[REG_PEN01]) begin
      pen01_q <= apb_rst_n ? {apb_pwdata[27:16], apb_pwdata[11:0]} : '0;
    end

    always_ff @(posedge reg_clk[REG_PEN23]) begin
      pen23_q <= apb_rst_n ? {apb_pwdata[27:16], apb_pwdata[11:0]} : '0;
    end

    assign staged[k] = '{nid_serving:     nid_q[15:0],
                         nid_neighbor:    nid_q[31:16],
                         ref_rb_serving:  refrb_q[8:0],
                         ref_rb_neighbor: refrb_q[17:9],
                         slot:            slot_q,
                         bundle:          mode_q[1:0],
                         class_enable:    mode_q[5:2],
                         llr_scale:       mode_q[13:6],
                         det_floor:       mode_q[22:14],
                         penalty0:        pen01_q[11:0],
                         penalty1:        pen01_q[23:12],
                         penalty2:        pen23_q[11:0],
                         penalty3:        pen23_q[23:12]};
  end

  // COMMIT
  // The holding register and its mask keep their value through an APB
  // reset, so their gates leave the reset out. The core may still be
  // loading them when the APB side is reset.
  logic       commit_start;
  logic [1:0] hold_clk;
  logic       mask_clk;

  assign commit_start = write_ok && word_addr == 10'h001 && apb_pwdata[1:0] != 2'b00;

  for (genvar k = 0; k < 2; k++) begin : g_hold
    pdcch_cfg_t hold_q;

    pdcch_clock_gate u_gate_hold (
      .clk         (apb_clk),
      .enable      (commit_start && apb_pwdata[k]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[k])
    );

    always_ff @(posedge hold_clk[k]) begin
      hold_q <= staged[k];
    end

    assign hold_cfg[k] = hold_q;
  end

  pdcch_clock_gate u_gate_mask (
    .clk         (apb_clk),
    .enable      (commit_start),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    hold_mask <= apb_pwdata[1:0];
  end

  // Four phases: raise the request, drop it when the acknowledge is seen,
  // end the commit when the acknowledge has fallen.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      commit_req <= 1'b0;
      busy_q <= 1'b0;
      committed <= 2'b00;
    end else if (commit_start) begin
      commit_req <= 1'b1;
      busy_q <= 1'b1;
      committed <= committed | apb_pwdata[1:0];
    end else if (commit_req && ack_sync) begin
      commit_req <= 1'b0;
    end else if (busy_q && !commit_req && !ack_sync) begin
      busy_q <= 1'b0;
    end
  end

  // STATUS SNAPSHOT
  // The core holds stat_data while its request is high.
  logic        snap_take;
  logic        snap_clk;

  assign snap_take = req_sync && !stat_ack;

  pdcch_clock_gate u_gate_snap (
    .clk         (apb_clk),
    .enable      (snap_take || !apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snapshot <= apb_rst_n ? stat_data : '0;
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      stat_ack <= 1'b0;
    end else if (snap_take) begin
      stat_ack <= 1'b1;
    end else if (stat_ack && !req_sync) begin
      stat_ack <= 1'b0;
    end
  end

  // ASSERTIONS
  // Checks wait for the first reset, because a four-state simulation runs
  // the logic unknown until the reset has acted.
  logic armed = 1'b0;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (armed && apb_rst_n && commit_start) begin
      a_commit_idle: assert (!busy_q && !ack_sync);
    end
  end

endmodule
