s/^( *- )l2_fill_data\[5\] \+ NET l2_fill_data\[5\] /\1l2_fill_data[6] + NET l2_fill_data[6] /
t
s/^( *- )l2_fill_data\[6\] \+ NET l2_fill_data\[6\] /\1l2_fill_data[5] + NET l2_fill_data[5] /
