# skew schedule: group name, its clock pins and its offset, read from flow/skew_schedule.csv
proc read_skew_schedule {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set groups {}
  foreach line [lrange $lines 1 end] {
    if {![regexp {^([^,]+),([^,]+),([-+0-9.]+),(.+)$} $line -> group members offset reason]} {
      utl::error FLW 940 "cannot read the skew schedule line: $line"
    }
    lappend groups [list $group $members $offset]
  }
  return $groups
}

# the pins of a group; patterns are string match patterns on the unescaped instance name and pin
proc skew_group_pins {members} {
  set block [ord::get_db_block]
  set pins {}
  foreach pattern [regexp -all -inline {\S+} $members] {
    set instance_pattern [file dirname $pattern]
    set pin_name [file tail $pattern]
    set found 0
    foreach inst [$block getInsts] {
      if {[string match $instance_pattern [string map {\\ {}} [$inst getName]]]} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
          utl::error FLW 941 "[$inst getName] has no pin $pin_name"
        }
        lappend pins $iterm
        incr found
      }
    }
    if {$found == 0} {
      utl::error FLW 942 "skew schedule member $pattern matches nothing"
    }
  }
  return $pins
}

# the clock gate that drives a macro clock pin, or nothing where the pin takes the clock itself
proc gate_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [$driver getInst]
    }
  }
  return ""
}
