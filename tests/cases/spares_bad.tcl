# Bad input for the spare check: four faults in a copy of a placed level
#
# One spare gate goes, one loses its dont_touch, one input of a third is
# untied, and a fourth moves 40 um from its cluster. The check must name
# each of them.

source flow/asap7.tcl
source flow/$::env(DESIGN).tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set gates {}
foreach inst [$block getInsts] {
  if {[string match spare_*_*_* [$inst getName]] && ![string match spare_*_tie* [$inst getName]]
      && ![string match spare_*_flop* [$inst getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
lassign $gates removed loose untied moved

$removed setDoNotTouch 0
set nets {}
foreach iterm [$removed getITerms] {
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
    lappend nets [$iterm getNet]
    [$iterm getNet] setDoNotTouch 0
  }
}
puts "bad: removed [$removed getName]"
odb::dbInst_destroy $removed
foreach net $nets {
  $net setDoNotTouch 1
}

$loose setDoNotTouch 0
puts "bad: not held [$loose getName]"

$untied setDoNotTouch 0
foreach iterm [$untied getITerms] {
  if {[$iterm isInputSignal]} {
    set net [$iterm getNet]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
    puts "bad: untied [$untied getName]/[[$iterm getMTerm] getName]"
    break
  }
}
$untied setDoNotTouch 1

lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 40 * $micron}] $y
puts "bad: moved [$moved getName]"

write_db $::env(BAD)
