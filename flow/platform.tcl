# ASAP7 views shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_dir build/kit

set tech_lef $kit_dir/asap7_tech_m7.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_masters {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Liberty of one corner (SS, TT or FF) and threshold flavour (L or SL), unpacked into build/kit/lib by the kit step
proc corner_libs {corner flavour} {
  set vt [dict get {L LVT SL SLVT} $flavour]
  set names [list \
    asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib \
    asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib \
    asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib \
    asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib \
    asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  return [lmap name $names { string cat $::kit_dir/lib/ $name }]
}

# Cells that no stage may use: the platform's weak cells, clock gates (the RTL places its own)
# and DFFHQx4, which has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*}
