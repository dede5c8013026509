`verilator_config
// primitive models carry every vendor parameter, used or not
lint_off -rule UNUSEDPARAM -file "*sim/ecp5_cells.sv"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5_cells.sv"
lint_off -rule DECLFILENAME -file "*sim/ecp5_cells.sv"
lint_off -rule BLKSEQ -file "*sim/ecp5_cells.sv"
lint_off -rule ZERODLY -file "*sim/ecp5_cells.sv"
// package constants are shared by units that each use a few
lint_off -rule UNUSEDPARAM -file "*rtl/svm_pkg.sv"
// domains without pad registers leave the pad clears of their reset open
lint_off -rule PINCONNECTEMPTY -file "*rtl/svm_top.sv" -match "*pad_clear*"
