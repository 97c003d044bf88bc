# Hemipode-MTR functional mode, 1.0 GHz grade (mtr_1ghz)
# The period and the bounds derived from it; the interface constraints are those of every grade.

# Core clock at 1.0 GHz
set mtr_core_period 1000

# Ring clock
# It is timed at its own 5 ns. Five core periods make a common period of 5,000 ps, so the reason for which
# the 900 MHz grade times it at four core periods does not arise.
set mtr_ring_period 5000

source [file join [file dirname [info script]] mtr_func_common.sdc]
