# ============================================================================
# ppe_lane_stage.wake_valid_kept.sed
# Wake lane valids left standing by the lane stage's reset
# ============================================================================
# test: core_reset
# expect: lane stage not empty after its reset

s/      engine_wake_valid <= '0;/      engine_wake_valid <= engine_wake_valid;/
