# Deliberate mutant: bit 3 of the SHB's oldest dropped slot stuck at 0
/^      drop_pointer |= first_drop\[i\]/{n;s/^    end$/    end\n    drop_pointer[3] = 1'b0;/}
