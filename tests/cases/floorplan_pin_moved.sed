# Header input pin on the wrong edge

# Move hdr_in_data[7] from the west edge to the south edge of a placed DEF
/^    - hdr_in_data\[7\] /,/;$/ s/+ FIXED ( [0-9]* [0-9]* ) N ;/+ FIXED ( 81000 42 ) N ;/
