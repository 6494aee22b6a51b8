source $::env(FLOW_SETTINGS)
set reports $::env(FLOW_REPORTS)

# physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# timing views, slow corner first
if {![info exists corners]} {
  set corners {ss}
}
define_corners {*}$corners
foreach corner $corners {
  foreach vt [list $vt_primary $vt_fast R] {
    foreach lib $lib_files($corner,$vt) {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}
suppress_message STA 1212
