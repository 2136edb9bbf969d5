# deliberate fault for the scan shift check: the scan data pin of one
# partition flop is tied low, which cuts its chain at that link
/^ sg13g2_sdf[^ ]* \\cfg_shift_q\[1\]\$_DFF/,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
