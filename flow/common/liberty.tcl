# Liberty of the kit's cells and the design's macros at each corner of CORNERS
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set upper [string toupper $corner]
  read_liberty -corner $corner $::env(STDCELL_LIB_$upper)
  foreach lib $::env(MACRO_LIBS_$upper) {
    read_liberty -corner $corner $lib
  }
}
