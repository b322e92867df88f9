# ============================================================================
# ppe_table_issue.key_gate_on_ready.sed
# Key register loaded whenever the lookup engine is ready
# ============================================================================
# test: workload
# expect: u_key_gate_check.gate_open_without_load

/u_key_gate (/,/);/s/((state == SEND0) && request_ready)/request_ready/
