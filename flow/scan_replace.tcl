# scan flops in place before the grid is built: scan_replace crashes once the power grid exists
scan_replace
