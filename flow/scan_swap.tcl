set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN TWINS
# Each flop becomes the twin of the same drive and threshold. SDFH stores and
# drives QN just as DFFHQN does, so D and QN keep their nets and no inverter
# is needed. SE goes to scan_en, and SI waits for the stitch.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getName]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $kind -> edge drive suffix]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* $kind] && ![string match ICG* $kind]} {
      error "scan_swap.tcl: [$inst getName] is a $kind, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL"} { error "scan_swap.tcl: no scan twin for $kind" }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates must open in shift, so their SE is already on scan_en.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "scan_swap.tcl: clock gate [$inst getName] has SE off scan_en"
    }
  }
}
puts "scan_swap.tcl: $swapped flip-flops take their scan twins"
