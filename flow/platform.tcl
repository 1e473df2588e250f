# technology and cells
read_lef $tech_lef
foreach vt {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro [list $bank_master $descriptor_master] {
  read_lef [file join $platform_dir lef $macro.lef]
}

# slow corner libraries
if {![info exists skip_liberty]} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
      read_liberty [file join $liberty_dir asap7sc7p5t_[format $group $vt]]
    }
  }
  foreach macro [list $bank_master $descriptor_master] {
    read_liberty [file join $macro_liberty_dir $macro.lib]
  }
}
