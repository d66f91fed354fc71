package sram_log_pkg;
  // written by the feature macro model, read by the bench
  longint unsigned feature_writes = 0;
  longint unsigned last_feature_write_ps = 0;
endpackage
