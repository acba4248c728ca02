foreach lib $::env(BRX_LIBS) {
  read_liberty $lib
}
read_db $::env(BRX_ODB)
set block [ord::get_db_block]
set failures 0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

# constraints that match nothing
sta::redirect_string_begin
read_sdc $::env(BRX_SDC)
set sdc_log [sta::redirect_string_end]
set unmatched 0
foreach line [split $sdc_log "\n"] {
  if { [regexp -nocase {not found|matches nothing|no (ports|pins|cells|nets|clocks) match} $line] } {
    fail "constraint matches nothing: $line"
    incr unmatched
  }
}
puts "constraints matching nothing: $unmatched"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
set unconstrained 0
set listing 0
foreach line [split $setup_log "\n"] {
  if { [regexp {unconstrained endpoints} $line] } {
    set listing 1
    continue
  }
  if { $listing && [regexp {^\s+(\S+)} $line -> endpoint] } {
    # check_setup also lists the generated clock's own port and endpoints
    # bounded only by set_max_delay, which do have a required time
    set port [get_ports -quiet $endpoint]
    if { $port ne "" && [lsearch -exact [lmap clock [get_clocks -quiet *] {get_property $clock name}] $endpoint] >= 0 } {
      puts "clock port $endpoint"
      continue
    }
    set bounded 0
    set pins [get_pins -quiet $endpoint]
    if { $pins ne "" } {
      foreach path [find_timing_paths -to $pins -group_path_count 1] {
        if { [get_property $path slack] ne "INF" } {
          set bounded 1
        }
      }
    }
    if { $bounded } {
      puts "bounded by a maximum delay: $endpoint"
      continue
    }
    fail "unconstrained endpoint $endpoint"
    incr unconstrained
  } elseif { $listing } {
    set listing 0
  }
}
puts "unconstrained endpoints: $unconstrained"

# macros: placed, fixed, inside the core, on the grid, apart
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "macros checked: [llength $macros]"

# supplies: every supply pin on its net, and every net on the grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr open_supplies
    } elseif { [$net getSigType] != $type } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      incr open_supplies
    }
  }
}
puts "unconnected supply pins: $open_supplies"
# cells are not on their rows before legalization, so only the macros must reach the grid
foreach net {VDD VSS} {
  sta::redirect_string_begin
  catch { check_power_grid -net $net }
  set grid_log [sta::redirect_string_end]
  foreach {match pins} [regexp -all -inline {with \d+ cells? and (\d+) block pins} $grid_log] {
    if { $pins > 0 } {
      fail "$pins macro supply pins of $net are cut off from the grid"
    }
  }
  foreach line [split $grid_log "\n"] {
    if { [regexp {ERROR} $line] && ![regexp {PSM-0069} $line] } {
      fail "grid of $net: $line"
    }
  }
}

write_def $::env(BRX_DEF)
if { $failures } {
  puts "flow checks: $failures failures"
  exit 1
}
puts "flow checks: pass"
