set block [ord::get_db_block]
set db [ord::get_db]

# scan_en reaches every scan flop straight from its pad
set scan_en_pad [$block findInst u_pad_scan_en]
if { $scan_en_pad == "NULL" } {
  utl::error FLW 921 "no pad u_pad_scan_en"
}
set scan_en [[$scan_en_pad findITerm p2c] getNet]
if { $scan_en == "NULL" } {
  set scan_en [odb::dbNet_create $block scan_en]
  [$scan_en_pad findITerm p2c] connect $scan_en
}

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# flops to swap, collected first because the loop below deletes instances
set flops {}
foreach inst [$block getInsts] {
  if { [dict exists $scan_twins [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en
  if { $group != "NULL" } {
    $group addInst $scan_flop
  }
  incr swapped
}
utl::info FLW 922 "swapped $swapped flops for their scan twins"
