# Splits a list of {x y object} into groups of at most limit by place: the
# list is halved along the wider side of its spread, in multiples of limit,
# until each part fits one group.
proc ::groups_by_place {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lmap pin $pins { lindex $pin 0 }]
  set ys [lmap pin $pins { lindex $pin 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set pins [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $pins]
  set groups [expr {([llength $pins] + $limit - 1) / $limit}]
  set split [expr {($groups + 1) / 2 * $limit}]
  concat [groups_by_place [lrange $pins 0 [expr {$split - 1}]] $limit] \
    [groups_by_place [lrange $pins $split end] $limit]
}
