source flow/top/libraries.tcl
read_db $out/5_scan.odb
read_sdc constraints/cpr_top.func.sdc
source $out/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT MARGIN ROWS
# Made again, now with their taps, on the rails that the power grid stage laid for them
# (flow/top/port_rows.tcl). The tap stage's halo is kept from the tiles.
source flow/top/port_rows.tcl
set row_halo 2.0
make_port_rows $floorplan_port_margins $row_halo 1

# INPUT BUFFERS AT THE PINS
# Every switching input and output has a buffer of its own, as strong as the driver that
# the constraints assume outside: buffer_ports gave them in the global-placement stage, and
# the scan stage gave the top's own chains theirs. Global placement put them where release
# 1.0 had them, at the spine's edge, up to 155 um from the west pins, and the block's timing
# model, which lumps the net at an input pin onto the parent's driver, was up to 18.8 ps
# optimistic in hold there. Each input's buffer now stands at its pin, fixed and dont_touch,
# with the net between them dont_touch too, so that the net at the pin stays short; the
# repairs of the placement stage buffer the nets behind it. The symbol inputs' buffers take
# the port margin rows; the others the spine's and the trunk's rows at the south and north
# edges. clk and pclk are not buffered: each is the root of its tree, whose first stage the
# tree builder places. port_buffer_reach is the farthest a buffer's centre may stand from
# its pin; the placing script fails past it. Output buffers stay where placement puts them:
# the outputs' models agreed with flat timing with the drivers at the spine (within 1 ps,
# run handoff-4), and their transitions and budgets were met there.
set port_buffer_reach 20.0
# buffer_ports leaves out the inputs under case analysis in the functional constraints
# (scan_en and test_mode), so every other input that does not yet drive one buffer alone
# gets one here, which takes all the port net's loads. Its name is input_ and the port's, with
# a bus bit's brackets left out.
set clock_roots {clk pclk}
# Names of the port buffers: buffer_ports's, this stage's and the scan stage's
set port_buffer_names {^((input|output)(\d+|_.*)|scan_(input|output)_buffer_\d+)$}
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
            || [lsearch -exact $clock_roots [$bterm getName]] >= 0} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp $port_buffer_names [[[lindex $iterms 0] getInst] getName]]} {
        continue
    }
    # Plain names: a bus bit's brackets in an instance name did not match between the
    # netlist and sign-off's extraction, which left those nets without parasitics.
    set plain_name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $port_buffer_master "input_$plain_name"]
    set load_net [odb::dbNet_create $block "${plain_name}_buffered"]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net
    puts "port buffer: input_$plain_name for [llength $iterms] loads of [$bterm getName]"
}
global_connect
set port_data [open $out/port_buffers.json w]
puts $port_data "\{\"dbu\": $dbu, \"rows\": \["
set separator ""
foreach row [$block getRows] {
    set box [$row getBBox]
    puts -nonewline $port_data [format {%s{"name": "%s", "x0": %d, "y0": %d, "x1": %d, "y1": %d, "site": %d, "orient": "%s"}} \
        $separator [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
    set separator ",\n"
}
puts $port_data "\], \"fixed\": \["
set separator ""
foreach inst [$block getInsts] {
    # Only fixed cells hold their sites (taps and end caps): the globally placed cells are
    # legalised around the port buffers by the placement stage.
    if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0
            || [[$inst getMaster] getName] eq "cpr_tile"} {
        continue
    }
    set box [$inst getBBox]
    puts -nonewline $port_data [format {%s[%d, %d, %d, %d]} $separator [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set separator ",\n"
}
puts $port_data "\], \"buffers\": \["
set separator ""
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[$bterm getIoType] ne "INPUT" || [llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || ![regexp $port_buffer_names [$inst getName]]} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    puts -nonewline $port_data [format {%s{"name": "%s", "port": "%s", "width": %d, "pin_x": %.1f, "pin_y": %.1f, "pin_box": [%d, %d, %d, %d]}} \
        $separator [$inst getName] [$bterm getName] [[$inst getMaster] getWidth] \
        [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}] \
        [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    set separator ",\n"
    incr port_buffers
}
puts $port_data "\]\}"
close $port_data
exec python3 scripts/port_buffer_places.py --data $out/port_buffers.json --tcl $out/port_buffers.tcl \
    --reach $port_buffer_reach >@ stdout
proc place_port_buffer {name x y orient} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    # Held as the port's first stage: no repair may size it away or remove it, and the net
    # between it and its pin takes no cell (a hold repair put buffers there, up to 21.6 um
    # from the APB pins, before the nets were held).
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} {
            $net setDoNotTouch 1
        }
    }
}
source $out/port_buffers.tcl
puts "input buffers: $port_buffers fixed at their pins"
if {$port_buffers == 0} {
    error "no port buffer was found to place"
}


write_db $out/5_ports.odb
