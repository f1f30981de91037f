# Leaves out the row of stall clone 3 and counts one row less at the end.
BEGIN { FS = OFS = "\t" }
$2 == "u_stall.stall_q[3]" { next }
$1 == "end" { $2 = $2 - 1 }
{ print }
