source flow/top/libraries.tcl
read_db $out/4_gplace.odb
read_sdc constraints/cpr_top.func.sdc

# CHAINS OF THE TOP
# The tiles bring their own chains on the first ports; the top's four take the last four:
# three on clk and one on pclk, so no chain mixes clocks.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count [llength [get_ports scan_in[*]]]
set first_chain [expr {$chain_count - 4}]
set chain_clocks [list clk clk clk pclk]
# No chain may be longer (specification, test).
set longest_chain 2000

# SCAN FLOPS BY CLOCK AND PLACE
set flops_of_clock [dict create clk {} pclk {}]
foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend flops_of_clock $clock [list $x $y $inst]
    }
}

# The chains keep release 1.0's order (flow/top/scan_order.txt, traced from 1.0's routed top
# by scripts/scan_order.tcl), so that 1.0's test patterns still apply and the logic is that
# of 1.0. Release 1.0 cut each clock's flops into columns across the spine, one per chain,
# each running north up the west half of its column and back south down the east half,
# from its global placement. Each chain must hold exactly the flops of its clock that the
# order lists: a flop missing from the order, or listed but not found, stops the stage.
set order_file flow/top/scan_order.txt
set order [dict create]
set handle [open $order_file]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign [split $line " "] chain position name
    dict lappend order $chain $name
}
close $handle
set listed [dict create]
set chains {}
for {set chain $first_chain} {$chain < $chain_count} {incr chain} {
    if {![dict exists $order $chain]} {
        error "scan order: $order_file lists no flop of chain $chain"
    }
    set clock [lindex $chain_clocks [expr {$chain - $first_chain}]]
    set flops {}
    foreach name [dict get $order $chain] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan order: $name of chain $chain is not in the design"
        }
        dict set listed $name $clock
        lappend flops [list 0 0 $inst]
    }
    lappend chains [list $clock $flops]
}
foreach clock {clk pclk} {
    foreach flop [dict get $flops_of_clock $clock] {
        set name [[lindex $flop 2] getName]
        if {![dict exists $listed $name]} {
            error "scan order: flop $name of $clock is on no chain of $order_file"
        }
        if {[dict get $listed $name] ne $clock} {
            error "scan order: flop $name is on a $clock chain of $order_file, but clocked by $clock"
        }
        dict unset listed $name
    }
}
if {[dict size $listed] > 0} {
    error "scan order: [dict size $listed] listed flops are not scan flops of their chain's clock"
}

# PORT BUFFERS
proc port_buffer {block db name x y} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc port_place {bterm} {
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    return [list [$box xMin] [expr {[$box yMax] + 2000}]]
}

# STITCHING
set report [open $out/scan_chains.txt w]
puts $report "chain clock flops first last"
set chain $first_chain
foreach entry $chains {
    lassign $entry clock flops
    if {[llength $flops] > $longest_chain} {
        error "chain $chain has [llength $flops] flops, over $longest_chain"
    }

    # scan_in port, through a buffer, to the first flop
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $in_net
    }
    lassign [port_place $in_term] x y
    set in_buffer [port_buffer $block $db "scan_input_buffer_$chain" $x $y]
    [$in_buffer findITerm A] connect $in_net
    set link [odb::dbNet_create $block "scan_chain_${chain}_head"]
    [$in_buffer findITerm Y] connect $link
    # Held as the port's first stage, as the other port buffers are (global-placement stage)
    $in_buffer setDoNotTouch 1

    # each flop's SI from the one before
    foreach flop $flops {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $link
        set link [[$inst findITerm QN] getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "scan_chain_[$inst getName]"]
            [$inst findITerm QN] connect $link
        }
    }

    # the last flop, through a buffer, to the scan_out port, whose tie cell goes
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_term getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $out_term connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        } else {
            error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
        }
    }
    lassign [port_place $out_term] x y
    set out_buffer [port_buffer $block $db "scan_output_buffer_$chain" $x $y]
    [$out_buffer findITerm A] connect $link
    [$out_buffer findITerm Y] connect $out_net
    $out_buffer setDoNotTouch 1

    # Length of the chain's links, from flop centre to flop centre, as a check on the order
    # against this placement: release 1.0's chains measured 3.6 um a link on average.
    set link_length 0.0
    set longest_link 0.0
    set previous ""
    foreach flop $flops {
        set box [[lindex $flop 2] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        if {$previous ne ""} {
            lassign $previous px py
            set length [expr {abs($x - $px) + abs($y - $py)}]
            set link_length [expr {$link_length + $length}]
            set longest_link [expr {max($longest_link, $length)}]
        }
        set previous [list $x $y]
    }
    puts [format "scan chain %d: links %.0f um in all, %.2f um on average, longest %.1f um" $chain \
        $link_length [expr {$link_length / max(1, [llength $flops] - 1)}] $longest_link]

    set first_flop [[lindex $flops 0 2] getName]
    set last_flop [[lindex $flops end 2] getName]
    puts $report "$chain $clock [llength $flops] $first_flop $last_flop"
    puts "scan chain $chain: $clock, [llength $flops] flops"
    incr chain
}
close $report

# SUPPLIES OF THE NEW BUFFERS
global_connect

write_db $out/5_scan.odb
