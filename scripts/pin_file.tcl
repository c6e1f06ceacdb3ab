# ============================================================================
# pin_file.tcl : block pin table for the hand-off
# ============================================================================
#
# Writes one CSV row for each signal pin of the final database, ordered by
# edge (west, east, north, south) and then along the edge, from south to
# north on the west and east edges and from west to east on the others.
# x and y are the lower-left corner of the pin shape and width and height
# its size, all in um. The supply pins are left out, since their TopMetal1
# straps cross the block and touch no edge.
#
#   BUILD_DIR=build/a0 PIN_FILE=build/a0/views/satl_pins.csv \
#     openroad -no_init -exit -threads 2 scripts/pin_file.tcl

read_db $::env(BUILD_DIR)/11_final.odb

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set digits [expr {max(0, int(ceil(log10($units))))}]
set edges  {west east north south}

# ----------------------------------------------------------------------------
# Pins and their edges
# ----------------------------------------------------------------------------

set rows     {}
set failures {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue

  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  if {[llength $shapes] != 1} {
    lappend failures "$name has [llength $shapes] pin shapes, one expected"
    continue
  }
  set box   [lindex $shapes 0]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || $layer eq ""} {
    lappend failures "$name has a shape on no routing layer"
    continue
  }

  set touched {}
  if {[$box xMin] == [$die xMin]} { lappend touched west }
  if {[$box xMax] == [$die xMax]} { lappend touched east }
  if {[$box yMax] == [$die yMax]} { lappend touched north }
  if {[$box yMin] == [$die yMin]} { lappend touched south }
  if {[llength $touched] != 1} {
    lappend failures "$name at ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax]) touches [llength $touched] die edges, one expected"
    continue
  }
  set edge  [lindex $touched 0]
  set along [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
  lappend rows [list [lsearch -exact $edges $edge] $along $name $edge [$layer getName] \
    [$box xMin] [$box yMin] [$box getDX] [$box getDY]]
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "pin_file: $failure"
  }
  error "pin_file: [llength $failures] pins without one shape on one die edge"
}
if {![llength $rows]} {
  error "pin_file: no signal pins in $::env(BUILD_DIR)/11_final.odb"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# lsort is stable, so the last key sorted is the first key of the order.
set rows [lsort -index 2 $rows]
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

proc microns {value} {
  return [format "%.${::digits}f" [expr {double($value) / $::units}]]
}

set table [open $::env(PIN_FILE) w]
puts $table "name,edge,layer,x,y,width,height"
foreach row $rows {
  lassign $row order along name edge layer x y width height
  puts $table [join [list $name $edge $layer [microns $x] [microns $y] [microns $width] [microns $height]] ,]
}
close $table
puts "pin_file: [llength $rows] pins written to $::env(PIN_FILE)"
