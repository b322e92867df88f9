# ============================================================================
# overlap.sed
# Engine macro row with every macro at the row's west end
# ============================================================================

s/^  set x \[expr {\$x + \[\$master getWidth\]}\]$/  set x [$core xMin]/
s/^    set x \[expr {\$x + \$channel}\]$/    set x [$core xMin]/
s/-orientation \$orient -exact/-orientation $orient -exact -allow_overlap/
