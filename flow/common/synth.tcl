yosys -import

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $netlist] $reports

# LIBRARIES
set lvt_libs $::env(LIBS_LVT_SS)
set slvt_libs $::env(LIBS_SLVT_SS)
foreach lib [concat $lvt_libs $slvt_libs $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# RTL
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach module [env_list SYNTH_BLACKBOXES] {
  lappend slang_args --blackboxed-module $module
}
lappend slang_args {*}[env_list SYNTH_SLANG_ARGS]
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# Every RTL module keeps its boundary, so cells carry their module path and the loop module can take its own Vt.
# Constants still cross boundaries through -hieropt.
synth -top $top -hieropt -noabc -run :fine

# VT BY MODULE
# Elaboration names each copy of a module after its instance path, as in nsq_engine$nsq_tile.u_engine.
foreach module [env_list SYNTH_SLVT_MODULES] {
  set copies 0
  foreach line [split [tee -q -s result.string select -list-mod "${module}\$*"] "\n"] {
    if {[string match "${module}\$*" $line]} {
      incr copies
    }
  }
  if {$copies == 0} {
    error "SLVT module $module is not in the design"
  }
  setattr -mod -set nsq_slvt 1 "${module}\$*"
}
synth -top $top -hieropt -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
opt -purge

# FLOPS
# Registers are named after the wires they drive, so the netlist matches the RTL register by register.
splitnets
yosys rename -wire {t:$_*DFF*}
set slvt_select {A:nsq_slvt}
set lvt_select {A:nsq_slvt %n}
dfflibmap -liberty [lindex $slvt_libs end] {*}$dont_use {*}$slvt_select
dfflibmap -liberty [lindex $lvt_libs end] {*}$dont_use {*}$lvt_select
opt
setundef -zero

# LOGIC
# ABC's own script maps for the delay target and then recovers area. The target is the period less the uncertainty,
# clock-to-Q, setup and an allowance for wires and derates.
set constraints [file join $reports abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(DRIVER_CELL)"
puts $handle "set_load $::env(DRIVER_LOAD_FF)"
close $handle
set slvt_liberty {}
foreach lib $slvt_libs {
  lappend slvt_liberty -liberty $lib
}
set lvt_liberty {}
foreach lib $lvt_libs {
  lappend lvt_liberty -liberty $lib
}
set delay $::env(SYNTH_DELAY_PS)
abc {*}$slvt_liberty {*}$dont_use -constr $constraints -D $delay {*}$slvt_select
abc {*}$lvt_liberty {*}$dont_use -constr $constraints -D $delay {*}$lvt_select

# NETLIST
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}[list $::env(DRIVER_CELL) A Y]
tee -o $reports/check.txt check -mapped
check -assert -mapped
set all_liberty [concat $lvt_liberty $slvt_liberty]
foreach lib $::env(MACRO_LIBS) {
  lappend all_liberty -liberty $lib
}
tee -o $reports/stat.txt stat -top $top {*}$all_liberty

# Elaboration leaves the generate variables around a black-box instance as its parameters, which OpenSTA rejects.
foreach module [env_list SYNTH_BLACKBOXES] {
  setparam -unset rail -unset slot t:$module
}
write_verilog -noattr -noexpr -nohex -nodec $netlist
