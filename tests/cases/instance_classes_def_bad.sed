# The lane's 5_2_route DEF with its first hold buffer under a name no class knows
0,/^    - hold\([0-9]*\) /s//    - patch_buffer\1 /
