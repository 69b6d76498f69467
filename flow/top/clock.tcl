# Clock trunk, drops and taps of the top's clk tree

set trunk_master BUFx16f_ASAP7_75t_L
set drop_master BUFx8_ASAP7_75t_L
set tap_master BUFx8_ASAP7_75t_L
set relay_master BUFx16f_ASAP7_75t_L
set pad_master BUFx4_ASAP7_75t_L
# Delay of a clock wire on M5 at SS, as the estimates give it, used only to
# choose where a far tap joins the trunk
set relay_delay_per_um 0.4
# A trunk segment longer than this gets relays, and a way to a tap gets one
# every relay step, which keeps the edges near 30 ps at SS on M5.
set trunk_segment 120.0
set relay_step 100.0

# One clock buffer driven by feed; returns its output net
proc clock_buffer {name master feed x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $out
}

# Trunk along the spine from the root, west and east, with a buffer at each
# stop and relays between stops farther apart than a segment. Every stop is
# listed in trunk_nodes as level 1, x and net; returns the stops' x and net.
proc clock_fishbone {name feed root_x stops y} {
  global trunk_master trunk_segment trunk_nodes
  set leaves {}
  set west [lsort -real -decreasing [lmap x $stops { if {$x >= $root_x} continue; set x }]]
  set east [lsort -real -increasing [lmap x $stops { if {$x < $root_x} continue; set x }]]
  foreach side {west east} {
    set from $root_x
    set net $feed
    set count 0
    foreach x [set $side] {
      set relays [expr {int(abs($x - $from) / $trunk_segment)}]
      for {set i 1} {$i <= $relays} {incr i} {
        set at [expr {$from + ($x - $from) * $i / ($relays + 1.0)}]
        set net [clock_buffer ${name}_${side}_relay[incr count] $trunk_master $net $at $y]
      }
      set net [clock_buffer ${name}_${side}[incr count] $trunk_master $net $x $y]
      lappend trunk_nodes [list 1 $x $net]
      lappend leaves $x $net
      set from $x
    }
  }
  return $leaves
}

# Clock gates that drive more registers than one gate can within the slew
# limit are cloned: the registers are halved along the longer side of their
# box until each part has at most max_sinks, and each part gets its own copy
# of the gate at its middle, in the original's fence. Returns the families as
# a dict of instance name and original name.
proc clone_clock_gates {gates max_sinks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set families {}
  foreach gate $gates {
    set name [$gate getName]
    set out [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      lappend loads [list $iterm [$box xCenter] [$box yCenter]]
    }
    dict set families $name $name
    # The enable now reaches every copy, so a planted chain that ends on it
    # is let go for the repairs to buffer. Its net would refuse the new pins
    # while dont_touch.
    set enable [[$gate findITerm ENA] getNet]
    if {$enable ne "NULL" && [$enable isDoNotTouch]} {
      $enable setDoNotTouch 0
      foreach iterm [$enable getITerms] { if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 0 } }
    }
    set parts [list $loads]
    set done {}
    while {[llength $parts]} {
      set part [lindex $parts 0]
      set parts [lrange $parts 1 end]
      if {[llength $part] <= $max_sinks} { lappend done $part; continue }
      set xs [lmap load $part { lindex $load 1 }]
      set ys [lmap load $part { lindex $load 2 }]
      set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -integer -index $index $part]
      set half [expr {[llength $sorted] / 2}]
      lappend parts [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    set number 0
    foreach part $done {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $part { lindex $load 1 }]] / double([llength $part]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $part { lindex $load 2 }]] / double([llength $part]))}]
      if {$number == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] ${name}_clone$number]
        # The test enable's planted trunk stays dont_touch, and refuses new
        # pins while it is.
        foreach pin {CLK ENA SE} {
          set net [[$gate findITerm $pin] getNet]
          if {$net eq "NULL"} continue
          set held [$net isDoNotTouch]
          $net setDoNotTouch 0
          [$copy findITerm $pin] connect $net
          $net setDoNotTouch $held
        }
        set copy_out [odb::dbNet_create $block ${name}_clone${number}_gclk]
        $copy_out setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_out
        foreach load $part {
          [lindex $load 0] disconnect
          [lindex $load 0] connect $copy_out
        }
        if {[$gate getGroup] ne "NULL"} { [$gate getGroup] addInst $copy }
        dict set families [$copy getName] $name
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr number
    }
  }
  return $families
}

