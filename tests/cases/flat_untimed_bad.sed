# A copy of the engine's constraints that cuts every clock from the lanes'
# scan inputs, which leaves five more chain heads untimed

s/^\( *set_false_path\) -from \[get_clocks clk\] \(-through \[get_pins u_lane\*\/scan_in\*\]\)$/\1 \2/
