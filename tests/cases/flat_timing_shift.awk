BEGIN { FS = OFS = "\t" }
NR == 2 { $3 = sprintf("%.3f", $3 + 50) }
{ print }
