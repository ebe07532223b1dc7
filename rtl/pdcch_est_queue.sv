// DMRS item queue of the estimator, read one antenna at a time.
module pdcch_est_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // WRITE SIDE
  input  logic         push,
  input  logic         push_abort,
  input  logic [1:0]   push_k,
  input  logic [127:0] push_data,
  output logic         full_next,

  // HEAD
  output logic         head_valid,
  output logic         head_abort,
  output logic [1:0]   head_k,
  input  logic [1:0]   head_antenna,
  output logic [31:0]  head_slice,
  input  logic         pop
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [PTR_BITS-1:0]   wr_ptr;
  logic [PTR_BITS-1:0]   rd_ptr;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  full;
  logic                  entry_abort [DEPTH];
  logic [1:0]            entry_k [DEPTH];
  logic [127:0]          entry_data [DEPTH];

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic         abort;
    logic [1:0]   k;
    logic [127:0] data;

    pdcch_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && wr_ptr == PTR_BITS'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      abort <= push_abort;
      k <= push_k;
      data <= push_data;
    end

    assign entry_abort[i] = abort;
    assign entry_k[i] = k;
    assign entry_data[i] = data;
  end

  // POINTERS
  function automatic logic [PTR_BITS-1:0] advance(input logic [PTR_BITS-1:0] ptr);
    advance = ptr == PTR_BITS'(DEPTH - 1) ? '0 : ptr + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        wr_ptr <= advance(wr_ptr);
      end
      if (pop) begin
        rd_ptr <= advance(rd_ptr);
      end
      count <= count_next;
    end
  end

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign full = count == COUNT_BITS'(DEPTH);
  assign full_next = count_next == COUNT_BITS'(DEPTH);
  assign head_valid = count != '0;
  always_comb begin
    head_abort = 1'b0;
    head_k = '0;
    head_slice = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (rd_ptr == PTR_BITS'(i)) begin
        head_abort = entry_abort[i];
        head_k = entry_k[i];
        head_slice = entry_data[i][32 * head_antenna +: 32];
      end
    end
  end

  // CHECKS
  // Checks wait for the first reset, because a four-state simulation runs
  // the logic unknown until the reset has acted.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !armed) push |-> !full);
  a_no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !armed) pop |-> head_valid);

endmodule
