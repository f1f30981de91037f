# Arrival and slew at every clock pin of the tree, at one corner, for
# scripts/clock_report.py. The environment gives CLOCK_ODB, CLOCK_SPEF,
# CLOCK_CORNER, CLOCK_LIBS, CLOCK_SDC and CLOCK_TABLE. One corner a session,
# because with several loaded the properties give the worst of them.
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source flow/parasitics.tcl

# PARASITICS
# The extraction of the final report stage, so that the figures match its
# timing report.
set block [ord::get_db_block]
read_spef $::env(CLOCK_SPEF)

# TREE
# Walk from the clock port through buffers, inverters and clock gates,
# marking what lies behind a gate.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock_report: no clock net on port clk"
}
set pending [list [list [$port getNet] 0]]
set rows {}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net gated
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set output ""
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match ICG* $master_name]} {
      set kind gate
      set output GCLK
    } elseif {[string match BUF* $master_name] || [string match HB* $master_name]} {
      set kind buffer
      set output Y
    } elseif {[string match INV* $master_name] || [string match CKINV* $master_name]} {
      set kind inverter
      set output Y
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      set kind register
    } else {
      error "clock_report: [$inst getName]/[[$iterm getMTerm] getName] ($master_name) is on the clock tree"
    }
    lappend rows [list "[$inst getName]/[[$iterm getMTerm] getName]" $kind $master_name $gated]
    if {$output ne ""} {
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} { lappend pending [list $next [expr {$gated || $kind eq "gate"}]] }
    }
  }
}

# PORT REGISTERS
# Registers that an input reaches or that drive an output, whose clock the
# port budgets count from. scan_en and test_mode reach every register and
# clock gate, and are constant in both modes.
set port_registers {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} { lappend inputs $port }
}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set port_registers [regsub {/[^/]+$} [get_full_name $pin] {}] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  dict set port_registers [regsub {/[^/]+$} [get_full_name $pin] {}] 1
}

# TABLE
set table [open $::env(CLOCK_TABLE) w]
puts $table "corner\tpin\tkind\tcell\tgated\tarrival_ps\tslew_ps\tport"
foreach row $rows {
  lassign $row name kind master_name gated
  set pin [get_pins $name]
  set full_name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set port [expr {$kind eq "register" && [dict exists $port_registers [regsub {/[^/]+$} $full_name {}]]}]
  puts $table [format "%s\t%s\t%s\t%s\t%d\t%.2f\t%.2f\t%d" $::env(CLOCK_CORNER) $full_name $kind $master_name $gated $arrival $slew $port]
}
puts $table "end\t[llength $rows]"
close $table
