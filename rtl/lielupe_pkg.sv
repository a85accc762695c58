// -----------------------------------------------------------------------------
// lielupe_pkg.sv
// Shared types and sizes of the channel estimator
// -----------------------------------------------------------------------------
package lielupe_pkg;

  // Carrier and record sizes
  localparam int NUM_RB_MAX   = 273;
  localparam int RE_PER_RB    = 12;
  localparam int RECORD_BITS  = 512;
  localparam int WORD_BITS    = 128;
  localparam int TRACK_SRAMS  = 3;
  localparam int WEIGHT_SRAMS = 5;

  // Configuration levels from the cfg_clk domain
  typedef struct packed {
    logic        enable;
    logic        clear;
    logic [8:0]  num_rb;
    logic [3:0]  port_mask;
    logic [3:0]  forget_shift;
    logic [15:0] diag_load;
    logic [3:0]  shrink_shift;
    logic [3:0]  out_shift;
  } cfg_t;

  // Work handed from the tracker to the solve engine, one RB a job.
  // Complex values are {im, re}. r_off is ordered (1,0) (2,0) (2,1) (3,0) (3,1) (3,2)
  // as (row, column) of the lower triangle, and h is indexed 4 x antenna + port.
  typedef struct packed {
    logic [8:0]        rb;
    logic [3:0]        port_mask;
    logic [3:0]        out_shift;
    logic [4:0]        exponent;
    logic [3:0][17:0]  r_diag;
    logic [5:0][35:0]  r_off;
    logic [15:0][35:0] h;
  } solve_job_t;

  // Status events, one bit a cycle each
  typedef struct packed {
    logic symbol_done;
    logic symbol_abort;
    logic orphan_element;
    logic bad_eq_addr;
    logic record_done;
    logic front_saturation;
    logic solve_saturation;
  } status_event_t;

endpackage
