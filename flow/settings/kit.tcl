# speed grade: the name of its sign-off configuration (signoff/GRADE.toml),
# the 850 MHz grade where the environment gives none
if {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
} else {
  set grade simtile
}
if {$grade ni {simtile simtile_1ghz}} {
  error "unknown speed grade $grade"
}

set platform_dir $::env(PLATFORM_DIR)
set liberty_dir $::env(LIB_DIR)

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set flavors {L R SL}
set cell_lefs {}
foreach flavor $flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

set sram_masters {fakeram_256x64 fakeram7_128x64 fakeram_256x128}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $platform_dir/lef/$master.lef
  lappend sram_libs $platform_dir/lib/NLDM/$master.lib
}

# the combinational libraries are unzipped into the build folder, the
# sequential ones ship unzipped and are read in place
proc liberty_files {corner} {
  set files {}
  foreach flavor $::flavors {
    set vt ${flavor}VT
    foreach stem [list AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
                    OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120] {
      lappend files $::liberty_dir/asap7sc7p5t_$stem.lib
    }
    lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set port_buffer BUFx2_ASAP7_75t_L

# the kit bars the narrow and the scan and gate cells from mapping
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
