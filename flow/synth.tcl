yosys -import

set top $::env(TOP)
set out $::env(OUT)

# cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top $top --keep-hierarchy -G WINDOW_DEPTH=$::env(WINDOW_DEPTH) {*}$::env(RTL_FILES)
hierarchy -check -top $top
setattr -unset init

# coarse synthesis and generic gates, module by module
synth -top $top -noabc -run :check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove

# Registers are named after the signal they hold while the hierarchy still
# stands, since flattening can leave a net with the name of any of its aliases.
# Flattening then prefixes each name with the instance path.
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_SDFF*}
yosys rename -wire {t:$_DLATCH*}
scratchpad -set flatten.separator .
flatten
opt -purge

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

# delay-oriented mapping at the slow corner
set abc_constraints $out/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER)"
puts $channel "set_load $::env(ABC_LOAD)"
close $channel
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_DIR)/abc.script {*}$liberty_args {*}$dont_use \
  -constr $abc_constraints -D $::env(CLOCK_PERIOD_PS)

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(MIN_BUF)
check -assert -mapped

tee -o $out/synth.stat.txt stat -top $top {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
