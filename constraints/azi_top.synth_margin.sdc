# synthesis margin
# Synthesis times ideal clocks, while the top's tree leaves its registers
# spread by about 0.5 ns and may clock a gate's registers early against the
# ones that feed them. Synthesis therefore builds the top's paths with 5%
# more late delay than the layout's derate, which covers that spread on the
# solver's longest paths of 5 to 6 ns. The layout and sign-off never read
# this file.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10
