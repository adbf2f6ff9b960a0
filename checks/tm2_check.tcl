# tm2-check: wide TopMetal2 lines of the power grid against TM2.bR

set wide_um 5.0
set run_um 50.0
set space_um 5.0

if { [string match *.def $::input(grid)] } {
  read_lef $::input(tech)
  read_def $::input(grid)
} else {
  read_db $::input(grid)
}
if { $::fault ne "" } {
  source $::fault
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]
if { $layer eq "NULL" } {
  error "the technology has no TopMetal2"
}

# TopMetal2 shapes of every net
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] ne $layer } {
        continue
      }
      lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if { [llength $shapes] == 0 } {
  error "no TopMetal2 shapes, the database has no grid"
}

# Join pieces of one line
# A stripe can be stored in pieces that meet end to end, and the parallel
# run is that of the whole line, so pieces of one net with the same cross
# extent are joined where they touch or overlap.
proc join_lines { shapes } {
  set lines {}
  foreach group {horizontal vertical} {
    set pieces {}
    foreach shape $shapes {
      lassign $shape net x0 y0 x1 y1
      if { ($x1 - $x0 >= $y1 - $y0) == ($group eq "horizontal") } {
        if { $group eq "horizontal" } {
          lappend pieces [list $net $y0 $y1 $x0 $x1]
        } else {
          lappend pieces [list $net $x0 $x1 $y0 $y1]
        }
      }
    }
    foreach index {3 2 1} {
      set pieces [lsort -integer -index $index $pieces]
    }
    set pieces [lsort -index 0 $pieces]
    set current {}
    foreach piece $pieces {
      lassign $piece net low high start end
      if { [llength $current] > 0 } {
        lassign $current cnet clow chigh cstart cend
        if { $net eq $cnet && $low == $clow && $high == $chigh && $start <= $cend } {
          set current [list $net $low $high $cstart [expr { max($end, $cend) }]]
          continue
        }
        lappend lines [list $group {*}$current]
      }
      set current $piece
    }
    if { [llength $current] > 0 } {
      lappend lines [list $group {*}$current]
    }
  }

  # Back to rectangles
  set boxes {}
  foreach line $lines {
    lassign $line group net low high start end
    if { $group eq "horizontal" } {
      lappend boxes [list $net $start $low $end $high]
    } else {
      lappend boxes [list $net $low $start $high $end]
    }
  }
  return $boxes
}

set lines [join_lines $shapes]
puts "  [llength $shapes] TopMetal2 shapes in [llength $lines] lines"

proc microns { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

proc width { box } {
  lassign $box net x0 y0 x1 y1
  return [expr { min($x1 - $x0, $y1 - $y0) }]
}

proc describe { box } {
  lassign $box net x0 y0 x1 y1
  return [format "%s (%.2f %.2f) (%.2f %.2f)" $net [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

# Widest line
set widest [lindex $lines 0]
foreach line $lines {
  if { [width $line] > [width $widest] } {
    set widest $line
  }
}
puts [format "  widest line %.2f um: %s" [microns [width $widest]] [describe $widest]]

# Pairs facing each other
# Spacing is the gap across the run, and the run is the overlap of the two
# projections. Diagonal neighbours have no run and are left to the kit's deck.
# The closest pair is reported whatever the widths, and only a pair with a
# line wider than the limit can fail.
set wide [expr { round($wide_um * $dbu) }]
set run_limit [expr { round($run_um * $dbu) }]
set space [expr { round($space_um * $dbu) }]
set closest ""
set violations 0
set count [llength $lines]
for { set i 0 } { $i < $count } { incr i } {
  set first [lindex $lines $i]
  lassign $first net0 ax0 ay0 ax1 ay1
  for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
    set second [lindex $lines $j]
    lassign $second net1 bx0 by0 bx1 by1
    set gap_x [expr { max($bx0 - $ax1, $ax0 - $bx1) }]
    set gap_y [expr { max($by0 - $ay1, $ay0 - $by1) }]
    if { $gap_x > 0 && $gap_y <= 0 } {
      set gap $gap_x
      set run [expr { min($ay1, $by1) - max($ay0, $by0) }]
    } elseif { $gap_y > 0 && $gap_x <= 0 } {
      set gap $gap_y
      set run [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
    } else {
      continue
    }
    if { $run <= $run_limit } {
      continue
    }
    if { $closest eq "" || $gap < [lindex $closest 0] } {
      set closest [list $gap $run $first $second]
    }
    if { $gap < $space && max([width $first], [width $second]) > $wide } {
      incr violations
      if { $violations <= 20 } {
        puts [format "  %.2f um apart over %.2f um: %s and %s" [microns $gap] [microns $run] \
          [describe $first] [describe $second]]
      }
    }
  }
}

# Verdict
set figure [format "widest TopMetal2 line %.2f um" [microns [width $widest]]]
if { $closest eq "" } {
  append figure [format ", no two lines run side by side for over %.0f um" $run_um]
} else {
  lassign $closest gap run first second
  puts [format "  closest pair %.2f um apart over %.2f um: %s and %s" [microns $gap] [microns $run] \
    [describe $first] [describe $second]]
  append figure [format ", closest pair %.2f um apart over %.2f um" [microns $gap] [microns $run]]
  append figure [format ", limit %.2f um beside a line wider than %.2f um" $space_um $wide_um]
}
if { $violations == 0 } {
  puts "PASS tm2-check: $figure"
} else {
  puts "FAIL tm2-check: $figure, $violations [expr { $violations == 1 ? "pair" : "pairs" }] too close"
}
