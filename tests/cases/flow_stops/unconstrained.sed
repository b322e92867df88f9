# ============================================================================
# unconstrained.sed
# Engine constraints without the reply port's input delays
# ============================================================================

/wake_valid\* wake_slot\* data_valid/d
