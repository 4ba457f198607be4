# Revision cells

# Find the two tie cells of each revision bit
set revision_bits {}
foreach inst [[block] getInsts] {
  if {![regexp {u_revision\.g_bit\\?\[([0-9]+)\\?\]\.u_(high|low)$} [$inst getName] -> bit kind]} {
    continue
  }
  dict set revision_bits $bit $kind $inst
}
set pair_count 0
foreach bit [dict keys $revision_bits] {
  if {[dict exists $revision_bits $bit high] && [dict exists $revision_bits $bit low]} {
    incr pair_count
  }
}
if {[dict size $revision_bits] != 8 || $pair_count != 8} {
  error "place: expected a high and a low tie cell for each of 8 revision bits, found $pair_count pairs"
}

# Hold the cells and their nets
# Tie-fanout repair, buffer removal and logic rebuilding in the later repairs
# would otherwise drop the cell that drives nothing, or fold the other into the
# read multiplexer, and the revision would no longer change in metal alone.
foreach bit [lsort -integer [dict keys $revision_bits]] {
  foreach kind {high low} {
    set inst [dict get $revision_bits $bit $kind]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# Find the gate that reads a revision bit
proc revision_reader {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst && [$load isInputSignal]} {
        return [$load getInst]
      }
    }
  }
  return ""
}

# Place each pair side by side at the gate that reads its bit
# The reader is a gate of the APB read multiplexer, so either cell can be
# joined to it by a short change in the lower metals.
set site_step [dbu $site_width]
set row_step [dbu $row_height]
foreach bit [lsort -integer [dict keys $revision_bits]] {
  set high [dict get $revision_bits $bit high]
  set low [dict get $revision_bits $bit low]
  set reader ""
  foreach inst [list $high $low] {
    if {$reader eq ""} {
      set reader [revision_reader $inst]
    }
  }
  if {$reader eq ""} {
    error "place: revision bit $bit has no reader"
  }

  lassign [$reader getLocation] x y
  set x [expr {($x / $site_step) * $site_step}]
  set y [expr {($y / $row_step) * $row_step}]
  $low setLocation $x $y
  $high setLocation [expr {$x + [[$low getMaster] getWidth]}] $y
  $low setPlacementStatus PLACED
  $high setPlacementStatus PLACED
  puts [format "place: revision bit %d, tie cells at %.3f %.3f um beside %s" $bit [microns $x] [microns $y] [$reader getName]]
}
