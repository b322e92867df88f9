# ============================================================================
# ppe_header_vector.even_read_always.sed
# Bank E read in every cycle
# ============================================================================
# test: workload
# expect: u_bank_read_check.even_bank_read_taken

s/assign read_even     = read2_valid || access_read_even;/assign read_even     = 1'b1;/
