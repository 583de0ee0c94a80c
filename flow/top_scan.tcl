# Scan: the top's own flops swapped for scan flops, chains stitched by place

source flow/asap7.tcl
source flow/quelea_agg.tcl
set results $::env(RESULTS)

read_db $results/3_pdn.odb
foreach lib $slow_libs { read_liberty $lib }
read_liberty $results/${bank_cell}_ss.lib

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# clock domains
# A flop's clock is followed back through clock gates and buffers to its port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# swap
# Each DFFHQN takes the SDFH of its size and threshold, which stores the same
# polarity and keeps the old name.
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk_core clk_noc}} {
    error "flop $name is clocked from '$clock'"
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
  set domain($name) $clock
}
puts "scan: [llength $swapped] flops swapped"

# Any other flop would miss its chain, so the step stops on it.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]] || [info exists domain($name)]} {
    continue
  }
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

# synchronizers
# A second stage follows its first stage in the chain, so that the first
# stage feeds the next flop and nothing else.
set second_stages {}
foreach inst $swapped {
  set name [$inst getName]
  if {[string match $synchronizer_first $name]} {
    set second [$block findInst [string map $synchronizer_next $name]]
    if {$second eq "NULL" || ![info exists domain([$second getName])] || $domain([$second getName]) ne $domain($name)} {
      error "synchronizer stage $name has no second stage in its domain"
    }
    set follower($name) $second
    lappend second_stages [$second getName]
  }
}
puts "scan: [llength $second_stages] synchronizers kept in stage order"

# spare flops
source flow/spares.tcl
foreach flop [create_spare_flops $scan_enable] {
  regexp {^spare_(.*)_flop\d+$} [$flop getName] -> cluster
  lappend swapped $flop
  set domain([$flop getName]) [dict get $spare_clusters $cluster clock]
}
puts "scan: [llength [array names domain spare_*]] spare flops"

# trial placement
# A plain placement gives the flops' places for the chain order only, and
# the spare flops go to their clusters before the chains are ordered.
global_placement -skip_io -density $place_density
place_spares 0

# chains
# The top's chains are the scan ports that no bank takes. The last holds the
# clk_noc flops and starts at the east edge, the others split the clk_core
# flops by x and start at the west edge.
set chains {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set to_bank 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $bank_cell} {
        set to_bank 1
      }
    }
  }
  if {!$to_bank} {
    lappend chains $chain
  }
}
set chains [lsort -integer $chains]
set noc_chain [lindex $chains end]
set core_chains [lrange $chains 0 end-1]

set core_flops {}
set noc_flops {}
foreach inst $swapped {
  set name [$inst getName]
  if {$name in $second_stages} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$domain($name) eq "clk_noc"} {
    lappend noc_flops [list $inst $x $y]
  } else {
    lappend core_flops [list $inst $x $y]
  }
}

set members [dict create]
set core_flops [lsort -integer -index 1 $core_flops]
set per_chain [expr {int(ceil(double([llength $core_flops]) / [llength $core_chains]))}]
foreach chain $core_chains {
  set start [expr {[lsearch $core_chains $chain] * $per_chain}]
  dict set members $chain [lrange $core_flops $start [expr {$start + $per_chain - 1}]]
}
dict set members $noc_chain $noc_flops

# stitch
# Each chain runs away from its ports in vertical stripes, up one stripe and
# down the next.
set stripe [expr {round($scan_stripe * [$block getDbUnitsPerMicron])}]
set record [open $results/4_scan.chains w]
dict for {chain flops} $members {
  if {$chain == $noc_chain} {
    set inner [lindex [lsort -integer -index 1 $flops] end 1]
  } else {
    set inner [lindex $flops 0 1]
  }
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {abs($x - $inner) / $stripe}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    lappend order $inst
    if {[info exists follower([$inst getName])]} {
      lappend order $follower([$inst getName])
    }
  }
  if {[llength $order] > $scan_chain_length} {
    error "chain $chain would hold [llength $order] flops"
  }

  set port [$block findBTerm scan_in\[$chain\]]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    $port connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName].scan_q]
      [$inst findITerm QN] connect $previous
    }
    puts $record "$chain [$inst getName]"
  }

  # scan output
  # The RTL ties the top's scan outputs low through a buffer each. The port
  # leaves that net for the chain's last flop, and the buffer goes.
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
