# C0 spare flop marking

proc spare_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Check the spare flops and mark them dont_touch
proc keep_spare_flops {block} {
  set flops [spare_flops $block]
  foreach inst $flops {
    set clock [[$inst findITerm CLK] getNet]
    if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_R" || ![$inst isFixed]
        || $clock eq "NULL" || [$clock getSigType] ne "CLOCK"} {
      utl::error FLW 995 "Spare flop [$inst getName] is a [$inst getPlacementStatus] [[$inst getMaster] getName]\
        clocked by [expr {$clock eq "NULL" ? "nothing" : [$clock getName]}]."
    }
    $inst setDoNotTouch 1
  }
  return [llength $flops]
}

# Release the spare flops for a timing repair
# Hold repair buffers a scan input in front of its pin, which a dont_touch
# flop refuses (RSZ-3006), and the stage stops.
proc release_spare_flops {block} {
  set flops [spare_flops $block]
  foreach inst $flops {
    $inst setDoNotTouch 0
  }
  return [llength $flops]
}
