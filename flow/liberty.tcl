# Reading and editing the Liberty text of the timing model

# Index of the brace that closes the group opened at or after start
proc group_end {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return $index
      }
    }
  }
  utl::error FLW 91 "Unbalanced braces in the Liberty text"
}

# Start and end of the pin group of a port, or {} when the model has no such pin
proc pin_span {text port} {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    return {}
  }
  return [list $start [group_end $text $start]]
}

# Start and end of every timing group inside a span
proc timing_spans {text first last} {
  set spans {}
  set position $first
  while {[set position [string first "timing()" $text $position]] >= 0 && $position < $last} {
    set end [group_end $text $position]
    lappend spans [list $position $end]
    set position $end
  }
  return $spans
}
