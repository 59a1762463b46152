# swap every flop for its scan twin before the grid is built
# scan_replace crashes on this kit once the power grid exists
scan_replace
