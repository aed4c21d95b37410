# Kit files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# Map threshold flavours to the kit's file tags
set vt_tags {LVT L RVT R SLVT SL}
set vt_list $::env(VT_LIST)

# Every flavour is read, because the instantiated clock gate is RVT whatever
# the mix. Flavours left out of VT_LIST are marked dont_use instead.
proc cell_lefs {} {
  set lefs {}
  foreach {vt tag} $::vt_tags {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $lefs
}

proc cell_liberty {corner} {
  set files {}
  foreach {vt tag} $::vt_tags {
    set dir $::platform_dir/lib/NLDM
    lappend files $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Cells the flow must not pick
# DFFHQx4 has no scan twin, and the thin xp and x1p cells crowd pin access.
proc dont_use_patterns {} {
  set patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
  foreach {vt tag} $::vt_tags {
    if {[lsearch -exact $::vt_list $vt] < 0} {
      lappend patterns *_ASAP7_75t_$tag
    }
  }
  return $patterns
}

# Name the cell of a flavour
proc vt_cell {name vt} {
  return ${name}_ASAP7_75t_[dict get $::vt_tags $vt]
}

# Macro views of the kit
set ram_master fakeram_256x128
set ram_lef $platform_dir/lef/fakeram_256x128.lef
set ram_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
