/^ *- l2_link_up \+ NET /,/\+ (PLACED|FIXED) /s/\+ (PLACED|FIXED) \( -?[0-9]+ /+ \1 ( 42 /
