source flow/top/libraries.tcl
read_db $out/1_floorplan.odb
read_sdc constraints/cpr_top.func.sdc

# PORTS FROM THE NETLIST
set port_file $out/ports.txt
set handle [open $port_file w]
foreach port [get_ports *] {
    puts $handle "[get_full_name $port] [get_property $port direction]"
}
close $handle

# PIN PLAN
exec python3 scripts/pins_top.py --plan $out/floorplan.json --ports $port_file \
    --tcl $out/pins.tcl >@ stdout
source $out/pins.tcl

write_db $out/2_pins.odb
