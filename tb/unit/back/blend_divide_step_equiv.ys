# Equivalence of the blend's hand-placed non-restoring division step with its behavioural form, at the width in use
read_slang rtl/svm_pkg.sv rtl/ecp5_carry.sv rtl/front_delay.sv rtl/blend.sv --top blend_divide_step -G WIDTH=14 -U SYNTHESIS
rename blend_divide_step gold
design -save gold_design
design -reset

read_slang rtl/svm_pkg.sv rtl/ecp5_carry.sv rtl/front_delay.sv rtl/blend.sv --top blend_divide_step -G WIDTH=14
rename blend_divide_step gate
read_verilog -overwrite +/lattice/cells_sim_ecp5.v
hierarchy -top gate
flatten
proc
opt_clean

design -copy-from gold_design -as gold gold
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts miter
