# A copy of the engine's constraints in which the column output takes the
# whole clk period outside, so that no path to it can meet setup

s/^\(set_output_delay {\*}\$clk_mean -max\) 470 \(\$column_outputs\)$/\1 $clk_period \2/
