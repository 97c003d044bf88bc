# Hemipode-MTR functional mode, 900 MHz grade (releases 1.0 and 1.1)
# The period and the bounds derived from it; the interface constraints are those of every grade.

# Core clock at 900 MHz
set mtr_core_period 1111

# Ring clock
# It is timed at four core periods, tighter than its 5 ns, because at 5,000 ps the timer finds no common
# period with the core clock (STA-1010), and an audit of the clock trees across both clocks did not end in
# 36 minutes.
set mtr_ring_period 4444

source [file join [file dirname [info script]] mtr_func_common.sdc]
