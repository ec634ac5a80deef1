set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::leaf_buffer [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
set ::branch_buffer [[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)]
set ::leaf [list $::env(CLOCK_LEAF_SIZE) [expr {int($::env(CLOCK_LEAF_SPAN) * $dbu)}]]
set ::gate_leaf [list $::env(CLOCK_GATE_LEAF_SIZE) [expr {int($::env(CLOCK_GATE_LEAF_SPAN) * $dbu)}]]
set ::branch [list $::env(CLOCK_BRANCH_SIZE) [expr {int($::env(CLOCK_BRANCH_SPAN) * $dbu)}]]
set ::region [list $::env(CLOCK_REGION_SIZE) [expr {int($::env(CLOCK_REGION_SPAN) * $dbu)}]]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_gate {inst} {
  return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc points {iterms} {
  return [lmap iterm $iterms {concat [center [$iterm getInst]] [list $iterm]}]
}

# whether the box around some points covers part of a macro
proc on_macro {xs ys} {
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
      return 1
    }
  }
  return 0
}

# groups of at most size loads within a square of the given side and clear
# of macros, halved along the longer side
proc split_groups {points size span} {
  set count [llength $points]
  if {$count == 0} {
    return {}
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && max($width, $height) <= $span && ![on_macro $xs $ys]} {
    return [list $points]
  }
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {($count * (($groups + 1) / 2) + $groups - 1) / $groups}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
    [split_groups [lrange $sorted $first end] $size $span]]
}

# A group's driver goes to the load nearest the group's centre. The centre
# itself can fall on a macro between loads, and the legalizer would then
# move the driver past the macro.
proc centroid {group} {
  set x 0
  set y 0
  foreach point $group {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set nearest [lindex $group 0]
  foreach point $group {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <
        abs([lindex $nearest 0] - $x) + abs([lindex $nearest 1] - $y)} {
      set nearest $point
    }
  }
  return [lrange $nearest 0 1]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# new driver of one group, its input on the given net
proc drive_group {master name input group} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}[centroid $group]
  $inst setPlacementStatus PLACED
  set output [new_net "${name}_clock"]
  foreach point $group {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]] connect $input
  [$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]] connect $output
  return $inst
}

# one buffer for each group of the given points, all fed from the net
proc buffer_level {points limits master net} {
  set buffers {}
  foreach group [split_groups $points {*}$limits] {
    lappend buffers [drive_group $master "clock_[incr ::clock_cells]" $net $group]
  }
  return $buffers
}

# Each group of a gate's loads gets a copy of the gate at its centre. The
# first group keeps the original instance.
proc clone_gate {gate limits} {
  set output [[$gate findITerm GCLK] getNet]
  set groups [split_groups [points [loads $output]] {*}$limits]
  $gate setLocation {*}[centroid [lindex $groups 0]]
  set copies [list $gate]
  set index 0
  foreach group [lrange $groups 1 end] {
    set copy [drive_group [$gate getMaster] "[$gate getName]_[incr index]" [[$gate findITerm CLK] getNet] $group]
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    lappend copies $copy
  }
  return $copies
}

# Leaf drivers are fine gate copies or leaf buffers, each with at most a
# leaf of registers. Branch buffers gather the leaf drivers of one region.
# Returns the branch buffers.
proc region_levels {net} {
  set leaves {}
  set registers {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      foreach copy [clone_gate $inst $::gate_leaf] {
        lappend leaves [concat [center $copy] [list [$copy findITerm CLK]]]
      }
      incr ::fine_gates
    } elseif {![[$inst getMaster] isBlock]} {
      lappend registers [concat [center $inst] [list $iterm]]
    }
  }
  foreach buffer [buffer_level $registers $::leaf $::leaf_buffer $net] {
    lappend leaves [concat [center $buffer] [list [$buffer findITerm A]]]
  }
  set ::leaf_count [expr {$::leaf_count + [llength $leaves]}]
  set branches [buffer_level $leaves $::branch $::branch_buffer $net]
  set ::branch_count [expr {$::branch_count + [llength $branches]}]
  return $branches
}

set ::clock_cells 0
set root_nets {}
foreach port {clk aclk} {
  set root [[$block findBTerm $port] getNet]
  lappend root_nets [$root getName]
  set ::leaf_count 0
  set ::branch_count 0
  set ::fine_gates 0

  # region gates: copies over their branch buffers
  set gate_copies 0
  foreach iterm [loads $root] {
    set gate [$iterm getInst]
    if {![is_gate $gate]} continue
    region_levels [[$gate findITerm GCLK] getNet]
    incr gate_copies [llength [clone_gate $gate $::region]]
  }

  # Registers on the free clock get the same levels, with buffers in place
  # of the gate copies. The banks stay on the root and are clocked about
  # 0.8 ns ahead of the registers. That skew covers most of their input
  # hold (0.85 to 1.0 ns at the slow corner) and adds to the read path.
  set free [new_net "${port}_free"]
  foreach iterm [loads $root] {
    set inst [$iterm getInst]
    if {![is_gate $inst] && ![[$inst getMaster] isBlock]} {
      $iterm disconnect
      $iterm connect $free
    }
  }
  set branches [region_levels $free]
  set free_heads [buffer_level [points [lmap buffer $branches {$buffer findITerm A}]] $::region $::leaf_buffer $root]
  odb::dbNet_destroy $free

  utl::info FLW 960 [format "%s: %d gate copies and %d free heads over %d branch buffers, %d leaf drivers, %d fine gates copied" \
    $port $gate_copies [llength $free_heads] $::branch_count $::leaf_count $::fine_gates]
}

# The tree builder joins each root to the gate copies, free heads and
# macros, and leaves the levels below them as built here.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $root_nets]]
