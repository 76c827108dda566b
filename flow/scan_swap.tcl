set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 20 "no scan_en net"
}

# Every flip-flop takes the scan flop of the same drive, which adds SCD and SCE
# to its pins. The test input stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> base] } {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if { $twin eq "NULL" } {
    utl::error FLW 21 "no scan flop for $master"
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
utl::info FLW 22 "$swapped flip-flops swapped to scan flops"
