/if \(compare_slot\[slot\]\) begin/{N;s/if \(compare_slot\[slot\]\) begin(\n[ ]*slot_wait\[slot\] <= 16'd0;)/if (compare_slot[slot] || slot == 2) begin\1/}
