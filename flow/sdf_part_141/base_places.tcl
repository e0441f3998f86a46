# Cells placed FIRM where release 1.2's final layout has them
proc base_places {pattern} {
  set block [ord::get_db_block]
  set places {}
  set stream [open $::env(PART_BASE_DEF)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:SOURCE \S+ \+ )?(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
           $line -> name master x y orient] && [string match $pattern $name]} {
      dict set places $name [list $master $x $y $orient]
    }
  }
  close $stream
  set fixed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name]} {
      continue
    }
    if {![dict exists $places $name]} {
      utl::error FLW 990 "$name has no place in $::env(PART_BASE_DEF)."
    }
    lassign [dict get $places $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      utl::error FLW 991 "$name is a [[$inst getMaster] getName], a $master in release 1.2."
    }
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr fixed
  }
  if {$fixed != [dict size $places]} {
    utl::error FLW 992 "$fixed cells of $pattern placed, [dict size $places] in release 1.2."
  }
  utl::info FLW 993 "Placed $fixed cells of $pattern where release 1.2 has them."
}
