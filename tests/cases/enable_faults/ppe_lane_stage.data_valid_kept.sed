# ============================================================================
# ppe_lane_stage.data_valid_kept.sed
# Data lane valid left standing by the lane stage's reset
# ============================================================================
# test: core_reset
# expect: lane stage not empty after its reset

s/      engine_data_valid <= 1'b0;/      engine_data_valid <= engine_data_valid;/
