s/^module capture_ring (/module capture_ring_mutant (/
s/^\( *\)retry_valid <= 1'b1;$/\1retry_valid <= 1'b0;/
s/^\( *\)retry_valid <= est_read && (retry_valid || conflict);$/\1retry_valid <= 1'b0;/
