# ============================================================================
# ppe_lane_stage.high_gate_no_reset.sed
# Core reset left out of the beat 1 key gate's enable
# ============================================================================
# test: core_reset
# expect: u_high_gate_check.gate_closed_on_load

s/\.enable      ((engine_req_valid & engine_req_half) | reset_q)/.enable      (engine_req_valid \& engine_req_half)/
