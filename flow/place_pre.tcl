# NORTH BAND
# The request buses of the four cores converge on the ingress muxes and the
# arbiter in the middle of the north band, and the return data leaves there.
# At the placer's density the horizontal edges there overflowed in global
# routing, so the cells of the middle fifth of the top 12 um are held to 50%
# and the buses spread further south.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDefUnits]
set width [expr {double([$core dx]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set left [expr {double([$core xMin]) / $dbu + 0.4 * $width}]
create_blockage -region [list $left [expr {$top - 12.0}] [expr {$left + 0.2 * $width}] $top] -max_density 50

# PIN ESCAPE
# Each core brings some 340 pins to the north edge at two tracks apart. Their
# wires turn onto M2 and M4 in the top rows, where single edges still
# overflowed beside the band above, so the top 3.24 um are held to 40%.
create_blockage -region [list [expr {double([$core xMin]) / $dbu}] [expr {$top - 3.24}] [expr {double([$core xMax]) / $dbu}] $top] -max_density 40
