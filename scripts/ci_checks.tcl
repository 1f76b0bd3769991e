source flow/common/setup.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build/$stage.odb
read_timing SS

set block [ord::get_db_block]
set failures {}

# constraints as signed off; ci_flow.sh reads the tool's warnings between the marks
puts "ci: sdc begin"
read_mode $mode
puts "ci: sdc end"

# every endpoint constrained, every register clocked, no loop; ci_flow.sh
# reads what the timer prints between the marks. In shift, OpenSTA passes no
# clock through a clock gate whose SE is held at 1, so there the registers
# behind the gates are judged by signoff --early alone
puts "ci: endpoints begin"
check_setup -unconstrained_endpoints -verbose
puts "ci: endpoints end"
if {$mode eq "func"} {
  puts "ci: clocks begin"
  check_setup -no_clock -loops -generated_clocks -verbose
  puts "ci: clocks end"
}

# macros inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % 1 || [$box yMin] % 1} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# every supply pin on a net, and each supply net a connected grid
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is on no net"
    }
  }
}
# before legalisation only the grid's own shapes are judged
set grid_options [expr {$stage in {floorplan global} ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "grid of $net: $message"
  }
}

foreach failure $failures {
  puts "ci: FAIL $failure"
}
puts "ci: [llength $failures] failures in $mode on $stage"
exit [expr {[llength $failures] > 0}]
