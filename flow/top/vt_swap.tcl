# DATABASE
# The routed and filled database is read, and the result is written as
# 5_4_vt.odb for the routed ECO. Only masters of the same footprint are
# swapped, so every wire stays as it was routed and the extracted parasitics
# still hold.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_named.odb 5_route.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted from the same database by flow/top/extract.tcl.
read_spef $::env(RESULTS_DIR)/5_4_routed.spef

proc figures {label} {
  puts [format "VT SWAP %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, TNS %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
}
figures before
set design_setup [sta::worst_slack_cmd max]
set design_hold [sta::worst_slack_cmd min]

# FLAVOURS
# The kit's three flavours of a cell share one layout apart from the implant
# layers: _SL is the fastest, then _L, then _R.
set flavours {R L SL}

proc flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem suffix]} {
    return [list $stem $suffix]
  }
  return {}
}

# A flavour with no Liberty cell is left alone. Timing is brought up to date
# before and after each swap: with pin slacks read first after a swap, the
# worst setup slack fell from -59.9 to -1,851 ps and stayed there when the
# swap was undone, against +0.8 ps with the updates.
proc swap {inst suffix} {
  lassign [flavour [$inst getMaster]] stem
  set master [[ord::get_db] findMaster $stem$suffix]
  if {$master eq "NULL" || ![llength [get_lib_cells -quiet */$stem$suffix]]} {
    return 0
  }
  sta::worst_slack_cmd max
  $inst swapMaster $master
  sta::worst_slack_cmd max
  return 1
}

# The data cells of some paths, each as its database and timer instance:
# no clock cells, no macros, and the capturing register left alone.
proc path_cells {path_ends} {
  set cells {}
  foreach path_end $path_ends {
    # The points may begin with the launching clock's tree.
    set points [get_property $path_end points]
    set start [get_full_name [get_property $path_end startpoint]]
    set first 0
    foreach point $points {
      if {[get_full_name [get_property $point pin]] eq $start} {
        break
      }
      incr first
    }
    foreach point [lrange $points $first end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [$inst isBlock] || [flavour [$inst getMaster]] eq ""} {
        continue
      }
      set clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {!$clock} {
        dict set cells [$inst getName] [list $inst $cell]
      }
    }
  }
  return [dict values $cells]
}

# The worst slack in ps through a cell's outputs, at the worst corner.
proc pin_slack {cell min_max} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_$min_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# SETUP
# Cells on failing setup paths go one flavour faster. A swap is undone where
# it leaves a hold path through the cell under 5 ps and worse than before, or
# where the design's worst setup slack falls.
set faster 0
set undone 0
for {set round 0} {$round < 6} {incr round} {
  set failing [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  if {![llength $failing]} {
    break
  }
  set swapped 0
  foreach pair [path_cells $failing] {
    lassign $pair inst cell
    lassign [flavour [$inst getMaster]] stem suffix
    set index [lsearch $flavours $suffix]
    if {$index == [llength $flavours] - 1} {
      continue
    }
    set hold_before [pin_slack $cell min]
    set worst_before [sta::worst_slack_cmd max]
    if {![swap $inst [lindex $flavours [expr {$index + 1}]]]} {
      continue
    }
    set hold_after [pin_slack $cell min]
    if {($hold_after < 5.0 && $hold_after < $hold_before) || [sta::worst_slack_cmd max] < $worst_before - 1e-12} {
      swap $inst $suffix
      incr undone
    } else {
      incr swapped
    }
  }
  incr faster $swapped
  figures "setup round $round, $swapped cells faster"
  if {!$swapped} {
    break
  }
}

# HOLD
# Cells on failing hold paths, the launching register among them, go one
# flavour slower where setup through the cell keeps 20 ps and the design's
# worst hold slack does not fall.
set slower 0
for {set round 0} {$round < 6} {incr round} {
  set failing [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  if {![llength $failing]} {
    break
  }
  set swapped 0
  foreach pair [path_cells $failing] {
    lassign $pair inst cell
    lassign [flavour [$inst getMaster]] stem suffix
    set index [lsearch $flavours $suffix]
    if {$index == 0} {
      continue
    }
    set worst_before [sta::worst_slack_cmd min]
    if {![swap $inst [lindex $flavours [expr {$index - 1}]]]} {
      continue
    }
    if {[pin_slack $cell max] < 20.0 || [sta::worst_slack_cmd min] < $worst_before - 1e-12} {
      swap $inst $suffix
      incr undone
    } else {
      incr swapped
    }
  }
  incr slower $swapped
  figures "hold round $round, $swapped cells slower"
  if {!$swapped} {
    break
  }
}
puts "VT SWAP: $faster cells one flavour faster, $slower one slower, $undone swaps undone"

figures after
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -format end -group_path_count 30 -slack_max 0
report_check_types -max_slew -max_capacitance -violators

# The result stands only where neither worst slack fell.
if {[sta::worst_slack_cmd max] < $design_setup || [sta::worst_slack_cmd min] < $design_hold} {
  error "VT SWAP: a worst slack fell, and the database is not written"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_vt.odb
