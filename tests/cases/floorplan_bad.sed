# ============================================================================
# floorplan_bad.sed
# Floorplan faults planted in a copy of the placed engine DEF
# ============================================================================

# West header-vector bank turned so that its pins face the side edge
s/^\(    - u_header_vector.u_bank_even.u_regfile fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/

# Clock pin moved off the south edge
/^    - clk + NET clk /,/PLACED/s/PLACED ( \([0-9]*\) [0-9]* ) N ;/PLACED ( \1 60000 ) N ;/

# Scan chain cut at its first flip-flop
s/^\(    - scan_in ( PIN scan_in )\) ( [^)]* SI )/\1/

# One more row far above the macros, as in an outline taller than the area needs
/^ROW ROW_0 /{p;s/^ROW ROW_0 \(asap7sc7p5t [0-9]*\) [0-9]* /ROW ROW_EXTRA \1 90000 /}
