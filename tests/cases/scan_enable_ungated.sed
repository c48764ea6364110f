# Damaged clock_reset for the SCAN_EN glitches of the resets run: the scan
# enable no longer waits for TEST_MODE, so a glitch opens every FIFO entry's
# clock gate and the run must fail.
s/assign scan_enable = SCAN_EN & TEST_MODE;/assign scan_enable = SCAN_EN;/
