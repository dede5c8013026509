# frame_setup out of context
read_slang rtl/svm_pkg.sv rtl/fs_program_rom.sv rtl/fs_trig_rom.sv rtl/frame_setup.sv --top frame_setup
synth_ecp5 -top frame_setup -json build/fsetup/ooc/frame_setup.json
stat
