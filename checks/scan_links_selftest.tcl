# ============================================================================
# scan_links_selftest.tcl : a scan link given a functional load
# ============================================================================

set case      $::env(SELFTEST_CASE)
set source_db $::env(SOURCE_DB)
set out_db    $::env(OUT_DB)

read_db $source_db
set db    [ord::get_db]
set block [ord::get_db_block]

# First scan flop of a chain, through the buffers behind its input net
proc first_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    set output [$inst findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set found [first_flop [$output getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# Any scan flop's D is a functional input. The first by name keeps the case
# the same from run to run.
proc functional_flop {} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[$inst findITerm D] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
      lappend names [$inst getName]
    }
  }
  return [$::block findInst [lindex [lsort $names] 0]]
}

# The database escapes bus brackets, timing reports do not
proc report_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

switch $case {
  port-data {
    # Functional D on the net that the last lock-up latch drives to scan_out[0]
    set net    [[$block findBTerm "scan_out\[0\]"] getNet]
    set inst   [functional_flop]
    set pin    [$inst findITerm D]
    set expect "[report_name $inst]/D ([[$inst getMaster] getName]) is a functional flop input"
  }
  port-gate {
    # Extra input of a NAND gate on the link from scan_in[1]
    set net   [[$block findBTerm "scan_in\[1\]"] getNet]
    set names {}
    foreach inst [$block getInsts] {
      if {[string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
      }
    }
    set inst   [$block findInst [lindex [lsort $names] 0]]
    set pin    [$inst findITerm A]
    set expect "port scan_in\[1\] reaches "
  }
  port-enable {
    # Scan enable of the first flop of chain 0 from a tie-low cell: it is
    # still 0 in this mode, but no longer from scan_en
    set inst [first_flop [[$block findBTerm "scan_in\[0\]"] getNet]]
    set tie  [odb::dbInst_create $block [$db findMaster sg13g2_tielo] selftest_enable_tie]
    set net  [odb::dbNet_create $block selftest_enable]
    [$tie findITerm L_LO] connect $net
    set pin  [$inst findITerm SCE]
    set name [report_name $inst]
    set expect "$name/SCD ([[$inst getMaster] getName]) is a scan data input, but scan enable $name/SCE comes from selftest_enable_tie/L_LO"
  }
  top-data {
    # Functional D on the link from u_port0's scan_out[0] to u_port1
    set net    [[[$block findInst u_port0] findITerm "scan_out\[0\]"] getNet]
    set inst   [functional_flop]
    set pin    [$inst findITerm D]
    set expect "[report_name $inst]/D ([[$inst getMaster] getName]) is a functional flop input"
  }
  default {
    error "unknown case $case"
  }
}

$pin disconnect
$pin connect $net
puts "NOTE $case: [report_name $inst]/[[$pin getMTerm] getName] now on net [$net getName]"
puts "EXPECT $expect"
write_db $out_db
