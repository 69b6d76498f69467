# Stand-in abstract and timing views of egr_port, for work on the top before the partition's own views exist
#
# tclsh flow/top/port_standin.tcl RTL PARTITION_SETTINGS OUT_DIR
# The outline, supply straps and open M6 bands are those of the partition's
# own floorplan settings, and the pins lie on M5 over its logic column, north
# and south. Timing arcs spend the partition's whole share of each pin budget,
# so the top is timed against the slowest partition that still meets its own.

lassign $argv rtl settings out_dir
file mkdir $out_dir
source $settings

# Ports from the RTL
set parameters {}
set ports {}
set source [open $rtl]
foreach line [split [read $source] \n] {
  if {[regexp {parameter\s+int\s+(\w+)\s*=\s*(\d+)} $line -> name value]} {
    dict set parameters $name $value
  }
  if {[regexp {^\s*(input|output)\s+logic\s*(?:\[([^\]]+)\])?\s*(\w+)} $line -> direction range name]} {
    set msb 0
    set lsb 0
    set bus 0
    if {$range ne ""} {
      lassign [split [string map $parameters $range] :] msb lsb
      set msb [expr $msb]
      set lsb [expr $lsb]
      set bus 1
    }
    lappend ports [list $name $direction $bus $msb $lsb]
  }
}
close $source

# Outline, bands and logic column of the partition
set width [expr {$core_width + 2 * $core_margin}]
set height [expr {$core_height + 2 * $core_margin}]
set bands $m6_bands
set lef_text [read [open $::env(FLOW_HOME)/platforms/asap7/lef/$macro_master.lef]]
regexp {SIZE\s+([0-9.]+)\s+BY} $lef_text -> macro_width
set column_low [expr {$core_margin + $macro_width + $macro_halo}]
set column_high [expr {$width - $core_margin - $macro_width - $macro_halo}]
set pin_depth 0.480

proc bits {port} {
  lassign $port name direction bus msb lsb
  if {!$bus} { return [list $name] }
  set names {}
  for {set i $msb} {$i >= $lsb} {incr i -1} { lappend names "$name\[$i\]" }
  return $names
}

# Pin sides: mac_* south, all others but power north
set north {}
set south {}
foreach port $ports {
  if {[string match mac_* [lindex $port 0]]} {
    lappend south {*}[bits $port]
  } else {
    lappend north {*}[bits $port]
  }
}

# Pins spread evenly on M5 tracks, clk at the middle of the north edge
proc spread {names x_low x_high} {
  set pitch 0.048
  set tracks [expr {int(($x_high - $x_low) / $pitch)}]
  set step [expr {$tracks / [llength $names]}]
  set places {}
  set i 0
  foreach name $names {
    dict set places $name [expr {$x_low + ($i * $step + $step / 2) * $pitch}]
    incr i
  }
  return $places
}
set north [lsearch -all -inline -not -exact $north clk]
set half [expr {[llength $north] / 2}]
set middle [expr {round(($column_low + $column_high) / 2 / 0.048) * 0.048}]
set north_places [dict merge \
  [spread [lrange $north 0 [expr {$half - 1}]] $column_low [expr {$middle - 0.5}]] \
  [dict create clk $middle] \
  [spread [lrange $north $half end] [expr {$middle + 0.5}] $column_high]]
set south_places [spread $south $column_low $column_high]

