# hold only on uncommitted entries
s/if !core\[c\]\.queue\[i\]\.committed | unordered(c, i) then/if !core[c].queue[i].committed then/
