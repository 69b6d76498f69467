# Revision B start threshold (CTRL bit 2) on spare cells of revision A's routed partition

namespace eval eco_threshold {
    variable used {}
    variable spares {}

    proc fail {message} { error "eco_threshold: $message" }

    proc inst {name} {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} { fail "no instance $name" }
        return $inst
    }

    proc net_of {inst pin} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin is not connected" }
        return [$iterm getNet]
    }

    proc driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getInst] }
        }
        fail "[$net getName] has no driving cell"
    }

    # The net behind any buffers that the layout's repairs put in front of a
    # gate's input
    proc source {net} {
        while 1 {
            set drive NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set drive [$iterm getInst] }
            }
            if {$drive eq "NULL" || ![string match BUF* [[$drive getMaster] getName]]} { return $net }
            set net [net_of $drive A]
        }
    }

    proc expect_master {inst pattern} {
        set master [[$inst getMaster] getName]
        if {![string match $pattern $master]} { fail "[$inst getName] is $master, expected $pattern" }
    }

    # loads of a net other than the given instances
    proc loads {net {except {}}} {
        set result {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $except} { lappend result $iterm }
        }
        return $result
    }

    proc centre {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    proc distance_um {inst anchor} {
        lassign [centre $inst] x0 y0
        lassign [centre $anchor] x1 y1
        return [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double([[ord::get_db_block] getDefUnits])}]
    }

    # A spare gate is free while its inputs are on its group's tie nets and its
    # output drives nothing. A spare flop is free while its D is tied, since its
    # QN always feeds the scan chain.
    proc free {inst} {
        if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} { return 0 }
        set flop [string match SDF* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
                if {$net eq "NULL" || [$net getName] ni [list ${group}_low ${group}_high]} { return 0 }
            } elseif {!$flop && [$iterm isOutputSignal] && $net ne "NULL" && [llength [loads $net]] > 0} {
                return 0
            }
        }
        return 1
    }

    # nearest free spare of a master to an existing cell
    proc take {master anchor} {
        variable used
        variable spares
        if {[llength $spares] == 0} {
            foreach inst [[ord::get_db_block] getInsts] {
                if {[string match spare_* [$inst getName]]} { lappend spares $inst }
            }
        }
        set best NULL
        set best_distance 0
        foreach inst $spares {
            if {[[$inst getMaster] getName] ne $master} continue
            if {[$inst getName] in $used || ![free $inst]} continue
            set distance [distance_um $inst $anchor]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} { fail "no free $master left" }
        lappend used [$best getName]
        lappend ::eco_used_spares [$best getName]
        puts [format "eco_threshold: %-22s %-20s %5.1f um from %s" [$best getName] $master $best_distance [$anchor getName]]
        return $best
    }

    # Spare gates are dont_touch, which also bars their pins from being rewired.
    proc connect {inst pin net} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend ::eco_touched_nets [$old getName]
        }
        $iterm connect $net
        lappend ::eco_touched_nets [$net getName]
        $inst setDoNotTouch $held
    }

    proc new_net {name} {
        set block [ord::get_db_block]
        if {[$block findNet $name] ne "NULL"} { fail "net $name exists already" }
        return [odb::dbNet_create $block $name]
    }

    # gate with its inputs in pin order, driving a new net
    proc gate {master anchor output inputs} {
        set inst [take $master $anchor]
        foreach {pin net} $inputs { connect $inst $pin $net }
        connect $inst Y [new_net $output]
        return [[ord::get_db_block] findNet $output]
    }

    # nets of the partition reset of one polarity (1: low while the reset is
    # asserted, as on the pin; 0: high), through the buffers and inverters
    # behind the partition's reset register
    proc reset_nets {polarity} {
        set register [inst {unit_rst_n$_DFF_P_}]
        set queue [list [net_of $register QN] 0]
        set result {}
        while {[llength $queue] > 0} {
            set queue [lassign $queue net level]
            if {$level == $polarity} { lappend result $net }
            foreach iterm [loads $net] {
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match INV* $master]} {
                    lappend queue [net_of $load Y] [expr {1 - $level}]
                } elseif {[string match BUF* $master]} {
                    lappend queue [net_of $load Y] $level
                }
            }
        }
        return $result
    }

    # whether a cell reads exactly the given nets
    proc reads_all {inst nets} {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
        }
        set names {}
        foreach net $nets { lappend names [$net getName] }
        return [expr {[lsort -unique $inputs] eq [lsort $names]}]
    }
    # the reset net of a polarity with a pin nearest to a cell
    proc nearest_reset {polarity anchor} {
        set best NULL
        foreach net [reset_nets $polarity] {
            foreach iterm [$net getITerms] {
                set distance [distance_um [$iterm getInst] $anchor]
                if {$best eq "NULL" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        if {$best eq "NULL"} { fail "no reset net of polarity $polarity" }
        return $best
    }
}

# The rewiring runs in a proc of its own, so that its names stay clear of the
# caller's variables.
proc eco_threshold::run {} {
    variable used
    if {![info exists ::eco_touched_nets]} { set ::eco_touched_nets {} }
    if {![info exists ::eco_used_spares]} { set ::eco_used_spares {} }
    set block [ord::get_db_block]

    # The taps are found from named registers through the gates that synthesis
    # made of them, and each gate on the way is checked, so the script stops on
    # a database whose logic differs from the one it was written for.

    # Register taps: the CTRL write strobe and its inverse at ctrl[0]'s next-state gate,
    # which is ctrl[0] & ~strobe | wdata_q[0] & strobe | ~rst_n
    set ctrl0 [inst {u_port_regs.ctrl[0]$_SDFFE_PP1P_}]
    set ctrl_gate [driver [net_of $ctrl0 D]]
    expect_master $ctrl_gate AO221*
    set ctrl_write_n [net_of $ctrl_gate A2]
    set ctrl_write [net_of $ctrl_gate B2]
    set inverter [driver $ctrl_write]
    expect_master $inverter INV*
    if {[net_of $inverter A] ne $ctrl_write_n} { fail "CTRL write strobe and its inverse do not pair" }
    set inverter [driver [net_of $ctrl_gate A1]]
    expect_master $inverter INV*
    if {[net_of $inverter A] ne [net_of $ctrl0 QN]} { fail "ctrl\[0\] does not hold itself" }

    # The inverse strobe is ~write | ~hit_ctrl, and ~write is ~req_q | ~we_q.
    set strobe_gate [driver $ctrl_write_n]
    expect_master $strobe_gate OR2*
    set write_n_net [net_of [inst {u_port_regs.req_q$_SDFF_PP0_}] QN]
    set hit_ctrl_n NULL
    foreach pin {A B} {
        set net [net_of $strobe_gate $pin]
        set source [driver $net]
        if {[string match OR2* [[$source getMaster] getName]]
            && [lsort [list [[net_of $source A] getName] [[net_of $source B] getName]]]
               eq [lsort [list [$write_n_net getName] [[net_of [inst {u_port_regs.we_q$_DFF_P_}] QN] getName]]]} {
            continue
        }
        set hit_ctrl_n $net
    }
    if {$hit_ctrl_n eq "NULL"} { fail "no inverse CTRL hit at [$strobe_gate getName]" }
    set wdata2_n [net_of [inst {u_port_regs.wdata_q[2]$_DFF_P_}] QN]
    set misc2_flop [inst {u_port_regs.misc_word_q[2]$_DFF_P_}]
    set misc2 [net_of $misc2_flop D]

    # Receiver taps: hold_header_end's next state is ~((~hold_load | ~header_end) & (hold_load | ~itself))
    set hold_flop [inst {u_link_rx.hold_header_end$_DFFE_PP_}]
    set hold_gate [driver [net_of $hold_flop D]]
    expect_master $hold_gate OAI22*
    if {[net_of $hold_gate B2] ne [net_of $hold_flop QN]} { fail "hold_header_end does not hold itself" }
    set hold_load [net_of $hold_gate B1]
    set inverter [driver [net_of $hold_gate A1]]
    expect_master $inverter INV*
    if {[net_of $inverter A] ne $hold_load} { fail "hold load and its inverse do not pair" }
    set header_end_n [net_of $hold_gate A2]

    # The waiting flop reads the receiver's registers straight, since the gates
    # that synthesis made of them lie on the landing count's path. At a cell
    # end without r_last, header & cell_end is in_header & ~r_first & beat_next == 7.
    set end_gate [driver $header_end_n]
    expect_master $end_gate AO221*
    set r_last_n [net_of [inst {u_link_rx.r_last$_DFF_P_}] QN]
    set in_header_n [net_of [inst {u_link_rx.in_header$_SDFFE_PP0P_}] QN]
    set counter_n {}
    foreach bit {0 1 2} { lappend counter_n [net_of [inst "u_link_rx.beat_next\[$bit\]\$_SDFFE_PP0P_"] QN] }
    set r_first NULL
    foreach iterm [loads [net_of [inst {u_link_rx.r_first$_DFF_P_}] QN]] {
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} { set r_first [net_of [$iterm getInst] Y] }
    }
    if {$r_first eq "NULL"} { fail "r_first has no inverter" }

    # hold_load = ~hold_valid & accept, and accept is an inverter's output
    set and_gate [driver $hold_load]
    expect_master $and_gate AND2*
    set hold_valid_n [net_of [inst {u_link_rx.hold_valid$_SDFF_PP0_}] QN]
    if {[source [net_of $and_gate A]] eq $hold_valid_n} {
        set accept [source [net_of $and_gate B]]
    } elseif {[source [net_of $and_gate B]] eq $hold_valid_n} {
        set accept [source [net_of $and_gate A]]
    } else {
        fail "hold_valid is not at [$and_gate getName]"
    }
    set inverter [driver $accept]
    expect_master $inverter INV*
    set accept_n [net_of $inverter A]

    # Frame count taps: frames == 0 is formed as zero_low & zero_high (frames[3:0]
    # and frames[6:4]) in the reader's gates, which read both
    set frames_n {}
    foreach bit {0 1 2 3 4 5 6} {
        lappend frames_n [net_of [inst "u_bufmgr.frames\[$bit\]\$_[expr {$bit == 0 ? {SDFF_PP0_} : {SDFFE_PP0P_}}]"] QN]
    }
    set zero_low NULL
    set zero_high NULL
    foreach iterm [loads [lindex $frames_n 0]] {
        if {[reads_all [$iterm getInst] [lrange $frames_n 0 3]]} { set zero_low [net_of [$iterm getInst] Y] }
    }
    foreach iterm [loads [lindex $frames_n 4]] {
        if {[reads_all [$iterm getInst] [lrange $frames_n 4 6]]} { set zero_high [net_of [$iterm getInst] Y] }
    }
    if {$zero_low eq "NULL" || $zero_high eq "NULL"} { fail "no zero test of the frame count" }
    set ready_loads {}
    foreach iterm [loads $zero_low] {
        foreach other [[$iterm getInst] getITerms] {
            if {[$other getNet] eq $zero_high} { lappend ready_loads $iterm }
        }
    }
    if {[llength $ready_loads] != 2} { fail "[llength $ready_loads] gates form frames == 0, expected 2" }
    set frames3 NULL
    foreach iterm [loads [lindex $frames_n 3]] {
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} { set frames3 [net_of [$iterm getInst] Y] }
    }
    if {$frames3 eq "NULL"} { fail "frames\[3\] has no inverter" }

    # The landing count that header_end feeds holds the partition's worst setup
    # path, so a waiting frame is counted at its header cell as in revision A and
    # held back where the reader tests frames == 0, whose frames[3:0] == 0 term
    # becomes frames[3:0] == 0 | waiting & frames[3:1] == 0. That path has about
    # 125 ps of setup slack at SS, so its gates are taken first, the AO22 nearest
    # to the reader's gates and the rest beside it. Spare flops have only QN, and
    # both hold their bit itself, which the equivalence check pairs with the RTL's
    # registers where a complement was left unpaired.
    set waiting_flop [take SDFHx1_ASAP7_75t_R $end_gate]
    set waiting [gate INVx1_ASAP7_75t_R $end_gate waiting [list A [net_of $waiting_flop QN]]]
    set held_gate [take AO22x1_ASAP7_75t_R [[lindex $ready_loads 0] getInst]]
    regexp {^(spare_[0-9]+)_} [$held_gate getName] -> group
    set low_pair [gate NAND2x1_ASAP7_75t_R $held_gate frames_1_2 [list A [lindex $frames_n 1] B [lindex $frames_n 2]]]
    set low_rest [gate NOR2x1_ASAP7_75t_R $held_gate frames_3_1_zero [list A $low_pair B $frames3]]
    connect $held_gate A1 $zero_low
    connect $held_gate A2 [$block findNet ${group}_high]
    connect $held_gate B1 $waiting
    connect $held_gate B2 $low_rest
    connect $held_gate Y [new_net frames_low_held]
    foreach iterm $ready_loads {
        connect [$iterm getInst] [[$iterm getMTerm] getName] [$block findNet frames_low_held]
    }

    # The gates that read accept and r_first come next, beside their drivers,
    # since both nets also lie on the landing count's path.
    set keep_gate [take NAND2x1_ASAP7_75t_R [driver $accept]]
    set wait_gate [take NOR2x1_ASAP7_75t_R [driver $accept]]
    set first_gate [take NOR2x1_ASAP7_75t_R [driver $r_first]]

    # CTRL bit 2 with its write path and partition reset, and its read-back at the
    # read select register, misc_word[2] | hit_ctrl & threshold
    set ctrl_anchor $ctrl0
    set threshold_flop [take SDFHx1_ASAP7_75t_R $ctrl_anchor]
    set threshold_n [net_of $threshold_flop QN]
    set threshold [gate INVx1_ASAP7_75t_R $ctrl_anchor start_threshold [list A $threshold_n]]
    set kept_n [gate AO22x1_ASAP7_75t_R $ctrl_anchor start_threshold_next_n \
        [list A1 $ctrl_write A2 $wdata2_n B1 $ctrl_write_n B2 $threshold_n]]
    set reset_high [nearest_reset 0 $ctrl_anchor]
    set next [gate NOR2x1_ASAP7_75t_R $ctrl_anchor start_threshold_next [list A $reset_high B $kept_n]]
    connect $threshold_flop D $next

    set hit_ctrl [gate INVx1_ASAP7_75t_R $misc2_flop hit_ctrl [list A $hit_ctrl_n]]
    set readback_gate [take AO22x1_ASAP7_75t_R $misc2_flop]
    regexp {^(spare_[0-9]+)_} [$readback_gate getName] -> group
    connect $readback_gate A1 $misc2
    connect $readback_gate A2 [$block findNet ${group}_high]
    connect $readback_gate B1 $hit_ctrl
    connect $readback_gate B2 $threshold
    connect $readback_gate Y [new_net misc_word_2_read]
    connect $misc2_flop D [$block findNet misc_word_2_read]

    # waiting = rst_n & (accept & cell_end ? header & ~r_last & threshold : waiting)
    set rx_anchor $end_gate
    set counter_low [gate NOR2x1_ASAP7_75t_R $rx_anchor beat_next_1_0 [list A [lindex $counter_n 0] B [lindex $counter_n 1]]]
    connect $first_gate A [lindex $counter_n 2]
    connect $first_gate B $r_first
    set counter_high [new_net beat_next_2_first]
    connect $first_gate Y $counter_high
    set beat7_n [gate NAND2x1_ASAP7_75t_R $rx_anchor beat_7_n [list A $counter_low B $counter_high]]
    set cell_end [gate NAND2x1_ASAP7_75t_R $rx_anchor cell_end [list A $r_last_n B $beat7_n]]
    set header_end [gate NOR2x1_ASAP7_75t_R $rx_anchor header_cell_end [list A $in_header_n B $beat7_n]]
    connect $keep_gate A $accept
    connect $keep_gate B $cell_end
    set keep_waiting [new_net keep_waiting]
    connect $keep_gate Y $keep_waiting
    set start_now [gate NAND2x1_ASAP7_75t_R $rx_anchor start_now [list A $r_last_n B $threshold]]
    connect $wait_gate A $accept_n
    connect $wait_gate B $start_now
    set wait_accept [new_net wait_accept]
    connect $wait_gate Y $wait_accept
    set waiting_next [gate AO22x1_ASAP7_75t_R $rx_anchor waiting_next \
        [list A1 $header_end A2 $wait_accept B1 $waiting B2 $keep_waiting]]
    set waiting_next_n [gate INVx1_ASAP7_75t_R $rx_anchor waiting_next_n [list A $waiting_next]]
    set reset_high [nearest_reset 0 $rx_anchor]
    set waiting_d [gate NOR2x1_ASAP7_75t_R $rx_anchor waiting_d [list A $reset_high B $waiting_next_n]]
    connect $waiting_flop D $waiting_d

    set ::eco_touched_nets [lsort -unique $::eco_touched_nets]
    puts "eco_threshold: [llength $used] spares ([expr {[llength $used] - 2}] gates, 2 flops), [llength $::eco_touched_nets] nets touched so far"
}

eco_threshold::run
