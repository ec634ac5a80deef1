# usage: DEF=case.def ODB=case.odb openroad -no_init -no_splash -exit tests/cases/def_to_odb.tcl
set lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
read_def $::env(DEF)
file mkdir [file dirname $::env(ODB)]
write_db $::env(ODB)
