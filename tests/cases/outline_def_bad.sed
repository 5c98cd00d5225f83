# the lane's clk pin placed far past the north edge
/^    - clk + NET clk /,/;/ s/+ \(FIXED\|PLACED\) ( \([0-9-]*\) [0-9-]* )/+ \1 ( \2 999999 )/
