# ============================================================================
# ppe_core_registers.prog_gate_take_inverted.sed
# Program-row registers' gate open except when the core takes a transfer
# ============================================================================
# test: isa
# expect: u_prog_gate_check.gate_open_without_load

/u_prog_gate (/,/);/s/\.enable      (take | rst)/.enable      (~take | rst)/
