# ============================================================================
# ppe_cluster.hdr_in_ungated.sed
# Input ready pin left without its gate
# ============================================================================
# test: core_reset
# expect: not low from the third edge with rst_n low

s/assign hdr_in_tready  = hdr_in_ready & hdr_in_gate_n;/assign hdr_in_tready  = hdr_in_ready;/
