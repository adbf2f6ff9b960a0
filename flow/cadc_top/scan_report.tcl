# Scan chains of the placed top, traced and written out
#
# scan::trace stops at the clock mux, so the chains are followed here, each from the
# net that enters it. The top's part of chain 7 starts at tile 3, and its header names
# that pin as the input. The hops through the tiles (chains 0 to 3 and the tile part
# of chain 7) go to a file of their own. Any break stops with an error.

if { [info exists ::env(CADC_SCAN_DB)] } {
  source $::env(CADC_HOME)/flow/common/scan.tcl
  read_db $::env(CADC_SCAN_DB)
}
set block [ord::get_db_block]

proc follow_chain { in net outs clock } {
  set flops {}
  while { 1 } {
    set stops [scan::next_stop $net $outs]
    if { [llength $stops] != 1 } {
      utl::error FLW 945 "Chain from $in forks or ends at [llength $stops] places after [llength $flops] flops."
    }
    lassign [lindex $stops 0] kind what
    if { $kind eq "port" } {
      return [dict create in $in out $what clocks [list $clock] flops $flops]
    }
    lappend flops [$what getName]
    set net [[$what findITerm Q] getNet]
  }
}

set outs {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set traced {}
foreach in {scan_in[4] scan_in[5] scan_in[6]} {
  lappend traced [follow_chain $in [[$block findBTerm $in] getNet] $outs clk]
}
lappend traced [follow_chain "u_tile3/scan_out\[4\]" [[[$block findInst u_tile3] findITerm "scan_out\[4\]"] getNet] $outs ring_clk]
foreach chain $traced wanted $outs {
  if { [dict get $chain out] ne $wanted } {
    utl::error FLW 946 "Chain from [dict get $chain in] ends at [dict get $chain out]."
  }
}

# A first synchronizer stage is never last and always followed by its own second stage.
foreach chain $traced {
  set flops [dict get $chain flops]
  foreach flop $flops next [lrange $flops 1 end] {
    foreach {pattern first second} {*sync_stage1* sync_stage1 q *release_stage1* release_stage1 release_stage2} {
      if { [string match $pattern $flop] && $next ne [string map [list $first $second] $flop] } {
        utl::error FLW 949 "Chain from [dict get $chain in]: $flop is followed by '$next'."
      }
    }
  }
}
scan::write_chains $traced $::env(REPORTS_DIR)/scan_chains.txt

proc follow_to { net wanted } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { "[$inst getName]/[[$iterm getMTerm] getName]" eq $wanted } {
      return 1
    }
    if { [scan::matches [[$inst getMaster] getName] $scan::buffer_masters]
         && [follow_to [[$inst findITerm X] getNet] $wanted] } {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq $wanted } {
      return 1
    }
  }
  return 0
}

set hops [open $::env(REPORTS_DIR)/scan_tile_hops.txt w]
foreach {chain first pin last} {
  0 scan_in[0] 0 scan_out[0]
  1 scan_in[1] 1 scan_out[1]
  2 scan_in[2] 2 scan_out[2]
  3 scan_in[3] 3 scan_out[3]
  7 scan_in[7] 4 u_tile3/scan_out[4]
} {
  set path [list $first]
  set net [[$block findBTerm $first] getNet]
  for { set t 0 } { $t < 4 } { incr t } {
    set wanted "u_tile$t/scan_in\[$pin\]"
    if { ![follow_to $net $wanted] } {
      utl::error FLW 947 "Chain $chain does not reach $wanted."
    }
    lappend path $wanted
    set net [[[$block findInst u_tile$t] findITerm "scan_out\[$pin\]"] getNet]
  }
  if { $chain != 7 && ![follow_to $net $last] } {
    utl::error FLW 948 "Chain $chain does not reach $last."
  }
  lappend path $last
  puts $hops "chain $chain: [join $path { -> }]"
}
close $hops
