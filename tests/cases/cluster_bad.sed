# ============================================================================
# cluster_bad.sed
# Floorplan faults planted in a copy of the routed cluster DEF
# ============================================================================

# Upper east engine turned upside down
s/^\(    - u_engine1 ppe_engine + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FS ;/

# Table access lowered, off the notch floor
s/^\(    - u_table_access ppe_table_access + FIXED ( [0-9]*\) [0-9]* ) N ;/\1 20000 ) N ;/

# Key pin of table 0 moved from the notch to the south edge
/^    - tbl_req_key\[0\] + NET /,/FIXED/s/FIXED ( \([0-9]*\) [0-9]* ) N ;/FIXED ( \1 42 ) N ;/

# A top register placed in the notch
s/^\(    - u_ahb_slave.phase\\\[0\\\]\$_DFF_P_ SDFHx[0-9]*_ASAP7_75t_[RL] + PLACED\) ( [0-9]* [0-9]* )/\1 ( 250000 150000 )/

# Fabric chain cut at its scan input
s/^\(    - scan_in\[7\] ( PIN scan_in\[7\] )\) ( [^)]* )/\1/
