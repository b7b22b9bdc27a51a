# STREAM VALID RESET
/^      seq_tvalid <= 1'b0;$/d
