# clock-path transition limit lowered to 40 ps
/set_max_transition.*-clock_path/ s/ [0-9][0-9.]*\( \|$\)/ 40\1/
