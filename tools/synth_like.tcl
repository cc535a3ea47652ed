# The released level's synthesis as it stands, with its choices written for
# an ECO level, or an ECO level's synthesis built as those choices say.
rename synthesize synthesize_as_written

proc synthesize {args} {
  if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    lappend args -like $::env(SYNTH_LIKE)
  }
  synthesize_as_written {*}$args
  if {[info exists ::env(SYNTH_CHOICES)] && $::env(SYNTH_CHOICES) ne ""} {
    report_choices > $::env(SYNTH_CHOICES)
  }
}

source [file join [file dirname [info script]] synth.tcl]
