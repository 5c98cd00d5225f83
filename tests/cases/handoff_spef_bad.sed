# The engine's parasitics with the first input pin of a net renamed to one that no cell has
0,/^\*I \(\*[0-9]*\):A I /s//*I \1:NOPIN I /
