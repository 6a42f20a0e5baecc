# lists every flop with the clock gate above it (or "-" on the ungated tree), and every clock gate, for the
# shift-mode coverage table
read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]
set output [open $::env(OUTPUT) w]

proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "-" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "-" }
    set net [[$inst findITerm A] getNet]
  }
  return "-"
}

# clock gates as lines of their own, marked +
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    puts $output "[$inst getName]\t+"
    continue
  }
  if {![regexp {^(SDF|DFF)} $master]} { continue }
  puts $output "[$inst getName]\t[gate_above [$inst findITerm CLK]]"
}
close $output
