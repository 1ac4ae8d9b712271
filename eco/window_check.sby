[tasks]
proof
broken

[options]
mode bmc
depth 1

[engines]
smtbmc z3

[script]
proof: read_slang --top window_check window_check.sv
broken: read_slang -DBROKEN --top window_check window_check.sv
prep -top window_check

[files]
eco/window_check.sv
