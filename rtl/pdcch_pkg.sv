// Shared types and constants of the PDCCH detector.
package pdcch_pkg;

  // CONFIGURATION SNAPSHOT
  typedef struct packed {
    logic [15:0] nid_serving;
    logic [15:0] nid_neighbor;
    logic [8:0]  ref_rb_serving;
    logic [8:0]  ref_rb_neighbor;
    logic [7:0]  slot;
    logic [1:0]  bundle;        // 0: 2 REGs, 1: 3 REGs, 2: 6 REGs
    logic [3:0]  class_enable;  // bit c enables class c
    logic [7:0]  llr_scale;
    logic [8:0]  det_floor;
    logic [11:0] penalty0;
    logic [11:0] penalty1;
    logic [11:0] penalty2;
    logic [11:0] penalty3;
  } pdcch_cfg_t;

  // RE SLOT SIDEBAND
  typedef struct packed {
    logic       is_re;
    logic       last;
    logic       abort;
    logic       reg_first;
    logic [3:0] tag;
    logic [4:0] ll_slot;
    logic [5:0] index;
  } pdcch_slot_t;

  // DMRS ITEM TO THE ESTIMATOR
  typedef struct packed {
    logic [3:0] tag;
    logic [7:0] reg_seq;
    logic [2:0] reg_in_cce;
    logic [1:0] k;
    logic [8:0] crb;
    logic [3:0] symbol;
    logic       abort;
    logic [8:0] rb_ptr;
    logic [7:0] reg_seq_next;
  } pdcch_dmrs_info_t;

  // SIZES
  localparam int CCE_DATA_RES = 54;
  localparam int LL_PLACES    = 18;
  localparam int DESC_ENTRIES = 16;
  localparam int METRIC_BITS  = 18;
  localparam int LATENCY_BOUND = 17;
  localparam int CH_LOAD_CYCLES = 8;

  // CLASS SCALES, 10-BIT FRACTIONS
  localparam int G_QPSK  = 1024;
  localparam int G_16QAM = 458;
  localparam int G_64QAM = 223;
  localparam int G2_QPSK  = 1024;
  localparam int G2_16QAM = 205;
  localparam int G2_64QAM = 49;

  // BROADCAST SET OF ONE PASS
  typedef struct packed {
    logic                  valid;
    logic [1:0]            pass;
    pdcch_slot_t           slot;
    logic [9:0][20:0]      ekw;   // E + k W for k = 0, 2, 10, 18, 26, 34, 50, 58, 74, 98
    logic [3:0][16:0]      ti;    // odd multiples 1, 3, 5, 7
    logic [3:0][16:0]      tq;
    logic [3:0][16:0]      al;
    logic [3:0][16:0]      be;
    logic [16:0]           gp;    // ZI + ZQ
    logic [16:0]           gm;    // ZI - ZQ
  } pdcch_bcast_t;

  // ARRAY RESULT OF ONE PASS
  typedef struct packed {
    logic                  valid;
    logic [1:0]            pass;
    pdcch_slot_t           slot;
    logic [3:0][17:0]      min;     // serving (+1,+1), (+1,-1), (-1,+1), (-1,-1)
    logic [3:0][17:0]      absent;  // pass 0 only
  } pdcch_result_t;

endpackage
