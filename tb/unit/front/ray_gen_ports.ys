# Every output of ray_gen is driven straight from a flip-flop, for both plane counts
read_slang rtl/svm_pkg.sv rtl/front_delay.sv rtl/ray_gen.sv --top ray_gen -G PLANES=2 -U SYNTHESIS
proc
flatten
opt_clean -purge
select -set outputs o:out_valid o:out_sample o:report_hold %u %u
select -set drivers @outputs %ci1 w:* %d
select -assert-min 1 @drivers
select -assert-none @drivers t:$*dff* %d
design -reset

read_slang rtl/svm_pkg.sv rtl/front_delay.sv rtl/ray_gen.sv --top ray_gen -G PLANES=1 -U SYNTHESIS
proc
flatten
opt_clean -purge
select -set outputs o:out_valid o:out_sample o:report_hold %u %u
select -set drivers @outputs %ci1 w:* %d
select -assert-min 1 @drivers
select -assert-none @drivers t:$*dff* %d
design -reset

# The step control copies survive flip-flop merging, one per group of three
# steppers, one per coordinate of each camera pair for the plane select and
# one per pre-select unit and the rest for issue
read_slang rtl/svm_pkg.sv rtl/front_delay.sv rtl/ray_gen.sv --top ray_gen -G PLANES=2 -U SYNTHESIS
synth -flatten -top ray_gen -run begin:fine
opt_merge -share_all
opt_clean
select -assert-count 5 w:clear_copy %ci1:+[Q] %ci1 c:* %i
select -assert-count 5 w:step_copy %ci1:+[Q] %ci1 c:* %i
select -assert-count 5 w:value_last %ci1:+[Q] %ci1 c:* %i
select -assert-count 5 w:value_blocked %ci1:+[Q] %ci1 c:* %i
select -assert-count 5 w:address_copy %ci1:+[Q] %ci1 c:* %i
select -assert-count 6 w:plane %ci1:+[Q] %ci1 c:* %i
select -assert-count 3 w:pipe_valid %ci1:+[Q] %ci1 c:* %i
select -assert-count 3 w:pipe_phase %ci1:+[Q] %ci1 c:* %i
