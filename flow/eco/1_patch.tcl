# METAL-ONLY PATCH OF THE ROUTED TOP
# Reads release 1.1's routed top (ECO_START), applies the spare-cell patch (ECO_PATCH,
# written by scripts/eco_map.py) and routes the nets whose pins changed, and nothing else.
# No cell is added, removed, moved or resized: the patch only connects and disconnects pins
# of cells that stand in the start. The database, DEF and netlist go to TOP_OUT as the
# top's final stage writes them.
set top_corners {SS FF}
source flow/top/libraries.tcl
set start $::env(ECO_START)
set patch $::env(ECO_PATCH)
read_db $start
read_modes
source $platform/setRC.tcl

set block [ord::get_db_block]

# PATCH
# Each line is checked against the database before it acts: a used cell must be a spare of
# the named master, a connection broken must stand, and a pin connected must be free.
set touched [dict create]
set used_spares {}
set new_nets {}
set handle [open $patch r]
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        use {
            lassign $words _ name master
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![string match spare_* $name] || [[$inst getMaster] getName] ne $master} {
                error "eco patch line $line_number: $name is no spare $master"
            }
            # dont_touch is lifted for the edit and set again below
            $inst setDoNotTouch 0
            lappend used_spares $inst
        }
        net {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} {
                error "eco patch line $line_number: net $name stands already"
            }
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
            lappend new_nets $name
            dict set touched $name 1
        }
        disconnect {
            lassign $words _ inst_name pin net_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "eco patch line $line_number: no instance $inst_name"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $net_name} {
                error "eco patch line $line_number: $inst_name/$pin is not on $net_name"
            }
            $net setDoNotTouch 0
            $iterm disconnect
            dict set touched $net_name 1
        }
        connect {
            lassign $words _ inst_name pin net_name
            set inst [$block findInst $inst_name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} {
                error "eco patch line $line_number: no instance $inst_name or net $net_name"
            }
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                error "eco patch line $line_number: $inst_name/$pin is connected already"
            }
            $net setDoNotTouch 0
            $iterm connect $net
            dict set touched $net_name 1
        }
        default {
            error "eco patch line $line_number: not understood: $line"
        }
    }
}
close $handle
set touched_nets [dict keys $touched]
puts "eco: [llength $used_spares] spare cells used, [llength $new_nets] new nets, touched nets: $touched_nets"

# The tie nets stay dont_touch, as the spare cells do once in use.
foreach inst $used_spares {
    $inst setDoNotTouch 1
}
foreach name $touched_nets {
    if {[string match spare_*_tie_lo $name]} {
        [$block findNet $name] setDoNotTouch 1
    }
}

# ROUTING OF THE TOUCHED NETS
# The touched nets keep their wires: the router takes out the pieces that no longer serve
# (those on a pin that changed net) and routes the missing connections, and only those. A
# new net is held to the layers that ECO_LAYERS names; on an old net the router reaches
# the new pin from the nearest piece, which scripts/eco_map.py has chosen to lie on those
# layers. Taking the touched nets' wires out whole would route them again, and their
# pieces on M5 to M7 would move (a trial on 1.1's top: M5 to M7 and V4 to V6 changed).
# Every other net keeps its wires; scripts/eco_check.py compares each one with the start,
# and fails on wiring changed above the top layer of the patch.
set eco_layers $::env(ECO_LAYERS)
global_route -start_incremental
set_net_routing -layers $eco_layers [get_nets $new_nets]
global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1
set wiring_faults [check_wiring]
puts "eco: $wiring_faults wiring faults"
if {$wiring_faults > 0} {
    error "eco: the patched nets have wiring faults"
}

# FINAL DATABASE, DEF AND NETLIST
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
