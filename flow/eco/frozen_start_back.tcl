# The start database of the tile's [frozen] check read back and written as DEF, in a session
# of its own (flow/eco/frozen_start.tcl writes it). The database holds its technology and
# cells, so no LEF is read.
read_db $::env(FROZEN_START_ODB)
write_def $::env(FROZEN_START_BACK)
