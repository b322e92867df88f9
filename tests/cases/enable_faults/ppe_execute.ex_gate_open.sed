# ============================================================================
# ppe_execute.ex_gate_open.sed
# EX stage clock gate held open
# ============================================================================
# test: workload
# expect: u_ex_gate_check.gate_open_without_load

/u_ex_gate (/,/);/s/\.enable      (rr_valid | reset)/.enable      (1'b1)/
