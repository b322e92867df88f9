# hdr_in_tready driven by its gate's copy flip-flop, as a gate without the
# scan bypass would drive it. COPY_NET is replaced by the copy's output net.
s/\.Y(hdr_in_tready)/.Y(hdr_in_tready_bypassed)/
/^endmodule/i\
 assign hdr_in_tready = COPY_NET;
