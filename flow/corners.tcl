# The SRAM views exist at the typical corner only, so every corner reads the
# same macro files and the constraints derate them.
set corner_tags {slow SS typical TT fast FF}

proc corner_libraries {corner} {
  global liberty_dir macro_liberty_dir bank_master descriptor_master corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      set file [file join $liberty_dir asap7sc7p5t_[format $group $vt $tag]]
      if {![file exists $file]} {
        error "corners: $file is missing"
      }
      lappend files $file
    }
  }
  foreach macro [list $bank_master $descriptor_master] {
    lappend files [file join $macro_liberty_dir $macro.lib]
  }
  return $files
}

proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}
