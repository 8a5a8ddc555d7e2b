// Shared types and constants of the HCA unit.
package hca_pkg;

  // SIZING
  localparam int FILTER_ITERATIONS_DEFAULT = 2;

  // CONFIGURATION BANK
  typedef struct packed {
    logic        run;
    logic [11:0] z_cal;             // signed, 1/16 dB
    logic [7:0]  zdr_cal;           // signed, 1/16 dB
    logic [7:0]  unwrap_rho;
    logic [3:0][11:0] filter_thr;   // one per phase-filter iteration
    logic [11:0] rain_z;            // signed, 1/16 dB
    logic [7:0]  rain_rho;
    logic [9:0]  zphi_b;
    logic [7:0]  zphi_alpha;
    logic [11:0] zphi_ka;
    logic [7:0]  zdr_frac;
    logic [10:0] unknown_min;
    logic [5:0][15:0] quant_offset; // signed
    logic [5:0][3:0]  quant_shift;
    logic [5:0][31:0] weight;       // eight 4-bit weights per feature
    logic        inject_en;
    logic [8:0]  inject_gate;
    logic [2:0][31:0] inject_mask;
  } cfg_t;

  // FORWARD SLOT CONTROL
  typedef struct packed {
    logic       valid;
    logic       ended;              // the ray's last gate has been accepted
    logic       last;               // this gate is the ray's last
    logic [8:0] index;
    logic       bank;
    logic [1:0] ray;
  } slot_t;

  localparam slot_t SLOT_EMPTY = '0;

  // GATE RECORD
  typedef struct packed {
    logic        dv;
    logic        rain;
    logic [15:0] t;
    logic [8:0]  tex_phi;
    logic [8:0]  tex_z;
    logic [11:0] kdp;
    logic [7:0]  rho;
    logic [9:0]  zdr;
    logic [11:0] z;
  } record_t;

  // OUTPUT RECORD
  typedef struct packed {
    logic [1:0]  ray;
    logic        rain;
    logic        uncorrectable;
    logic        corrected;
    logic [7:0]  confidence;
    logic [11:0] pia;
    logic [11:0] kdp;
    logic [7:0]  rho;
    logic [9:0]  zdr;
    logic [11:0] z;
    logic [8:0]  index;
    logic [3:0]  class_code;
  } out_t;

  localparam logic [3:0] CLASS_UNKNOWN = 4'd15;

  // ZPHI CONSTANTS OF ONE RAY
  typedef struct packed {
    logic        att;               // attenuation correction applies
    logic [12:0] lc;                // LOG2 of C times 256
    logic [24:0] i0;                // reflectivity integral over the ray
    logic [11:0] piat;              // total PIA, 1/16 dB
  } zphi_t;

endpackage
