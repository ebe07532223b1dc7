// Unit testbench of the wide-memory LL store: word completion by the holding register, and reads behind writes.
module pdcch_ll_store_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pdcch_pkg::*;

  localparam int PLACES = 18;
  localparam int RES = 54;
  localparam int CCES = 400;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.3705 clk = ~clk;

  // DUT
  logic             ll_write = 1'b0;
  pdcch_slot_t      ll_write_slot = '0;
  logic [63:0]      ll_word = '0;
  logic [3:0]       bank_busy;
  logic             rd_issue;
  logic [1:0]       rd_bank;
  logic [7:0]       rd_addr;
  logic [3:0][63:0] rd_word;

  pdcch_ll_store dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ll_write      (ll_write),
    .ll_write_slot (ll_write_slot),
    .ll_word       (ll_word),
    .bank_busy     (bank_busy),
    .rd_issue      (rd_issue),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
    .rd_word       (rd_word)
  );

  // REFERENCE
  // The word last written for each RE of each place, and how many REs of
  // the place's current CCE have been written.
  logic [63:0] expected [PLACES][RES];
  int          written [PLACES];
  int          errors = 0;
  int          reads_done = 0;
  int          reads_waited = 0;
  int          aborts = 0;
  int          resets_mid_word = 0;
  int          switches_mid_word = 0;

  // FAULTS
  // +plant=hold_open loads slot 0 of the holding register at every edge,
  // +plant=no_hold writes every RE as the first of its word, +plant=skip
  // leaves out RE 5 of CCE 3, and +plant=read_busy issues reads while a
  // write holds the macro.
  string plant = "";

  initial begin
    if ($value$plusargs("plant=%s", plant)) begin
      $display("bench: planted fault %s", plant);
      if (plant == "hold_open") begin
        force dut.g_hold[0].u_gate_hold.enable = 1'b1;
      end else if (plant == "no_hold") begin
        force dut.wr_slot = 2'd0;
      end else if (plant != "skip" && plant != "read_busy") begin
        $fatal(1, "bench: unknown fault %s", plant);
      end
    end
  end

  // READ PORT
  // Reads stand in for the output stage: a request names a place and an
  // RE, waits while a write holds its macro, and its word is checked one
  // cycle after it was issued. The bench changes its inputs at the falling
  // edge, so that no simulator orders them against the gated clocks.
  typedef struct {
    int place;
    int re;
  } request_t;

  request_t requests [$];
  request_t head = '{place: 0, re: 0};
  request_t pending;
  logic     head_valid = 1'b0;
  logic     pending_valid = 1'b0;
  logic     issued = 1'b0;

  assign rd_bank = 2'(head.re % 4);
  assign rd_addr = 8'(head.place * 14 + head.re / 4);
  assign rd_issue = head_valid && (plant == "read_busy" || !bank_busy[rd_bank]);

  always @(posedge clk) begin
    if (pending_valid) begin
      if (rd_word[pending.re % 4] !== expected[pending.place][pending.re]) begin
        errors++;
        if (errors <= 10) begin
          $error("bench: place %0d RE %0d read %h, expected %h", pending.place, pending.re,
                 rd_word[pending.re % 4], expected[pending.place][pending.re]);
        end
      end
      reads_done++;
    end
    pending_valid <= rd_issue;
    pending <= head;
    issued <= rd_issue;
    if (head_valid && !rd_issue) reads_waited++;
  end

  always @(negedge clk) begin
    if (issued) void'(requests.pop_front());
    head_valid = requests.size() != 0;
    if (head_valid) head = requests[0];
  end

  // WRITES
  // One RE a write, with 0 to 3 idle cycles between writes; the word port
  // carries a new value in every cycle, written or not.
  task automatic write_re(int place, int re);
    logic [63:0] value = {$urandom, $urandom};
    @(negedge clk);
    ll_write = 1'b1;
    ll_write_slot = '{tag: 4'(place), ll_slot: 5'(place), index: 6'(re), default: '0};
    ll_word = value;
    expected[place][re] = value;
    written[place] = re + 1;
    repeat ($urandom_range(1, 4)) begin
      @(negedge clk);
      ll_write = 1'b0;
      ll_word = {$urandom, $urandom};
    end
  endtask

  task automatic read_place(int place);
    for (int re = 0; re < written[place]; re++) begin
      requests.push_back('{place: place, re: re});
    end
  endtask

  task automatic drain();
    do @(negedge clk); while (requests.size() != 0 || head_valid || issued || pending_valid);
  endtask

  // A core reset of 16 cycles drops the reads that wait, as the output
  // stage's reset does, and frees every place.
  task automatic reset_core();
    rst_n = 1'b0;
    requests.delete();
    head_valid = 1'b0;
    @(negedge clk);
    ll_write = 1'b0;
    repeat (15) @(negedge clk);
    rst_n = 1'b1;
    for (int p = 0; p < PLACES; p++) written[p] = 0;
  endtask

  // SEQUENCE
  // Each CCE writes its place from RE 0, while the place written before is
  // read, so reads wait on writes. About one CCE in six stops in mid-word:
  // aborted, with a core reset in the cycle that presents its last write,
  // with a core reset while reads wait, or followed by a scan burst and a
  // reset. The next CCE then starts while the holding register keeps stale
  // REs.
  int resets_on_write = 0;
  int resets_on_read = 0;
  int scan_bursts = 0;

  initial begin
    int place;
    int previous;
    int stop;
    int kind;
    int cut;

    for (int p = 0; p < PLACES; p++) written[p] = 0;
    @(negedge clk);
    reset_core();
    previous = -1;
    for (int n = 0; n < CCES; n++) begin
      place = n % PLACES;
      written[place] = 0;
      kind = (plant == "skip" && n == 3) ? 1 : $urandom_range(0, 5);
      cut = $urandom_range(0, 3);
      stop = (kind == 0) ? 4 * $urandom_range(0, RES / 4 - 1) + $urandom_range(0, 2) : RES - 1;
      if (previous >= 0) read_place(previous);
      for (int re = 0; re <= stop; re++) begin
        if (plant == "skip" && n == 3 && re == 5) continue;
        if (kind == 0 && cut == 1 && re == stop) begin
          // reset in the cycle that presents the cut word's last write
          @(negedge clk);
          ll_write = 1'b1;
          ll_write_slot = '{tag: 4'(place), ll_slot: 5'(place), index: 6'(re), default: '0};
          ll_word = {$urandom, $urandom};
          if (head_valid || requests.size() != 0) resets_on_read++;
          resets_on_write++;
          reset_core();
        end else begin
          write_re(place, re);
        end
      end
      if (kind == 0) begin
        case (cut)
          0: begin
            drain();
            aborts++;
            // the cut word's REs are read back before the next CCE
            for (int re = stop - stop % 4; re <= stop; re++) requests.push_back('{place: place, re: re});
            drain();
          end
          1: begin
          end
          2: begin
            read_place(place);
            repeat ($urandom_range(1, 20)) @(negedge clk);
            if (head_valid || requests.size() != 0) resets_on_read++;
            reset_core();
          end
          default: begin
            drain();
            scan_bursts++;
            scan_en = 1'b1;
            repeat (20) begin
              ll_write = 1'($urandom);
              ll_write_slot = '{tag: 4'($urandom), ll_slot: 5'($urandom_range(0, PLACES - 1)),
                                index: 6'($urandom_range(0, RES - 1)), default: '0};
              ll_word = {$urandom, $urandom};
              @(negedge clk);
            end
            ll_write = 1'b0;
            scan_en = 1'b0;
            reset_core();
          end
        endcase
        if (cut != 0) resets_mid_word++;
        switches_mid_word++;
        previous = -1;
      end else begin
        drain();
        previous = place;
      end
    end
    if (previous >= 0) read_place(previous);
    drain();
    repeat (4) @(posedge clk);

    $display("bench: %0d CCEs, %0d reads, %0d waited on a write", CCES, reads_done, reads_waited);
    $display("bench: %0d aborted in mid-word, %0d core resets in mid-word (%0d on a write, %0d with reads waiting), %0d scan bursts",
             aborts, resets_mid_word, resets_on_write, resets_on_read, scan_bursts);
    $display("bench: %0d new places in mid-word", switches_mid_word);
    if (reads_waited == 0 || aborts == 0 || resets_on_write == 0 || resets_on_read == 0 || scan_bursts == 0) begin
      $error("bench: a case was not reached");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
