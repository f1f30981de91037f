# SRAM CLOCK PINS
# The SRAM clock pins leave the clock net while the tree is built, because
# the tree builder would put the eight macros on a tree of their own and
# clock them well before the registers. flow/cts_post.tcl hangs them on the
# register tree.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts_pre: [$inst getName]/clk is on no net"
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $pin disconnect
}
utl::info FLW 910 "cts_pre: [dict size $::sram_clock_nets] SRAM clock pins taken off the clock net"

# CLOCK SLEW
# The tree builder's -max_slew binds only at register pins, and inner nets of
# the tree reached 66 ps at SS. A limit on every clock net keeps them under
# the 60 ps clock-pin limit. At 45 ps it made the tree 45 ps deeper, and the
# 5% derates on the longer branches cost 40 ps of setup.
set_max_transition -clock_path 55 [all_clocks]
