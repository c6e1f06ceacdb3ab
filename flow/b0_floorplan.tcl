# ============================================================================
# b0_floorplan.tcl : B0 outline with A0's netlist, macros and pins
# ============================================================================

source flow/load.tcl

set a0_dir $::env(A0_DIR)

read_abstracts
read_timing_views
read_verilog $a0_dir/5_global_place.v
link_design $top
read_constraints func

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# A0's global placement checkpoint is opened beside the design, and every
# macro place, blockage and pin below is read from it.
set a0_db    [odb::dbDatabase_create]
odb::read_db $a0_db $a0_dir/5_global_place.odb
set a0_block [[$a0_db getChip] getBlock]
if {[$a0_block getDbUnitsPerMicron] != $dbu} {
  error "A0 database units differ from B0's"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign $b0_die die_x0 die_y0 die_x1 die_y1
set core_x0 [expr {$die_x0 + $core_margin_x}]
set core_y0 [expr {$die_y0 + $core_margin_y}]
set core_x1 [expr {$die_x1 - $core_margin_x}]
set core_y1 [expr {$die_y1 - $core_margin_y}]

initialize_floorplan \
  -die_area  [list $die_x0 $die_y0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $site

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# B0 shares A0's west, east and south edges and loses only the north strip.
set die    [$block getDieArea]
set core   [$block getCoreArea]
set a0_die [$a0_block getDieArea]
foreach edge {xMin yMin xMax} {
  if {[$a0_die $edge] != [$die $edge]} {
    error "A0 die $edge [$a0_die $edge] differs from B0's [$die $edge]"
  }
}
set north_shift [expr {[$die yMax] - [$a0_die yMax]}]
puts [format "north edge moves by %.2f um" [expr {$north_shift / double($dbu)}]]

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# Buffers belong to a placement. Those in A0's netlist are removed here and
# made again by the later stages. The tie cells stay as A0 shared them.
remove_buffers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set placed {}
foreach a0_inst [$a0_block getInsts] {
  if {![[$a0_inst getMaster] isBlock]} continue
  set name [$a0_inst getName]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "A0 macro $name is not in the netlist"
  }
  $inst setOrient [$a0_inst getOrient]
  $inst setLocation {*}[$a0_inst getLocation]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name at A0's place leaves the B0 core"
  }
  puts [format "macro %-40s %9.2f %9.2f %s" $name [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
  lappend placed $name
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
    error "macro [$inst getName] has no place in A0"
  }
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# A0's blockages in the macro pair's channels carry over, cut to the core,
# which ends on the last whole site. Those in A0's north strip lie outside
# the B0 core and are dropped.
foreach a0_blockage [$a0_block getBlockages] {
  set box [$a0_blockage getBBox]
  if {[$box yMin] >= [$core yMax]} {
    puts "blockage in A0's north strip dropped: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  set bounds [list [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}] \
                   [expr {min([$box xMax], [$core xMax])}] [expr {min([$box yMax], [$core yMax])}]]
  set blockage [odb::dbBlockage_create $block {*}$bounds]
  if {[$a0_blockage isSoft]} {
    $blockage setSoft
  }
  puts "blockage: $bounds"
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $middle_channel

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin takes A0's shape. Pins on A0's north edge move down with
# the edge and keep their x positions, so their order stays A0's.
set moved 0
set kept  0
foreach a0_bterm [$a0_block getBTerms] {
  if {[$a0_bterm getSigType] in {POWER GROUND}} continue
  set name  [$a0_bterm getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "A0 pin $name is not a port of the netlist"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach a0_bpin [$a0_bterm getBPins] {
    set bpin [odb::dbBPin_create $bterm]
    foreach box [$a0_bpin getBoxes] {
      set layer [$tech findLayer [[$box getTechLayer] getName]]
      set shift 0
      if {[$box yMax] == [$a0_die yMax]} {
        set shift $north_shift
        incr moved
      } else {
        incr kept
      }
      set y0 [expr {[$box yMin] + $shift}]
      set y1 [expr {[$box yMax] + $shift}]
      if {$y0 < [$die yMin] || $y1 > [$die yMax]} {
        error "pin $name at A0's place leaves the B0 die"
      }
      odb::dbBox_create $bpin $layer [$box xMin] $y0 [$box xMax] $y1
    }
    $bpin setPlacementStatus FIRM
  }
}
puts "pins: $kept at A0's place, $moved moved with the north edge"

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin in A0"
  }
}

save_checkpoint 2_floorplan.odb
