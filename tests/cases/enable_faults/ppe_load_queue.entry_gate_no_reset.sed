# ============================================================================
# ppe_load_queue.entry_gate_no_reset.sed
# Core reset left out of the header-load queue's entry gates
# ============================================================================
# test: core_reset
# expect: u_entry0_gate_check.gate_closed_on_load

s/\.enable      ((load_valid \&\& write_pointer == POINTER_BITS'(e)) | reset)/.enable      (load_valid \&\& write_pointer == POINTER_BITS'(e))/
