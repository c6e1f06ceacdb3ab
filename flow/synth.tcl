# ============================================================================
# synth.tcl : flat synthesis to the kit's standard cells
# ============================================================================

yosys -import

source flow/settings.tcl

set build      $::env(BUILD_DIR)
set top        $::env(TOP)
set slow_lib   $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib
set sram_libs  {}
foreach cell $sram_cells {
  lappend sram_libs $platform_dir/lib/${cell}_$slow_corner.lib
}

set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}

file mkdir $build/reports

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_liberty -overwrite -setattr liberty_cell -lib $slow_lib {*}$sram_libs

# Register arrays are read as memories and mapped to flip-flops below, so
# that each bit keeps its RTL name (storage[word][bit]).
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach cell $sram_cells {
  lappend slang_args --blackboxed-module $cell
}
foreach directory $::env(SATL_INCLUDES) {
  lappend slang_args -I $directory
}
read_slang {*}$slang_args {*}$::env(SATL_FILES)
setattr -unset init

hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# The steps of the stock synth script, without FSM recoding, with -keepdc
# on every opt and without widened memory ports. Registers then keep their
# RTL names and encoding, equal registers (a count and its Gray copy, say)
# are not merged, and a shift register held in an array keeps one word a
# stage.
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nowiden
opt_clean

opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
abc
opt -fast -keepdc

hierarchy -check
stat
check

chformal -remove
delete t:\$print

# Name every flip-flop after the register it holds, so that equivalence and
# scan stitching can find registers by their RTL names.
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge -keepdc

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $slow_lib {*}$dont_use
opt

# The area script maps for delay on this kit. The stock speed script left
# paths about 1.25 ns longer at 7 ns.
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel

abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $slow_lib {*}$dont_use -constr $constraints -D $clock_period_ps

splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------

tee -o $build/reports/synth_check.txt check -mapped -assert
set stat_libs [list -liberty $slow_lib]
foreach library $sram_libs {
  lappend stat_libs -liberty $library
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.new
