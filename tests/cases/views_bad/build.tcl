# Database of the views bad case
set platform $::env(VIEW_PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_verilog tests/cases/views_bad/views_bad.v
link_design views_bad
write_db $::env(VIEW_BAD_DIR)/views_bad.odb
