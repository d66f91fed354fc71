package vfe_pkg;
  // lane count; only 32 gives whole passes at 80 cycles a point
  parameter int LANES = 32;

  // point slot and schedule
  parameter int SLOT_CYCLES = 80;
  parameter int LAST_WRITE_CYCLE = 106;

  // feature widths
  parameter int POINT_FEATURES = 7;
  parameter int HIDDEN = 32;
  parameter int FEATURES = 64;

  // table sizes
  parameter int HASH_SLOTS = 511;
  parameter int PROBES = 8;
  parameter int MAX_VOXELS = 256;
endpackage
