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

# Each clock's flops are cut into columns across the spine, one per chain. A chain runs
# north up the west half of its column and back south down the east half, so that it
# starts and ends near its ports on the south edge.
proc order_column {flops} {
    set by_x [lsort -integer -index 0 $flops]
    set half [expr {[llength $by_x] / 2}]
    set north [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
    return [concat $north $south]
}

set chains {}
foreach clock {clk pclk} {
    set columns [llength [lsearch -all $chain_clocks $clock]]
    set flops [lsort -integer -index 0 [dict get $flops_of_clock $clock]]
    set per_column [expr {int(ceil([llength $flops] / double($columns)))}]
    for {set column 0} {$column < $columns} {incr column} {
        set part [lrange $flops [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        lappend chains [list $clock [order_column $part]]
    }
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
