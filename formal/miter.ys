# Mutant against original as one miter, both copies starting from zeros
read_verilog -sv -lib cells.sv
read_slang -f sources.f
setattr -mod -unset top
proc
flatten
memory -nomap
memory_map
opt_clean

# Every box becomes ports. Its outputs are inputs shared by both copies, and
# its inputs are outputs that the miter compares.
expose -evert gold/t:fakeram_256x128 gold/t:ICGx1_ASAP7_75t_R gold/t:AO21x1_ASAP7_75t_R gold/t:ntt_tower_mul \
  mutant/t:fakeram_256x128 mutant/t:ICGx1_ASAP7_75t_R mutant/t:AO21x1_ASAP7_75t_R mutant/t:ntt_tower_mul

# Gold's unknowns must match as well, because the option to ignore them let
# the optimizer fold the whole miter to a constant.
miter -equiv -flatten gold mutant miter
hierarchy -top miter
zinit -all

# single clock, so every flop steps once a frame
async2sync
techmap
opt -fast
dffunmap
setundef -undriven -zero
aigmap
write_aiger -zinit miter.aig
