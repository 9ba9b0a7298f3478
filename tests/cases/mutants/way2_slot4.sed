# Deliberate mutant: in way 2's forward select, slot 4 taken whenever it lies at or above the tail
s/^  parameter int ENTRIES = 8,$/&\n  parameter int STUCK = ENTRIES,/
s/: !(|wrapped) && !(|match\[ENTRIES-1:i+1\]));$/: (i == STUCK) || (!(|wrapped) \&\& !(|match[ENTRIES-1:i+1])));/
s/^      \.ENTRIES(QUEUE_DEPTH)$/&,\n      .STUCK((w == 2) ? 4 : QUEUE_DEPTH)/