# Relays from a point in the spine to a point below it: along the spine to the
# channel or column nearest the target, down it, then across to the target.
# Returns the net at the end.
proc clock_relay_way {name feed from to lanes} {
  global relay_master relay_step spine_y
  lassign $from xa ya
  lassign $to xb yb
  if {$yb >= $spine_y} {
    set way [list $from $to]
  } else {
    set lane [lindex $lanes 0]
    foreach x $lanes { if {abs($x - $xb) < abs($lane - $xb)} { set lane $x } }
    set way [list $from [list $lane $ya] [list $lane $yb] $to]
  }
  set walked 0.0
  set count 0
  for {set i 0} {$i < [llength $way] - 1} {incr i} {
    lassign [lindex $way $i] x1 y1
    lassign [lindex $way [expr {$i + 1}]] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    for {set d [expr {$relay_step - $walked}]} {$d < $length} {set d [expr {$d + $relay_step}]} {
      set f [expr {$d / $length}]
      set feed [clock_buffer ${name}_relay[incr count] $relay_master $feed [expr {$x1 + $f * ($x2 - $x1)}] [expr {$y1 + $f * ($y2 - $y1)}]]
    }
    set walked [expr {fmod($walked + $length, $relay_step)}]
  }
  return $feed
}

# Delay pads in front of a group's tap, beside it: the chain is built anew
# each time, so a group can gain or lose pads between measurements.
proc clock_set_pads {group count} {
  global clock_groups pad_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set entry [dict get $clock_groups $group]
  set input [dict get $entry input]
  foreach name [dict get $entry pads] {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    $input disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set feed [dict get $entry leaf]
  lassign [dict get $entry pad_at] x y
  set pads {}
  for {set i 0} {$i < $count} {incr i} {
    set name clock_pad_${group}_$i
    set feed [clock_buffer $name $pad_master $feed [expr {$x + 0.6 * $i}] [expr {$y + 0.27 * ($i % 2)}]]
    lappend pads $name
  }
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $feed
  dict set clock_groups $group pads $pads
}

# Registers clocked through a net: followed through buffers, inverters and clock gates
proc clock_registers {net} {
  set found {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match ICG* [$master getName]] && $pin eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[$master isSequential] || [$master isBlock]} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
          set out [$inst findITerm Y]
          if {[$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set front $next
  }
  return $found
}

# Clock tree delay inside the partition from its Liberty: the rise of the
# min and max clock tree paths on its clk pin, their mean at the given slew
proc partition_insertion {lib_file slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} { error "clock: no clk pin in $lib_file" }
  set pin [string range $text $start [expr {$start + 4000}]]
  set means {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $pin -> template values]} {
      error "clock: no $kind rise table on the clk pin of $lib_file"
    }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "clock: no index for $template in $lib_file"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    set value [lindex $delays end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      if {$slew <= [lindex $slews $i]} {
        set s0 [lindex $slews [expr {$i - 1}]]
        set s1 [lindex $slews $i]
        set d0 [lindex $delays [expr {$i - 1}]]
        set d1 [lindex $delays $i]
        set value [expr {$d0 + ($d1 - $d0) * (max($slew, $s0) - $s0) / ($s1 - $s0)}]
        break
      }
    }
    lappend means $value
  }
  expr {([lindex $means 0] + [lindex $means 1]) / 2.0}
}

# Mean rise arrival of each group's registers at SS, without derates; a
# partition counts as its pin's arrival plus its own tree from the Liberty
proc clock_group_arrivals {} {
  global clock_groups port_views
  set arrivals {}
  dict for {group entry} $clock_groups {
    if {$group eq "late"} continue
    set sum 0.0
    set count 0
    foreach iterm [clock_registers [dict get $entry tap]] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $name]
      set arrival [get_property $pin arrival_max_rise]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set slew [get_property $pin slew_max_rise]
        set arrival [expr {$arrival + [partition_insertion $port_views/egr_port_slow.lib $slew]}]
      }
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$count == 0} { error "clock: group $group clocks no register" }
    dict set arrivals $group [expr {$sum / $count}]
  }
  return $arrivals
}

# The trunk, drops, taps and pads are kept out of the repairs once balanced.
proc clock_hold_trunk {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clock_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
    incr count
  }
  return $count
}
