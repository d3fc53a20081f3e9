if {![info exists ::env(MACRO_CELL)]} {
    set ::env(MACRO_CELL) fakeregfile_128x64
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(MACRO_CELL).lef
read_def $::env(DEF)
