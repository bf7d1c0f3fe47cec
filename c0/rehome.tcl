# C0 timing ECO: far registers onto a nearer leaf of their tree
#
# Sourced by c0/eco_pre.tcl (flow/eco.tcl's ESKER_ECO_PRE_ESTIMATE_TCL) once incremental
# global routing has started and before any parasitics are estimated or
# read, so that the global router routes both clock nets of a moved
# register again and the estimator never sees a connection change under
# parasitics read from a file (that order stopped the repair with
# EST-0104). The wires of both nets are taken up here, since the ECO's net
# signatures are taken after this script. The clock tree hook
# (c0/post_cts.tcl) moves a register more than 50 um from its leaf buffer
# only to a leaf within half that distance. On C0's second layout of the
# repaired RTL, u_ring.flit_first[3] stayed 75.8 um from
# clkbuf_leaf_11_ring_clk, with another ring_clk leaf 38.3 um away, and
# after routing its clock pin reached 88.3 ps of transition at TT against
# the limit of 60 ps. With it moved, g_lane[1].u_cdf.queue_record[124] and
# [142], 32.2 and 31.5 um from clkbuf_leaf_161 of lane 1's clock, whose
# leaf net runs 73 um on M2 and M3, reached 77.3 ps, with another leaf of
# that clock 3.5 and 4.2 um away. Here a register more than
# ESKER_REHOME_REACH um from its leaf moves to the nearest other leaf
# buffer of the same clock (clkbuf_leaf_N_CLOCK, one level of the tree) if
# that buffer is at most ESKER_REHOME_SHARE of its own leaf's distance.

set reach [ord::microns_to_dbu $::env(ESKER_REHOME_REACH)]
set share $::env(ESKER_REHOME_SHARE)
proc rehome_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] all clock]} {
    dict lappend leaves $clock $inst
  }
}
set rehomed 0
dict for {clock buffers} $leaves {
  foreach buffer $buffers {
    set output [$buffer findITerm Y]
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set distance [rehome_distance $output $iterm]
      if {$distance <= $reach} {
        continue
      }
      set best ""
      set best_distance 0
      foreach other $buffers {
        if {$other eq $buffer} {
          continue
        }
        set other_distance [rehome_distance [$other findITerm Y] $iterm]
        if {$best eq "" || $other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq "" || $best_distance > $share * $distance} {
        puts [format "ECO: %s stays %.1f um from its leaf %s" [[$iterm getInst] getName] \
          [ord::dbu_to_microns $distance] [$buffer getName]]
        continue
      }
      set old_net [$iterm getNet]
      set new_net [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $new_net
      foreach net [list $old_net $new_net] {
        set wire [$net getWire]
        if {$wire != "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      incr rehomed
      puts [format "ECO: %s moved from %s, %.1f um away, to %s, %.1f um away" [[$iterm getInst] getName] \
        [$buffer getName] [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
    }
  }
}
puts "ECO: $rehomed registers moved to a nearer leaf"
