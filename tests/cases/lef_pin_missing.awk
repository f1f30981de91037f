# Leaves pin pt_in[17] out of the abstract.
$1 == "PIN" && $2 == "pt_in[17]" { skipping = 1 }
!skipping { print }
$1 == "END" && $2 == "pt_in[17]" { skipping = 0 }
