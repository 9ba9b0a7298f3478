# Deliberate bad case: bit 3 of the walk row stuck at 0 on the history address, so rows 8 to 15 of every 16 are never cleared
s/^module itp_bank_arbiter$/module itp_bank_arbiter_mutant/
s/(walking ? walk_row : head\.row)/(walking ? {walk_row[6:4], 1'b0, walk_row[2:0]} : head.row)/
