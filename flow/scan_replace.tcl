# Scan flops for vieques_iommu
#
# Every flop becomes its scan twin of the same edge, size and threshold
# flavour (DFFHQNx1 to SDFHx1). Both have QN alone and the same function from
# D, so the logic is unchanged. SE joins scan_en now, and SI stays open until
# the chains are stitched after global placement.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# odb swaps masters only between cells with the same pins, so each flop is
# made anew under its own name with the nets it had.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge size flavour]
      || [set twin [$db findMaster SDF${edge}x${size}_$flavour]] eq "NULL"} {
    dict incr left $master
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

utl::info FLW 301 "Swapped $swapped flops for scan flops."
dict for {master count} $left {
  utl::warn FLW 302 "$count flops of $master have no scan twin and stay off the chains."
}
