# ============================================================================
# ppe_lane_stage.data_lane_dropped.sed
# Reply data never passed on to the engine
# ============================================================================
# test: reply_wake
# expect: before its reply data was written

s/      engine_data_valid <= table_data_valid;/      engine_data_valid <= 1'b0;/
