# ============================================================================
# ppe_reply_port.ready_late.sed
# Reply ready held low through the first cycle out of reset
# ============================================================================
# test: core_reset
# expect: in the first cycle out of reset

s/response_ready <= !reset_next \&\& (reset || !full_next);/response_ready <= !reset_next \&\& !reset \&\& !full_next;/
