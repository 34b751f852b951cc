# waiting loads do not hold a snoop
s/^    if waiting\[p\] > 0 then/    if false then/
