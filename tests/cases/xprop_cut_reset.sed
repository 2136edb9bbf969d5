# deliberate fault for the four-state check: the sticky packet error flag
# loses its reset, so it keeps its unknown start value
/^ sg13g2_sdf[^ ]* \\u_status\.status_err_packet\$_DFF/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
