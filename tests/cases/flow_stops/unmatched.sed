# ============================================================================
# unmatched.sed
# Engine constraints with an output delay on a port that does not exist
# ============================================================================

$a\
set_output_delay {*}$outside -max 856 [get_ports trace_cycle*]
