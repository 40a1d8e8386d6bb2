# u_fit_solver.u_lane1.u_adder.u_normalize.found[806] stuck at 1
[tasks]
proof
bad: search
free: search

[options]
~search: mode prove
search: mode bmc
depth 6

[engines]
smtbmc z3

[script]
plugin -i slang
~free: read_slang --top normalize_miter tvr_fit_normalize.sv tvr_fit_adder.sv normalize_miter.sv
free: read_slang -D FREE_OPERANDS --top normalize_miter tvr_fit_normalize.sv tvr_fit_adder.sv normalize_miter.sv
prep -top normalize_miter
flatten
~bad: mutate -list 1 -mode const1 -module normalize_miter -port Y -wire u_mutant.u_normalize.found -wirebit 806 -o mutation.ys
bad: mutate -list 1 -mode const1 -module normalize_miter -port Y -wire u_mutant.u_normalize.found -wirebit 828 -o mutation.ys
script mutation.ys
setundef -zero -init
opt_clean

[files]
../../rtl/tvr_fit_normalize.sv
../../rtl/tvr_fit_adder.sv
normalize_miter.sv
