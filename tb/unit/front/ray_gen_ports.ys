# Every output of ray_gen is driven straight from a flip-flop, for both plane counts
read_slang rtl/svm_pkg.sv rtl/front_delay.sv rtl/ray_gen.sv --top ray_gen -G PLANES=2 -U SYNTHESIS
proc
flatten
opt_clean -purge
select -set outputs o:out_valid o:out_sample %u
select -set drivers @outputs %ci1 w:* %d
select -assert-min 1 @drivers
select -assert-none @drivers t:$*dff* %d
design -reset

read_slang rtl/svm_pkg.sv rtl/front_delay.sv rtl/ray_gen.sv --top ray_gen -G PLANES=1 -U SYNTHESIS
proc
flatten
opt_clean -purge
select -set outputs o:out_valid o:out_sample %u
select -set drivers @outputs %ci1 w:* %d
select -assert-min 1 @drivers
select -assert-none @drivers t:$*dff* %d
