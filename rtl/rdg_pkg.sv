// ----------------------------------------------------------------------------
// rdg_pkg.sv: shared constants of the gather engine
// ----------------------------------------------------------------------------
package rdg_pkg;

  // Synchronizer depths, from the MTBF table
  localparam int SYNC_STAGES       = 2;
  localparam int RESET_SYNC_STAGES = 2;

  // Sample and ring geometry
  localparam int SAMPLE_BITS  = 14;
  localparam int SLOT_BITS    = 16;
  localparam int INDEX_BITS   = 13;
  localparam int PAIR_BITS    = 12;
  localparam int READ_WINDOW  = 112;

  // Alignment buffer entries per element, set from the first synthesis (4 to 12)
  localparam int ALIGN_DEPTH  = 4;

  // Line geometry
  localparam int DEPTH_BITS   = 11;
  localparam int ROWS_BITS    = 12;
  localparam int MAX_ROWS     = 2048;

endpackage
