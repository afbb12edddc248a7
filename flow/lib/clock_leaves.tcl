# Move clock buffers to the middle of the pins that they join

# Why
# The tree builder places each buffer at its branch's tap point and the
# legaliser then puts it where there is room. On the top routed in runs 18 the
# leaf buffer clkbuf_3_3_1_core_clk_regs stood 46 um south of its parent and
# up to 101 um from its five loads, which lay north of the parent, and the
# crossbar's clock-gate leaves reached 50 to 78 um: sign-off read 102.45 ps of
# clock slew at TT on 16 register clock pins against 60. On the lane of runs
# 17 the leaves of g_bank[0].u_queue stood 29 to 47 um from the middle of
# their loads (78.1 ps at TT on 8 pins).
#
# What
# For every clock net driven by a buffer or an inverter that is not fixed,
# the points that matter are its loads' pins and, where all its loads are
# buffers, also the pin of the net that drives the buffer. The buffer goes to
# the middle of their bounding box or to the loads' mean, whichever is
# better, if that shortens the longest of its wires (measured pin to pin,
# Manhattan) by at least the gain given. A spot on a block or macro (with
# its halo) is pushed just off the nearest side. Leaves are taken
# before their parents, by doing the whole pass twice. The detailed placer
# legalises the moved buffers afterwards; the caller runs it.
# Then each buffer whose loads still reach farther than spread_um from it is
# given the strong buffer named (the tree's largest).
#
# Returns the number of buffers moved or sized.

proc ::rfd_centre_clock_buffers {min_gain_um halo_um spread_um strong_buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($halo_um * $dbu)}]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  set longest_before 0.0
  set longest_after 0.0
  for {set pass 1} {$pass <= 2} {incr pass} {
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          lappend loads $iterm
        }
      }
      if {$driver eq "" || [llength $loads] == 0} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {![regexp {^(BUF|INV)} [$master getName]] || [$inst isFixed]} {
        continue
      }
      # The buffer's own input and the pin that drives it
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input $iterm
        }
      }
      if {$input eq ""} {
        continue
      }
      set parent ""
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set parent [lrange [$iterm getAvgXY] 1 2]
        }
      }
      if {$parent eq ""} {
        foreach bterm [[$input getNet] getBTerms] {
          set box [$bterm getBBox]
          set parent [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {$parent eq ""} {
        continue
      }
      set points [list $parent]
      foreach iterm $loads {
        lappend points [lrange [$iterm getAvgXY] 1 2]
      }
      # Pin offsets from the buffer's origin
      lassign [$inst getLocation] x0 y0
      lassign [$driver getAvgXY] ok ox oy
      lassign [$input getAvgXY] ok ix iy
      set out_dx [expr {$ox - $x0}]
      set out_dy [expr {$oy - $y0}]
      set in_dx [expr {$ix - $x0}]
      set in_dy [expr {$iy - $y0}]
      # A leaf (a net with a register, gate, macro or block among its loads)
      # is judged on its output wire alone, since the clock slew limit holds
      # at those pins; a net between buffers on both of its wires.
      set leaf 0
      foreach iterm $loads {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          set leaf 1
        }
      }
      if {$leaf} {
        set parent ""
        set points [lrange $points 1 end]
        set points [linsert $points 0 {}]
      }
      set before [::rfd_clock_reach $x0 $y0 $out_dx $out_dy $in_dx $in_dy $parent [lrange $points 1 end]]
      # Candidates: the middle of the bounding box, and the loads' mean,
      # each pushed off any block that it lands on
      set xs {}
      set ys {}
      foreach p $points {
        if {$p eq ""} {
          continue
        }
        lappend xs [lindex $p 0]
        lappend ys [lindex $p 1]
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set mx 0
      set my 0
      foreach p [lrange $points 1 end] {
        set mx [expr {$mx + [lindex $p 0]}]
        set my [expr {$my + [lindex $p 1]}]
      }
      set candidates [list \
        [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2 - $width / 2}] \
              [expr {([lindex $ys 0] + [lindex $ys end]) / 2 - $height / 2}]] \
        [list [expr {$mx / [llength $loads] - $width / 2}] [expr {$my / [llength $loads] - $height / 2}]]]
      set best ""
      set after $before
      foreach candidate $candidates {
        foreach spot [::rfd_clock_spots $candidate $width $height $blocks $core] {
          lassign $spot x y
          set reach [::rfd_clock_reach $x $y $out_dx $out_dy $in_dx $in_dy $parent [lrange $points 1 end]]
          if {$reach < $after} {
            set after $reach
            set best $spot
          }
        }
      }
      if {$best eq "" || $before - $after < $min_gain_um * $dbu} {
        continue
      }
      lassign $best x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
      puts [format "clock_leaves: %s (%s, %d loads) moved %.1f um, longest wire %.1f -> %.1f um" \
        [$inst getName] [$master getName] [llength $loads] \
        [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}] \
        [expr {$before / double($dbu)}] [expr {$after / double($dbu)}]]
    }
  }
  puts "clock_leaves: $moved clock buffers moved"

  # Leaves still spread wide get the strongest buffer of the tree
  set strong [[ord::get_db] findMaster $strong_buffer]
  if {$strong eq "NULL"} {
    error "clock_leaves: no cell $strong_buffer"
  }
  set sized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2} {
      continue
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {![regexp {^BUFx(2|3|4|5|6|8)_} $name] || [$inst isFixed]} {
      continue
    }
    lassign [$driver getAvgXY] ok ox oy
    set reach 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      set reach [expr {max($reach, abs($x - $ox) + abs($y - $oy))}]
    }
    if {$reach > $spread_um * $dbu} {
      $inst swapMaster $strong
      incr sized
      puts [format "clock_leaves: %s (%d loads over %.1f um) from %s to %s" \
        [$inst getName] [llength $loads] [expr {$reach / double($dbu)}] $name $strong_buffer]
    }
  }
  puts "clock_leaves: $sized clock buffers sized up"
  return [expr {$moved + $sized}]
}

