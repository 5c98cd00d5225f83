# the abstract's clk pin shape reaching past the north edge
/^  PIN clk$/,/^  END clk$/ s/RECT  *\([-0-9.]*\) \([-0-9.]*\) \([-0-9.]*\) [-0-9.]* ;/RECT  \1 \2 \3 999 ;/
