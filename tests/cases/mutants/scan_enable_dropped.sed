# Deliberate bad case: scan_en left out of the bank clock gate's enable
s/^    \.test_enable(scan_en),$/    .test_enable(1'b0),/
