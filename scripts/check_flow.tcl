# ============================================================================
# check_flow.tcl
# Constraints, macros and supplies of a placed database
# ============================================================================

set root $::env(FLOW_ROOT)
set sdc  [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/duffel_mcs_func.sdc"}]

set misses 0
proc miss {message} {
  global misses
  incr misses
  puts "MISS  $message"
}
proc pass {message} {
  puts "ok    $message"
}

# ----------------------------------------------------------------------------
# Views at the slow corner
# ----------------------------------------------------------------------------

set libs [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib*]
lappend libs {*}[glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/{fakeram_256x64,fakeregfile_64x64}.lib]
if {[llength $libs] != 17 || ![file readable $::env(DATABASE)] || ![file readable $sdc]} {
  puts "MISS  views, database or SDC not found"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object query of the SDC must find something
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command check_$command
  proc $command {args} [format {
    set found [check_%s {*}$args]
    if {[llength $found] == 0} {
      lappend ::empty_queries "%s $args"
    }
    return $found
  } $command $command]
}
source $sdc
foreach query $empty_queries {
  miss "SDC query matches nothing: $query"
}
if {![llength $empty_queries]} {
  pass "every SDC query of [file tail $sdc] matches"
}

# An endpoint that OpenSTA lists as unconstrained passes only when a path
# delay bound reaches it, as for the reset synchronisers' first stages.
set listed {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend listed {*}[lrange $error 1 end]
}
set bounded 0
set unconstrained 0
foreach name $listed {
  set pins [check_get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [check_get_ports -quiet $name]
  }
  set paths [find_timing_paths -to $pins -path_delay max]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e9} {
    incr bounded
    continue
  }
  incr unconstrained
  miss "unconstrained endpoint $name"
}
if {!$unconstrained} {
  pass "no unconstrained endpoint ($bounded bounded by a maximum delay alone)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    miss "$name is turned [$inst getOrient], which puts its M4 pins off their direction"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      miss "$name overlaps [$other getName]"
    }
  }
}
pass "[llength $macros] macros checked"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 5} {
        miss "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose == 0} {
  pass "every supply pin on its net"
} elseif {$loose > 5} {
  miss "[expr {$loose - 5}] more supply pins off their nets"
}

foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    miss "no supply net $net"
  } elseif {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
    miss "$net grid is not connected in one piece"
  } else {
    pass "$net grid connected"
  }
}

if {$misses} {
  puts "FLOW CHECK FAIL: $misses misses"
  exit 1
}
puts "FLOW CHECK PASS"