# LEF
set lef [open $out_dir/egr_port.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO egr_port\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN egr_port 0 0 ;"
puts $lef "  SIZE [format %.3f $width] BY [format %.3f $height] ;\n  SYMMETRY X Y ;"
proc pin_shape {lef x y_low y_high} {
  puts $lef "    PORT\n      LAYER M5 ;\n        RECT [format %.3f [expr {$x - 0.012}]] [format %.3f $y_low] [format %.3f [expr {$x + 0.012}]] [format %.3f $y_high] ;\n    END"
}
foreach port $ports {
  lassign $port name direction
  foreach bit [bits $port] {
    puts $lef "  PIN $bit\n    DIRECTION [string toupper $direction] ;\n    USE [expr {$bit eq {clk} ? {CLOCK} : {SIGNAL}}] ;"
    if {[dict exists $north_places $bit]} {
      pin_shape $lef [dict get $north_places $bit] [expr {$height - $pin_depth}] $height
    } else {
      pin_shape $lef [dict get $south_places $bit] 0 $pin_depth
    }
    puts $lef "  END $bit"
  }
}

# Supply straps on M6 outside the bands, in pairs of VSS then VDD, as the
# partition's own grid draws them
set straps {VDD {} VSS {}}
for {set y [expr {$core_margin + $m6_strap_offset}]} {$y < $height} {set y [expr {$y + $m6_strap_pitch}]} {
  foreach net {VSS VDD} centre [list $y [expr {$y + $m6_strap_width + $m6_strap_spacing}]] {
    set low [expr {$centre - $m6_strap_width / 2}]
    set high [expr {$centre + $m6_strap_width / 2}]
    set inside [expr {$high > $height}]
    foreach band $bands {
      if {$high > [lindex $band 0] && $low < [lindex $band 1]} { set inside 1 }
    }
    if {!$inside} { dict lappend straps $net $low }
  }
}
foreach net {VDD VSS} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq {VDD} ? {POWER} : {GROUND}}] ;"
  foreach y [dict get $straps $net] {
    puts $lef "    PORT\n      LAYER M6 ;\n        RECT 0.000 [format %.3f $y] $width [format %.3f [expr {$y + $m6_strap_width}]] ;\n    END"
  }
  puts $lef "  END $net"
}

# Obstructions: M1 to M5 inside the pin strips, M6 outside the bands
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef "    LAYER $layer ;\n      RECT 0.000 0.000 $width $height ;"
}
puts $lef "    LAYER M5 ;\n      RECT 0.000 0.700 $width [format %.3f [expr {$height - 0.700}]] ;"
set low 0.0
puts $lef "    LAYER M6 ;"
foreach band $bands {
  lassign $band band_low band_high
  puts $lef "      RECT 0.000 [format %.3f $low] $width [format %.3f $band_low] ;"
  set low $band_high
}
puts $lef "      RECT 0.000 [format %.3f $low] $width $height ;"
puts $lef "  END\nEND egr_port\n\nEND LIBRARY"
close $lef

# Timing views
# The partition's pin budgets in ps (the plan, section Partition pin budgets):
# the top's part, as arrival after or time needed before the partition's mean
# clock arrival, which lies 250 ps after its clock pin.
set period 888.8
set uncertainty 27
set latency 250
set budgets {
  link_credit {out 300}
  link_*      {in 330}
  cfg_rdata   {out 300}
  cfg_ack     {out 300}
  cfg_*       {in 330}
  rst_n       {in 330}
  mac_tready  {in 455}
  mac_*       {out 410}
  scan_out    {out 300}
  scan_*      {in 330}
  test_mode   {in 330}
}
proc budget {name} {
  foreach {pattern value} $::budgets {
    if {[string match $pattern $name]} { return [lindex $value 1] }
  }
  error "no budget for $name"
}

# The top derates every delay by 5%, the partition's clock-to-output arcs too,
# so these are written that much shorter (late) and longer (early): derated,
# they give the budgets exactly, as a view written without derates would.
# Setup and hold checks are not derated.
set late_derate 1.05
set early_derate 0.95

