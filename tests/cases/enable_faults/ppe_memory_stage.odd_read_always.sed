# ============================================================================
# ppe_memory_stage.odd_read_always.sed
# Bank O read for every instruction in MA
# ============================================================================
# test: workload
# expect: u_bank_read_check.odd_bank_read_taken

s/^\(  assign access_read_odd   = ma_valid\) && (ma_lookup || (ma_load && ma_address\[3\]));/\1;/
