# Drops the NAND2 of spare island 0 from a DEF's components.
$1 == "-" && $2 == "spare_0_nand2" { next }
{ print }
