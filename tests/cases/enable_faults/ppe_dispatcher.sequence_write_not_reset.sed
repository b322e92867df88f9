# ============================================================================
# ppe_dispatcher.sequence_write_not_reset.sed
# Sequence-table write left out of the core reset
# ============================================================================
# test: core_reset
# expect: u_sequence_write_check.sequence_write_cleared_by_reset

s/^\(      seq_write_q <= \)1'b0;/\1allocate;/
