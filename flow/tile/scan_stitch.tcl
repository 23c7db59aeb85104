source flow/tile/setup.tcl

read_db $build/global_place.odb
tile_settings

set block [ord::get_db_block]

# CHAIN PORTS
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    if {[$block findBTerm "scan_out\[$chain_count\]"] eq "NULL"} {
        error "scan_stitch: scan_in\[$chain_count\] has no scan_out"
    }
    incr chain_count
}
if {$chain_count == 0} {
    error "scan_stitch: the design has no scan_in ports"
}

# CLOCK OF EACH SCAN FLOP
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follows a clock net up through clock gates, buffers and inverters to its port.
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return "undriven"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return "[$inst getName] ($master)"
        }
    }
    return "too deep"
}

set flops {}
set foreign {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan_stitch: [$inst getName] is already on a chain"
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source ne "clk"} {
        lappend foreign "[$inst getName] <- $source"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# One clock only, so no chain can mix clocks and none needs a lockup latch.
if {[llength $foreign] > 0} {
    error "scan_stitch: scan flops not clocked from clk: [lrange $foreign 0 9]"
}

# ORDER BY LOCATION
# The chains take equal bands of rows, south to north. Each goes out from the spine edge
# through the upper half of its band and comes back through the lower half, in columns
# walked up and down alternately, so that every link is short and both ends lie near the pins.
# Columns 4 um wide keep each link to a few microns.
set column_width [expr {4.0 * [$block getDbUnitsPerMicron]}]

proc serpentine {flops column_width westward} {
    set columns [dict create]
    foreach flop $flops {
        dict lappend columns [expr {int([lindex $flop 1] / $column_width)}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$westward} {
        set keys [lreverse $keys]
    }
    set order {}
    set upward 1
    foreach key $keys {
        set column [lsort -integer -index 2 [dict get $columns $key]]
        if {!$upward} {
            set column [lreverse $column]
        }
        foreach flop $column {
            lappend order [lindex $flop 0]
        }
        set upward [expr {!$upward}]
    }
    return $order
}

# The longest chain the test plan allows
set chain_limit 2000

set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $flop_count / $chain_count}]
    set last [expr {($k + 1) * $flop_count / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set order [concat \
        [serpentine [lrange $band $half end] $column_width 1] \
        [serpentine [lrange $band 0 [expr {$half - 1}]] $column_width 0]]
    if {[llength $order] > $chain_limit} {
        error "scan_stitch: chain $k has [llength $order] flops, over $chain_limit"
    }
    lappend chains $order
}

# STITCH
# SDFH has only QN, so each link inverts; the shift test counts the inversions.
set chain_file [open $build/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]

    set link [$scan_in getNet]
    if {$link eq "NULL"} {
        set link [odb::dbNet_create $block "scan_in\[$k\]"]
        $scan_in connect $link
    }
    foreach inst [lindex $chains $k] {
        [$inst findITerm SI] connect $link
        set qn [$inst findITerm QN]
        set link [$qn getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $link
        }
    }

    # The RTL ties scan_out low; that tie goes and the last flop drives the port.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            if {![string match TIE* [[$inst getMaster] getName]] || [llength [$tied getITerms]] > 1} {
                error "scan_stitch: scan_out\[$k\] is driven by logic, not by a tie"
            }
            odb::dbInst_destroy $inst
        }
        $scan_out disconnect
        odb::dbNet_destroy $tied
    }
    $scan_out connect $link

    puts $chain_file "chain $k scan_in\[$k\] -> scan_out\[$k\] [llength [lindex $chains $k]] flops"
    foreach inst [lindex $chains $k] {
        puts $chain_file "  [$inst getName]"
    }
    puts "scan_stitch: chain $k has [llength [lindex $chains $k]] flops"
}
close $chain_file

write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
