source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set failures 0

# constraints
# A name that matches nothing is an STA warning in this log, which the
# Makefile rejects.
read_sdc $::env(CHECK_SDC)
sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set setup_problems [string trim [sta::redirect_string_end]]
if {$setup_problems ne ""} {
  puts $setup_problems
  incr failures
}

# An input or endpoint that only a set_max_delay bounds, such as a reset
# into its synchronizer, counts as constrained.
foreach {option direction} {-unconstrained_endpoints -to -no_input_delay -from} {
  sta::redirect_string_begin
  check_setup -verbose $option
  set listed [sta::redirect_string_end]
  foreach line [lrange [split $listed "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set object [get_ports -quiet $name]
    if {![llength $object]} {
      set object [get_pins $name]
    }
    sta::redirect_string_begin
    report_checks $direction $object -path_delay max -format end
    set bound [sta::redirect_string_end]
    if {![regexp {(MET|VIOLATED)} $bound]} {
      puts "unconstrained: $name"
      incr failures
    }
  }
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MX}} {
    puts "macro $name is turned [$inst getOrient]"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro $name lies outside the core"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macro $name overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}

# supplies
# Cells added since the power grid join it only at the end of the flow, so
# the global connections are applied here first. Every supply pin must then
# be on VDD or VSS, the grids must be whole, and each macro supply pin must
# carry a Metal4 to Metal5 via of its own.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts $message
    incr failures
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set vias {}
    foreach swire [[$iterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} continue
        if {[[[$wire getBlockVia] getBottomLayer] getName] ne "Metal4"} continue
        if {[$wire xMax] < [$box xMin] || [$wire xMin] > [$box xMax] || [$wire yMax] < [$box yMin] || [$wire yMin] > [$box yMax]} continue
        lappend vias [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
    set reached 0
    foreach shape [$iterm getGeometries] {
      set rect [lindex $shape 1]
      foreach via $vias {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$rect xMax] && [$rect xMin] < $x1 && $y0 < [$rect yMax] && [$rect yMin] < $y1} {
          set reached 1
          break
        }
      }
      if {$reached} break
    }
    if {!$reached} {
      puts "macro pin [$macro getName]/[[$iterm getMTerm] getName] has no via to the grid"
      incr failures
    }
  }
}

if {$failures} {
  utl::error FLW 940 "$failures problems after global placement"
}
utl::info FLW 941 "constraints, macros and supplies pass after global placement"
