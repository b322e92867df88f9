# ============================================================================
# ppe_lane_stage.engine_credit_kept.sed
# Engine credit left standing by the lane stage's reset
# ============================================================================
# test: core_reset
# expect: lane stage not empty after its reset

s/      engine_credit <= 1'b0;/      engine_credit <= engine_credit;/
