# Bad inputs of the SLVT share check, as databases in OUT:
#   share.odb    3 SLVT of 7 logic cells (42.9%), with 20 RVT fill, decap and tap cells that
#                would bring it to 11.1% if they were counted
#   unknown.odb  the same with a cell of the kit's SRAM flavor
#   empty.odb    fill, decap and tap cells alone
set out $::env(OUT)
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL SRAM} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_def tests/cases/slvt_share_bad.def
write_db $out/share.odb

set block [ord::get_db_block]
odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_SRAM] memory_inverter
write_db $out/unknown.odb

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
        odb::dbInst_destroy $inst
    }
}
write_db $out/empty.odb
