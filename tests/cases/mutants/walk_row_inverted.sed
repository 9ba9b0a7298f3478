# The survivor: bit 3 of the walk row inverted on the history address, in a module of its own name
s/^module itp_bank_arbiter$/module itp_bank_arbiter_mutant/
s/(walking ? walk_row : head\.row)/(walking ? {walk_row[6:4], !walk_row[3], walk_row[2:0]} : head.row)/
