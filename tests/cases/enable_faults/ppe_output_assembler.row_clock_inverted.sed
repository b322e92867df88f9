# ============================================================================
# ppe_output_assembler.row_clock_inverted.sed
# Inverted clock into the gate of buffer row 0 of readout channel 2
# ============================================================================
# test: workload
# expect: buffer row 0 of channel 2 changed between a falling and a rising edge

/begin : buffer_channel/,/gated_clk   (row_clk)/s/\.clk         (clk),/.clk         ((c == 2 \&\& r == 0) ? ~clk : clk),/
