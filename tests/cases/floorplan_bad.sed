# Faults in a copy of the placed lane's DEF, one for each floorplan target

# a row across the macros, 40.5 um up
0,/^ROW /s/^ROW /ROW ROW_fault asap7sc7p5t 1080 40500 N DO 3242 BY 1 STEP 54 0 ;\nROW /

# xo_valid on the south edge
/^    - xo_valid + NET /,/+ FIXED /s/+ FIXED ( \([0-9]*\) [0-9]* )/+ FIXED ( \1 42 )/

# S0A turned with its pins to the west, away from its channel
s/^\(    - u_s0a\.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) [A-Z]* ;/\1 N ;/

# chain 0 cut at its scan input
s/^\(    - scan_in\[0\] ( PIN scan_in\[0\] )\) ( [^ ]* SI )/\1/
