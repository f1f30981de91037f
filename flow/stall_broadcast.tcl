# DATABASE
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
set block [ord::get_db_block]

# CLOCK
# A built tree puts a buffer between the clock port and its first loads.
set ::clock_tree_built 0
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "stall_broadcast: no clock net on port clk"
}
foreach iterm [[$clock_port getNet] getITerms] {
  if {[regexp {^(CK)?(BUF|INV)|^HB} [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 1
  }
}
read_sdc $::env(REPORT_SDC)

# PARASITICS
source flow/parasitics.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  set parasitics spef
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# NETS
# Each group names the registers that drive its nets, by instance name. The
# database keeps the brackets of a name escaped, and the patterns escape them
# too, so that they match literally.
set groups {
  stall   {u_stall.stall_q[*]$*}
  desc    {u_desc.log2_width_q[*]$* u_desc.log2_height_q[*]$* u_desc.clamp_u_q[*]$* u_desc.clamp_v_q[*]$*}
  weight  {u_tag.tcmp_wx_q[*]$* u_tag.tcmp_wy_q[*]$*}
}

proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return [$inst findITerm Y]
  }
  return ""
}

proc tree_of {net} {
  # Levels of buffers and inverters below the register, and the loads at the leaves.
  set depth 0
  set repeaters 0
  set sinks 0
  set level [list $net]
  while {[llength $level]} {
    set next {}
    foreach wire $level {
      foreach iterm [$wire getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [repeater_output [$iterm getInst]]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
          incr repeaters
        } else {
          incr sinks
        }
      }
      incr sinks [llength [$wire getBTerms]]
    }
    if {[llength $next]} { incr depth }
    set level $next
  }
  return [list $depth $repeaters $sinks]
}

proc slack_ps {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return "unconstrained"
  }
  return [format "%.1f" $slack]
}

# TABLE
set table [open $::env(REPORT_TABLE) w]
puts $table "group\tregister\tnet\tslack_ps\td_slack_ps\tdepth\trepeaters\tsinks"
set rows 0
foreach {group patterns} $groups {
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set found 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set plain [string map {\\ ""} $name]
      if {![string match $glob $plain]} continue
      set output [$inst findITerm QN]
      if {$output eq "NULL"} { set output [$inst findITerm Q] }
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "stall_broadcast: $name drives no net"
      }
      set net [$output getNet]
      lassign [tree_of $net] depth repeaters sinks
      set register [regsub {\$.*$} $plain ""]
      set qn [get_pins -quiet "$name/[[$output getMTerm] getName]"]
      set d [get_pins -quiet "$name/D"]
      if {![llength $qn] || ![llength $d]} {
        error "stall_broadcast: the timer finds no pins of $name"
      }
      puts $table [join [list $group $register [$net getName] [slack_ps $qn] [slack_ps $d] $depth $repeaters $sinks] "\t"]
      incr found
      incr rows
    }
    if {$found == 0} {
      error "stall_broadcast: no register matches $pattern"
    }
  }
}
puts $table "end\t$rows\t$parasitics\tclock_tree_built=$::clock_tree_built"
close $table
