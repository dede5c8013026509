# Synthesis of svm_top for the LFE5U-85F
yosys -import
set build $::env(SYNTH_BUILD)

read_slang -f $build/sources.f --top svm_top
hierarchy -check -top svm_top
synth_ecp5 -top svm_top -json $build/svm_top.json
tee -o $build/utilization.txt stat
