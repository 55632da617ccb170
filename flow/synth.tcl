yosys -import

set top $::env(TOP)
set out $::env(OUT)

# cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# the RTL default is the design's; a trial may override the window depth
set parameters {}
if {$::env(WINDOW_DEPTH) ne ""} {
  lappend parameters -G WINDOW_DEPTH=$::env(WINDOW_DEPTH)
}
read_slang --top $top --keep-hierarchy {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $top
setattr -unset init

# Each unit instantiated by the top keeps its own module until mapping, so
# that its gates carry its instance name; modules below the units are
# flattened into them.
setattr -set keep_hierarchy 1 $top/c:u_*
synth -top $top -flatten -noabc -run :check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove

# Registers are named after the signal they hold while the hierarchy still
# stands, since flattening can leave a net with the name of any of its aliases.
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_SDFF*}
yosys rename -wire {t:$_DLATCH*}
opt -purge
setundef -zero

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

# delay-oriented mapping at the slow corner, unit by unit
set abc_constraints $out/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER)"
puts $channel "set_load $::env(ABC_LOAD)"
close $channel
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use \
  -constr $abc_constraints -D $::env(CLOCK_PERIOD_PS)
opt_clean -purge

# Gates get short public names inside their module, so that flattening
# prefixes them with the instance path like every register.
yosys rename -enumerate -pattern _%_ {t:*_ASAP7_75t_*}
setattr -unset keep_hierarchy $top/c:u_*
scratchpad -set flatten.separator .
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(MIN_BUF)
check -assert -mapped

tee -o $out/synth.stat.txt stat -top $top {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
