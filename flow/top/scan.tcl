# Scan swap and stitch of the top's own flip-flops

# Clock port that a pin's clock comes from, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# DFFHQN to SDFH, leaving the first stage of each data synchronizer as it is
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([LR])$} $name -> drive vt]} continue
    if {[string match *meta_stage* [$inst getName]]} {
      lappend kept [$inst getName]
      continue
    }
    # The cell keeps its name, place and fence: a new instance takes its nets.
    set name [$inst getName]
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_swap]
    foreach pin {CLK D QN} { [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    [$scan findITerm SE] connect $scan_enable
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $scan rename $name
    if {$group ne "NULL"} { $group addInst $scan }
    incr swapped
  }
  puts "scan swap: $swapped flops, [llength $kept] synchronizer first stages kept"
}

# Chains by location: clk flops on chains 48 to 50, pclk flops on chain 51.
# Flops are taken in three areas so that no scan wire crosses a partition: the
# west column top to bottom, the channels and the strip west to east in columns
# 20 um wide (up one, down the next), then the spine east to west. The chains
# so end among ordinary flops, at the spine's west end, and not in the strip,
# where only spare flops stand.
proc chain_order {flops} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spine_y 0
  set column_x 1e12
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set spine_y [expr {max($spine_y, [$box yMax])}]
    set column_x [expr {min($column_x, [$box xMin])}]
  }
  set areas {column {} spine {} low {}}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set area [expr {$x < $column_x ? "column" : ($y >= $spine_y ? "spine" : "low")}]
    set bin [expr {$area eq "column" ? 0 : $x / (20 * $dbu)}]
    dict lappend areas $area [list $bin $y [$inst getName] $inst]
  }
  set ordered {}
  foreach area {column low spine} {
    set items [dict get $areas $area]
    set bins [lsort -integer -unique [lmap item $items { lindex $item 0 }]]
    if {$area eq "spine"} { set bins [lreverse $bins] }
    set up [expr {$area ne "column"}]
    foreach bin $bins {
      set members [lsort -integer -index 1 [lsort -index 2 [lsearch -all -inline -integer -index 0 $items $bin]]]
      if {!$up} { set members [lreverse $members] }
      set up [expr {!$up}]
      lappend ordered {*}[lmap item $members { lindex $item 3 }]
    }
  }
  return $ordered
}

proc stitch_chain {flops in_port out_port} {
  set block [ord::get_db_block]
  # A spare flop keeps its size, so it must not drive the long wire to the
  # scan output: the last ordinary flop takes the end of the chain.
  for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
    if {![string match spare* [[lindex $flops $i] getName]]} break
  }
  if {$i >= 0 && $i < [llength $flops] - 1} {
    set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
  }
  set previous [[$block findBTerm $in_port] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }
  # The port buffer that held the port low takes the end of the chain, and the
  # tie in front of it goes.
  set port_net [[$block findBTerm $out_port] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq ""} { error "scan: $out_port has no port buffer to take the end of its chain" }
  set tie_net [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set domains {clk {} pclk {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source ni {clk pclk}} { error "scan flop [$inst getName] has no clock from clk or pclk" }
    dict lappend domains $source $inst
  }
  set ordered {}
  foreach domain {clk pclk} { dict set ordered $domain [chain_order [dict get $domains $domain]] }
  set clk_flops [dict get $ordered clk]
  set length [expr {int(ceil([llength $clk_flops] / 3.0))}]
  for {set chain 0} {$chain < 3} {incr chain} {
    set part [lrange $clk_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    stitch_chain $part "scan_in\[[expr {48 + $chain}]\]" "scan_out\[[expr {48 + $chain}]\]"
    puts "scan chain [expr {48 + $chain}]: [llength $part] flops on clk"
  }
  stitch_chain [dict get $ordered pclk] "scan_in\[51\]" "scan_out\[51\]"
  puts "scan chain 51: [llength [dict get $ordered pclk]] flops on pclk"
}

# A flop added after stitching goes into the chain behind the nearest scan flop
# of its clock that does not end a chain.
proc splice_into_chain {flop} {
  set block [ord::get_db_block]
  set source [clock_source [$flop findITerm CLK]]
  lassign [$flop getLocation] x y
  set candidates {}
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm QN] getNet]
    if {$out eq "NULL" || [llength [$out getBTerms]] || [[$inst findITerm SI] getNet] eq "NULL"} continue
    if {[clock_source [$inst findITerm CLK]] ne $source} continue
    lassign [$inst getLocation] ix iy
    lappend candidates [list [expr {abs($ix - $x) + abs($iy - $y)}] $inst]
  }

  # The nearest flop that has a next scan input: a chain's last flop, whose
  # output reaches the scan port only through buffers, is passed over, or the
  # spliced flop would end the chain.
  set previous ""
  set next_si ""
  foreach candidate [lsort -real -index 0 $candidates] {
    set previous [[[lindex $candidate 1] findITerm QN] getNet]
    set next_si [next_scan_input $previous]
    if {$next_si ne ""} break
  }
  if {$next_si eq ""} { error "scan: no chain to splice [$flop getName] into" }

  set out [[$flop findITerm QN] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block [$flop getName]_scan]
    [$flop findITerm QN] connect $out
  }
  set next [$next_si getInst]
  set held [$next isDoNotTouch]
  $next setDoNotTouch 0
  $next_si disconnect
  $next_si connect $out
  $next setDoNotTouch $held
  [$flop findITerm SI] connect $previous
}

# The next flop's scan input may sit behind buffers that a repair added.
proc next_scan_input {net} {
  set front [list $net]
  for {set level 0} {$level < 8 && [llength $front]} {incr level} {
    set deeper {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [$inst findITerm SE] ne "NULL"} { return $iterm }
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend deeper [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $deeper
  }
  return ""
}

# Chain lists as the layout holds them: each chain followed from its scan
# input through buffers to the next scan input, and on to its scan output
proc chain_next {net out_port} {
  set front [list $net]
  set port_seen 0
  for {set level 0} {$level < 12 && [llength $front]} {incr level} {
    set deeper {}
    foreach net $front {
      foreach bterm [$net getBTerms] { if {[$bterm getName] eq $out_port} { set port_seen 1 } }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} { return $inst }
        if {[regexp {^(BUF|HB)} $master]} { lappend deeper [[$inst findITerm Y] getNet] }
      }
    }
    set front $deeper
  }
  return [expr {$port_seen ? "port" : ""}]
}

proc write_scan_chains {path} {
  set block [ord::get_db_block]
  set file [open $path w]
  set listed 0
  for {set chain 48} {$chain <= 51} {incr chain} {
    set out_port "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
      set next [chain_next $net $out_port]
      if {$next eq "port"} break
      if {$next eq ""} { error "scan: chain $chain ends after $length flops without reaching $out_port" }
      puts $file "$chain [$next getName]"
      incr length
      if {$length > 100000} { error "scan: chain $chain does not end" }
      set net [[$next findITerm QN] getNet]
    }
    puts "scan chain $chain: $length flops listed"
    incr listed $length
  }
  close $file
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
  }
  if {$listed != $flops} { error "scan: $listed flops on the chains, $flops scan flops in the top" }
}
