# Elaboration and generic synthesis up to the register names, for synthesis and the register list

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

# The synth script is spelt out, because the register-by-register check against the RTL needs every RTL flop to
# come through one for one. The flops are kept from merging, the optimizers keep don't-care values so that a flop
# with a constant input stays, and there is no fsm pass, since a recoded state register has no RTL partner. The
# RTL holds only bits that carry data, so the ordinary constant and merge passes would remove no flop either
# (make register-list).
# Register arrays are mapped to plain flops straight away. The memory passes would widen or pad them, or fold a
# flop into a ROM port, and the flops they hand back name no RTL register.
yosys proc -norom
flatten
memory_collect
memory_map
set flops {{t:$dff} {t:$adff} {t:$dffe} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$dffsr} {t:$aldff}}
setattr -set keep 1 {*}$flops
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
opt_clean

# Arithmetic stays generic (no adder map, no early abc), so the final abc can map it for delay. Carry chains
# become Kogge-Stone trees, since yosys's own carry unit ripples.
opt -fast -full -keepdc
opt -full -keepdc
techmap -map +/techmap.v -map $::env(PLATFORM_DIR)/../common/lcu_kogge_stone.v
opt -fast -keepdc

# Flops that drive nothing go now, as they do in the RTL as the check reads it. Kept, they would pick up a
# load from the scan chain and then have no partner there.
setattr -unset keep {t:$_*DFF*}
opt_clean -purge

# register names, taken from the wires they drive before the flops turn into QN cells
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
