package spe_pkg;

  localparam int PAIRS = 512;

  typedef struct packed {
    logic [15:0] trace_frames;
    logic [15:0] hist_frames;
    logic [4:0]  avg_shift;
    logic [15:0] ref_level;
    logic [3:0]  row_shift;
    logic [15:0] qp_scale;
    logic [20:0] qp_charge;      // [15:0] mantissa, [20:16] shift
    logic [20:0] qp_discharge;
    logic [20:0] qp_meter;
  } spe_config_t;

endpackage
