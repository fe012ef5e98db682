# ============================================================================
# synth.tcl             Yosys synthesis of txlin for ASAP7
# ============================================================================

yosys -import

proc env_list {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

set top         [env_list DESIGN_TOP]
set rtl_files   [env_list RTL_FILES]
set post_taps   [env_list POST_TAPS]
set period_ps   [env_list SYNTH_PERIOD_PS]
set map_libs    [env_list SYNTH_LIBS]
set keep_libs   [env_list SYNTH_KEEP_LIBS]
set macro_libs  [env_list SYNTH_MACRO_LIBS]
set dont_use    [env_list SYNTH_DONT_USE]
set netlist     [env_list SYNTH_NETLIST]
set report_dir  [env_list SYNTH_REPORT_DIR]

# ----------------------------------------------------------------------------
# Cell libraries
# ----------------------------------------------------------------------------

# The wrappers instantiate SLVT cells, which are read as boxes only so that
# ABC never maps logic into that flavour.
read_liberty -overwrite -setattr liberty_cell -lib {*}$map_libs {*}$keep_libs
read_liberty -overwrite -setattr liberty_cell -lib {*}$macro_libs

set macro_names {}
foreach lib $macro_libs {
  lappend macro_names [file rootname [file tail $lib]]
}

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set slang_args [list --top $top -G POST_TAPS=$post_taps -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach name $macro_names {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Registers are named inside their own modules before flattening, so that a
# register driving a port takes its module's name and not the parent's wire.
# Booth recoding gains about 90 ps at SS on the post-filter products.
synth -top $top -noabc -booth -run :fine
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys rename -wire -suffix _reg t:\$_*DLATCH*

# The samples stay whole through generic optimization. Flattened earlier,
# the 24 copies of each per-sample register (the post-filter coefficients)
# are merged into one flop that drives the whole die. Mapping then runs
# flat, since ABC maps each module apart and gave 45% more cells.
setattr -mod -set keep_hierarchy 1 txlin_sample*
flatten
chformal -remove
delete t:\$print
opt -purge
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Plain flops go to the DFFHQN and DFFLQN cells, whose scan twins SDFH and
# SDFL replace them after the floorplan is linked.
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

set constraints [file join [file dirname $netlist] abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(SYNTH_DRIVER)"
puts $handle "set_load $::env(SYNTH_LOAD_FF)"
close $handle

# ABC maps for delay against the core period at the slow corner.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period_ps

splitnets
opt_clean -purge
hilomap -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

tee -o [file join $report_dir synth_check.txt] check -mapped
tee -o [file join $report_dir synth_stat.txt] stat {*}$liberty_args {*}[concat {*}[lmap lib [concat $keep_libs $macro_libs] {list -liberty $lib}]]
check -assert -mapped

write_verilog -noexpr -nohex -nodec $netlist
