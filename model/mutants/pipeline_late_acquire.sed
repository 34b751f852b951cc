# no replay for an acquire written while a removing snoop is in the slot
s/entry\[p2\] := served\[p2\] & skid\[p2\]\[0\]\.acquire & !removing();/entry[p2] := served[p2] \& skid[p2][0].acquire;/
