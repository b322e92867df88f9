# ============================================================================
# ppe_header_vector.readout_valid_after_reset.sed
# Third readout register valid in every cycle after a reset
# ============================================================================
# test: workload
# expect: u_bank_read_check.readout_pipeline_follows_port

s/^\(      read3_valid <= \)read2_valid;/\11'b1;/
