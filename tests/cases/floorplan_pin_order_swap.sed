s/^( *- )ld0_rsp_data\[5\] \+ NET ld0_rsp_data\[5\] /\1ld0_rsp_data[6] + NET ld0_rsp_data[6] /
t
s/^( *- )ld0_rsp_data\[6\] \+ NET ld0_rsp_data\[6\] /\1ld0_rsp_data[5] + NET ld0_rsp_data[5] /
