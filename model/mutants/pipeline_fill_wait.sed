# fill beat does not wait for eviction reads of its (set, way)
s/if winner\[b\] = 0 & fillBuffer\[b\] & !evicting then/if winner[b] = 0 \& fillBuffer[b] then/
