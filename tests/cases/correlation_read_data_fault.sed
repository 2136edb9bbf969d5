# deliberate fault for scripts/rc_correlation.tcl: in sign-off's slow-corner
# extraction of the partition, the ground capacitance at every line bank read
# data pin (A_DOUT) made ten times larger by an appended exponent, which loads
# only the first nets of the worst paths, the line bank reads into
# u_fetch.word_q
s/^\([0-9]* \*[0-9]*:A_DOUT\[[0-9]*\] [0-9.]*\)$/\1e1/
