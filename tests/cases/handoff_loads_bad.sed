# The engine's load sweep at the slow corner with every late rising arrival at out_valid set to 9999.999 ps
/^out_valid /s/^\(\([^ ]* \)\{5\}\)[^ ]*/\19999.999/
