# ============================================================================
# overlap.sed
# Engine macro columns with every macro at the bottom of its column
# ============================================================================

s/^    set y   \[expr .*$/    set y   [$core yMin]/
s/-orientation \$orient -exact/-orientation $orient -exact -allow_overlap/
