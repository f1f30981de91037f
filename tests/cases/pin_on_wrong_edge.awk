# Moves pin pt_in[0] from the west edge to the middle of the north edge.
/^DIEAREA/ { width = $7; height = $8 }
/^    - pt_in\[0\] / { moving = 1 }
moving && /\+ (PLACED|FIXED) \(/ {
  sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " int(width / 2) " " height " )")
  moving = 0
}
{ print }
