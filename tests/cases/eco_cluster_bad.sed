# ============================================================================
# eco_cluster_bad.sed
# An engine moved in a copy of the ECO cluster DEF
# ============================================================================

# Upper east engine 48 nm east of its base place
s/^\(    - u_engine1 ppe_engine + FIXED ( \)[0-9]* /\171760 /
