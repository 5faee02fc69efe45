# Copy of the placed lane with a loose macro, a macro outside the core, an open supply pin and a floating grid shape

source [file join [file dirname [info script]] .. .. .. flow lib setup.tcl]
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign $macros first second
set last [lindex $macros end]

# Second macro placed over the first, and left movable
set box [$first getBBox]
$second setPlacementStatus PLACED
$second setLocation [expr {[$box xMin] + 2000}] [$box yMin]
puts "break: [$second getName] PLACED over [$first getName]"

# Last macro moved past the east edge of the core
$last setPlacementStatus PLACED
$last setOrigin [expr {[$core xMax] - 1000}] [lindex [$last getOrigin] 1]
$last setPlacementStatus FIRM
puts "break: [$last getName] past the core's east edge"

# One cell's VDD pin off its net
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set pin [$inst findITerm VDD]
    if {$pin ne "NULL"} {
      $pin disconnect
      puts "break: [$inst getName]/VDD disconnected"
      break
    }
  }
}

# A VDD shape on M7, which nothing below reaches
set net [$block findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
set layer [[ord::get_db_tech] findLayer M7]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
odb::dbSBox_create $wire $layer [expr {$middle_x - 2000}] [expr {$middle_y - 200}] \
  [expr {$middle_x + 2000}] [expr {$middle_y + 200}] STRIPE
puts "break: floating VDD shape on M7"

write_db $build_dir/check_flow_bad.odb
