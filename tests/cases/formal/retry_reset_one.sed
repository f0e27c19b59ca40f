s/^module capture_ring (/module capture_ring_mutant (/
s/^\( *\)retry_valid <= 1'b0;$/\1retry_valid <= 1'b1;/