# Longest Manhattan wire of a buffer placed at x y: to its farthest load, or
# from the pin that drives it
proc ::rfd_clock_reach {x y out_dx out_dy in_dx in_dy parent loads} {
  set ox [expr {$x + $out_dx}]
  set oy [expr {$y + $out_dy}]
  set reach 0
  if {$parent ne ""} {
    set reach [expr {abs([lindex $parent 0] - $x - $in_dx) + abs([lindex $parent 1] - $y - $in_dy)}]
  }
  foreach p $loads {
    set d [expr {abs([lindex $p 0] - $ox) + abs([lindex $p 1] - $oy)}]
    if {$d > $reach} {
      set reach $d
    }
  }
  return $reach
}

# Legal spots for a cell at a wanted point: the point itself, held in the
# core, or, if it lands on a block, the nearest points just off each of the
# block's four sides
proc ::rfd_clock_spots {point width height blocks core} {
  lassign $point x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  set hit ""
  foreach b $blocks {
    lassign $b bx0 by0 bx1 by1
    if {$x + $width > $bx0 && $x < $bx1 && $y + $height > $by0 && $y < $by1} {
      set hit $b
      break
    }
  }
  if {$hit eq ""} {
    return [list [list $x $y]]
  }
  lassign $hit bx0 by0 bx1 by1
  set spots {}
  foreach spot [list [list [expr {$bx0 - $width}] $y] [list $bx1 $y] \
                     [list $x [expr {$by0 - $height}]] [list $x $by1]] {
    lassign $spot sx sy
    if {$sx < [$core xMin] || $sx + $width > [$core xMax] || $sy < [$core yMin] || $sy + $height > [$core yMax]} {
      continue
    }
    set free 1
    foreach b $blocks {
      lassign $b cx0 cy0 cx1 cy1
      if {$sx + $width > $cx0 && $sx < $cx1 && $sy + $height > $cy0 && $sy < $cy1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend spots $spot
    }
  }
  return $spots
}

# Give registers on a trunk net a leaf buffer of their own
# On the top rebuilt in runs 22, u_xbar/idle_q took its clock straight from
# the net of clkbuf_3_3_1_core_clk_regs, which also drives the next tree
# level: sign-off read 87.57 ps of clock slew at TT on that pin against 60.
# For every clock net that a buffer or inverter drives and that reaches both
# two or more tree buffers or inverters and register clock pins, the
# register pins get one buffer between them and the net. A leaf net whose
# only other load is a clock gate is left as it is. The centring pass then
# places the new buffer among its registers, and the group balancing counts
# its delay.
#
# Returns the number of buffers put in.
proc ::rfd_leaf_register_sinks {buffer_cell label} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set tree 0
    set sinks {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        incr tree
      } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {$tree >= 2 && [llength $sinks] > 0} {
      lappend nets [list [$net getName] $sinks $tree]
    }
  }
  set inserted 0
  foreach entry $nets {
    lassign $entry name sinks tree
    incr inserted
    set buffer ${label}_${inserted}
    set pins {}
    foreach sink $sinks {
      lappend pins [get_pins $sink]
    }
    insert_buffer -net [get_nets $name] -load_pins $pins -buffer_cell $buffer_cell \
      -buffer_name $buffer -net_name ${buffer}_net
    puts "clock_leaves: $name drives $tree tree cells and [llength $sinks] registers, which get $buffer"
  }
  puts "clock_leaves: $inserted leaf buffers for registers on trunk nets"
  return $inserted
}
