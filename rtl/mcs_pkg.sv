// Scheduler sizes
package mcs_pkg;

  // queues and entries
  localparam int QUEUES = 24;
  localparam int SLOTS = 4;
  localparam int ENTRIES = 256;
  localparam int ENTRY_BITS = 8;
  localparam int LOCAL_BITS = 6;

  // record fields
  localparam int DESTS = 64;
  localparam int DEST_BITS = 6;
  localparam int DESC_BITS = 40;
  localparam int QUEUE_ID_BITS = 8;
  localparam int SLICES = 4;

  // credit accounting
  localparam int CREDIT_BITS = 3;
  localparam int OUTSTANDING_BITS = 3;
  localparam int COUNTER_BITS = 10;
  localparam int GRANT_STREAMS = 4;
  localparam int RETURN_STREAMS = 2;

  // register fields
  localparam int AGE_BITS = 12;
  localparam int TIMEOUT_BITS = 12;
  localparam int HIGH_WATER_BITS = 9;

  // flow control depths
  localparam int INTAKE_DEPTH = 8;
  localparam int OUTPUT_DEPTH = 6;

  // cycles from steering an entry to its intake credit's return
  localparam int INTAKE_LOOP = 5;

  // register ring
  localparam logic [4:0] RING_NODE = 5'h0D;
  localparam int REGISTER_BITS = 32;

endpackage
