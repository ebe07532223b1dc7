// Unit testbench of the joint metric array against vectors from the reference model.
module pdcch_metric_array_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import pdcch_pkg::*;

  localparam int BCAST_BITS  = $bits(pdcch_bcast_t);
  localparam int LINE_BITS   = 1 + 4 + BCAST_BITS;
  localparam int EXPECT_BITS = 2 + 2 + $bits(pdcch_slot_t) + 8 * 18;
  localparam int MAX_LINES   = 1 << 16;
  localparam int LATENCY     = 5;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 scan_en = 1'b0;
  pdcch_bcast_t         bcast;
  logic [3:0]           desc_rd_tag_arr;
  pdcch_cfg_t           desc_rd_cfg_arr;
  pdcch_result_t        result;

  pdcch_metric_array dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .bcast           (bcast),
    .desc_rd_tag_arr (desc_rd_tag_arr),
    .desc_rd_cfg_arr (desc_rd_cfg_arr),
    .result          (result)
  );

  always #0.5 clk = ~clk;

  // DESCRIPTOR ENTRIES

  pdcch_cfg_t cfg_table [16];

  assign desc_rd_cfg_arr = cfg_table[desc_rd_tag_arr];

  // VECTORS

  logic [LINE_BITS-1:0]   lines   [MAX_LINES];
  logic [EXPECT_BITS-1:0] expects [MAX_LINES];
  logic [31:0]            counts  [2];
  string                  folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit_array";
    $readmemh({folder, "/array_count.hex"}, counts);
    $readmemh({folder, "/array_bcast.hex"}, lines);
    $readmemh({folder, "/array_expect.hex"}, expects);
  end

  // CHECKS

  int errors  = 0;
  int checked = 0;
  int results = 0;
  logic [LATENCY-1:0] expect_valid = '0;

  task automatic compare(input logic [EXPECT_BITS-1:0] want);
    logic             check_min;
    logic             check_absent;
    logic [1:0]       pass;
    pdcch_slot_t      slot;
    logic [3:0][17:0] minimum;
    logic [3:0][17:0] absent;

    {check_min, check_absent, pass, slot, minimum, absent} = want;
    if (result.pass !== pass || result.slot !== slot) begin
      errors++;
      $display("ERROR result %0d: pass %0d slot %h, expected pass %0d slot %h",
               results, result.pass, result.slot, pass, slot);
    end
    if (check_min) begin
      checked++;
      if (result.min !== minimum) begin
        errors++;
        $display("ERROR result %0d pass %0d: min %h, expected %h", results, pass, result.min, minimum);
      end
    end
    if (check_absent) begin
      checked++;
      if (result.absent !== absent) begin
        errors++;
        $display("ERROR result %0d: absent %h, expected %h", results, result.absent, absent);
      end
    end
  endtask

  // STIMULUS

  initial begin
    logic             line_reset;
    logic [3:0]       line_class;
    pdcch_bcast_t     line_bcast;
    logic [159:0]     noise;

    for (int t = 0; t < 16; t++) begin
      noise = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      cfg_table[t] = noise[$bits(pdcch_cfg_t)-1:0];
    end
    bcast = '0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    if (counts[0] == 0 || counts[0] > MAX_LINES || counts[1] == 0) begin
      $display("BENCH FAIL: no vectors in %s", folder);
      $finish;
    end

    for (int i = 0; i < int'(counts[0]); i++) begin
      {line_reset, line_class, line_bcast} = lines[i];
      rst_n = !line_reset;
      bcast = line_bcast;
      if (line_bcast.valid) cfg_table[line_bcast.slot.tag].class_enable = line_class;
      @(posedge clk);
      expect_valid = line_reset ? '0 : {expect_valid[LATENCY-2:0], line_bcast.valid};
      #0.1;
      if (result.valid !== expect_valid[LATENCY-1]) begin
        errors++;
        $display("ERROR cycle %0d: result.valid %b, expected %b", i, result.valid, expect_valid[LATENCY-1]);
      end
      if (result.valid === 1'b1 && results < int'(counts[1])) begin
        compare(expects[results]);
        results++;
      end
    end

    if (results != int'(counts[1])) begin
      errors++;
      $display("ERROR %0d results, expected %0d", results, counts[1]);
    end
    $display("%0d cycles, %0d results, %0d minima checked, %0d errors", counts[0], results, checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
