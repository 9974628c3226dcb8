# Arles-RTR macro channels

# Spans for strap centers inside each channel between two macros that face each other across less than
# one period of the M7 stripes
proc macro_channels {boxes period} {
  global macro_halo strap_width
  set channels {}
  foreach left $boxes {
    foreach right $boxes {
      lassign $left a1 b1 a2 b2
      lassign $right c1 d1 c2 d2
      set gap [expr {$c1 - $a2}]
      if {$gap <= 0 || $gap >= $period || min($b2, $d2) + 2 * $macro_halo <= max($b1, $d1)} continue
      lappend channels [list [expr {$a2 + $macro_halo + $strap_width / 2}] [expr {$c1 - $macro_halo - $strap_width / 2}]]
    }
  }
  return $channels
}
