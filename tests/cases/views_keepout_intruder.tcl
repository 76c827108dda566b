# deliberate test bug: one standard cell is moved into the keep-out square, 100 um inside its
# north-west corner, as a placement that ignored the blockage would leave it.
set victim ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "views self-test: no standard cell to move"
}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
$victim setLocation [expr {[$die xMax] - 400 * $units}] [expr {300 * $units}]
puts "views self-test: moved [$victim getName] into the keep-out"
