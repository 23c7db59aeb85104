# METAL-ONLY PATCH OF THE ROUTED TOP: THE SCRATCH SESSION
# Reads release 1.1's routed top as DEF (ECO_START_DEF), applies the spare-cell patch
# (ECO_PATCH, written by scripts/eco_map.py) and routes the nets whose pins changed, and
# nothing else. No cell is added, removed, moved or resized: the patch only connects and
# disconnects pins of cells that stand in the start.
#
# The router would move neighbours to make way for the patch ('signoff help closing',
# "ECOs"), so this session is a scratch one: every net that the patch does not touch is
# made special, with its wiring as special wires, which the router takes as fixed. The
# touched nets keep their wiring, and what the router adds to them stays on ECO_LAYERS.
# The session writes its DEF to ECO_SCRATCH_DEF; scripts/eco_splice.py then takes the
# touched nets' wiring from it into a copy of the start DEF, which is the patched layout
# (flow/eco.mk). The scratch DEF itself is never used as a layout.
set platform $::env(ASAP7_PLATFORM)
set_thread_count $::env(THREADS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TILE_VIEWS)/cpr_tile.lef
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

# The router's count of rule violations in the start, which scripts/eco_check.py compares
# with the patched layout's (flow/eco/1_database.tcl)
detailed_route -check_only -output_drc $::env(ECO_START_DRC)
set patch $::env(ECO_PATCH)

# PATCH
# Each line is checked against the design before it acts: a used cell must be a spare of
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

# HELD NETS
# Every other net becomes special, its wires and vias copied shape by shape into special
# wiring; the supply nets are special already.
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wiring ($held_shapes shapes)"

# ROUTING OF THE TOUCHED NETS
# The touched nets keep their wires: the router takes out the pieces that no longer serve
# (those on a pin that changed net) and routes the missing connections on ECO_LAYERS,
# which set_net_routing gives each touched net. Their wires above those layers stay as
# they are (the router warns that they lie outside the layers given). A global top layer
# would have these nets routed anew, so none is set.
set eco_layers $::env(ECO_LAYERS)
global_route -start_incremental
set_net_routing -layers $eco_layers [get_nets $touched_nets]
global_route -end_incremental
# The detailed router keeps to the same layers: without a top layer of its own it once took
# a touched net over a blockage up to the Pad layer.
set eco_top_layer [lindex [split $eco_layers -] end]
detailed_route -output_drc $::env(ECO_SCRATCH_DRC) -top_routing_layer $eco_top_layer -verbose 1
set wiring_faults [check_wiring]
puts "eco: $wiring_faults wiring faults"
if {$wiring_faults > 0} {
    error "eco: the patched nets have wiring faults"
}
write_def $::env(ECO_SCRATCH_DEF)
