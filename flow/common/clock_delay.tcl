# Delay cells ahead of a clock branch, to bring its registers to a target arrival

namespace eval clock_delay {
  # Cells from coarse to fine, with a first guess of each one's delay at slow
  variable masters {sg13g2_dlygate4sd3_1 0.64 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.10}
}

# Mean clock arrival at slow over a list of register clock pins
proc clock_delay::mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Puts delay cells between NET and LOADS, one at a time from x, y (um) eastwards,
# until the mean arrival at PINS is within half the finest cell of TARGET. A
# coarse cell goes in only where the gap exceeds its whole delay, so that the
# finer ones never have to make up for an overshoot. Each new cell goes next to
# NET, ahead of the ones before. Returns the mean arrival.
proc clock_delay::insert { net loads pins target prefix x y } {
  variable masters
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # A cell's first step is the guess, later ones are measured.
  set arrival [clock_delay::mean_arrival $pins]
  set added 0
  set finest [lindex $masters end-1]
  foreach {master step} $masters {
    set delay_master [[ord::get_db] findMaster $master]
    set share [expr { $master eq $finest ? 0.5 : 1.0 }]
    while { $added < 16 && $target - $arrival > $step * $share } {
      set inner [odb::dbNet_create $block ${prefix}_$added]
      $inner setSigType CLOCK
      set cell [odb::dbInst_create $block $delay_master ${prefix}_cell_$added]
      foreach load $loads {
        $load disconnect
        $load connect $inner
      }
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $inner
      $cell setLocation [expr { round($x * $dbu) + $added * 8 * $site_width }] [expr { round($y * $dbu) }]
      $cell setPlacementStatus PLACED
      set loads [list [$cell findITerm A]]
      incr added

      estimate_parasitics -placement
      set before $arrival
      set arrival [clock_delay::mean_arrival $pins]
      set step [expr { $arrival - $before }]
    }
  }
  utl::info FLW 974 [format "%s: %d delay cells, mean arrival %.3f ns against %.3f ns." \
    $prefix $added $arrival $target]
  return $arrival
}
