# Every cell swapped to SLVT

# Rename each LVT and RVT instance's cell to its SLVT twin
s/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|R) /\1SL /
