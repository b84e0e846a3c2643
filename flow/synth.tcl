yosys -import

set out $::env(RESULTS)
set period $::env(CLOCK_PERIOD_PS)

# libraries
set liberty_args {}
foreach lib $::env(SLOW_LIBS) {
    read_liberty -lib $lib
    lappend liberty_args -liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use_args -dont_use $pattern
}

# elaboration
read_slang --top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN_NAME)

# Assertions and prints serve simulation only.
chformal -remove
delete {t:$print}

# Arithmetic stays generic (no adder map, no early abc), so the final abc can map it for delay. Carry chains
# become Kogge-Stone trees, since yosys's own carry unit ripples.
synth -flatten -top $::env(DESIGN_NAME) -noabc -extra-map $::env(PLATFORM_DIR)/../common/lcu_kogge_stone.v
opt -purge

# register names, taken from the wires they drive before the flops turn into QN cells
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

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
