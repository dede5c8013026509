# Equivalence of the hand-placed accumulator step with its behavioural form
read_slang rtl/svm_pkg.sv rtl/front_delay.sv rtl/ray_gen.sv --top ray_step_add -U SYNTHESIS
rename ray_step_add gold
design -save gold_design
design -reset

read_slang rtl/svm_pkg.sv rtl/front_delay.sv rtl/ray_gen.sv --top ray_step_add
rename ray_step_add gate
read_verilog -overwrite +/lattice/cells_sim_ecp5.v
hierarchy -top gate
flatten
proc
opt_clean

design -copy-from gold_design -as gold gold
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts miter
