# Splits a list of {x y object} into groups of at most limit by place. The
# list is sorted along the wider side of its spread and cut at its widest gap
# where that gap exceeds gap (in database units, a macro or an empty stretch
# between two clusters), or else in the middle at a multiple of limit.
proc ::groups_by_place {pins limit gap} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lmap pin $pins { lindex $pin 0 }]
  set ys [lmap pin $pins { lindex $pin 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide >= $tall ? 0 : 1}]
  set pins [lsort -integer -index $axis $pins]

  set widest 0
  set split 0
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set step [expr {[lindex $pins $index $axis] - [lindex $pins $index-1 $axis]}]
    if {$step > $widest} {
      set widest $step
      set split $index
    }
  }
  if {$widest <= $gap} {
    set groups [expr {([llength $pins] + $limit - 1) / $limit}]
    set split [expr {($groups + 1) / 2 * $limit}]
  }
  concat [groups_by_place [lrange $pins 0 $split-1] $limit $gap] \
    [groups_by_place [lrange $pins $split end] $limit $gap]
}
