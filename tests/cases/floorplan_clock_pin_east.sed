/^    - clk \+ NET clk /,/PLACED/s/PLACED \( [0-9]+ /PLACED ( 9999999 /
