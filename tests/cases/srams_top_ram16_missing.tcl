# ============================================================================
# srams_top_ram16_missing.tcl
# Placed derivative top short of one SRAM
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(LANE_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]

# The upper half of lane 3's aggressor profile memory is left out
set inst [$block findInst u_ram_aggr3.u_hi]
if {$inst eq "NULL"} {
  error "no u_ram_aggr3.u_hi in $::env(DEF)"
}
odb::dbInst_destroy $inst

write_def $::env(BAD_DEF)
