# Request pin shifted along its edge

# Move req0_valid four sites east on the north edge of a placed DEF: the pin stays on its side, but no longer
# matches the released outline.
/^    - req0_valid /,/;$/ s/+ FIXED ( 34332 187068 ) N ;/+ FIXED ( 34548 187068 ) N ;/