proc write_view {file corner scale} {
  global ports period uncertainty latency width height late_derate early_derate
  set lib [open $file w]
  puts $lib "library(egr_port_$corner) \{"
  puts $lib "  delay_model : table_lookup;\n  time_unit : \"1ps\";\n  voltage_unit : \"1V\";\n  current_unit : \"1mA\";"
  puts $lib "  capacitive_load_unit (1,ff);\n  pulling_resistance_unit : \"1kohm\";\n  leakage_power_unit : \"1nW\";"
  set conditions {slow {100 0.63} typical {25 0.70} fast {0 0.77}}
  lassign [dict get $conditions $corner] temperature voltage
  puts $lib "  nom_process : 1;\n  nom_temperature : $temperature;\n  nom_voltage : $voltage;"
  puts $lib "  default_max_transition : 320;\n  default_fanout_load : 1;\n  default_inout_pin_cap : 0;\n  default_input_pin_cap : 0;\n  default_output_pin_cap : 0;"
  foreach item {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} { puts $lib "  $item : 10;" }
  foreach item {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} { puts $lib "  $item : 90;" }
  foreach item {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} { puts $lib "  $item : 50;" }
  puts $lib "  lu_table_template(load) {\n    variable_1 : total_output_net_capacitance;\n    index_1 (\"1, 50\");\n  }"
  foreach port $ports {
    lassign $port name direction bus msb lsb
    if {$bus} {
      puts $lib "  type(${name}_type) {\n    base_type : array;\n    data_type : bit;\n    bit_width : [expr {$msb - $lsb + 1}];\n    bit_from : $msb;\n    bit_to : $lsb;\n    downto : true;\n  }"
    }
  }
  puts $lib "  cell(egr_port) \{\n    area : [format %.3f [expr {$width * $height}]];\n    is_macro_cell : true;\n    interface_timing : true;"
  foreach port $ports {
    lassign $port name direction bus
    set group [expr {$bus ? "bus($name)" : "pin($name)"}]
    puts $lib "    $group \{"
    if {$bus} { puts $lib "      bus_type : ${name}_type;" }
    puts $lib "      direction : $direction;"
    if {$name eq "clk"} {
      # The insertion delay as clock tree paths, as the partition's own views
      # give it, so that timing takes the top's registers balanced to it.
      puts $lib "      clock : true;\n      capacitance : 2.0;"
      foreach type {min_clock_tree_path max_clock_tree_path} {
        set value [format %.1f [expr {$latency * $scale}]]
        puts $lib "      timing() \{\n        timing_sense : positive_unate;\n        timing_type : $type;"
        puts $lib "        cell_rise(scalar) { values(\"$value\"); }\n        cell_fall(scalar) { values(\"$value\"); }\n      \}"
      }
      puts $lib "    \}"
      continue
    }
    if {$direction eq "input"} {
      puts $lib "      capacitance : 1.0;"
      set setup [expr {($period - [budget $name] - $uncertainty - $latency) * $scale}]
      set hold [expr {($latency - 40) * $scale}]
      foreach {type value} [list setup_rising $setup hold_rising $hold] {
        puts $lib "      timing() \{\n        related_pin : \"clk\";\n        timing_type : $type;"
        puts $lib "        rise_constraint(scalar) { values(\"[format %.1f $value]\"); }\n        fall_constraint(scalar) { values(\"[format %.1f $value]\"); }\n      \}"
      }
    } else {
      puts $lib "      max_capacitance : 50;"
      set late [expr {($latency + $period - [budget $name] - $uncertainty) * $scale / $late_derate}]
      set early [expr {($latency + 60) * $scale / $early_derate}]
      foreach {type value} [list rising_edge $late min_delay_rising_edge $early] {
        puts $lib "      timing() \{\n        related_pin : \"clk\";\n        timing_type : rising_edge;"
        if {$type eq "min_delay_rising_edge"} { puts $lib "        min_delay_flag : true;" }
        set slope [expr {1.6 * $scale}]
        set table "index_1(\"1, 50\"); values(\"[format %.1f $value], [format %.1f [expr {$value + 49 * $slope}]]\");"
        puts $lib "        cell_rise(load) { $table }\n        cell_fall(load) { $table }"
        set slew "index_1(\"1, 50\"); values(\"[format %.1f [expr {12 * $scale}]], [format %.1f [expr {12 * $scale + 49 * 2.4 * $scale}]]\");"
        puts $lib "        rise_transition(load) { $slew }\n        fall_transition(load) { $slew }\n      \}"
      }
    }
    puts $lib "    \}"
  }
  puts $lib "  \}\n\}"
  close $lib
}
write_view $out_dir/egr_port_slow.lib slow 1.0
write_view $out_dir/egr_port_typical.lib typical 0.8
write_view $out_dir/egr_port_fast.lib fast 0.6
