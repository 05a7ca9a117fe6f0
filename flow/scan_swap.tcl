source flow/settings.tcl
source flow/libraries.tcl
read_db $out/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# flops to scan flops
# The scan twin has the flop's D, CLK and QN pins and adds SE and SI. Each instance is made anew
# under its old name, since a master can only be swapped for one with the same pins.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_cells $master]} {
    if {[string match DFF* $master]} { lappend left "[$inst getName] ($master)" }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_cells $master]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped"
if {$left ne {}} {
  puts "scan swap: [llength $left] registers stay off the chains: [lrange $left 0 9]"
}

write_db $out/scan.odb
write_def $out/scan.def
