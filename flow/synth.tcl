# ============================================================================
# synth.tcl : khadi_qm synthesis for delay at the slow corner
# ============================================================================
yosys -import

set top      $::env(DESIGN_NAME)
set period   $::env(CLOCK_PERIOD_PS)
set out_dir  $::env(FLOW_OUT)
set reports  $::env(FLOW_REPORTS)
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $pattern }

# ----------------------------------------------------------------------------
# Libraries and RTL
# ----------------------------------------------------------------------------
foreach file [concat $::env(LIB_SS) $::env(MACRO_LIBS)] {
  read_liberty -lib $file
}

# Units stay apart until mapping so that cells can be counted per unit
read_slang --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Assertions are for simulation and formal proof only
chformal -remove

# Register arrays become flops here, one word at a time. Left to synth, two
# words written under one condition merge into one wide word that takes the
# first word's name, so that the second word's flops no longer bear the
# RTL's names and the RTL equivalence check cannot pair them.
yosys proc
yosys memory -nowiden

# The units under the top keep their hierarchy, and the wrappers and other
# modules below them are flattened into their unit
setattr -mod -set keep_hierarchy 1 "*\$$top.*" "*\$$top.*.*" %d
# State registers keep the RTL's encoding. Recoded (run F7's synthesis took
# the scheduler's 3-bit request type to five one-hot flops under the RTL's
# name), they can no longer be paired with the RTL's bits by name.
synth -top $top -flatten -nofsm -run :fine
synth -top $top -run fine:check -noabc

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# Name each flop after the bit it drives, so equivalence matches by name
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
select -assert-none {t:$_*DFF*} {t:$_*DLATCH*}

# ----------------------------------------------------------------------------
# Logic for delay
# ----------------------------------------------------------------------------
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle

set mapping {}
foreach file $::env(LIB_SS) {
  if {![string match *_SEQ_* $file]} { lappend mapping -liberty $file }
}
abc -D $period -constr $constraints {*}$mapping {*}$dont_use
opt_clean -purge

set primary [lindex $::env(VT_FLAVORS) 0]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
tee -o $reports/1_synth_units.rpt stat -top $top {*}$mapping -liberty $::env(FLOP_LIB)

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_$primary A Y
check -assert
select -assert-none {t:$*}

tee -o $reports/1_synth.rpt stat {*}$mapping -liberty $::env(FLOP_LIB)
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.partial
file rename -force $out_dir/1_synth.v.partial $out_dir/1_synth.v
