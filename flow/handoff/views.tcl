# HAND-OFF CONSTRAINT SETS
# The functional mode at each grade, and scan shift, whose 40 ns clocks serve
# both grades: the constraint file's mode and the system period that it reads.
set handoff_views {
  func_155 {func 6.430}
  func_140 {func 7.142}
  shift    {shift 6.430}
}

# The constraint file's mode and the system period of a set, and the periods
# that its written SDC must give sys_clk and line_clk
proc handoff_view {name} {
  if {![dict exists $::handoff_views $name]} {
    error "handoff: unknown constraint set $name, expected one of [dict keys $::handoff_views]"
  }
  lassign [dict get $::handoff_views $name] mode period
  if {$mode eq "shift"} {
    set periods {sys_clk 40.000 line_clk 40.000}
  } else {
    set periods [list sys_clk [format %.3f $period] line_clk 12.860]
  }
  return [list $mode $period $periods]
}
