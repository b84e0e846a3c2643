yosys -import

set out $::env(RESULTS)
set period $::env(CLOCK_PERIOD_PS)
source flow/synth_generic.tcl

# registers
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

# logic
abc -D $period {*}$liberty_args {*}$dont_use_args

# netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)

# reports
tee -o $::env(REPORTS)/synth_check.txt check
tee -o $::env(REPORTS)/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
