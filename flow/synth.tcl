# Synthesis, run by yosys -c
yosys -import

set top $::env(DESIGN)
set out $::env(STAGE_DIR)
set dont_use {}
foreach cell $::env(DONT_USE) { lappend dont_use -dont_use $cell }

# Kit cells and macros as black boxes
read_liberty -lib $::env(SLOW_LIB)
read_liberty -lib $::env(MACRO_SLOW_LIB)

read_slang --ignore-assertions --top $top -G FARROW_ORDER=$::env(FARROW_ORDER) {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Assertions and prints are for simulation only
chformal -remove
delete {t:$print}

# Generic synthesis
synth -top $top -flatten -booth -run :fine
set extra_map {}
if {$::env(ADDER_MAP) ne ""} { set extra_map [list -extra-map $::env(ADDER_MAP)] }
synth -top $top -run fine:check {*}$extra_map
opt_clean -purge

# Flops take the name of the register they hold, so equivalence can pair them
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}
opt -purge

# An output register would now carry its port's name, which the extracted parasitics then read as
# the port's own node: give those registers a name of their own
foreach port [tee -q -s result.string select -list o:*] {
  set name [lindex [split $port /] end]
  foreach cell [tee -q -s result.string select -list "c:$name\[*\]" "c:$name"] {
    set old [lindex [split $cell /] end]
    regsub {^([^\[]+)} $old {\1_reg} new
    yosys cd $top
    yosys rename $old $new
    yosys cd ..
  }
}

# Mapping
dfflibmap -liberty $::env(SLOW_LIB) {*}$dont_use
opt
setundef -zero

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr
abc -script $::env(ABC_SCRIPT) -liberty $::env(SLOW_LIB) {*}$dont_use -constr $out/abc.constr -D $::env(ABC_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Reports
tee -q -o $out/check.txt check
tee -q -o $out/stat.txt stat -liberty $::env(SLOW_LIB) -liberty $::env(MACRO_SLOW_LIB)

proc count {selection} {
  set names [string trim [tee -q -s result.string select -list {*}$selection]]
  return [llength [split $names \n]]
}
set cells [count {t:sg13g2_*}]
set logic [count {t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d}]
set flops [count {t:sg13g2_*df* t:sg13g2_sdf* %u}]
set macros [count {t:RM_IHPSG13_*}]
set summary [open $out/cells.txt w]
puts $summary "farrow_order $::env(FARROW_ORDER)"
puts $summary "cells $cells"
puts $summary "logic_cells $logic"
puts $summary "flops $flops"
puts $summary "macros $macros"
close $summary

write_verilog -noexpr -noattr -nohex -nodec $out/$top.v
