# START DATABASE OF THE TILE'S [frozen] CHECK
# Run by openroad, the OpenROAD that sign-off reads layouts with (laypnr's .odb is not
# readable there). Reads release 1.1's rebuilt tile DEF and writes it as a database, which
# signoff/cpr_tile.toml names as frozen.start; then reads that database back and writes it
# as DEF, which make compares with the DEF read, byte for byte.
set platform $::env(ASAP7_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $::env(FROZEN_START_DEF)
write_db $::env(FROZEN_START_ODB)
