# Scan chains traced in a database

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Find the chain loads behind a net, through buffers and inverters
# A load is an SI pin, a hardened block's scan_in pin or a scan_out port. The
# search follows functional fanout too, because hold buffers can sit on the
# flop's own output net.
proc chain_loads {net} {
  set loads {}
  set visited {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend loads [list port $index $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend loads [list flop $inst $inverted]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend loads [list block $inst $index $inverted]
      } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} [$master getName] -> kind]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue $output [expr {[string match *INV $kind] ? !$inverted : $inverted}]
        }
      }
    }
  }
  return $loads
}

# Follow every chain from its scan_in port
set report [open $::env(SCAN_REPORT) w]
set listing [open $::env(SCAN_FLOPS) w]
puts $report "chain\tout\tflops\tblock\tblock_chain\tinverters\tstatus"
set chains 0
set total 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set flops 0
  set inverters 0
  set through {- -}
  set out -
  set status ok
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      set status "open net"
      break
    }
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set status "[llength $loads] chain loads after $flops flops"
      break
    }
    set load [lindex $loads 0]
    set inverters [expr {$inverters + [lindex $load end]}]
    switch [lindex $load 0] {
      port {
        set out [lindex $load 1]
        break
      }
      flop {
        set inst [lindex $load 1]
        if {[dict exists $seen [$inst getId]]} {
          set status "loop at [$inst getName]"
          break
        }
        dict set seen [$inst getId] 1
        incr flops
        puts $listing "$chain\t$flops\t[$inst getName]"
        set net [[$inst findITerm QN] getNet]
      }
      block {
        lassign $load kind inst index
        set through [list [$inst getName] $index]
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
  }
  incr total $flops
  puts $report "$chain\t$out\t$flops\t[join $through \t]\t$inverters\t$status"
  puts "scan_chains: chain $chain to scan_out $out, $flops flops[expr {[lindex $through 0] ne "-" ? " and [lindex $through 0] chain [lindex $through 1]" : ""}], $status"
}

# Count the scan flops left off every chain
set count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr count
  }
}
set status [expr {$count == $total ? "ok" : "[expr {$count - $total}] flops off the chains"}]
puts $report "all\t-\t$count\t-\t-\t-\t$status"
close $report
close $listing
puts "scan_chains: $chains chains, $total of $count scan flops of this level on them"
