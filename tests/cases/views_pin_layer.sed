# Ring input pin on the wrong layer

# Move ring_in_data[3] from M5 to M3 in the abstract LEF
/^  PIN ring_in_data\[3\]$/,/^  END ring_in_data\[3\]$/ s/LAYER M5 ;/LAYER M3 ;/
