# Scan: flops swapped for scan flops, chains stitched by place

source flow/asap7.tcl
source flow/$::env(DESIGN).tcl
set results $::env(RESULTS)

read_db $results/3_pdn.odb
foreach lib $slow_libs { read_liberty $lib }

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap
# Each DFFHQN takes the SDFH of its size and threshold, which stores the same
# polarity. The new cell keeps the old name, so registers still pair with
# the RTL.
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] ${name}.scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  lappend swapped $scan_flop
  set in_chain($name) 1
}
puts "scan: [llength $swapped] flops swapped"

# Any flop left over would miss its chain, so the step stops on it.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]] && ![info exists in_chain($name)]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      error "flop $name ([[$inst getMaster] getName]) joins no chain"
    }
  }
}

# spare flops
source flow/spares.tcl
foreach flop [create_spare_flops $scan_enable] {
  lappend swapped $flop
  set in_chain([$flop getName]) 1
}
puts "scan: [llength [array names in_chain spare_*]] spare flops"

# trial placement
# A plain placement gives the flops' places for the chain order only, and
# the spare flops go to their clusters before the chains are ordered.
global_placement -skip_io -density $place_density
place_spares 0

# chain order
# The flops are split by x into chains of equal length. Each chain starts
# next to the ports in the middle of the south edge and runs outwards in
# vertical stripes, up one and down the next.
set placed {}
foreach inst $swapped {
  lassign [$inst getLocation] x y
  lappend placed [list $inst $x $y]
}
set placed [lsort -integer -index 1 $placed]
set per_chain [expr {int(ceil(double([llength $placed]) / $scan_chains))}]
set stripe [expr {round($scan_stripe * [$block getDbUnitsPerMicron])}]
set record [open $results/4_scan.chains w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $placed [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  if {$chain < $scan_chains / 2} {
    set inner [lindex $members end 1]
  } else {
    set inner [lindex $members 0 1]
  }
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set column [expr {abs($x - $inner) / $stripe}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # stitch
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    [$block findBTerm scan_in\[$chain\]] connect $previous
  }
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName].scan_q]
      [$inst findITerm QN] connect $previous
    }
    puts $record "$chain [$inst getName]"
  }

  # scan output
  # The RTL ties the scan outputs low. The port leaves its tie net for the
  # chain's last flop, and a tie cell left without loads goes.
  set port [$block findBTerm scan_out\[$chain\]]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan: chain $chain holds [llength $order] flops"
}
close $record

write_db $results/4_scan.odb
write_def $results/4_scan.def
