// Descriptor queue holding the configuration snapshot of every CCE in flight.
module pdcch_desc_queue
  import pdcch_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // ALLOCATION AND RELEASE
  input  logic       alloc,
  input  pdcch_cfg_t alloc_cfg,
  output logic [3:0] alloc_tag,
  output logic [4:0] count,
  input  logic       free,

  // READ PORTS
  input  logic [3:0] rd_tag_est,
  output pdcch_cfg_t rd_cfg_est,
  input  logic [3:0] rd_tag_arr,
  output pdcch_cfg_t rd_cfg_arr,
  input  logic [3:0] rd_tag_cls,
  output pdcch_cfg_t rd_cfg_cls
);

  pdcch_cfg_t entry [DESC_ENTRIES];

  // ENTRIES
  for (genvar i = 0; i < DESC_ENTRIES; i++) begin : g_entry
    logic entry_clk;

    pdcch_clock_gate u_gate (
      .clk         (clk),
      .enable      ((alloc && alloc_tag == 4'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    pdcch_cfg_t value;

    always_ff @(posedge entry_clk) begin
      value <= alloc_cfg;
    end

    assign entry[i] = value;
  end

  // ORDER AND OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_tag <= '0;
      count <= '0;
    end else begin
      if (alloc) begin
        alloc_tag <= alloc_tag + 4'd1;
      end
      count <= count + 5'(alloc) - 5'(free);
    end
  end

  // READ PORTS
  assign rd_cfg_est = entry[rd_tag_est];
  assign rd_cfg_arr = entry[rd_tag_arr];
  assign rd_cfg_cls = entry[rd_tag_cls];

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
      a_no_overflow: assert (!(alloc && count == 5'(DESC_ENTRIES)));
      a_no_underflow: assert (!(free && count == 5'd0));
    end
  end

endmodule
