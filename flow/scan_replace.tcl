# eight chains across both clocks, stitched after global placement to the RTL's own scan ports
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix

# swap every flop for its scan twin before the power grid is built
# scan_replace crashes on this kit once the grid exists
scan_replace
report_dft_config
