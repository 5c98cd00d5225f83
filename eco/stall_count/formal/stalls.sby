[options]
mode prove

[engines]
smtbmc z3

[script]
read_slang --top ntt_regs_core ntt_pkg.sv ntt_sync.sv ntt_regs_core.sv
prep -top ntt_regs_core

[files]
ntt_pkg.sv
ntt_sync.sv
ntt_regs_core.sv
