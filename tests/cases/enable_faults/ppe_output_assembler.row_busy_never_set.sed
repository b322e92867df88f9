# ============================================================================
# ppe_output_assembler.row_busy_never_set.sed
# Buffer rows never marked busy by their request
# ============================================================================
# test: workload
# expect: data_into_requested_row

s/            row_busy\[c\]\[r\] <= 1'b1;/            row_busy[c][r] <= 1'b0;/
